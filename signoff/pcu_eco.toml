include = ["signoff/pcu.limits.toml", "signoff/pcu.power.toml", "signoff/pcu.common.toml"]
design = "eco/design.json"
patience = 3

# The repair stage has the routed layout's parasitics extracted here (-D layout=route).
[vars]
layout = "final"

[files]
synth = "build/pcu_eco/synth.v"
def = "build/pcu_eco/$layout.def"
gds = "build/pcu_eco/final.gds"

[frozen]
start = "build/pcu/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 adds logic to release 1.2's final database: new cells go on free sites, and no cell of the start moves"

[[goal]]
figure = "bench_uncancelled_unflagged_samples"
max = 0
