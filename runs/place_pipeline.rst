.. ============================================================================
.. place_pipeline.rst
.. Second scan stage and two-select walk, placed
.. ============================================================================

=============================================
Second scan stage and two-select walk, placed
=============================================

1 Cause
=======

Run flow_pass_10 was repeated from an empty build folder on the present
machine with ``make place`` (8 threads) and gave the same figures, -215.0 ps
and -111,693.0 ps of TNS after detailed placement. Its failing endpoints were
grouped by the units of their start and end registers with
scripts/path_families.tcl, which gave the census of runs/place_trees.rst
again::

   failing endpoints 1593, below -47 ps 955
   -215.0  280  u_extractor.u_decode to u_extractor.u_scan
   -181.9  108  u_extractor.u_walk to u_extractor.u_walk
   -181.6    3  u_extractor.u_window to lanes
   -170.9  139  u_egress to u_egress
   -147.7  370  u_extractor.u_walk to lanes

The earlier attempts had each shortened one family and moved the worst path
to another. The paths read here have 17 to 23 levels in two kinds. In the
scan, the six-level suffix scans, the tail, the walk columns and the count
share one cycle. In the walk, a slot's start, the carried state and the
loop each lie up to three 60-entry selects after the head, and each select
costs 130 to 170 ps with its fan-out buffers. The egress drop marks
add a six-level scan after the select of the head flit record. The cycle
plan had two cycles to spare against the 14-cycle limit, so one more stage
was affordable in the scan, and the rest needed shorter logic.

2 Changes
=========

The changes are listed below by commit, on the side branch that became the
main line. Each was reviewed as a change of the architecture (review
findings R44 to R50 of the design review) where it touched the cycle plan.

=======  ======================================================================
Commit   Change
=======  ======================================================================
1276bf0  scan in two stages: the suffix scans and the tail in the first, the
         walk tables in the second, with the two-hop and done columns built
         there and registered, so the walk builds no column in its cycle;
         the gather's prefix count from header flags shifted with the record;
         latency 12 cycles (13 for four TLPs) in the plan and the interface
         specification
f0486b1  testbench latency expectations of the revised specification
d2fb54c  egress drop marks from DW ranges: each dropped verdict marks its
         TLP's DWs from start to end in the flit record, with the end carried
         through the gather and the lanes, and the DWs ahead of the first
         start take the carried mark, so egress has no scan after the
         record select
ea5ee17  hop 2 from the head through the two-hop column, so no walk output
         lies more than two selects after the head
6ba0ca2  review of the two-stage scan (R44 to R50), a bench case of a
         four-TLP flit behind a ten-TLP flit at 15 cycles
d9e9681  tail from the decode stage, last flag and next position in the first
         scan stage, header flags kept with the window entries, lead vector
         of a flit formed in the walk
fdf38f5  tail from a six-level tree in place of a suffix OR, which brings the
         synthesis under the size limit
=======  ======================================================================

3 Results
=========

Each run was made with ``make place`` at 8 threads, with the balanced
fan-out trees of runs/place_trees.rst (``FANOUT_TREES = 1``) where the table
says so. The figures after detailed placement and setup repair are listed
below, with the failing endpoints from scripts/path_families.tcl.

==================  =======  =====  ==========  =========  ===========  =========
Run                 Commit   Trees  Cells,      WNS (ps)   TNS (ps)     Failing,
                                    synthesis                           below -47
==================  =======  =====  ==========  =========  ===========  =========
flow_pass_10        0c46357  no     142,580     -215.0     -111,693.0   1,593, 955
place_pipeline_1    1276bf0  yes    144,496     -314.7     -72,957.6    836, 511
place_pipeline_2    d2fb54c  yes    145,996     -395.3     -162,937.4   1,608, 1,013
place_pipeline_3    ea5ee17  yes    not kept    global placement diverged
place_pipeline_4    ea5ee17  no     not kept    -217.5     -32,945.6    845, 308
place_pipeline_5    d9e9681  no     150,007     -9.4       -153.7       87, 0
place_pipeline_6    d9e9681  yes    150,007     -7.8       -81.4        not taken
place_pipeline_7    fdf38f5  no     149,422     -5.4       -66.9        40, 0
==================  =======  =====  ==========  =========  ===========  =========

Hold after placement was +11.0 to +11.2 ps in every run. Run
place_pipeline_7 has 173,243 cells after repair, 39,476 um2 of cells and
51.5% utilization, on a die of 353.808 x 221.130 um that the floorplan script
derives from its synthesis at 48% (run flow_pass_10 had 349.326 x
218.430 um). Run place_pipeline_3 stopped in global placement::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
   resulting in an invalid step length (Inf or NaN).

The failing families of run place_pipeline_7 are listed below (worst slack
in ps, endpoints, worst path)::

   -5.4   6  u_extractor.u_decode to u_extractor.u_scan  out_end -> g_ahead[0].column
   -4.4  16  u_extractor.u_scan to u_extractor.u_scan    next -> table_jump
   -3.2   4  u_extractor.u_walk to u_extractor.u_window  group_slot_valid -> g_front select
   -3.0   8  u_extractor.u_walk to u_extractor.u_walk    group_start -> walk_lead
   -1.9   2  port eg_ready to u_egress                   eg_ready -> head_seq
   -1.5   1  u_extractor.u_scan to u_extractor.u_walk    table_next -> carry_point
   -0.8   2  u_extractor.u_window to lanes               g_front select -> input_dw

4 Diagnosis
===========

The runs between show why the earlier attempts moved the worst path
about. In run place_pipeline_1 the decode-to-scan family passed at -60 ps,
but a walk output three selects after the head (slot 2's start, -245.8 ps)
and the carry through two hops and the ending select (-314.7 ps) led, and
the done column in the second scan stage, built after a compare with the
tail, missed by 219 ps. Run place_pipeline_2 removed the egress scan, but
its new lead vector was a 59-deep ripple (-315.3 ps) and its placement moved
the decode-to-scan family to -253 ps. With every walk output within two
selects of the head (run place_pipeline_4) the walk loop passed (-32.8 ps),
the carry missed by 102.5 ps, and the last flag in the first stage, a select
of the found flags by the end, led at -217.5 ps. Its worst path crossed 250 um of the front. The tail from
the decode stage turned it into a compare with a registered value, and
the header flags with the window entries took the type compare off the
window-to-lane path (-98.0 ps in run place_pipeline_4).

Runs place_pipeline_5 and place_pipeline_6, the same RTL with and without
the balanced trees, gave -9.4 and -7.8 ps, so the result does not rest on one
placement. Run place_pipeline_5 had 150,007 synthesized cells, seven above
the sign-off's size limit of 1.5 times the planned cells, and the tail tree
of commit fdf38f5 took 585 cells off. Run place_pipeline_7 is the deciding
run, within 5.4 ps of the period against the target of about 47 ps.

5 Clock tree and global route
=============================

The database of run place_pipeline_7 was taken on with ``make global-route``
(clock stage and global route with the main line's settings) to see what the
change does to routing. The figures are listed below against run
flow_pass_10 on the earlier RTL.

========================================  ==============  ================
Figure                                    flow_pass_10    place_pipeline_7
========================================  ==============  ================
setup WNS after the clock stage (ps)      -360.5          -195.3
hold WNS after the clock stage (ps)       -77.5           -81.8
setup WNS after global route (ps)         -609.0          -593.3
global route overflow (tracks)            309,544         628,705
========================================  ==============  ================

The overflow doubled, again almost all of it on the east-west layers::

   M2  84.06%  243,689
   M4  82.94%  182,414
   M6  84.42%  106,729
   Total 69.92%  628,705

The block has about 2,800 more flops, most of them in the front, and about
9,000 more cells after repair than run flow_pass_10, and its die grew by
1.2%. scripts/cut_demand.py (runs/flow_cut_demand.rst gives the method) on
the two placed databases shows where the demand grew. The nets that cross
the north-south cut lines at x = 60 and 90 um, over the hold-buffer block,
rose from 7,201 and 6,755 to 8,280 and 8,731, against 9,416 tracks (ratio
0.93 at x = 90 um, from 0.73). At x = 90 um the scan's nets rose from 2,340
to 4,872, so the second scan stage, whose column selects read every position
of the flit, is spread across the front. Review finding R28 stays open, and
no detailed route was started on this database.

6 Checks
========

The checks on commits fdf38f5 and e93606a (testbench only) are listed below.

=============================================  ===================================
Check                                          Result
=============================================  ===================================
``signoff run ... --only design,bench``        16 of 16, 2,000 millicycles a flit,
                                               latency 13 cycles
``signoff run ... --only lock,design,bench,``  mutants 27 of 30 (all), 19 of 20
``coverage,mutants -j 4``                      (control), coverage passes
``make walk-proof``, ``walk-proof-selftest``   proof passes, fails on a bound of
                                               four DWs
``verilator --lint-only -Wall``                no warning, also at 4 and 6 lanes
                                               for the walk change
=============================================  ===================================

The first mutant run on commit fdf38f5 caught 26 of 30. Survivor 29 held
bit 8 of the end of DW 19 in the first scan stage at zero, which changes the
carried count of a flit's last TLP found from DW 19 by 256 DWs. The spanning
run now follows a write found from every search position with its end on
each of bits 6 to 10 in turn (commit e93606a), which catches it, and the
run above is on that commit. The survivors 17, 19 and 22 and control 101 are
of the kinds that runs/walk_columns.rst traces: a clock-gate enable held on,
or a one-cycle enable pulse given its edge half a cycle early.

The walk proof now drives ``scan_en`` low. In shift the chains can load any
state, so nothing is claimed there, and with the next positions registered
in the first scan stage the induction needs that stage's next positions tied
to its ends while it is valid.

7 Not checked
==============

The new scan columns were compared with the old ones on the bench only, and
no formal equivalence was run between the scan of run flow_pass_10 and the
new one. The sign-off's rtl, equiv and gatesim checks were not run on this
RTL. Detailed routing and the sign-off were not run on it, so every routed
figure in signoff/pending is still that of run flow_pass_10 on the earlier
RTL. The census covers setup at SS with placement parasitics
only.
