.. ============================================================================
.. walk_study.rst
.. Three forms of the per-beat walk, each timed alone at SS
.. ============================================================================

=====================================
Walk forms timed alone at SS
=====================================

1 Purpose
=========

The beat-wide front of plan section 12 walks one beat of 32 slots a cycle. The
walk of run place_pipeline_7 built two-hop and done columns in which each of
the 59 DW positions selected among all positions, and its wiring set the
global route overflow of that run. Three forms of the per-beat walk, none with
such a column, were written to one contract (the start and end bits of each
beat and its starts in groups of up to four a cycle, with the carried count
and open flag of plan section 12.3), each checked against a reference walk
and each synthesized and timed alone at SS before one was chosen.

2 Method
========

Each form was mapped with Yosys 0.69 (``read_slang``, ``synth -flatten``,
``dfflibmap`` and ``abc -D 941`` to the ASAP7 LVT SS libraries, the kit's
small-drive cells barred) and timed in OpenSTA 3.1 with ``link_clk`` at
941.176 ps, 28 ps of setup uncertainty, a late cell derate of 1.05, BUFx4
input drivers and zero port delays. No buffering, sizing or placement was
applied, so every net of high fan-out is driven by the cell that ABC chose,
and the figures are pessimistic alike for all three. The loop path is the
worst path that ends on the carried state, which no pipeline stage can
shorten. Each form was checked by a random testbench against a reference walk
written from the framing rule, and each testbench was seen to fail on a
broken copy.

3 Forms
=======

The three forms are listed below.

===========  ==================================================================
Form         Structure
===========  ==================================================================
direct       5-level suffix scans give each slot its first start and next end;
             the loop takes up to four hops a cycle from the head, each a
             32-to-1 select (one-hot head, AND-OR), so a beat of ``n`` starts
             takes ``ceil(n / 4)`` cycles
segmented    the table stage walks each segment of eight slots from each of its
             ten entries (an end at offset 0 to 7, between TLPs, open); the
             loop passes the carried entry through the four segments, each a
             10-to-1 select, and gives the whole beat's start and end bits in
             one cycle; a group stage hands out four starts a cycle
one-hot      the table stage gives each entry slot a one-hot exit over the 24
             slots after its segment; the loop passes a one-hot entry through
             the four segments by AND-OR selects, and a group stage hands out
             four starts a cycle
===========  ==================================================================

4 Results
=========

The figures of the best version of each form are listed below.

===========  =======  =====  ========  ========  =================  =================
Form         Cells    Flops  Area      WNS (ps)  Loop path          Test
                             (um2)
===========  =======  =====  ========  ========  =================  =================
direct       10,635   1,430  1,436.5   -1,204.4  1,919 ps, 27       26,000 beats
                                                 levels, fails      pass
segmented    21,093   2,149  2,768.3   -330.3    885.5 ps, 16       20,000 beats on
                                                 levels, +20.1 ps   three seeds,
                                                                    100,000 on one
one-hot      15,739   1,620  2,051.3   -368.7    1,163.0 ps, 15     30,000 beats on
                                                 levels, -259.1 ps  two seeds
===========  =======  =====  ========  ========  =================  =================

The direct form spends about 310 ps on each hop, so four hops and the entry
step need about 1.8 ns. The one-hot form spends 200 to 240 ps on each segment
step, most of it in the entry bit that drives a transfer record 30 to 55 bits
wide. In the segmented form each segment names exactly one entry of a later
segment, so the segment results are ORed along the chain without a
pass-through select, and the loop meets the clock alone. Its worst paths lie in
the table stage (1,226 endpoints into the table register, up to -330.3 ps),
about 300 ps of which is fan-out delay on x1 cells that the flow's repair
buffers. The table stage has no carried state, so it can take a second
register stage if the placed timing needs it.

5 Choice
========

The segmented form is the walk of the RTL (``tlpchk_walk``). It is the only
form whose loop met the clock alone, and it takes one beat a cycle whatever
the number of its starts, so a dense beat costs group cycles only at the
gather. It costs about 10,500 cells more than the direct form, of which the
kept copies of the handshake and beat flags (23 and 68 flops) were added for
the unbuffered mapping. Its three register stages (tables, loop, group) add
one cycle to the plan's first count, so a beat leaves 12 cycles after it was
presented. The sources of the direct and one-hot forms were not kept in the
repository.

6 Not checked
=============

No form was placed or routed alone, and hold was not timed. No equivalence
check was run between the forms or against the reference walk; the random
testbenches are the only comparison. The segmented form takes the beat index
from its own flags, which follow the alternating beats that the ingress
sequence guarantees, and does not check it against ``in_beat``.
