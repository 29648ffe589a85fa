include = ["signoff/shimla_me_4lane.limits.toml"]
name = "shimla_me_4lane"
# the derivative's copy, which make lanes4-copy builds with its 4-lane cases
design = "build/lanes4/design.json"

[files]
synth = "build/shimla_me_4lane/1_synth.v"
def = "build/shimla_me_4lane/6_final.def"
gds = "build/shimla_me_4lane/6_final.gds"

# the bias register's reset run and the stripe_last field's runs, on the same testbench and the copy's cases
[[extra_bench]]
top = "shimla_me_tb"
files = ["tb/shimla_me_tb.sv"]
plusargs = ["+test=../../build/lanes4/tests/cases/reset_bias", "+test=../../build/lanes4/tests/cases/packet_stripe",
  "+test=../../build/lanes4/tests/cases/packet_rows", "+test=../../build/lanes4/tests/cases/packet_flush",
  "+test=../../build/lanes4/tests/cases/packet_reset", "+test=../../build/lanes4/tests/cases/packet_reset +reset_cycles=1",
  "+test=../../build/lanes4/tests/cases/packet_backpressure +pause=40 +seed=11",
  "+test=../../build/lanes4/tests/cases/packet_backpressure +gap=300"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops and their chains are put in after the floorplan"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
