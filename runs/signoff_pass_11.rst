.. ============================================================================
.. signoff_pass_11.rst
.. Sign-off of the routed database of run flow_pass_10
.. ============================================================================

===================================================
Sign-off of the routed database of run flow_pass_10
===================================================

1 Run
=====

Run signoff_pass_11 is ``make signoff SIGNOFF_CORES=10`` on the main line at
commit 952a393, with ``build/`` linked to the stage cache of run
flow_pass_10. Every stage from synthesis to the GDS matched its stored hash
and was kept, so the project's own reports and ``signoff run
signoff/tlpchk.toml`` ran on the routed database of the present RTL. The run
started at 16:31. The pending rows for clocks, DRC, LVS and routing had
carried the figures of runs flow_pass_7 to flow_pass_9 on the RTL of commit
187c051, and this is the first run of those checks on the present RTL.

The feed-point step of ``make signoff`` rewrote signoff/feed_points.toml
from the floorplan. The die of run flow_pass_10 is 349.326 um wide and holds
one more VSS strap column (x 347.95 um) than the floorplan that made the
committed file, so ten feed points were added. The IR check of this run read
the new file, which commit 720de2b holds.

2 Own reports
=============

The own reports gave the figures of run flow_pass_10 to the last digit
(runs/flow_pass_10.rst): insertion 1,518.4 ps at SS and 1,285.8 ps at FF,
skew 431.8 ps and 496.4 ps on ``link_clk`` and 749.8 ps and 827.8 ps on
``scan_clk``, gate levels 2, gated share 94.1%, regional gate enables to
-578.2 ps at SS and -114.8 ps at FF, SLVT 15.84%, hold buffers 1.98%, start
utilization 47.98% and no unknown control output after reset.

3 Sign-off
==========

The groups are listed below in the order in which they ended, counted from
the start of ``signoff run``.

===========  ======  ========  ==============================================================
Group        State   Ended(s)  Figure
===========  ======  ========  ==============================================================
lock         pass    0
design       pass    1
size         pass    65
structure    pass    76
bench        pass    97        16 of 16
coverage     pass    175
equiv        pass    218
grid         pass    426
rtl          pass    665       6 of 6, on the routed database of the present RTL
gatesim      pass    685       24 of 24
mutants      open    811       25 of 30 caught against 26 (runs/walk_columns.rst)
placement    pass    1,325
crossings    pass    1,789
drc          open    2,275     22,529 markers in 12 rules that stock blocks pass, M4.S.2
                               9,448, M4.AUX.3 4,757, M4.S.1 3,944, M5.S.2 2,708, M6.S.2
                               1,206, on 154 of 770 windows
lvs          open    2,850     2,467 shorts, VDD to VSS among them
power        pass    3,319     estimate (macros from their stated powers)
electrical   open    4,566     slew 2.397 ns at clk_tap_egress/A at SS, 16,013 pins over,
                               capacitance 43.7 fF at _219299_/Y, 84 pins over
parasitics   pass    4,576
macros       pass    4,579
slack        open    4,580     setup -820.7 ps at SS, 6,877 of 56,255 endpoints, hold
                               -321.9 ps at SS and -401.8 ps at FF
corners      pass    4,581
ir           pass    4,711     estimates, 320 VDD and 330 VSS feed points
===========  ======  ========  ==============================================================

The slack and electrical figures equal those of run signoff_pass_10 on the
same database (runs/signoff_pass_10.rst). Against runs flow_pass_7 and
flow_pass_8 on the earlier RTL, the DRC markers rose from 22,313 to 22,529
and the LVS shorts from 2,169 to 2,467, although the global route overflow
fell from 363,025 to 309,544 tracks. Both come from that overflow (review
finding R28).

4 Timing audits and clocks
==========================

The timing audits of ``func`` at SS (18:28 to 19:56) and ``shift`` at SS
(from 19:56) ran one after the other on one thread, as in run flow_pass_9.
The groups that waited for them ended as listed below.

===========  ======  ========  ==============================================================
Group        State   Ended(s)  Figure
===========  ======  ========  ==============================================================
exceptions   pass    14,718
constrained  pass    14,719
clocks       open    14,719    port skew on link_clk 186.8 ps at SS (202.2 ps at FF) against
                               47.1 ps, 1,507 of 3,039 port registers over, on scan_clk
                               498.0 ps at SS against 250 ps, clock pin slew 177.3 ps at TT
sdc          pass    14,722
===========  ======  ========  ==============================================================

Against run flow_pass_8 on the earlier RTL the port skew fell from 191.8 to
186.8 ps on ``link_clk`` and from 503.3 to 498.0 ps on ``scan_clk``, and
the clock pin slew from 187.0 to 177.3 ps.

5 Routing and verdict
=====================

The routing check ended at 16,459 s with 3 of 44 items passed. Its largest
rules in the router's own check were Lef58CutSpacingTable on V3 (14,305)
and V4 (11,815) and Cut_Short on V2 (4,863), again from the global route
overflow. The verdict line was::

   SIGNOFF FAIL tlpchk (not signed off): 21 passed; failed: record; open: mutants,
   routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna,
   rebuilt, levels, faults

The record check failed because runs/signoff.csv holds only the four bench
figures, and 13 figures of this run (areas, wire length, power, slack,
exceptions and the rest) are not in it. The file is renewed only by a run
with ``--record``, which was not made, so the row tlpchk:record in
signoff/pending stands for it. The main figures of this run were::

   synth_cells=1.4257e+05 die_area_um2=76303 core_area_um2=74778 cell_area_um2=24847
   wire_length_um=3.581e+06 power_mw=97.315 setup_slack_ns=-0.82069 hold_slack_ns=-0.57902
