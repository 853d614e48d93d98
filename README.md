# Bhujang-ER spike router

Bhujang-ER is the five-port address-event router of the wafer-scale neuromorphic
system, one in the digital strip of each reticle. It carries 32-bit spike events
between the four neighbor reticles (link0 to link3) and the reticle's own neuron
arrays (local), looks each event up in a 1,024-entry multicast table under
SEC-DED, steers it around dead reticles, and merges each output in timestamp
order. It is built on IHP SG13G2 at 118 MHz as four copies of one hardened
partition, `link_partition`, inside the top level `spike_router`, with ten
512x64 SRAMs (the 1024x64 macro is withdrawn in this memory release).

![Placed link_partition](runs/link_partition/placed.png)

## Targets and results

Figures come from the runs named in the last column, at commit `COMMIT`.
Placed figures are before the clock tree and rest on estimated wires.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Router clock, slow corner setup | 8.474 ns, WNS >= 0 | partition WNS_LP (placed); top WNS_TOP (placed) | runs/link_partition/placement.rst, runs/spike_router/placement.rst |
| Fabric clock | 20 ns | not yet timed after placement | |
| Throughput, sustained workload | 5.0 events/cycle, 590 M events/s | BENCH_EPC events/cycle | bench run workload |
| Port-to-port latency, uncontended | at most 9 cycles | BENCH_LAT cycles | bench run workload |
| Cells, partition | about 16,000 | 16,578 at synthesis | flow `synth-partition` |
| Cells, top's own logic | about 16,000 | 15,568 at synthesis | flow `synth-top` |
| Starting utilization, partition | 52% | UTIL_LP | `make check-floorplan` |
| Static IR drop | 1.5% a level, 3% total | not yet run | |
| Withdrawn 1024x64 macro | absent | absent from both netlists and the placed DEF | `scripts/check_withdrawn_macro.py` |

## Status

Closed: STATUS_CLOSED

Open: STATUS_OPEN

The design is not signed off. Every known miss stands in `signoff/pending` with
its figure.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the lock comparison, the reference model's tests, the project's own
checks against their bad inputs, `signoff run --only lock,design,bench` at both
levels with the mutants at the top, the partition flow through global
placement with its gate and floorplan check, and `signoff run --early` at both
levels. Other targets:

| Target | What it does |
|---|---|
| `make model` | runs the two Murphi protocol models (installs rumur) |
| `make place-partition` | synthesis, floorplan, scan, grid and placement of `link_partition` |
| `make views-partition` | the partition's LEF abstract and Liberty views for the top |
| `make place-top` | the same stages for `spike_router` |

Tools: the machine's `signoff` command (the project's sign-off, configured in
`signoff/`), OpenROAD and OpenROAD-flow-scripts, Yosys with read_slang,
Verilator, Icarus Verilog, KLayout, the IHP SG13G2 kit in `$PDK_ROOT`, Python 3
with pytest, and rumur for `make model`.

| Folder | Contents |
|---|---|
| `doc/` | the plan (`plan.rst`), the interface specification (`interface.rst`), the review table (`design_review.rst`) and integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the Python reference model, its tests and vector generator, and the Murphi models |
| `constraints/` | one SDC per mode and level |
| `flow/` | technology set-up, synthesis settings and the Tcl stages of each level |
| `signoff/` | signoff configurations, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `runs/` | the table of runs, run records and layout pictures |
