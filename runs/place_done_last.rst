.. ============================================================================
.. place_done_last.rst
.. Done flag, last flag and prefix count with balanced trees
.. ============================================================================

=========================================================
Done flag, last flag and prefix count with balanced trees
=========================================================

1 Cause
=======

With the synthesis fan-out trees balanced (run place_trees,
runs/place_trees.rst), the worst families were the walk's done flag
(three 60-entry selects from ``table_last`` to the table free enables) and
the scan's ``last`` column (the start scan, the tail encoder and a 6-bit
compare after the end scan). Both hold one select or compare more than
their function needs. Three RTL runs on the side branch ``done_last`` changed
them and the gather, and placed the result with ``FANOUT_TREES = 1``. Neither is on the main
line.

2 Changes
=========

Run place_done_last (branch commit e352b55) made two changes of the same
function:

* The done flag selects the one-hop last column with hop 1, which the loop
  forms anyway, in place of the two-hop column with the head. One table-only
  select leaves the done path, and the two-hop column and the loop-state
  copy that fed it are removed (25 flops).
* The ``last`` flag of each position is read from the start scan at the
  TLP's end (no TLP DW at or after it), selected by the one-hot end, in
  place of comparing the end with the encoded tail. Every end from 59 up
  counts as past the tail, as the compare did.

A bounded miter of the old and new scan modules (Yosys ``miter -equiv``,
``sat -tempinduct``, every input free, three cycles from reset) found its
first draft different for ends of 60 to 63, which the decode never gives.
With those ends counted as past the tail, the base cases passed at depths
1 to 3, which covers every load of the table registers. The induction step
does not close, because the two modules' registers are independent.

Run place_prefix (branch commit f798a47) added a change to the gather: the
prefix count is taken from header flags formed on the view and shifted
with the start, which keeps the type compare off the path from the start
register. Run place_prefix_digits (branch commit 81a0814) shifts those flags
by the same radix-4 digits as the record DWs, in place of a compare per
shift value. The bench passed 16 of 16 items on all three commits.

3 Results
=========

The figures after detailed placement and setup repair are listed below,
with the census of failing families taken as in runs/place_trees.rst.

=========================  ============  ============  ===============  ============  ===================
Figure                     flow_pass_10  place_trees   place_done_last  place_prefix  place_prefix_digits
=========================  ============  ============  ===============  ============  ===================
synthesized cells          142,580       142,580       143,031          144,862       144,127
WNS (ps)                   -215.0        -237.1        -217.7           -212.1        -234.6
TNS (ps)                   -111,693      -94,491       -38,331          -67,999       -45,796
failing endpoints          1,593         1,489         781              1,180         647
endpoints below -47 ps     955           821           295              606           352
=========================  ============  ============  ===============  ============  ===================

The worst family of each run is listed below, with the worst slack and the
endpoints below -47 ps.

==========================  ============  ===============  ============  ===================
Family                      place_trees   place_done_last  place_prefix  place_prefix_digits
==========================  ============  ===============  ============  ===================
scan tables to walk         -236.3 (94)   -161.2 (92)      -129.8 (62)   -166.4 (45)
decode to scan tables       -204.4 (218)  -156.2 (141)     -171.3 (226)  -234.6 (175)
walk groups to lane inputs  -156.2 (305)  -217.7 (22)      -212.1 (105)  passes
walk loop                   -112.4 (51)   -142.8 (19)      -148.3 (69)   -159.0 (96)
egress                      -118.3 (79)   -133.1 (10)      -120.3 (7)    -148.8 (16)
==========================  ============  ===============  ============  ===================

4 Diagnosis
===========

The done path fell from -236.3 ps to -161.2 and -129.8 ps, and the ``last``
column left the head of the decode-to-scan family, whose worst path is now
the ``count`` and ``exact`` columns after the end scan. The worst path of
both runs is the prefix count of a lane record (``group_start`` to
``input_prefix``, 21 to 24 levels), a family of 2 to 6 endpoints. The
gather change of run place_prefix did not shorten it, because the flag
select by start is a compare per shift value where the data uses one-hot
digits.

With the flags shifted by digits (run place_prefix_digits) the prefix
family and every other groups-to-lane path passed, and the failing
endpoints fell to 647, the fewest of any run. The worst path moved back to
the scan's ``last`` column (``out_nop[58]`` through the NOP scan and the
select by end, 21 levels, -234.6 ps).

Between runs place_done_last and place_prefix, which differ only in 21 bits
of the gather, TNS moved from -38,331 to -67,999 ps and the failing
endpoints from 781 to 1,180, and each change moves the worst path to
another family between -160 and -235 ps. At this resolution no run shows a
gain in WNS over run flow_pass_10, so the main line keeps its RTL and the
option stays off. The branch holds the three commits for the next pass,
which needs the scan, the walk loop and the egress drop scan shortened
together.

5 Not checked
=============

The mutant check on commit f798a47 (not repeated on 81a0814) caught 24 of 30 (control 18 of 20, 1 proved equivalent,
1 set aside) against 25 on the main line. Its new survivors 24 and 27 sit
in the new ``last`` select and 106 in the one-hop last column, and they
were not traced. The rtl check, clock trees and routing were not run on
any of the three commits.
