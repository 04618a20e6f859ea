.. ============================================================================
.. revision_trial.rst
.. First build of the plan revision through global placement
.. ============================================================================

================================================
First build of the plan revision to placement
================================================

1 Run
=====

Run revision_trial_1 builds the first implementation of plan section 12
(branch ``revision``, commit 3fe6dd8, which is not on the main line): the
beat-wide data path, the hold-buffer overflow at beat 0, the hold-buffer block
in the south-east corner, the window registers held to x = 1 to 120 um in
seventeen bands of 2.7 um, and three spine nets. It ran ``make place`` at four
threads, beside run flow_pass_8, and stopped in detailed placement. The
synthesis, the bench and the cut counts are listed below.

==============================  ==================  =====================
Figure                          Main line (pass 8)  revision_trial_1
==============================  ==================  =====================
synthesized cells               142,224             146,769
flops                           26,994              26,138
bench runs passed               12 of 12            11 of 12
WNS after global placement      -1,199.0 ps         -1,087.8 ps
global placement overflow       converged           0.191, diverged
==============================  ==================  =====================

2 Bench
=======

The bench of the same branch adds checks for review findings R30 to R35. The
dense run fails its R30 check on the revised RTL. After a 20-cycle stall in a
stream of four-TLP flits at the line rate, ``BACKLOG`` stays at 8 to 9 flits
and never returns to zero, egress runs at 2,114 millicycles a flit, and the
last 40 flits take up to 29 cycles. The present RTL passes the same check
(``BACKLOG`` back to zero at beat 357 of 800). A four-TLP flit takes two walk
cycles at ``LANES`` = 3, so the walk and the move bus run at exactly one flit
in two cycles. Each idle input cycle swaps the cycles in which the two sets
are written, and around each swap one read slot is lost, so the reads run at
the arrival rate and the backlog does not drain. A cycle model of the read
scheduling with a fifth window entry brought the backlog down to one flit,
not to zero.

The implementation departs from plan section 12 in three points, each needed
for the R16 drain check: a set 0 read may be issued before the flit's beat 1
is in and loads only if the flit is complete when it lands, each window half
has its own beat-or-read select, and a flit stops counting as waiting when its
set 1 read is issued. Each set's chip enable, write enable and address flops
take ``in_valid`` and ``in_flit_start`` from the port in the same cycle, so the
ingress port reaches flops at the hold-buffer channels, up to about 330 um
from the west pins, behind a 380 ps input delay. That path was not timed.

3 Cuts after global placement
=============================

scripts/cut_demand.py counted the nets at each cut of the global placement
(3_3_place_gp.odb), with the track capacity of plan section 12.4 (core
height, rails and straps taken off). The counts are listed below with those
of the global placement of pass 6 (runs/flow_cut_demand.rst, section 4).

==========  ==============  ================  ======  =====
Cut x (um)  Pass 6 nets     Trial nets        Tracks  Ratio
==========  ==============  ================  ======  =====
60          6,248           9,524             12,237  0.78
90          6,264           8,942             12,237  0.73
120         5,942           5,777             8,219   0.70
150         4,104           7,537             12,237  0.62
175         not counted     7,692             8,219   0.94
200         not counted     7,907             12,237  0.65
230         not counted     6,915             8,219   0.84
260         not counted     5,116             12,597  0.41
290         not counted     3,623             8,219   0.44
==========  ==============  ================  ======  =====

The window stayed in its bands (10%, 50% and 90% of its registers at x = 11,
50 and 106 um), but the rest of the extractor spread east along the block:
decode at x = 35 to 117 um, the scan tables at 127 to 230 um, the walk at 227
to 298 um and the lanes at 50 to 256 um (10% to 90% of their registers). The
flit-wide buses inside the extractor (decode to scan, scan to walk, window to
gather) therefore still cross the block, which cancels what the beat-wide
buses saved.

4 Detailed placement and a front region
=======================================

Detailed placement stopped on the window bands::

   [ERROR DPL-0017] cannot place instance u_extractor.u_window.g_entry\[1\].data1\[908\]$_DFF_P_.

A second trial held the whole front (every instance named ``u_extractor.`` or
``u_ingress.``) in one region west of the block and above its west part, up
to x = 200 um. The netlist is flat, so only flops keep a unit's name (13,649
cells and 4,967 um2 of the front, counted on the floorplan database), while
the region's whole area was taken from the rest of the design. Global
placement stopped at once::

   [ERROR GPL-0301] Utilization 115.447 % exceeds 100%.

The region was taken out again, and the branch keeps the bands.

5 Front region with kept modules
================================

Run revision_trial_2 (branch ``hier``, commit on top of the revision) keeps
the extractor and ingress as modules in synthesis (ORFS
``SYNTH_KEEP_MODULES``), so that every one of their cells carries the unit's
name with a slash after it. The counts on the floorplan database are listed
below.

===========================  ============  ==================
Figure                       Flat          Two modules kept
===========================  ============  ==================
synthesized cells            146,769       147,656
area with macros (um2)       33,950.7      34,057.2
front cells by name          13,649        103,182
front cell area (um2)        4,967         14,515
===========================  ============  ==================

The floorplan stage ran unchanged apart from the window and beat name
prefixes. The front region then replaced the window bands and held every
front cell, 48.9% of its 43,123 um2. Global placement of the two regions
did not converge: the rest of the design reached an overflow of 0.17 while
the front stood at 0.56, and then both diverged::

   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened. Consider re-running with a smaller max_phi_cof value.

Run revision_trial_3 placed the same floorplan again with a smaller step
bound for the placer (``GLOBAL_PLACEMENT_ARGS="-max_phi_coef 1.02"`` on the make command line). It
ended at the snapshot of iteration 986 with an overflow of 0.247 (GPL-0999)
and a WNS of -1,260.0 ps. Its cuts are listed below.

==========  =====  ======  =====  =============================================
Cut x (um)  Nets   Tracks  Ratio  Largest units at the cut
==========  =====  ======  =====  =============================================
60          3,856  12,247  0.31   scan 1,649, ingress port and beat data
90          3,227  12,247  0.26   decode 1,057, beat data 690
120         5,390  8,229   0.66   window, beat data, hold-buffer load
150         7,660  12,247  0.63   window
175         7,176  8,229   0.87   window
200         4,087  12,247  0.33
230         3,436  8,229   0.42
260         4,734  12,607  0.38
290         2,547  8,229   0.31
==========  =====  ======  =====  =============================================

West of the block the ratio fell from about 0.75 to 0.26 and 0.31, and east
of the window it stays under 0.42. The window, though, sat in the part of the
region above the block (its registers at x = 111 to 191 um), where the cuts
over the macros read 0.63 to 0.87. The front holds 14,515 um2 of cells, two
thirds of the block's cell area, and at the 56% placement density it needs
about 26,000 um2, more than the 18,300 um2 west of the block at full height.
A 240 um hold-buffer block and a full-height front of that size do not both
fit in the 351 um width.

6 Result of the first trials
============================

The beat-wide data path and the moved block alone do not lower the cut
demand, because the extractor's own flit-wide stages spread along the block.
Its cells can be held together only where the netlist names them. Keeping
the extractor and ingress as modules names them all, and the next trial of
R28 moves the window out of the band above the block. That needs either a
smaller front (the plan's front was sized for about 50,000 cells in all, and
the extractor and ingress now hold about 103,000) or a hold-buffer block that leaves
the front more of the width, for example its columns split between the south
edge and the north edge. The R30 drain miss needs a
change of the read scheduling or more window capacity. Both are open, and
the main line keeps the design of runs flow_pass_7 and flow_pass_8.

7 Read slot at an idle input cycle
==================================

The R30 drain miss of section 2 lay in the hold-buffer read scheduling
(``tlpchk_hold_buffer``). At line rate set 0 can be read only in a cycle in
which set 1 is written, and set 1 only in one in which set 0 is written, so
an idle input cycle gives the only spare read slot. The scheduler gave that
slot to set 1 every time. A set 0 read for the next flit was never taken as
sure there, because a set 0 read was already in flight and the free count
ignored the front flit that leaves before the new read lands. Set 1 then
read the flit whose set 0 had just been read, and in the next cycle, a set 0
write, set 1 had nothing left to read, so that slot was lost. Set 0 never
ran a flit ahead, the fourth window entry stayed empty, and the walk missed
one cycle in seventeen.

Commit 1b6dc09 on branch ``revision`` lets an unsure set 0 read go first
when both sets are free and set 1 is exactly one flit behind, and a new flag
keeps set 1 from being passed over twice in a row. The spare slots then
serve the two sets in turn. The bench results on the branch are listed
below (``signoff run --only design,bench``).

=======================================================  ============  ==========
Figure                                                   Before        After
=======================================================  ============  ==========
bench runs passed                                        11 of 12      12 of 12
dense four, ``BACKLOG`` back to 0 (beat, limit 720)      never         375
dense four, latency of the last 40 flits (cycles)        29            12
dense drain of R16, ``BACKLOG`` back to 0 (beat of 996)  700           490
workload, millicycles a flit and latency                 2,000 and 12  2,000 and 12
=======================================================  ============  ==========

The dense run also passed for seeds 2 to 9, and stalls of 5 to 31 cycles
placed at other beats drained. A 47-cycle stall left a backlog of 21 flits
that did not drain within the case's 800 beats. The timing of the added
pointer compare was not checked. The flag ``set1_passed`` changes no run of
the bench, so no run reaches the case that it covers.

8 Four columns at the east edge
===============================

Runs revision_trial_A and revision_trial_C (branch ``east``, on top of the
kept-module trial, not on the main line) take the hold-buffer block down to
its four columns, 205.5 um with their channels, and move the log header
macro out of the row. They differ as listed below.

================  ==============================  ==============================
Item              revision_trial_A                revision_trial_C
================  ==============================  ==============================
columns           x 144.3 to 349.9 um, at the     x 124.5 to 330.0 um, with the
                  core's east edge                20 um strip east of them
log header        mirrored in the north-west      on the last column, above set
                  corner, its pins east on a      1, on that column's channel
                  channel of its own
egress pins       east edge above the block       whole east edge below the
                                                  keep-out
front region      x 1.35 to 142.3 um, full        x 1.35 to 122.5 um, full
                  height, 30,606 um2              height, 26,291 um2
================  ==============================  ==============================

Global placement of the front region diverged at the stock step bound
(GPL-0307), as in run revision_trial_2, and converged with
``-max_phi_coef 1.02`` in both, the front ending at an overflow of 0.0999.
Without a region (the same floorplan as A) the lanes and the log went to the
west edge, the window spread from x = 34 to 282 um, and the cut at x = 170 um
read 1.07.

The cut ratios of scripts/cut_demand.py on each global placement are listed
below, with the track capacity of plan section 12.4.

==========  ==================  ==================
Cut x (um)  revision_trial_A    revision_trial_C
==========  ==================  ==================
40          0.28                0.30
60          0.34                0.33
90          0.56                0.68
120         0.72                0.53
142         0.48                0.40
170         0.54                0.64
200         0.37                0.53
230         0.54                0.29
260         0.37                0.53
290         0.35                0.24
320         0.27                0.23
==========  ==================  ==================

Every ratio is under 0.75, against 0.75 to 0.81 west of the middle on pass
6. The highest stand inside the front, where the window (x = 70 to 137 um in
A) meets the decode, the gather and the beat registers. A first trial that
stood the log header on the first column read 1.08 at its wall (x = 175 um),
so the header left the middle of the row.

Each global placement was also routed globally by scripts/congestion_study.tcl
(the flow's layers and adjustment, three congestion iterations, four
threads), as was the global placement of run flow_pass_8. The results are
listed below.

================  ===========  ======  ======  ======  ======  ======  ======  =========
Placement         Overflow     M2      M3      M4      M5      M6      M7      Wire (mm)
================  ===========  ======  ======  ======  ======  ======  ======  =========
flow_pass_8       246,754      81,898  2,717   89,069  2,589   69,000  1,481   3,963
revision_trial_A  118,287      30,594  23,457  23,850  14,662  17,912  7,812   4,136
revision_trial_C  175,119      30,993  60,968  31,252  26,143  14,489  11,274  4,131
================  ===========  ======  ======  ======  ======  ======  ======  =========

Trial A halves the overflow of the main line, and the east-west layers fall
to about a third. What is left is the front's own density. In trial A the
worst 25 um bins lie round the log header in the north-west corner (up to
4,917 tracks a bin, which the log's header nets and the front cells beside
the macro share) and round the window (x = 100 to 125 um, with the move,
load and beat buses). In trial C the front is 19 um narrower, its density
rises, and the vertical layers overflow (M3 60,968) in the middle of the
front. The same study on the legal placement of run flow_pass_8
(3_place.odb) gave 302,607, so a global placement reads lower than a legal
one.

9 Legal placement of trial A
============================

Trial A was then taken through ``make place`` (resize, detailed placement
and setup repair) at four threads. The resizer's and the setup repair's new
buffers join no group, so the legalizer had to move every one that stood
inside the front region out of it, and 3,765 and then 166 cells found no
site (DPL-0036). A hook before detailed placement (flow/tlpchk/region_join.tcl
on the branch) now adds each such buffer to the group of the region that
holds it, and the same is done before the legalization that follows the
setup repair. A front region whose east edge lay off the site grid also
left 83 cells straddling it (DPL-0008), so that edge now ends on a site.
The legal placement is pictured in runs/layout_trial_a.png, and its
figures are listed below against run flow_pass_8.

==================================  ===============  ==================
Figure                              flow_pass_8      revision_trial_A
==================================  ===============  ==================
WNS after placement and repair      -225.3 ps        -342.1 ps
TNS                                 -98,090.6 ps     -212,707.0 ps
cells                               164,510          168,534
utilization after placement         51.1%            51.3%
study route overflow (3_place)      302,607          154,017
study route wire                    4,052 mm         4,393 mm
==================================  ===============  ==================

The study route of the legal placement again halves the main line's, with
about a third of the east-west overflow (M2 35,591, M4 34,051, M6 21,189)
and more on the vertical layers (M3 34,871, M5 19,770). Setup is 117 ps
worse. Its worst paths are the walk's own loop (``first_flag`` to
``carry_count``, 24 levels, -342.1 ps), the scan table into the walk
(19 levels) and two paths of the revised read scheduling from the walk's
group valid flags into the hold-buffer read issue (25 levels, -314.2 ps),
which the main line does not have. The RTL of the trial is that of branch
``revision`` before the read-slot change of section 7, so the two setups do
not compare the floor plans alone.

10 Result
=========

Four columns at the east edge with the log header out of the row give the
front the room that section 6 asked for, and every cut ratio is then under
0.75. The global route of the study halves but stays near 120,000 to 154,000
tracks of overflow, now spread over the front's own layers, and setup after
placement is worse. Neither figure is near a routable block or the placed
target, so the floor plan alone does not close R28: the front must also
shrink, mainly the window (8,903 registers in trial A) and the walk and scan
loops. The main line keeps the design of runs flow_pass_7 to flow_pass_9.
