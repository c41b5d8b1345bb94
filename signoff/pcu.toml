include = ["signoff/pcu.limits.toml", "signoff/pcu.power.toml", "signoff/pcu.common.toml"]
design = "design.json"
patience = 3

# The repair stage has the routed layout's parasitics extracted here (-D layout=route).
[vars]
layout = "final"

[files]
synth = "build/pcu/synth.v"
def = "build/pcu/$layout.def"
gds = "build/pcu/final.gds"

[[goal]]
figure = "bench_uncancelled_unflagged_samples"
max = 0
