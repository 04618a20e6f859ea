.. ============================================================================
.. place_timing_driven.rst
.. Timing-driven global placement and the placed WNS
.. ============================================================================

=================================================
Timing-driven global placement and the placed WNS
=================================================

1 Repeat on a new machine
=========================

Run flow_place_repeat is ``make place`` of commit 7542bc1 from an empty
``build/`` on a newly installed machine, at 8 threads. Synthesis gave
142,224 cells again, and detailed placement with setup repair ended at the
figures of run flow_pass_6 to the last digit (-225.3 ps, TNS -98,090.6 ps,
hold +11.1 ps, 164,510 cells, 38,191 um2). The flow therefore repeats across
machines at a fixed thread count.

The worst path of that placement runs from the scan table's
``table_next[15]`` to the walk's ``head_open`` through 20 cells, most of
them SLVT already. Its cells lie along 288 um of Manhattan distance, with
single hops of 40 to 80 um, and its slowest stages drive 16 to 22 fF, so
about half of its delay is wire. The same RTL had +231 ps on its worst
extractor path without wires (runs/flow_placement.rst, section 5). The
global placement of the flow is driven by wire length alone, so it does not
keep such a path short.

2 Timing-driven global placement
================================

The stock timing-driven mode of the flow (``GPL_TIMING_DRIVEN``) first
removes every synthesis buffer, and at this size it took 46 minutes in an
earlier run. Runs place_timing_driven_1 and place_timing_driven_2 give the
placer ``-timing_driven`` directly instead (``GLOBAL_PLACEMENT_ARGS``), on the
RTL and floorplan of commit 7542bc1, in a working tree of their own, so the
synthesis buffers stay and the placer reweights the nets of the worst paths
twice during spreading. Everything after global placement is unchanged.

Run place_timing_driven_1 was stopped at its first reweighting, because its
timing was not the design's::

   [INFO GPL-0106] Timing-driven: worst slack -2.1273333e-07

The scan_en tree is built by location after global placement, so until
then one net drives all 26,994 SE pins, and their paths read 40 to 212 ns
short. Against that slack every functional path looked uncritical. Run
place_timing_driven_2 held ``scan_en`` at 0 by case analysis in a
PRE_GLOBAL_PLACE hook and released it in the POST_GLOBAL_PLACE hook ahead of
the scan stitch, so the placer weighted the nets by functional timing::

   [INFO GPL-0106] Timing-driven: worst slack -1.1e-09

At each reweighting the placer also repaired the design. It removed 18,972
and 17,489 buffers and inserted 13,155 and 22,656, and global placement took
59 minutes instead of about 2. The figures are listed below against run
flow_place_repeat.

==============================  ===================  ======================
Figure                          flow_place_repeat    place_timing_driven_2
==============================  ===================  ======================
global placement time           about 2 min          59 min
WNS after global placement      -1,199.0 ps          -2,484.6 ps
WNS after placement and repair  -225.3 ps            -223.6 ps
TNS after placement and repair  -98,090.6 ps         -127,419.2 ps
cells after placement           164,510              169,104
cell area                       38,191 um2           39,024 um2
utilization                     51.1%                52.2%
==============================  ===================  ======================

The worst paths after repair moved, but kept their length. Egress now led
(``head_seq`` to ``eg_drop``, -223.6 ps in 20 levels, and ``beat`` to
``eg_data``, -198.7 ps), and the walk loop (``table_next`` to ``position``,
-217.8 ps in 21 levels) and decode to scan (-195.7 ps) stood as before.
Weighting the worst nets shortened some paths and lengthened others by
about as much, since the extractor's selects fan out to thousands of
endpoints whose slacks lie within 100 ps of each other.

Run place_timing_driven_2 is the sixth placement that misses the target of
about -47 ps, and the settings were not taken into the flow.

3 Changed RTL on the main line
==============================

The RTL changes of runs/rtl_names.rst went through the same ``make place``
on the main line. The figures are listed below.

======================  =============  =============  ============  =============
Run                     RTL            WNS            TNS           cells placed
======================  =============  =============  ============  =============
flow_place_repeat       7542bc1        -225.3 ps      -98,091 ps    164,510
flow_pass_10_names      7211891        -258.1 ps      -142,376 ps   165,350
flow_pass_10            fde3b8a        -215.0 ps      -111,693 ps   164,035
======================  =============  =============  ============  =============

Commit 7211891 had a register of its own for the last slot's end, loaded
from the end of the walk loop, and it led the repair at first
(``group_end[33]``, -363.8 ps). Commit fde3b8a reads that end from a
position copy. Its worst path runs from decode to scan (``out_nop[38]`` to
``table_last[50]``, 17 levels), then decode to the scan counts (-183.8 ps)
and the walk loop (-181.9 ps). Changes that leave the logic alone move the
WNS by about 30 ps from one synthesis to the next, which is the resolution of
these comparisons.

A trial on top of commit fde3b8a (run place_tail, not on the main line)
formed the tail of each flit in the decode stage and registered it there, so
that the scan's last flags compare against a register. Its worst path had
run from ``out_nop`` through the 59-input tail encoder and four BUFx2 stages
of its fan-out tree (340 ps of buffers alone) to ``table_last``. The bench
passed 16 of 16 items and the rtl check 6 of 6 on its floorplan database,
and decode to scan left the list of worst families, but the walk paths rose
to -292.1 ps (``table_last`` to ``head_open``, 22 levels; TNS -150,054 ps), so
the change was not taken.
