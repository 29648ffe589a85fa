include = ["signoff/shimla_me.limits.toml", "signoff/block.toml"]
name = "shimla_me-eco"
design = "design.json"

# the leakage recovery ECO on the routed block
[files]
synth = "build/shimla_me/1_synth.v"
def = "build/shimla_me_eco/6_final.def"
gds = "build/shimla_me_eco/6_final.gds"

# a swap between threshold voltages keeps each cell's footprint, pins and place, and every wire
[frozen]
start = "build/shimla_me/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "logic", "clock_tree"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "V1", "V2", "V3", "V4", "V5", "V6"]
reason = "the ECO only swaps cells between threshold voltages, off the clock network, so nothing is moved or rerouted"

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
