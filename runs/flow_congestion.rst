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

The runs are listed below. Runs congestion_1 and congestion_2 use the RTL of
commit b8e12f2, runs congestion_3 and congestion_4 that of commit 187c051
(one more flop), and run I that of commit bb34792. All have the same cell
count within 0.1%.

=============  ===============================================================
Run            Floorplan
=============  ===============================================================
I              as committed at bb34792 (runs/flow_placement.rst, section 5)
congestion_1   soft blockages over the five channels of the hold-buffer block
congestion_2   as congestion_1, with the egress pins above the block
congestion_3   as congestion_1, with a soft blockage east of the block up to a
               45 um egress band along the east edge (committed, commit 68110f5)
congestion_4   as congestion_3, with the egress pins above the block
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
congestion_3    277,569       4,055        -198.3      164,248   50.9%
congestion_4    567,377       4,446        -293.3      164,378   50.9%
==============  ============  ===========  ==========  ========  ========

WNS is that of the placement stage at SS, after setup repair. In run
congestion_2 the remaining overflow in the bottom strip was over column 4
(7,914) and the log header (5,314). The nets there were repair-buffer nets,
``load_data``, the read data of slice 3 and ``flit_data``: window flops had
moved into the free area east of the block and pulled the last column's read
data east across the header. Run congestion_3 keeps that area free up to the
egress band, and keeps the egress pins along the whole east edge.

Run congestion_3 gave the best placed timing so far (-198.3 ps) but about
80% more overflow than congestion_2. Its route ended with::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1539148       1079784           70.15%            10 /  1 / 94830
    M4             1637655       1224431           74.77%             9 /  1 / 89895
    M6             1240675        959797           77.36%             9 /  1 / 56080
    Total          9527424       6144844           64.50%            34 / 29 / 277569

The congestion report, summed in a grid of 29 x 27 um bins, puts the
east-west overflow of run congestion_3 in the dense logic above the block
between x = 58 and 145 um (1,100 to 1,800 a bin), and the north-south
overflow in the band just above the block's top edge (y = 82 to 110 um, up
to 3,800 a bin), where the buses turn down into the channels. Over the
macros it is now below 230 a bin. In run congestion_4 the egress logic moved
off the freed strip into the top half, and the east-west overflow spread
over x = 87 to 233 um (1,000 to 3,700 a bin). Moving the egress pins and
closing the strip therefore work against each other, and both runs show that
the remaining overflow is set by the density of the logic above the block
rather than by the macros.

4 Routability-driven placement
==============================

The placer's routability mode inflates cells where its own estimate finds
congestion, and was tried on the floorplans of runs congestion_3 and
congestion_2 (runs congestion_r3 and congestion_r2, the same RTL and
settings but ``GPL_ROUTABILITY_DRIVEN`` 1). Both placements took about
twice as long and came out far slower. Run congestion_r3 routed with more
than five times the overflow of congestion_3 and half as much wire again::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1540191       1951374          126.70%            26 /  2 / 603361
    M4             1637655       1898484          115.93%            12 /  1 / 445798
    M6             1240675       1287999          103.81%            10 /  1 / 168778
    Total          9528467       9306904           97.67%            54 / 52 / 1650831
    [INFO GRT-0018] Total wirelength: 6114643 um

The results are listed below against the wire-length-driven runs.

==============  ============  ===========  ==========  ========  ========
Run             Overflow      Wire (mm)    WNS (ps)    Cells     Util.
==============  ============  ===========  ==========  ========  ========
congestion_3    277,569       4,055        -198.3      164,248   50.9%
congestion_r3   1,650,831     6,115        -893.4      174,359   54.2%
congestion_r2                              -580.9      168,939   52.3%
==============  ============  ===========  ==========  ========  ========

The mode stays off.

5 Lower placement density
=========================

The maps of runs congestion_3 and flow_pass_1 put the east-west overflow in
the front logic, which global placement packs to its target density of 0.62
while the average utilization is 51%. Run congestion_d is congestion_3 with
``PLACE_DENSITY`` 0.56 and the constraints of commit 5dde3fc. Its study route
ended with about half the overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1539837       1093217           71.00%             9 /  1 / 45601
    M4             1637655       1240053           75.72%            10 /  2 / 48153
    M6             1240675       1003992           80.92%             8 /  1 / 33294
    Total          9528113       6231502           65.40%            32 / 26 / 145902
    [INFO GRT-0018] Total wirelength: 4094093 um

The results are listed below against run congestion_3.

==============  ============  ===========  ==========  ========  ========
Run             Overflow      Wire (mm)    WNS (ps)    Cells     Util.
==============  ============  ===========  ==========  ========  ========
congestion_3    277,569       4,055        -198.3      164,248   50.9%
congestion_d    145,902       4,094        -230.4      165,621   51.4%
==============  ============  ===========  ==========  ========  ========

The east-west overflow a bin fell from up to 1,800 to up to 1,320 and moved
from the west half of the front toward the middle, just above the block
(x = 87 to 233 um, y = 55 to 82 um). TNS improved from -123,154 to
-108,247 ps, while WNS lost 32 ps on the same walk paths. The flow now
places at a density of 0.56, the lowest overflow of the studies so far.

6 Not checked
=============

No detailed route followed any of these runs, so the overflow figures are
the global router's own. The clock nets were ideal.
