.. ============================================================================
.. place_trees.rst
.. Balanced synthesis fan-out trees and the path families
.. ============================================================================

======================================================
Balanced synthesis fan-out trees and the path families
======================================================

1 Cause
=======

The mapper's buffering builds each high fan-out net as a tree in which
every buffer drives nine loads and the next buffer, with the loads that it
takes as critical nearest the root. Its delay model has no wire, so after
placement the deepest loads of the wide selects lie on the worst paths. A
count over the floorplan database of run flow_pass_10 found 3,413 nets with
a synthesis buffer tree, of which 789 were more than one level deeper than
a balanced tree of fan-out ten. The deepest held twelve buffers for 322
loads, where two levels suffice. The worst paths of run flow_pass_10 pass
four to nine of these buffers in a row, for example the egress record
select::

   u_egress.head_seq[0]$_DFF_P_/QN   93.6
   _128741_/Y (BUFx2_ASAP7_75t_SL)   136.7
   ...   (seven more BUFx2)
   _180234_/Y (BUFx2_ASAP7_75t_SL)   602.2
   u_egress.eg_drop[24]$_DFF_P_/D    1033.4   slack -170.9

Run place_gain_buffers (runs/place_fanout.rst) had removed these trees after
global placement and let the resizer rebuild them, which was worse. This
run keeps the mapper's buffers and sizes and changes only the shape.

2 Run
=====

flow/tlpchk/fanout_trees.tcl runs on the floorplan database, before global
placement, when ``FANOUT_TREES = 1`` is given to make. For every tree deeper
than one level above its balanced depth it removes the buffers and builds a
balanced tree, ten loads a buffer, from the loads up, with the old tree's
most used buffer master and the loads in the mapper's order (shallowest
first). Trees that reach a port, clock nets and fixed or dont-touch cells are
left alone. The run applied the script to the floorplan of run flow_pass_10
and placed it with the main line's settings (8 threads)::

   Fanout trees: 789 rebuilt, 6465 buffers removed, 6888 added

A later ``make floorplan FANOUT_TREES=1`` from the synthesized database
gave the same line. The main line leaves the option off, and its stage
hashes do not change.

3 Results
=========

The figures after detailed placement and setup repair are listed below
against run flow_pass_10, on the same RTL and floorplan.

=========================  =============  =============
Figure                     flow_pass_10   place_trees
=========================  =============  =============
WNS after global place     -1,051.1 ps    -1,251.3 ps
WNS                        -215.0 ps      -237.1 ps
TNS                        -111,693.0 ps  -94,490.7 ps
failing endpoints          1,593          1,489
endpoints below -47 ps     955            821
cells after repair         164,035        166,133
utilization                50.9%          51.4%
=========================  =============  =============

The families of failing endpoints, grouped by the units of the start and
end registers, are listed below. The figures come from a timing session on
each placed database (placement parasitics, SS, every failing endpoint).

================================  =============  =============
Family                            flow_pass_10   place_trees
================================  =============  =============
decode to scan tables             -215.0 (280)   -204.4 (218)
walk loop                         -181.9 (108)   -112.4 (51)
window to lane inputs             -181.6 (3)     -19.5 (0)
egress record to output register  -170.9 (139)   -118.3 (79)
walk groups to lane inputs        -147.7 (370)   -156.2 (305)
scan tables to walk               -112.0 (9)     -236.3 (94)
window to decode                  -111.2 (7)     -117.9 (7)
link_rst_n to the hold buffer     -87.9 (2)      -135.9 (2)
link_rst_n to the walk            -59.0 (30)     -70.8 (53)
scan tables to decode and scan    -61.1 (5)      -237.1 (5)
eg_ready to egress                passes         -88.7 (3)
================================  =============  =============

Each entry gives the worst slack in ps and, in brackets, the endpoints below
-47 ps.

4 Diagnosis
===========

The balanced trees removed the fan-out chains from the walk loop (-181.9 to
-112.4 ps), the window-to-lane paths and the egress record select, and cut
TNS by 15%. The WNS moved the other way because one path family lost
125 to 175 ps: the done flag, which runs from ``table_last`` through the
walk's two table-only last columns and the select by the head, and then
frees the table and enables the scan and decode stages. Its worst path
passes three 60-entry selects and holds 20 levels::

   u_extractor.u_scan.table_last[57]$_DFF_P_/QN         118.1
   _132030_/Y (AND4x1_ASAP7_75t_SL)   first column      453.3
   _134383_/Y (OR4x2_ASAP7_75t_SL)    second column     702.5
   _136101_/Y (OR5x1_ASAP7_75t_SL)    select by head    948.3
   _136103_/Y (NAND2x2_ASAP7_75t_SL)  table free        1045.9
   u_extractor.u_decode.busy$_SDFFE_PN0P_/D             1121.4   slack -237.1

It has only two tree buffers, so the loss is its placement, not its trees.
The decode-to-scan family (the ``last`` flag through the start scan, the
tail and a compare, and the count after the end scan) and the groups-to-lane
family change little, because their depth is logic and not buffering. The
run is not taken into the main line, since it misses the target and its
WNS is worse.

5 What remains
==============

With the trees balanced, every family below -47 ps lies in the extractor,
the egress record select or the reset fan-out. The census above is the list
of paths that the RTL must shorten: the done flag and the table free path,
the scan's ``last`` and ``count`` columns, the walk loop, the gather and
the egress drop scan. Ten placements have now missed the target, and the
pending row ``placed_wns`` keeps the best figure (-198.3 ps, run
flow_congestion_3).

6 Not checked
=============

The run stopped after detailed placement. Clock trees, routing and the
sign-off were not run on it, and its global route overflow was not
measured. The bench and the rtl check do not apply, because the RTL is the
main line's.
