31 A skid register in the egress for flow_tready
=================================================

At 0.833 ns with the port budgets held in ns, an input keeps 403 ps to its
first register. ``flow_tready`` formed the egress's ``load``, which enabled
the port register, the read pointer and the count of the queue ahead of it,
and on release 1.2's routed layout it missed by 66 ps (run 26)::

    port_in                   -66.0       40      102  in:flow_tready
    u_egress.flow_tdata                                               -66.0       32  in:flow_tready
    u_egress.count                                                    -54.1        3  in:flow_tready

The egress is now a two-entry queue, a skid register and the port register,
four vectors in all as before (commits 1cf3022 to 1c74a50). The queue pops
whenever it holds a vector and the skid register is empty, so its pop,
pointers and count depend on registers alone. ``flow_tready`` only picks each
output flop's next value between two candidates formed from registers, and
reaches 37 flops (the 34 port bits, ``flow_tvalid``, the skid flag and
``out_taken``) through one multiplexer. The candidates are kept as nets,
because a first version, which synthesis folded back into an enable formed
after ``flow_tready``, placed worse than the release. Throughput (one vector
a cycle), the two cycles from ``out_valid`` to ``flow_tvalid``, the credits
and the reset are as before. Three assertions hold the queue's bound, the
skid register only behind a full port register, and an offered vector until
it is taken; each was seen to fail on a copy with a fault.

=========================================  ==================  ==================
Placement at 0.833 ns, ideal clock         Before              After
=========================================  ==================  ==================
worst slack from ``flow_tready``           +136.7 ps           +178.8 ps
register loads of ``flow_tready``          41                  37
cells after the buffer                     INV, AO32, INV,     INVx4, INVx4,
                                           BUFx2, AO32         AO32
=========================================  ==================  ==================

The locked testbench passed its 12 runs (the back-pressure, reset and gap
runs among them) at 6 lanes and at 4 and 5 with ``scripts/lanes_check.sh``,
the mutant check passed (28 of 30 and 19 of 20, both egress mutants caught),
and the placed 1.2 GHz netlist was proved equal to the RTL.

Review
------

A reviewer who had no part in the change worked it through cycle by cycle,
proved it equal to the release egress under the sequencer's credit limit with
a model checker (outside the repository), and ran it in random and locked
benches in the four-state simulator. One fault was shown (design review
1.2-R21): ``port_held`` failed falsely after a one-cycle reset over a stalled
vector, which the sign-off bench's five-cycle resets do not reach. The stall
is now sampled with the reset. The same four-state run, ``+test=reset_egress
+hold_before_reset=300 +reset_cycles=1``, then showed no failure of
``port_held``. It still fails at power-on on ``read_or_write``,
``credits_bounded`` and ``one_access`` at the second edge, as release 1.2
does, because those assertions read registers whose reset has not yet acted;
they were not changed.

The skid register's 34 flops are ungated, as the plan keeps port registers,
which is 0.4% fewer flops behind a gate.
