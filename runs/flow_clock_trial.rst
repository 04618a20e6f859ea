.. ============================================================================
.. flow_clock_trial.rst
.. First clock-tree and global-route trial of the flow
.. ============================================================================

============================================
First clock-tree and global-route trial
============================================

1 Run
=====

The clock stage (flow/tlpchk/clock.tcl, commit 0debf73) and the stock global
route were run on the placed database of run H (runs/flow_placement.rst,
section 4, RTL of commit ee0abbf), in a flow folder of its own, on 8 threads
with the slow and fast corners loaded. The trial was meant to find the work
that the clock trunk and the routing still need, not to close timing, so the
setup repair of the clock stage was switched off (``CLOCK_SETUP_PASSES`` 0).
The clock figures below come from ``make clock-report`` on the database after
the tree, with parasitics estimated from placement, so they are estimates.

2 Trees
=======

The stage put one ``BUFx4f`` on the clock pin of each hold-buffer macro and
built trees on 40 nets: the ungated tap's net, the outputs of the 8 regional
and 30 local gates, and ``hclk``. The trunk stayed as the floorplan placed it,
so every regional gate is two buffers from the pin. The figures are listed
below.

==================================  ===============  ======================
Figure                              Measured         Target
==================================  ===============  ======================
link_clk insertion, latest sink     1,368.1 ps       350 ps
link_clk latency, earliest sink     690.2 ps
link_clk skew                       677.9 ps         80 ps
mean leaf latency, link_clk         721.1 ps
mean leaf latency, hclk, before     142.2 ps
hclk delay chain                    23 buffers       to the link_clk mean
mean leaf latency, hclk, after      751.2 ps
buffer levels to a regional gate    2 at every gate  2
link_clk flops behind a gate        98.4%            85%
gate enable setup, worst            -820.5 ps        met
WNS, TNS after the tree             -686.4 ps,
                                    -547,027 ps
hold WNS after the tree (fast)      -213.2 ps
==================================  ===============  ======================

The latest sink is an egress output register and the earliest a walk
register. The trees below the regional and local gates were built one by one
and are not balanced against each other. The front gate's register tree
alone had 1,507 sinks with an average wire of 221 um to them and five to six
levels, because the front gate's flops are spread over the west half and the
middle of the core. Every gate enable misses against its gate's clock,
because the gates see the clock several hundred picoseconds before the
leaves that launch their enables.

The tree builder also cloned the local gate ``u_ingress.u_entry_gate_stage``
and left the clone's clock pin unconnected, so the flops behind the clone
had no clock. The report found it as a sink path that ends short of a port::

    FAIL clock_sinks cannot be computed: 1 sink clock paths end short of a
    port, first u_ingress.stage_mask_ok$_DFF_P_: unconnected input of
    clone_1_u_ingress.u_entry_gate_stage.u_icg

3 Hold repair
=============

Hold repair at the fast corner with a margin of 15 ps was stopped after 9,290
passes. It had inserted 29,912 buffers (5.7% more area) and the worst hold
slack was still -148.3 ps, on the scan input of a hold-buffer register whose
chain neighbour sits under another gate's tree::

    9290 |  0 |  29912 |  0 |  +5.7% | -148.259 | -210955.500 |
    u_hold_buffer.g_load[2].pending_copy$_DFF_P_/SI

With 678 ps of skew, hold repair cannot end, so the trees must be balanced
before any repair.

4 Global route
==============

The first global route reported ``Max routing layer: Pad`` and routed on M8
and M9 as well, because the project's floorplan script did not store the
routing layers in the database, as the stock floorplan does. The floorplan
script now sets M2 to M7 for signals and M4 to M7 for clocks, with the
platform's adjustment of 0.25. A second global route with those settings ran
pin access in 1,099 s and then had overflow after its first pass::

    [INFO GRT-0019] Found 1953 clock nets.
    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 16/30

Each extra iteration took six to fifteen minutes, and the run had not
converged after 16 of 30 iterations (about three hours). It was stopped, so
no congestion map or overflow figure was written. The router printed no
overflow count between iterations, so where the overflow lies is not known;
the next run must write its congestion report early (a few iterations with
``-allow_congestion``) and be read before any detailed route.

5 Balanced trees
================

The clock stage was then changed on the same database (flow/tlpchk/clock.tcl
as committed with this record). Every clock gate becomes an SLVT
``ICGx8DC``, the local gates are moved to the middle of their flops and held
while the trees are built, which stops the builder from cloning them, and the
trees use SLVT buffers from ``BUFx8`` to ``BUFx16f`` without dummy loads.
After the trees, every branch below a gate, every regional gate, the ungated
tap and ``hclk`` is delayed by a chain of buffers up to the latest sink of
its parent, in three passes. The stage's own figures, with M5 clock wires and
placement parasitics at the slow corner, are listed below against the first
trial.

==================================  ================  ================
Figure                              First trial       Balanced trees
==================================  ================  ================
sink latency, earliest to latest    690 to 1,368 ps   666.3 to 747.3 ps
balance buffers                     23 (hclk only)    1,575
cloned gates                        1, unconnected    0
WNS after the tree                  -686.4 ps         -677.4 ps
hold WNS after the tree (fast)      -213.2 ps         -182.1 ps
cells after the tree                164,848           166,005
==================================  ================  ================

The first column's latencies come from the clock report, which estimates
clock wires at the platform's average resistance, and the second from the
stage, which estimates them on M5, so the two differ in method as well. The
spread at the slow corner is now within the 80 ps target by the stage's own
measure, but the insertion (747 ps) is more than twice the 350 ps target, and
the balance buffers tuned at the slow corner left a spread of about 180 ps
at the fast one (408 to 588 ps) in a probe of an earlier version of these
trees. Every gate
enable still misses its gate's clock by 300 to 800 ps, because the gates now
see the clock 400 to 600 ps before the leaves. The insertion is set by the
trunk and the cell delays at 0.63 V: the spine runs 330 um from the west
edge, and a gate, a local gate and four to six tree levels follow it. Hold
repair on the balanced trees had not ended when this record was written.

The committed script places each balance chain at its load pin and runs
three balance passes. On the same database it gave sinks from 691.8 to
738.9 ps at SS (skew 47.1 ps) and gate-enable slack down to -579.2 ps, both
with M5 clock wires, and a hold WNS of -186.0 ps after the trees, with 1,477
balance buffers. The clock report with the platform's average clock wire
gives 1,257.5 ps insertion and 375.2 ps skew for the same trees, so the two
wire models must be brought together before the figures are compared. The
spine alone brings the egress gate's clock to about 398 ps with M5 wires, and
the worst gate enables start at ``in_valid`` and ``link_rst_n``, whose budgets
count from the mean clock arrival.

6 Clock stage on run congestion_3
================================

The committed clock stage was run on the placed database of run
congestion_3 (runs/flow_congestion.rst, RTL of commit 187c051), on 8 threads
with both corners loaded. The trees took about 25 minutes, and the three
balance passes ended with the sinks from 709.9 to 750.5 ps at SS (M5 clock
wires, placement parasitics) and 1,893 balance buffers::

    Balance pass 3: sinks from 709.9 to 750.5 ps, 1893 buffers
    Timing: stage 4_1_cts_built wns_ps -482.4 tns_ps -311405.3
            hold_wns_ps -107.4 cells 168208 area_um2 38760 utilization_pct 51.9

The two worst endpoints are the enables of the extractor's local gates, the
decode stage gate (-482.4 ps) and the scan table gate (-446.1 ps). Both
start at the scan table and pass through the walk's done flag. The worst path
launches at 742.5 ps, reaches the enable at 1,874.0 ps after 20 levels, and
the local gate sees its clock at 532.4 ps of the next cycle, 210 ps before
the launching flop. The enable logic alone takes 1,020 ps, more than the
period, so neither a later gate clock nor a load multiplexer in place of the
gate closes it. The take decision of the decode stage and the scan table has
to come from registered state, as the window port already does. The walk
paths follow at -262 to -274 ps, and the egress regional gate at -268.3 ps
from the walk's slot valid flags.

One such change was tried on the RTL and not taken yet. The scan table got a
second bank, so that the decode stage and the scan load whenever a
registered flag says a bank is free, and the walk reads its bank through 60
registered copies of the bank select. Both enables then start at three flops
and two or three gates, and the bench passed with the same figures (2,000
millicycles a flit, latency 12 cycles, dense gap 0). It adds 2,314 flops, and
in a synthesis of the extractor alone (SS, no placement) the walk's own
endpoints lost 205 to 235 ps, through the select copies and one more
multiplexer level. Its global placement was stopped at iteration 2,520,
where the wire length had grown fifteenfold at an overflow of 0.35, so it
has no placed figure.

Setup repair after the tree took about 40 s a pass with both corners loaded
and moved the WNS from -482.4 to -444.6 ps in ten passes, on the same gate
enables. It was stopped, and the stage now repairs only hold by default
(``CLOCK_SETUP_PASSES`` 0); the repair part of the stage is a script of its
own (flow/tlpchk/clock_repair.tcl), so that it can restart from the saved
trees.

Hold repair at the fast corner found 14,673 endpoints short of the 15 ps
margin, the worst at -107.4 ps on an egress capture flop. It inserted 6,730
buffers (1.3% more area) before reaching its bound of 4% of the cells, which
stops the command with an error that the script now catches::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 6730 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.
    Timing: stage 4_1_cts wns_ps -482.4 tns_ps -312970.9 hold_wns_ps -68.3
            cells 174938 area_um2 39251 utilization_pct 52.5

The worst hold endpoint left is a write-data pin of a hold-buffer macro
(-67.9 ps), whose Liberty hold is 50 ps at every corner. The other
endpoints that the repair printed were egress entry and ingress beat
registers. Why so many paths miss hold by this much at FF has not been
traced yet; the spread of the balanced trees at FF is the first suspect.

7 Not checked
=============

No detailed route, GDS, parasitic extraction or sign-off run followed, so the
clock figures are estimates from placement parasitics. Sections 1 to 5 used
the RTL and placement of run H, and section 6 those of run congestion_3.
Setup repair after the tree ran only for the ten passes of section 6. Skew at
FF was not measured on the trees of section 6.
