include = ["signoff/shimla_me.limits.toml", "signoff/block.toml"]
name = "shimla_me-packet"
# the patched copy, which make packet-copy builds from eco/packet.patch
design = "build/packet/design.json"

# the packet ECO on the leakage recovery layout; files.synth is the patched copy's netlist
[files]
synth = "build/shimla_me_packet/1_synth.v"
def = "build/shimla_me_packet/6_final.def"
gds = "build/shimla_me_packet/6_final.gds"

# a metal-only change: the spare cells stand placed and clocked, and only their connections and the
# wires of the nets that these touch change
[frozen]
start = "build/shimla_me_eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "the ECO rewires spare cells that the layout already holds and routes only the nets it touches"

# the field's runs beside the locked bench, from the patched model's cases
[[extra_bench]]
top = "shimla_me_tb"
files = ["tb/shimla_me_tb.sv"]
plusargs = ["+test=packet_stripe", "+test=packet_rows", "+test=packet_flush", "+test=packet_reset",
  "+test=packet_reset +reset_cycles=1", "+test=packet_backpressure +pause=40 +seed=11",
  "+test=packet_backpressure +gap=300"]

# spare cells only: nothing added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLOCK_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# standard-cell power on the workload at TT, 1.0 GHz, as for the block
[[goal]]
figure = "cell_power_mw"
value = "power_mw - macro_power_mw"
max = 16.5
