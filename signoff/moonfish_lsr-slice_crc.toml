# Sign-off configuration of release 1.1: the slice signature ECO on release
# 1.0's final database, with the same locked limits
include = "signoff/moonfish_lsr.limits.toml"
name = "moonfish_lsr-slice_crc"
design = "eco/design.json"

[vars]
flow = "build/flow"
eco = "build/eco"

[files]
synth = "$eco/flow/orfs/results/asap7/moonfish_lsr/base/1_2_yosys.v"
odb = "$eco/final.odb"
gds = "$eco/final.gds"
