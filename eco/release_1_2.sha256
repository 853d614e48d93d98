# Tape-out manifest of release 1.2
# The files that make signoff built from a clean checkout of commit
# 81e808e955b1f86c82b1f7bc6b1b595acd287549 (tag v1.2 marks 378a750, the commit that records
# that run), written with sha256sum from that run's build folder. The unfilled GDS is the stream
# with its dates cleared (flow/common/gds_dates.py), as the flow has written it since; the filled
# GDS never carried dates. scripts/check_manifest.py compares a build of that commit with this list.
e73b1254f5a3ec478ed232782824ea66d1ca503424ebdb94066e64e9db2124fa  build/link_partition/final/final.def
c2151c29ae63f89a78524e0f0b0848343f3ab8b130c7b66f5c79f1f4f3576ac2  build/link_partition/final/final.v
e50214842321e6f22e15245f714c01e88c0ad77d8fea0e9e72f7a58ea6d3aa94  build/link_partition/final/unfilled.gds
8faa6555551d5da516ef747e1c42df90baaf43aa28dc57a4967de564e290b6ac  build/link_partition/final/final.gds
aa496a4326425a91a02a062cbe42a63400963054d792752d4c16c11a5bc16bba  build/spike_router/final/final.def
0c4f5ecca0681fb35ca2c8949ff4300c97727e8e04728d0238d45bba3e3d8d0d  build/spike_router/final/final.v
dde6b090feae8efc99f5641a7deb2b8412e1f1eb05821821db20aca9f11d8ea0  build/spike_router/final/unfilled.gds
babeade2e159a8e956da3eeca4d66452aa87fc3a755b53173e58551b6a57a0e5  build/spike_router/final/final.gds
