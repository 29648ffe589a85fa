include = ["signoff/shimla_me.limits.toml", "signoff/block.toml"]
design = "design.json"

[files]
synth = "build/shimla_me/1_synth.v"
def = "build/shimla_me/6_final.def"
gds = "build/shimla_me/6_final.gds"

# standard-cell power on the workload at TT, 1.0 GHz; the memories' Liberty power and their IR
# allowance are left out, since both rest on typical-only views
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 16.5

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
