# Tape-out manifest of release 1.3
# The files that make signoff built from a clean checkout of commit
# ef6dca91ddbc5e354e161ec8aa4518cbd35a5942 with an empty build folder (tag v1.3 marks b200487, the commit that records that run),
# written with sha256sum from that run's build folder. Release 1.3 is release 1.2's database with
# the metal-only patch, so its files lie under build/eco. The unfilled GDS is the stream with its
# dates cleared (flow/common/gds_dates.py); the filled GDS carries none.
fd7124da826f3e5f7672f0ad83722db3adbb1284de2aa1c50512aab84d0e8016  build/eco/link_partition/final/final.def
7fbb300c8ce986ada2922f71e886d11c5637ff12ed2a4d2fd16fd5c8b8e5cbc6  build/eco/link_partition/final/final.v
352787978521c8e683fc98ee3956e13442cb50c3a06604fb9041bf4aeb41fc50  build/eco/link_partition/final/unfilled.gds
46fa895bfbb420a7f99e67b1aff7e9c741e81804f405a4d9c1339d84c7a66f6b  build/eco/link_partition/final/final.gds
1fc12ffdd0c8c568c3dd1a73c2a69ebb8cb88d6244d7ef49f5fd8fb36638136e  build/eco/spike_router/final/final.def
b350f384c69a2be30b36b8089386cec387469d9420e08e63ababe5afd7301e4e  build/eco/spike_router/final/final.v
6551e4ae0164f5beb8206181ce9646a96cdc05b96c9b153af3675535879bc075  build/eco/spike_router/final/unfilled.gds
c253d69dbf9aad2fcbab5e1bc91559668dc279d8413e1cf808c16a38b8ee07d0  build/eco/spike_router/final/final.gds
