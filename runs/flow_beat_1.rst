.. ============================================================================
.. flow_beat_1.rst
.. First routed run of the beat-wide RTL and its sign-off
.. ============================================================================

==============================================
Beat-wide RTL routed: run flow_beat_1
==============================================

1 Run
=====

Run flow_beat_1 is ``make final`` on commit 24ae781 with an empty build
folder, at 8 threads and 14 for detailed routing. The RTL is the beat-wide
front with the two fixes of that commit: the front promises a drop-queue
entry to every start that it passes to the lanes and waits for room in a
24-entry queue, and the link side of the FIFO reset exchange holds a pending
state while both resets are seen (interface specification, sections 6.3 and
7.1, plan sections 3.8 and 6). The flow took 3 h from synthesis to the GDS
(17:17 to 20:16), with detailed routing 1 h 30 min at a peak of 37.9 GB. The stage figures are listed below.

============  ==========  ==============  ==========  ==========  ==========  ========
Stage         WNS (ps)    TNS (ps)        Hold (ps)   Overflow    Violations  Cells
============  ==========  ==============  ==========  ==========  ==========  ========
synthesis                                                                     149,843
detail place  -5.6        -102.6          8.6                                 170,993
clock         -476.9      -309,122.1      -93.4                               184,483
global route  -715.6      -3,591,732.8    -430.3      293,994                 184,483
detail route                                                      456,601
============  ==========  ==============  ==========  ==========  ==========  ========

The die is 359.640 x 224.910 um (80,885 um2) at 48.0% start utilization,
5,285 um2 over the goal of 75,600 um2, because the outline follows the cell
area and synthesis gave 149,843 cells against 136,231 in run beat_front_3
(the final extractor change and the drop queue, 2,476 flops more).

2 Diagnosis
===========

Detailed placement met timing within 6 ps after 300 repair passes, so the
walk's table stage of run beat_front_3 is not what limits this run. The
clock tree is. The regional gates sit on the trunk and see the clock about
1,000 ps before the flops behind them, so every gate enable misses by that
amount less the cycle's slack::

   Startpoint: u_ingress.busy$_SDFF_PN0_
   Endpoint: u_gate_front.u_icg
                        1324.5 1324.5   clock network delay (propagated)
                         343.1 1284.2   clock network delay (propagated)
                               -715.6   slack (VIOLATED)

The tree builder balanced the leaves to 730 to 810 ps in four passes and
3,381 buffers, and ``make clock-report`` reads 1,696.3 ps of insertion and
741.7 ps of skew on ``link_clk`` at SS from the routed database. Hold repair
stopped at its cap of 4% of the cells (RSZ-0060, 7,098 buffers) with 18,419
endpoints still short, so hold at FF is not closed and the hold-buffer share
of 1.9% shows only where the repair stopped.

The global route left 293,994 tracks of overflow, M2 121,488, M4 106,563
and M6 58,519, the three east-west layers, each near 78% of its tracks over
the whole die. The worst 40 um bins of the last congestion report lie over
the top of the hold-buffer block and in the band above it::

   120  80  3878  H 3476  u_extractor.u_decode.tlp_end 4326, move_data 3078, u_egress.send_data 1822
   120 160  3810  H 3810  g_lane[3].u_lane.stage_header 2051, g_lane[2].u_lane.header_dw 1056
   120 120  3672  H 3672  move_data 1128, u_extractor.candidate_data 423
   200  80  3639  H 3306  beat_data 4577, u_extractor.u_decode.tlp_end 1809

The beat buses run east and west several times (ingress to the front, the
front to the hold buffer and back, the window to egress), and the lanes'
headers join them in the same band. The detailed router, stopped after its
first repair iteration as the configuration sets, met the overflow as
shorts and spacing faults: 456,601 violations, against 705,869 on the
flit-wide RTL (run flow_pass_8). The run was not stopped before detailed
routing, although the gate for it was not met, because the sign-off needs a
routed database of this RTL.

3 Sign-off
==========

The sign-off ran on the database of this run in three parts with their own
output folders, because a single run of every check does not end within a
working session (about 4 h in run flow_pass_9). The first part of the
layout checks was stopped by the kernel's out-of-memory killer at 20:40
(its driver held 11 GB beside the timing audits and the function checks),
and was started again alone. The part with the routing check and the
timing audits (exceptions, constrained, clocks, sdc) was stopped after an
hour to give the rest the memory, so those five checks were not run on
this database. The results are listed below.

============  =======  ==============================================================
Check         Result   Figure
============  =======  ==============================================================
lock          pass     2 of 2
design        pass     14 of 14
bench         pass     16 of 16, 2,000 millicycles a flit, 12 cycles, 1,000 dropped
                       TLPs a kilocycle in a stream of drops
coverage      pass     3 of 3
mutants       pass     29 of 30 caught (2 equivalent), control 20 of 20; survivor 27
                       (walk start rank, a term held at 0) still needs a better test
gatesim       pass     24 of 24
size          open     137,560 cells by the check's count against 75,000
structure     pass     7 of 7
equiv         pass     6 of 6
rtl           fail     25,737 of 35,034 registers and 40 macro inputs differ, with 138
                       RTL registers without a partner
crossings     pass     7 of 7, with the new reset exchange of the crossing FIFOs
drc           open     19 rules that stock blocks pass, M4.S.2 7,251, M4.AUX.3 4,615,
                       M4.S.1 3,816, M5.S.2 1,816 and 15 more (166 of 828 windows)
lvs           open     2,473 shorts, VDD to VSS among them
parasitics    pass     3 of 3
electrical    open     slew 2.466 ns at a trunk tap against 0.32 ns (16,634 pins over
                       at SS), capacitance 48.44 fF against 23.04 fF (138 pins)
slack         open     setup -1,014.8 ps at SS (16,088 endpoints), hold -517.7 ps at
                       FF (16,480 endpoints), 16 of 36 items
corners       pass     11 of 11
power         pass     4 of 4
placement     pass     4 of 4
grid          pass     7 of 7
ir            pass     VDD 1.12%, VSS 1.23% at SS
macros        pass     15 of 15
goals         fail     die area 80,887 um2 against 75,600 um2; the three bench
                       goals read no figure, because the bench ran in another part
============  =======  ==============================================================

The rtl check is new to the beat-wide RTL. Its unmatched registers include
the hold buffer's outstanding counts and address bits, which synthesis can
merge, and gatesim and equiv pass on the same netlists, so the differences
are taken to start there. That was not traced, and the check stays failed.
DRC and LVS fail on the shorts and spacing faults that the global route's
overflow leaves. The bench goals of the goals check failed only because the
bench ran in the function part, whose figures (2,000 millicycles a flit, 12
cycles, egress gap 0) meet them.

The project's own reports on the same database are listed below.

================================  ==============================================
Report                            Result
================================  ==============================================
``make clock-report``             insertion 1,696.3 ps at SS, 1,429.2 ps at FF;
                                  skew 741.7 ps (link_clk) and 902.3 ps
                                  (scan_clk) at SS; gate enables -929.4 ps at SS
                                  and -339.9 ps at FF; gate levels 2; gated share
                                  95.4%
``make cell-report``              SLVT 14.09%, hold buffers 1.9%, start
                                  utilization 47.97%
``make scan-shift``               16 chains, no miss
``make xcheck``                   no unknown control output, 18 transfers, 6
                                  reports
``make walk-proof``               five stages pass
``make reports-selftest``,        every bad case fails as expected
``walk-proof-selftest``,
``scan-shift-selftest``
``make ci-flow``                  pass, in a separate build folder
================================  ==============================================

4 What follows
==============

Two causes limit the block, and neither is mended by settings. The clock
tree needs a trunk budget in which the gates are clocked late enough for
their enables (a plan of the insertion per tap, then balancing the leaves
against it), and the east-west demand needs fewer beat crossings of the
band over the hold buffer or a taller outline. Both are changes to the plan
that need their own review.
