.. ============================================================================
.. flow_cut_demand.rst
.. Nets against tracks across the placed block
.. ============================================================================

===========================================
Nets against tracks across the placed block
===========================================

1 Method
========

The global route of run flow_pass_6 ended with 363,025 tracks of overflow,
almost all on the east-west layers (M2 140,974, M4 122,694, M6 76,243), while
the north-south layers were 34% to 62% used. To find the cause, the placed
database of that run (3_place.odb) was read by scripts/cut_demand.py, which
counts for each north-south cut line the signal nets with pins on both sides
and the east-west tracks that cross the line, and names the unit behind each
net by the nearest named register in its fan-in::

   openroad -python -no_init -no_splash -exit scripts/cut_demand.py \
       --odb 3_place.odb --cuts 30,60,90,120,150,175,200,230,260,290,320

The script counts one crossing for each net, so a net that runs back and
forth counts once and the ratio is a lower bound on the demand. The macros and
the keep-out take M2 and M4 from the tracks at a cut that passes over them.
The ASAP7 track pitches are 0.039 um (M2), 0.048 um (M4) and 0.064 um (M6). The
script stops with an error on a missing database, seen once on a path that
does not exist (exit 1).

2 Demand and supply
===================

The cuts are listed below. Cuts at x = 60 to 230 um pass over the hold-buffer
block, where 9,248 tracks cross (M2 3,234, M4 2,601, M6 3,413), against
13,626 elsewhere.

==========  ======  ======  =====
Cut x (um)  Nets    Tracks  Ratio
==========  ======  ======  =====
60          7,168   9,248   0.78
90          7,494   9,248   0.81
120         6,933   9,248   0.75
150         4,706   9,248   0.51
175         4,734   9,248   0.51
230         5,932   9,248   0.64
290         4,165   13,626  0.31
==========  ======  ======  =====

A ratio near 0.8 before detours, pin access and the power grid leaves the
router no room, which matches the horizontal overflow.

3 Units behind the nets
=======================

The units with the most nets at the west cuts are listed below, for x = 60 to
120 um.

=========================  ==============
Unit                       Nets at a cut
=========================  ==============
u_extractor.u_scan         2,540 to 2,796
u_extractor.u_window       1,375 to 2,014
u_extractor.u_decode       374 to 975
u_ingress (beat data)      500 to 740
u_hold_buffer (load)       about 450
=========================  ==============

East of x = 150 um the flit window leads with 2,000 to 3,000 nets, ahead of
the lanes, the log and the sequencer. The window's 8,751 registers spread
over x = 31 to 312 um in a band at y = 100 to 125 um above the macro block,
and the placer puts its DWs in no order along x (DW 0 at x = 169 um, DW 8 at
55 um, DW 12 at 24 um). The 6,156 capture registers of egress sit at x = 308
to 339 um in no order along y, while the ingress and egress pins are in DW
order along y (DW k at about y = 5.7k um). Every wide bus therefore crosses
the block east to west and also turns north to south.

4 Placement with DW rows
========================

One trial placed the registers of each DW in a fixed row band (64 bands of 6
rows from y = 100 um, band 2(k mod 32) + k/32 for DW k) and in fixed columns
(west logic x = 12 to 90 um, window 92 to 232 um, egress 258 to 300 um), then
ran global placement again from the placed pins (3_2_place_iop.odb, density
0.56). The trial script was not added to the flow. The cuts got worse.

==========  ========  ========
Cut x (um)  Baseline  DW rows
==========  ========  ========
60          6,248     not kept
90          6,264     not kept
120         5,942     9,573
150         4,104     9,908
200         not kept  7,784
==========  ========  ========

The baseline here is the same global placement without rows, before timing
repair, so its counts are lower than those of section 2. Fixed columns spread
each DW's traffic over the width of the block. A second trial with narrower
columns (x = 20 to 60, 60 to 130 and 130 to 175 um) ran about 3,970 placement
iterations with an overflow near 0.25 that no longer fell, and then stopped
at write_db with ``std::__ios_failure`` (iostream error). The database reader
raises the same error on a missing file, so an output path that did not exist
is the likely cause. This was not checked and the trial was not repeated.

5 Result
========

The congestion comes from the architecture, not from the placer's settings.
The flit window with its three flit-wide read ports, the suffix scan tables
and the 2,048-bit move to egress all cross the block east to west in a
1.6:1 outline whose east-west tracks are cut by the macros. This is finding
R28 of the design review, which is open with its candidates (a beat-wide move
port to egress, a compact window beside decode and scan, egress reading beats
from the hold buffer).
