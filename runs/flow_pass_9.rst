.. ============================================================================
.. flow_pass_9.rst
.. Complete sign-off of the pass 8 layout
.. ============================================================================

======================================
Complete sign-off of the pass 8 layout
======================================

1 Run
=====

Run flow_pass_9 is ``make signoff`` from a fresh clone of commit 42c8265, with
``build/`` linked to the cache folder of run flow_pass_8. The flow's inputs
and settings were unchanged since that run (commit 42c8265 changed only
documents, the bench and runs/), so every stage from synthesis to the GDS
matched its stored hash and was kept, and the project's own reports and
``signoff run signoff/tlpchk.toml`` (14 cores) ran on the same routed
database. The run started at 23:38, and the sign-off itself at 00:12. It gave its
verdict at 04:15, after 14,527 s, so this is the first complete sign-off
report of the block. Its purpose was the part of the sign-off
that run flow_pass_8 did not reach: routing, antennas and the project checks
after them, and the final verdict.

The stage messages were::

   synth: inputs unchanged, 1_synth.odb kept
   floorplan: inputs unchanged, 2_floorplan.odb kept
   (the same for global place, place, clock and global route)
   route: inputs unchanged, 5_route.odb kept
   final: inputs unchanged, 6_final.gds kept

2 Own reports
=============

The own reports repeated those of run flow_pass_8 to the last digit:
insertion 1,542.5 ps at SS and 1,300.1 ps at FF, skew 443.8 ps and 491.4 ps
on ``link_clk`` and 753.3 ps and 830.7 ps on ``scan_clk``, gate levels 2,
gated share 94.1%, gate enables to -712.1 ps at SS and -248.2 ps at FF,
SLVT 15.45%, hold buffers 1.97%, start utilization 47.96%, no unknown
control output after reset, and the scan shift through all 16 chains with
no miss. Each self-test failed on its bad case.

3 Sign-off
==========

The verdict line was::

   SIGNOFF FAIL tlpchk (not signed off): 20 passed; failed: record; open: mutants,
   rtl, routing, drc, lvs, slack, clocks, electrical; not applicable: frozen,
   antenna, rebuilt, levels, faults

The groups are listed below in the order in which they ended. Every group that
run flow_pass_8 judged gave the same figures again.

===========  ======  ===========================================================
Group        State   Figure
===========  ======  ===========================================================
lock         pass
design       pass
size         pass    142,210 cells of the synthesized netlist
structure    pass
bench        pass    16 of 16 (bench of commit 42c8265)
coverage     pass
equiv        pass
mutants      open    23 of 30 caught against 26
gatesim      pass    24 of 24
drc          open    22,313 markers in 12 rules
rtl          open    31 outputs, 12,151 register next states, 56 macro inputs
crossings    pass
lvs          open    2,169 shorts
power        pass    97.36 mW, estimate (macros from their stated powers)
grid         pass
placement    pass
electrical   open    slew 2.532 ns at clk_tap_egress/A at SS, 16,315 pins over
parasitics   pass
slack        open    setup -976.8 ps at SS, hold -666.5 ps worst over the modes
corners      pass
ir           pass    within 3% on both rails at SS, estimates
exceptions   pass    6 exceptions, 150 endpoints
constrained  pass
clocks       open    port skew 191.8 ps on link_clk at SS against 47.1 ps, 503.3
                     ps on scan_clk, clock pin slew 187.0 ps at TT
sdc          pass
macros       pass
routing      open    3 of 45 items pass (top layer, opens, inside the block);
                     222,140 shorts and 226,011 rule markers of the router's own
                     check in 42 rules (M6 shorts 16,201, M2 end-of-line 15,610,
                     M3 spacing 14,504, V3 cut spacing 13,516)
antenna      n/a     the kit has no antenna rules
levels       n/a     no macro is a hardened block
goals        pass    3 of 3 (2,000 millicycles a flit, latency 12 cycles)
faults       n/a     no fault is listed
record       error   runs/signoff.csv had no row for tlpchk
===========  ======  ===========================================================

The routing check read the routed wires back into a fresh database and ran
the router's own rule check over the die, then over strips of three tile sizes
(tiles of 17, 21 and 13 um), which took most of its 4 h. Its markers and shorts
come from the same overflow as the DRC and LVS misses (review finding R28).

The record check failed only because runs/signoff.csv did not exist, and the
run was not started with ``--record``. The file now holds the row that
``signoff run signoff/tlpchk.toml --only design,bench,size --record`` wrote
on the main line after this run (the four bench figures), so the next run
compares those. The figures of this run that the tool records (wire length,
power, slack and the rest) are not in it yet.

4 Time
======

The sign-off groups ended as listed below, counted from the start of
``signoff run``.

=====================================  ==========
Groups                                 Ended (s)
=====================================  ==========
lock to gatesim                        710
drc, rtl, crossings, lvs, power        2,004
grid, placement, electrical, slack     4,003
ir                                     4,272
exceptions, constrained, clocks, sdc   12,437
macros                                 12,516
routing, goals, record                 14,527
=====================================  ==========

The timing audits of ``shift`` and ``func`` at SS ran one after the other on
one thread (01:19 to 02:22 and 02:22 to 03:35), and the routing check's last
strips waited for them. On the same database run flow_pass_8 had not reached
its verdict after 3 h 50 min with other work on the machine.

5 Bench stimulus of the stalls run
==================================

A run of the bench's ``stalls`` case with seeds other than 1 (Verilator
build of the main line, ``+seed=N``) showed that 10 of 20 seeds fell short
of the 96-beat stall that the run checks for (92 to 95 beats), although
the input runs at full rate during a stall. The headers still in flight when
the stall began used up part of the 128 header credits, so arrivals stopped
early. Commit b5346b4 holds the case at a flit boundary until every beat has
left, starts the long stalls at the first flit whose next 96 beats fit the
header credits, and keeps every check as strict as before. All 20 seeds then
reach 96 beats, and the 12 runs pass at seed 1 (``signoff run --only
design,bench``). The function checks of the main line gave the same figures
after the change: coverage passes and mutants stay at 23 of 30. The
sign-off passes no seed, so it runs seed 1 only.

6 Not checked
=============

The run judged the layout of the frozen RTL, not the branches of the plan
revision. The record check compared nothing, and the row committed after it
holds only the four bench figures.
