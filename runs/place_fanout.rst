.. ============================================================================
.. place_fanout.rst
.. Fan-out trees on the extractor paths and the placed WNS
.. ============================================================================

=======================================================
Fan-out trees on the extractor paths and the placed WNS
=======================================================

1 Cause
=======

The worst paths of run flow_pass_10 (-215.0 ps after detailed placement and
setup repair) spend a large share of their delay in chains of BUFx2 cells
from synthesis, each driving ten loads and the next buffer. The worst
decode-to-scan path passes four of them in a row (340 ps), and the walk loop
from ``g_copy[3].first_flag`` to ``g_copy[5].position[13]`` passes seven on
the fan-out of hop 1 (434 ps of its 1,057 ps)::

   10   23.1  128.8   73.3  617.4 ^ _160125_/Y (BUFx2_ASAP7_75t_SL)
   10   25.0  139.4   86.2  703.6 ^ _160126_/Y (BUFx2_ASAP7_75t_SL)
   10   24.4  137.4   80.2  783.8 ^ _160127_/Y (BUFx2_ASAP7_75t_SL)

The setup repair after detailed placement resized 4,503 cells but removed
only 4 buffers and inserted 65, so it left these chains in place. Three
runs tried to shorten them, one in the flow and two in the RTL. None is on
the main line.

2 Runs
======

Run place_gain_buffers removed the 14,835 synthesis buffers after global
placement of run flow_pass_10 (a PRE_RESIZE hook) and rebuilt every fan-out
tree with the resizer's gain-based buffering (``repair_design
-pre_placement``), ahead of the usual resize step. The option
``-buffer_gain`` of earlier versions is reported as deprecated
(RSZ-0149). The gain buffering inserted 12,082 buffers in 21,210 nets in
402 s.

Run place_fanout changed the RTL on top of commit 3d72b08. Hop 1 of the walk
is picked three times, each from four copies of the loop state of its own
(14 copies in place of 6), once for the jump that closes the loop, once for
hop 2 and once for the slot 1 fields. The egress keeps four copies of
``head_seq``, one for each record field that the sequencer selects. The tail
of each flit is formed in the decode stage and registered there, as in run
place_tail. The bench passed 16 of 16 items, with 2,000 millicycles a flit
and a latency of 12 cycles.

Run place_fanout_rest added to run place_fanout a decode stage that holds
each DW's end less 59 (the count that the next flit inherits) with the
flags for an end past DW 116 and on DW 58, so the scan carries these and
does no arithmetic after its levels. The next pointer is then the rest plus
59, formed from one-hot digits of the rest, and the last flag compares the
rest with the tail plus 5. The bench passed 16 of 16 items. This run used
6 threads, so that it could run beside place_fanout.

3 Results
=========

The figures after detailed placement and setup repair are listed below.

======================  =============  ==================  =============  ==================
Figure                  flow_pass_10   place_gain_buffers  place_fanout   place_fanout_rest
======================  =============  ==================  =============  ==================
synthesized cells       142,580        142,580             144,830        147,608
violating endpoints     2,114          9,840               1,775          1,884
WNS before repair (ps)  -430.1         -1,140.8            -522.0         -564.8
WNS (ps)                -215.0         -312.3              -202.7         -220.3
TNS (ps)                -111,693.0     -207,708.7          -115,095.0     -143,542.0
hold (ps)               11.1           -7.7                11.1           10.9
cells after repair      164,035        154,456             167,660        171,608
======================  =============  ==================  =============  ==================

Gain buffering put a BUFx2 and a BUFx24 on each fan-out, so the worst path
grew to 27 levels (``g_copy[0].first_flag`` to ``group_start[16]``), and it
was the worst run. The copies of run place_fanout gained 12.3 ps, less than
the 30 ps that resynthesis alone moves the WNS, and cost 2,250 cells. Its
worst path moved to the columns that the walk forms from the tables in its
own cycle: ``table_last[28]`` through the two-hop last column and the done
select to ``head_open`` (-202.7 ps, 24 levels), and ``table_next`` through
the jump column to ``position`` (-186.8 ps). The done flag also drives more
flops with 14 copies. The loop from the head through hop 1, hop 2 and the
ending select to ``carry_point`` stays at -183.6 ps. Run place_fanout_rest
took the scan counts off the worst list, but decode to the next pointer and
last flag rose to -220.3 ps, so it was 17.6 ps worse than run place_fanout.

4 Conclusion
============

These are the seventh, eighth and ninth attempts at the placed target of
about -47 ps, and all three missed it. Shorter fan-out trees move the WNS
by no more than the resolution of the comparison, because the walk's own
loop holds three 60-entry selects from the head to the carried count, and
its first cycle of a flit adds two table-only selects ahead of the done and
jump selects. A register stage for those columns would cost a copy of the
2,207-bit table and one cycle of latency, and it would still leave the loop
from the head at about -180 ps. The target therefore needs the smaller,
shallower extractor of plan section 12. The main line keeps the RTL of
commit fde3b8a.

5 Not checked
=============

The trials were taken to detailed placement only. Neither the rtl check nor
the mutants were run on their RTL.
