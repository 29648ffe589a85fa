include = ["signoff/shimla_me_1200.limits.toml", "signoff/block.toml"]
design = "design.json"

# the 1.2 GHz speed grade, from the same RTL; its power goal is in the locked limits
[files]
synth = "build/shimla_me_1200/1_synth.v"
def = "build/shimla_me_1200/6_final.def"
gds = "build/shimla_me_1200/6_final.gds"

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
