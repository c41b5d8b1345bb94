include = ["signoff/pcu.limits.toml", "signoff/pcu.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/pcu/synth.v"
def = "build/pcu/final.def"
gds = "build/pcu/final.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/pcu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcu_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/pcu_bist.sdc"]

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[decks]
extra_rules = false

[[timing.port]]
name = ["fabric_rst_n"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 8.3]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 2.45]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "bist", "shift"]
output_ns = [0.0, 2.75]
