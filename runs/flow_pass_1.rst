.. ============================================================================
.. flow_pass_1.rst
.. First pass of the flow past the clock stage
.. ============================================================================

========================================
First pass past the clock stage
========================================

1 Run
=====

Run flow_pass_1 is the RTL of commit 187c051 through the committed flow of
commit 2e23e3e, from an empty build folder, on 8 threads: synthesis,
floorplan, placement (the placed database of run congestion_3,
runs/flow_congestion.rst), the clock stage (runs/flow_clock_trial.rst,
section 6) and global routing. The stage times are listed below.

=====================================  ===========  ==========================
Stage                                  Time         Result
=====================================  ===========  ==========================
synthesis                              10 min       142,224 cells
floorplan and global placement         7 min
resize, detailed placement, repair     17 min       WNS -198.3 ps
clock trees and balance passes         25 min       sinks 709.9 to 750.5 ps
hold repair and legalization           23 min       hold WNS -68.3 ps at FF
global routing                         115 min      stopped (section 3)
=====================================  ===========  ==========================

The clock stage's repair was restarted twice from the saved trees while its
bounds were set (runs/flow_clock_trial.rst, section 6), so its time above is
that of the last, committed form.

2 Clock and cell reports
========================

``make clock-report`` and ``make cell-report`` on the database after the
clock stage printed the figures below. Parasitics are estimated from
placement with clock wires on M5, so the clock figures are estimates. The
local gates' enables are not part of the report's gate list, and their slack
(to -482.4 ps) comes from the stage's own timing report.

=======================================  ============  ==============
Figure                                   Measured      Target
=======================================  ============  ==============
link_clk insertion (latest sink)         750.5 ps      350 ps
link_clk skew at SS                      40.6 ps       80 ps
link_clk insertion and skew at FF        588.1, 103.8  350, 80 ps
scan_clk insertion and skew at SS        750.5, 40.6   350, 80 ps
buffer levels to each regional gate      2             2
link_clk flops behind a regional gate    94.1%         85%
regional gate enable slack, worst        -268.3 ps     0
SLVT share of cells                      14.55%        28%
hold buffers, share of cell area         1.98%         8%
start utilization                        47.96%        48%
=======================================  ============  ==============

The FF figures come from the same report with ``REPORT_CORNER`` FF, which
the report now runs for both modes at both corners. The balance chains are
tuned at SS, and at FF the sinks lie from 484.2 to 588.1 ps. Six of the eight
regional gate enables miss at SS: egress -268.3 ps, front
-159.9 ps, set 0 -119.4 ps, log -103.3 ps, set 1 -102.7 ps and lane 0
-34.1 ps. Lanes 1 and 2 pass.

3 Global routing
================

The stock global-route step ran with the flow's arguments (five extra
iterations, ``-allow_congestion``). Pin access alone took about 20 minutes.
The router then found overflow after its first pass and began its extra
iterations, about five minutes each. After each set of five it dropped the
non-default rule of some clock nets (the spine first, then the roots of the
local gates' trees) and started again::

    [INFO GRT-0019] Found 4010 clock nets.
    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 1/5
    ...
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_spine
    [INFO GRT-0102] Start extra iteration 1/5

It was stopped after 115 minutes, in its fifth such round, with the rules
of 65 clock nets dropped and no congestion report written. The study
route of the same placement before the trees (run congestion_3, three
iterations, 18 minutes) had ended with 277,569 tracks of overflow, so the
trees and 6,730 hold buffers meet the same crowding above the block. The
rounds cost time without clearing the overflow.

The database after the clock stage held 750 nets with a non-default rule,
nets of the trees that the builder gave one by default, so at about fifteen a
round the router would need some fifty rounds. A study route of the same
database with every such rule removed (three iterations,
``-allow_congestion``, 12 minutes) ended with::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1538777       1117329           72.61%            10 /  2 / 120134
    M4             1637655       1244624           76.00%            10 /  1 / 105558
    M6             1240675        954991           76.97%            10 /  1 / 61368
    Total          9527053       6154053           64.60%            36 / 30 / 319053
    [INFO GRT-0018] Total wirelength: 4078805 um

The trees and hold buffers add 15% to the overflow of the placed study, in
the same places: east-west in the logic above the block between x = 29 and
145 um (up to 1,950 a bin of 29 x 27 um), and north-south in the band over
the block's top edge (up to 5,060 a bin). The tree builder now gets
``-apply_ndr none``, and only the trunk keeps its rule from the floorplan.
The overflow itself is set by the density of the front logic above the
block, which the next placement has to lower.

4 Not checked
=============

Global routing was stopped before it ended. No detailed
route, GDS, extraction or sign-off run in either mode followed,
so every timing figure here rests on placement parasitics. Skew at FF was
measured in func mode only. The power workload and the IR drop were not run.
