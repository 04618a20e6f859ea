.. ============================================================================
.. place_beat_front.rst
.. Beat-wide front, first synthesis, placement and cut counts
.. ============================================================================

==================================================
Beat-wide front placed: first synthesis and cuts
==================================================

1 Run
=====

Run beat_front_1 builds the beat-wide front of plan section 12 (commit
fb191d0 with the floorplan of the hold-buffer columns in the south-east and
the log macros on the north edge) with ``make place`` at 8 threads. The RTL
had the segmented walk, two read registers per set and seven capture
entries, and the reset of every unit straight from the port. The figures
are listed below against run place_pipeline_7, the last placement of the
flit-wide front.

=================================  ==================  ==================
Figure                             place_pipeline_7    beat_front_1
=================================  ==================  ==================
synthesized cells                  149,422             124,008
flops                              29,731              28,612
die (um)                           353.808 x 221.130   340.254 x 212.760
die area (um2)                     78,238              72,393
WNS after detailed placement       -5.4 ps             -133.3 ps
TNS after detailed placement       -66.9 ps            -47,929.4 ps
study global route overflow        628,705 (GRT of     185,872
                                   the flow)
worst east-west cut ratio          0.93                0.92
=================================  ==================  ==================

The die area is within the goal of 75,600 um2 that the locked limits now
carry. The cell count is 24% above the planned 100,000.

2 Timing
========

The worst families after detailed placement and setup repair are listed
below (scripts of flow/lib/report.tcl, 3_5_detail_place_paths.txt)::

   -133.3  11  1010.1    8  link_rst_n -> u_sequencer.loaded[3]
   -128.4  11  1012.9    2  link_rst_n -> u_egress.head[1]
   -110.0  20   986.9  336  u_extractor.u_decode.out_end[349] -> u_extractor.u_walk.table_held[1]
    -94.8  17   946.1   34  u_ingress.beat_data[853] -> u_extractor.u_decode.out_end[294]
    -77.2  18   954.0  210  g_lane[3].u_lane.verdict_pos[0] -> u_control.u_log.g_queue[6].record[59]
    -77.1  16   960.8  293  u_extractor.lane_base[0] -> g_lane[3].u_lane.input_dw[2]

The reset port, with its 300 ps input delay, reached flops across the die
through the reset tree with up to 11 levels. Commit 2fd0b81 therefore gives
the hold buffer, the front, the lanes, the sequencer and egress their reset
from a register one cycle later; the beat register, ``eg_valid`` and the
control side keep the port's reset. The walk's table stage (decode ends into
the segment tables, -110.0 ps over 336 endpoints) is the family that the walk
study predicted, about 300 ps of which it put down to fan-out that repair
buffers.

3 Cuts and study route
======================

scripts/cut_demand.py (extended with horizontal cuts in this run) counted the
nets at vertical and horizontal cut lines of the placed database, against
the tracks that the macros leave. The vertical cuts are listed below.

==========  =====  ======  =====  ==================================================
Cut x (um)  Nets   Tracks  Ratio  Largest units at the cut
==========  =====  ======  =====  ==================================================
30          3,914  13,272  0.29   ingress port, decode
90          5,943  13,272  0.45
120         7,162  13,272  0.54
150         6,800  8,894   0.76   window 1,655, lanes 684, read registers 658,
                                  gather lane base 598, capture entries 558
164.5       6,134  8,894   0.69   (hold-buffer column 1)
210         5,563  8,894   0.63   window 1,600, capture entries 920
240         4,476  4,966   0.90   window 1,476, capture entries 1,081, read
                                  registers 778 (log header above column 2)
247.7       4,590  4,966   0.92   (log header)
270         4,546  11,308  0.40
300         4,503  8,894   0.51
330         3,098  12,150  0.25
==========  =====  ======  =====  ==================================================

Every horizontal cut (y = 20 to 200 um) is at 0.19 or below, so north-south
routing is not the limit. The study global route (scripts/congestion_study.tcl,
4 threads) ended with congestion::

   M2      1418359    1020102  71.92%      8 /  1 / 44558
   M4      1526179    1140316  74.72%     11 /  0 / 92022
   M6      1176590     903801  76.82%      8 /  1 / 48109
   Total   8915665    5228746  58.65%     32 / 25 / 185872
   [WARNING GRT-0115] Global routing finished with congestion.

The overflow lies over hold-buffer slice 0 (x = 120 to 160 um) and at the
log macros (x = 240 to 260 um). The registers of the window and of the
capture entries spread over most of the width (10% to 90% of the window's
registers at x = 92 to 273 um, of the capture entries at 87 to 329 um),
because each of them sits between the front in the west and egress in the
east, and their buses cross every column. The log header, 84 um tall above a
column, leaves only M6 and about 1,600 M2 and M4 tracks at its cut.

4 Picture
=========

runs/layout_beat_front_1.png shows the placed database (gray logic without a
unit name, red extractor registers, blue egress registers).

5 Second run
============

Run beat_front_2 (commit 02ccd03, ``make place`` at 8 threads) adds the queue
of two decoded beats, the fixed write phase of the hold buffer with its write
buffer, the registered reset of the core units, and the floorplan with the log
macros in the north-west corner and the ingress pins below them. The
bypass of the read registers (commit c5690df) came after it. The figures are
listed below against run beat_front_1.

=================================  ==================  ==================
Figure                             beat_front_1        beat_front_2
=================================  ==================  ==================
synthesized cells                  124,008             131,244
flops                              28,612              30,653
die (um)                           340.254 x 212.760   346.572 x 216.810
die area (um2)                     72,393              75,141
WNS after detailed placement       -133.3 ps           -292.9 ps
TNS after detailed placement       -47,929.4 ps        -508,601.3 ps
study global route overflow        185,872             87,117
worst east-west cut ratio          0.92 (x = 247.7)    0.70 (x = 150)
=================================  ==================  ==================

The study route of run beat_front_2 ended with congestion on the east-west
layers, half of that of run beat_front_1::

   M2             1489287       1044983           70.17%             7 /  1 / 17917
   M4             1605202       1143041           71.21%             9 /  1 / 37119
   M6             1223053        878731           71.85%            11 /  1 / 30220
   Total          9327372       5446293           58.39%            32 / 23 / 87117
   [WARNING GRT-0115] Global routing finished with congestion.

The vertical cuts are listed below. The log header now takes the tracks at
x = 20 to 45 um, where the front's walk alone crosses, and every cut but the
one over hold-buffer slice 0 is at 0.54 or less. The horizontal cuts stay at
0.19 or less.

==========  =====  ======  =====  ==================================================
Cut x (um)  Nets   Tracks  Ratio  Largest units at the cut
==========  =====  ======  =====  ==================================================
20          3,123  9,597   0.33   walk 844
90          6,344  13,525  0.47
120         7,249  13,525  0.54   window 1,895, beat register 808, lane base 768,
                                  read registers 743
150         6,390  9,147   0.70   window 2,589, read registers 641, beat register
                                  602, lanes 551
180         5,630  13,525  0.42
210         4,503  9,147   0.49
270         4,789  9,147   0.52
330         3,665  12,403  0.30
==========  =====  ======  =====  ==================================================

The capture entries now stand in the east (10% to 90% of their registers at
x = 209 to 335 um), but the window's registers still spread over the block
(x = 108 to 262 um), between the gather in the west and the move to egress.

The worst paths after repair are valid and ready chains of the front, not its
logic::

   -292.9  27  1177.4  704  u_extractor.u_walk.group_last -> u_extractor.g_queue[1].tlp_end[277]
   -277.6  26  1164.0  127  u_extractor.u_walk.group_last -> u_extractor.g_select[24].select[2]
   -239.9  21  1129.6  812  u_extractor.u_decode.out_header[29] -> u_extractor.u_walk.table_held[39]
   -236.5  19  1084.6   70  u_ingress.beat_data[1002] -> u_extractor.u_decode.out_end[349]
   -228.6  23  1106.9  157  u_extractor.u_walk.group_last -> u_extractor.u_window.g_beat[1].move_select[0]
   -195.1  20  1047.8   12  u_extractor.u_walk.group_last -> u_hold_buffer.address[0][2]

The walk's group register reaches, through the gather's wait test, the
walk's in_ready, the queue and the front's entry decision, the queue entries,
the window's move select and the hold buffer's read address. The walk tables
and decode, each a full stage of logic, miss by about 240 ps.

runs/layout_beat_front_2.png shows the placed database.

6 Third run
===========

Run beat_front_3 (commit 6b98238) adds the read-register bypass, the skid
register between the walk and the gather, the queue as a ring with
registered pointers, the entry decision from registered state and a sixth
window entry. Its figures are listed below against run beat_front_2.

=================================  ==================  ==================
Figure                             beat_front_2        beat_front_3
=================================  ==================  ==================
synthesized cells                  131,244             136,231
flops                              30,653              31,780
die (um)                           346.572 x 216.810   350.622 x 219.240
die area (um2)                     75,141              76,870
WNS after detailed placement       -292.9 ps           -96.3 ps
TNS after detailed placement       -508,601.3 ps       -41,989.3 ps
study global route overflow        87,117              108,739
worst east-west cut ratio          0.70 (x = 150)      0.76 (x = 150)
=================================  ==================  ==================

The valid and ready chains are gone from the worst paths. What is left is
logic in full stages and the reset of the control side::

   -96.3  17   986.7   60  u_extractor.u_decode.out_nop[18] -> u_extractor.u_walk.table_held[2313]
   -80.8  23   960.7  587  u_extractor.u_decode.out_header[19] -> u_extractor.u_walk.table_held[998]
   -73.5  20   940.8   13  u_ingress.beat_data[630] -> u_extractor.u_decode.out_end[218]
   -60.3   5   950.1    2  link_rst_n -> u_control.u_regs.mps[1]
   -56.3  14   946.5  134  u_extractor.head_index -> g_lane[2].u_lane.input_dw[87]
   -49.4  19   938.4    5  u_egress.head[0] -> u_egress.eg_data[88]

The study route ended with 108,739 tracks of overflow, M2 32,817, M4 41,656
and M6 31,831, more than run beat_front_2, because the sixth window entry
adds to the window's crossing over hold-buffer slice 0 (x = 150 um, 7,078
nets, 0.76). The die now exceeds the goal of 75,600 um2 by 1,270 um2,
because the outline follows the cell area at 48%. The picture is
runs/layout_beat_front_3.png.

7 Bench on the third run's RTL
==============================

The bench of commit 5b8bb12 passes 15 of its 16 sign-off items. The dense
run fails its drain check::

   dense four: BACKLOG up to 9 after a 20-cycle stall, read 0 again at beat 800 of 800,
   last 40 flits within 17 cycles, 2083 millicycles a flit after the stall
   BENCH FAIL dense four: BACKLOG returned to 0 only at beat 800

Two trials of that run alone, one with 16 flit tags and one with eight
capture entries, gave the same figures, so neither limits it. A trace of the
hold buffer and the front shows the cause. Once every waiting beat has its
read issued, arriving beats load from the beat bus into the second read
register of their set, but the two registers of a set also hold the last
beats that were read back, and their credit returns one cycle after the
front takes a beat. The next arriving beat then finds no credit, waits in the
hold buffer again, and its read leaves the front without a beat for two
cycles (cycles 25,420 and 25,421 of the trace). The front therefore loses
about one cycle in 24 and the backlog drains more slowly than the idle input
cycles allow. A third register in each set, or a credit that returns in the
cycle of the take, was weighed. The trace of the first bubble showed a
simpler cause: a beat from the beat bus could load only register 1 of its
set, and at cycle 25,417 register 0 was free while register 1 held the older
beat. Both registers now take the read bus or the beat bus through a 2:1
select driven from flops, and a bus beat takes whichever is free (about 512
more select bits, no flops). The dense run then passes::

   dense four: BACKLOG up to 8 after a 20-cycle stall, read 0 again at beat 340 of 800,
   last 40 flits within 12 cycles, 2069 millicycles a flit after the stall

With that change the function checks of the sign-off pass (lock, design,
bench 16 of 16, coverage 3 of 3, mutants 2 of 2 items). Of the 32 mutants of
the whole design 2 are equivalent, 24 are caught and 3 hang the bench, which
counts as caught, and 3 survive; the control draw catches 15 and hangs 5 of 20.
The survivors are listed below and need better tests::

   survivor 25: tlpchk_extractor.sv:339, beat_valid stuck at 0 in the logic of pending_read
   survivor 27: tlpchk_walk.sv:219, 'low[i] && high[k-1-i]' stuck at 0 in start_rank
   survivor 30: tlpchk_walk.sv:526, table_load[3] inverted in the table register load

The placement runs above are of the RTL before this change; it adds no
flops and was not placed.

8 Next
======

The valid and ready chains are cut at registers (a skid register between the
walk and the gather, the queue with registered pointers, the entry decision
from registered state). The window needs a place of its own west of the
block, for which its cells must carry its name through synthesis (a kept
module), before the cut over slice 0 falls under 0.6. The walk tables and
decode need shorter logic or a stage each, which the 14-cycle limit allows.
The cell count is 31% above the planned 100,000. About 19,500 of the flops
hold beat data (five window entries, seven capture entries, four read
registers, the write buffer, the beat and output registers), which the
12-cycle pipeline at one beat a cycle and the read path's credit loop set.
