.. ============================================================================
.. flow_pass_10.rst
.. Tenth pass, the RTL with register names kept
.. ============================================================================

============================================
Tenth pass, the RTL with register names kept
============================================

1 Run
=====

Run flow_pass_10 takes commit fde3b8a, whose RTL keeps every register name
for the sign-off's ``rtl`` check (runs/rtl_names.rst), through the flow of
the main line on a new machine, from an empty ``build/``. The flow's scripts
and settings are those of runs flow_pass_6 to flow_pass_8. The stages and
their results are listed below, with run flow_pass_6 beside them.

=====================================  =============================  =============================
Stage                                  flow_pass_6 (RTL 187c051)      flow_pass_10 (RTL fde3b8a)
=====================================  =============================  =============================
synthesis                              142,224 cells, 26,994 flops    142,580 cells, 26,967 flops
detailed placement and setup repair    WNS -225.3 ps, TNS -98.1 ns    WNS -215.0 ps, TNS -111.7 ns
clock trees, balance and hold repair   WNS -490.8 ps, hold -71.5 ps   WNS -360.5 ps, hold -77.5 ps
global routing                         363,025 tracks of overflow,    309,544 tracks of overflow,
                                       WNS -735.9 ps, hold -250.6 ps  WNS -609.0 ps, hold -257.1 ps
detailed routing, first iteration      906,544 violations             785,353 violations
detailed routing, repair iteration     705,869 violations             591,493 violations
=====================================  =============================  =============================

The detailed route ran on 14 threads, in part beside other runs, and ended
as below. Shorts and end-of-line keep-outs on M2 to M6 are again most of the
violations::

    [INFO DRT-0199]   Number of violations = 591493.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Short                0  74825   4866  28545    871  44380    922   9043   1092  31778    276   1162
    eolKeepOut           0  75672      0  45926      0  73491      0  25765      0  23211      0   1674

The global route left its overflow on the same layers as before::

   M2     1538958       1145804           74.45%            10 /  1 / 117059
   M4     1633760       1245212           76.22%            10 /  1 / 109665
   M6     1241518        983762           79.24%            10 /  1 / 65624
   Total  9515772       6059214           63.68%            35 / 29 / 309544

The east-west layers M2, M4 and M6 carry 94% of it, as in run flow_pass_6,
so the cause is still the east-west demand of review finding R28. The lower
figures of this run follow from a placement that came out differently after
the new synthesis, not from a change of the flow.

2 Logic checks on the clock-tree database
=========================================

The flow repairs no timing after the clock stage, and the kit has no antenna
rules, so the clock-tree database holds every logic cell of the final
netlist. The sign-off's ``rtl``, ``equiv``, ``structure``, ``crossings`` and
``gatesim`` checks passed on it (runs/rtl_names.rst, section 5).

3 Checks on the routed database
===============================

The fill, the final report and the GDS merge ran from the stock targets, and
then four groups of the sign-off ran on 6_final.odb (``--only
rtl,placement,macros,grid``). They are listed below.

==========  ======  =====================================================
Group       State   Figure
==========  ======  =====================================================
rtl         pass    6 of 6 items, every register proved equal to the RTL
placement   pass    4 of 4 items, cell area 24,847 um2 in a core of
                    74,778 um2
macros      pass    15 of 15 items
grid        pass    7 of 7 items
==========  ======  =====================================================

The final report's own static drop analysis read 2.80% on VDD and 2.70% on
VSS, with the flow's default sources and activity. That is not the sign-off's IR check,
which was not run. Routing, DRC, LVS, timing, clocks and power were not run
on this database either, and the overflow above tells what the routing
groups would find.

4 Own reports
=============

``make cell-report`` and the four runs of ``make clock-report`` (each mode at
SS and FF, with the SPEF of the final report) ran on the routed database.
Their figures are listed below with those of run flow_pass_8.

==================================  ===================  ===================
Figure                              flow_pass_8          flow_pass_10
==================================  ===================  ===================
start utilization                   47.96%               47.98%
SLVT share                          15.45%               15.84%
hold-buffer share of cell area      1.97%                1.98%
link_clk insertion, SS and FF       1,542.5, 1,300.1 ps  1,518.4, 1,285.8 ps
link_clk skew, SS and FF            443.8, 491.4 ps      431.8, 496.4 ps
scan_clk skew, SS and FF            753.3, 830.7 ps      749.8, 827.8 ps
buffer levels to a regional gate    2                    2
gated share of link_clk flops       94.1%                94.1%
worst gate enable slack, SS         -712.1 ps (front)    -578.2 ps (front)
worst gate enable slack, FF         -248.2 ps (front)    -114.8 ps (front)
==================================  ===================  ===================

The insertion, skew and gate-enable targets still miss, for the reasons of
the pending row ``clock_targets``. These figures rest on the macros'
typical-only views and are estimates.
