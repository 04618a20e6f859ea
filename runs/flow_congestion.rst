.. ============================================================================
.. flow_congestion.rst
.. Global-route congestion and the hold-buffer block
.. ============================================================================

==============================================
Global-route congestion and the hold-buffer block
==============================================

1 Runs
======

Each placed database below was given a short global route of its own, with
the flow's layers (M2 to M7 for signals, M4 to M7 for clocks) and adjustment
(0.25), three congestion iterations and ``-allow_congestion``, on 8 threads,
so that the router ends and writes its congestion report. The clock nets are
still ideal at this point, so the figures judge the floorplan and placement,
not the final routing. Each route took 16 to 18 minutes.

The runs are listed below. All use the RTL of commit b8e12f2 except run I,
which uses that of commit bb34792 (the same cell count within 0.1%).

=============  ===============================================================
Run            Floorplan
=============  ===============================================================
I              as committed at bb34792 (runs/flow_placement.rst, section 5)
congestion_1   soft blockages over the five channels of the hold-buffer block
congestion_2   as congestion_1, with the egress pins above the block
congestion_3   as congestion_1, with a soft blockage east of the block up to a
               45 um egress band along the east edge
=============  ===============================================================

2 Overflow over the macros
==========================

Run I's route ended with 438,340 tracks of overflow, almost all on the
east-west layers::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1539911       1199578           77.90%            10 /  1 / 135991
    M4             1637655       1334825           81.51%            11 /  1 / 205880
    M6             1240675        949250           76.51%            11 /  1 / 79934
    Total          9525877       6158930           64.65%            37 / 27 / 438340

The congestion report was summed over the columns of the hold-buffer block,
below the block's top edge (y under 95 um) and above it. The overflow in the
bottom strip lies over the macros, not in the channels, and grows toward the
east. Over a macro only M6 runs east to west, since the macros block M1 to
M4. The table gives the report's overflow sums for run I.

=================  ===============  ==============  ===============  ==============
Region             east-west, low   north-south,    east-west,       north-south,
                                    low             above            above
=================  ===============  ==============  ===============  ==============
channel 1          49               1               0                0
column 1           2,794            591             633              86
channel 2          209              191             1,189            401
column 2           10,165           81              7,026            1,115
column 3           11,179           1,688           1,126            66
column 4           12,220           1,572           790              221
log header         5,613            466             454              781
east of block      126              201             174              167
=================  ===============  ==============  ===============  ==============

The placer had filled the channels with window flops, next to the read data
that loads them. Their buses to the decode logic and to egress then ran east
over the macros on M6. The channels were therefore closed to global placement
by soft blockages (run congestion_1). Repair buffers may still be legalized
there, and the macro pins keep their access.

3 Results
=========

The results of the three floorplans are listed below against run I.

==============  ============  ===========  ==========  ========  ========
Run             Overflow      Wire (mm)    WNS (ps)    Cells     Util.
==============  ============  ===========  ==========  ========  ========
I               438,340       4,175        -238.7      164,173   51.0%
congestion_1    351,423       4,275        -273.0      165,503   51.4%
congestion_2    154,722       4,214        -242.3      163,951   50.9%
congestion_3
==============  ============  ===========  ==========  ========  ========

WNS is that of the placement stage at SS, after setup repair. In run
congestion_2 the remaining overflow in the bottom strip was over column 4
(7,914) and the log header (5,314). The nets there were repair-buffer nets,
``load_data``, the read data of slice 3 and ``flit_data``: window flops had
moved into the free area east of the block and pulled the last column's read
data east across the header. Run congestion_3 keeps that area free up to the
egress band, and keeps the egress pins along the whole east edge.

4 Not checked
=============

No detailed route followed any of these runs, so the overflow figures are
the global router's own. The clock nets were ideal.
