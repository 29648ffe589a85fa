include = ["signoff/shimla_me_1200.limits.toml", "signoff/block.toml"]
name = "shimla_me_1200-eco"
design = "design.json"

# the leakage recovery ECO on the routed 1.2 GHz block
[files]
synth = "build/shimla_me_1200/1_synth.v"
def = "build/shimla_me_1200_eco/6_final.def"
gds = "build/shimla_me_1200_eco/6_final.gds"

# a swap between threshold voltages keeps each cell's footprint, pins and place, and every wire
[frozen]
start = "build/shimla_me_1200/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
reason = "the ECO only swaps cells between threshold voltages, off the clock network, so nothing is moved or rerouted"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD = "833" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# the workload's activity at the grade's period
[power]
workload = "test=workload +period_ns=0.833"
