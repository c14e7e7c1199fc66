include = ["signoff/omsk_kvg_x32.limits.toml", "signoff/omsk_kvg_common.toml"]
design = "designs/omsk_kvg_x32.json"
patience = 4

[vars]
odb = "build/x32/flow/results/6_final.odb"

[files]
synth = "build/x32/flow/results/1_2_yosys.v"
odb = "$odb"
gds = "build/x32/flow/results/6_final.gds"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "handoff/omsk_kvg_x32/omsk_kvg.lef"
built = "build/x32/flow/handoff/omsk_kvg.lef"

[[rebuilt]]
committed = "handoff/omsk_kvg_x32/omsk_kvg_ss.lib"
built = "build/x32/flow/handoff/omsk_kvg_ss.lib"

[[rebuilt]]
committed = "handoff/omsk_kvg_x32/omsk_kvg_ff.lib"
built = "build/x32/flow/handoff/omsk_kvg_ff.lib"

[[rebuilt]]
committed = "handoff/omsk_kvg_x32/omsk_kvg_pins.txt"
built = "build/x32/flow/handoff/omsk_kvg_pins.txt"
