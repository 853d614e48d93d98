# Release 1.3's bench and model on release 1.2's port registers, which hold the last double error
# make eco-bench-release-1-2 runs its design and bench checks and expects every run to fail.
name = "spike_router-release-1-2-rtl"
include = ["signoff/spike_router.limits.toml"]
design = "eco/designs/spike_router_release_1_2.json"
