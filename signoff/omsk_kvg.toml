include = ["signoff/omsk_kvg.limits.toml", "signoff/omsk_kvg_common.toml"]
design = "design.json"
patience = 4

[vars]
odb = "build/flow/results/6_final.odb"

[files]
synth = "build/flow/results/1_2_yosys.v"
odb = "$odb"
gds = "build/flow/results/6_final.gds"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "handoff/omsk_kvg.lef"
built = "build/flow/handoff/omsk_kvg.lef"

[[rebuilt]]
committed = "handoff/omsk_kvg_ss.lib"
built = "build/flow/handoff/omsk_kvg_ss.lib"

[[rebuilt]]
committed = "handoff/omsk_kvg_ff.lib"
built = "build/flow/handoff/omsk_kvg_ff.lib"

[[rebuilt]]
committed = "handoff/omsk_kvg_pins.txt"
built = "build/flow/handoff/omsk_kvg_pins.txt"
