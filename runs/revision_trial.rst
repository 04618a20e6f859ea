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

6 Result
========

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
