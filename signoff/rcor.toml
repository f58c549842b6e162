include = "signoff/rcor.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/rcor_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rcor_shift.sdc"]
