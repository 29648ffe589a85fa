11 Whole sign-off of the frozen RTL
===================================

Two changes followed run 09. The RTL's schedule, layer-2 weight and egress
tables were filled out to their index widths, because reads that could pass a
table's end left unknowns in the reference netlist and the proof of the placed
netlist against the RTL ran out of budget at 6 lanes. The proof then took
under a minute. On that RTL the rebuilt layout failed sign-off's electrical
check::

    FAIL  electrical   11 of 13 items passed, 151 s
            fail slew/func/SS: 27 pins over; worst u_refbuf.g_bank[0].u_data_gate.u_icg/SE 0.3976 ns (at most 0.32)

The pins sit on the ``scan_en`` tree. Both modes hold ``scan_en`` constant, so
the electrical repair on the global routes saw no slew there. The routing
script now lifts that case analysis for its electrical repairs, once before
the timing repair and once after the hold repairs (commit 740c1f5).

``make signoff SIGNOFF_ARGS=--record`` in a clean checkout of 740c1f5 then
rebuilt the block from synthesis and passed::

    PASS  electrical   13 of 13 items passed, 151 s
    PASS  slack        36 of 36 items passed, 160 s
    PASS  clocks       10 of 10 items passed, 388 s
    PASS  ir           2 of 2 items passed, 754 s
            drop/VDD: 0.89814 % (at most 1), 6.29 mV at clkbuf_memory_0 (126.954, 30.51)
            drop/VSS: 0.87857 % (at most 1), 6.15 mV at u_layer1.g_memory[0].u_weights.u_macro (115.82, 11.52)
    PASS  rtl          7 of 7 items passed, 767 s
    PASS  drc          3 of 3 items passed, 784 s
    SIGNOFF PASS shimla_me: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

    clock report: unit u_ingress             1596 sinks, skew  35.6 ps
    clock report: FAIL skew in u_ingress of 35.6 ps is over 30 ps
    clock report: unit u_layer1              1692 sinks, skew  47.6 ps, from u_layer1.g_memory[0].u_weights.u_macro to u_layer1.g_memory[1].u_weights.u_macro
    clock report: FAIL skew in u_layer1 of 47.6 ps is over 30 ps
    clock report: 177 port registers from -14.8 to +15.9 ps about the mean arrival of 349.6 ps
    clock report: 9583 of 10023 flops (95.6%) behind a clock gate
    vt share: 44478 cells, RVT 87.7%, LVT 8.0%, SLVT 4.3%
    vt share: leakage at TT, 25 C: standard cells 20.7 uW, memories 1289.0 uW
    scan check: chain 7, 1252 flops, inverted 0, 258 bits compared, 0 wrong
    four-state check: 200 cycles after reset, 0 with an unknown control output
    floorplan check: PASS

========  ======  ===========  ===========
Mode      Corner  Setup, ps    Hold, ps
========  ======  ===========  ===========
func      SS      +52.2        +29.0
func      TT      +321.6       +18.9
func      FF      +376.0       +10.1
shift     SS      +5,614.8     +29.0
shift     TT      +5,732.5     +18.9
shift     FF      +5,793.5     +10.1
========  ======  ===========  ===========

===========================  ===========  ===========
Item                         Run 09       Run 11
===========================  ===========  ===========
Setup at SS                  +110.5 ps    +52.2 ps
Hold at FF                   +9.8 ps      +10.1 ps
Clock latency at SS          296 ps       324 ps
Port skew                    14.9 ps      16.5 ps
Static drop, worst rail      0.89%        0.90%
Power on the workload        82.5 mW      81.8 mW
Cells (no fill, tap, decap)  44,785       44,478
RVT, LVT, SLVT               84.6, 6.9,   87.7, 8.0,
                             8.4%         4.3%
Cell leakage, TT 25 C        39.9 uW      20.7 uW
===========================  ===========  ===========

The clock report's skew within a unit misses the plan's 30 ps in layer 1 and
in the ingress. In layer 1 the spread is between the clock pins of two weight
memories, each of which hangs on a buffer of its own. Sign-off's clocks check
passes, and the miss stands in ``signoff/pending``. The rebuilt layout also
differs from run 09 in its placement, which is why setup slack fell while
every path still meets.
