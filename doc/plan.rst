.. ============================================================================
.. plan.rst
.. Design plan: units, pipeline, memories, clocks and floorplan
.. ============================================================================

==================
tlpchk design plan
==================

1 Design
========

tlpchk is the receive malformed-TLP checker of one x16 PCIe 6 root port in flit
mode. It sits between the data link layer and the transaction layer. The
behaviour at its ports and registers is given in the interface specification
(doc/interface.rst). This plan gives the units, the pipeline, the memories, the
clocks and the floorplan.

The block is one flat level named ``tlpchk`` in ASAP7 at 1,062.5 MHz
(941.176 ps) with ten SRAM macros. It was planned at about 50,000 placed
standard cells, and the synthesis of the present RTL gives 149,422 cells, of
which 29,731 are flops (run place_pipeline_7, section 11).
The number of check lanes is the package constant ``LANES``, which is 3. Three
lanes give the smallest block of the accepted range (3 to 6) and keep the walk
loop inside one cycle at SS, and a flit of four TLPs then takes a second walk
cycle, which the walk completes within the two cycles of a flit. The figures
that set it are in runs/extractor_area.rst.

2 Units
=======

The units are listed below in data-flow order.

===============  ==========================================================  ============
Unit             Function                                                    Clock region
===============  ==========================================================  ============
ingress          beat registers, beat 0 staging, mask form, flit sequence    front gate
window           four flit entries ahead of the extractor                    front gate
extractor        per-DW decode, suffix scan, framing walk, gather            front gate
check lane       five rules on one header record, two stages                 lane gate
sequencer        flit records (start, end and drop vectors), verdict count   egress gate
hold buffer      eight 64x256 macros, write and read control                 set gates
egress           three capture entries, marks, output register               egress gate
header log       drop queue, log macros, error reports, log reads            log gate
registers        control, status, counters, log pointers                     ungated
AHB bridge       AHB-Lite slave, request and response FIFOs                  hclk, ungated
===============  ==========================================================  ============

3 Data path
===========

3.1 Flit path
-------------

Every complete flit is written to the hold buffer. In the same cycle it is
loaded into one of the four window entries, when one is free and no older flit
waits in the hold buffer. An entry whose flit moves to egress at the end of a
cycle counts as free for a load at the end of the same cycle. Otherwise it waits in the hold buffer, and the hold buffer reads it
back into the window when an entry is free. The extractor works on the window
entries in flit order. Once the last header of a flit has been gathered, the
flit moves from its window entry to a free capture entry in egress, and egress
sends it from there once every TLP that starts in it has been judged.

A flit therefore needs one hold-buffer write, and one read only when the
extractor or egress is behind. The macros are never read for egress. At line
rate with the extractor keeping pace no reads are needed at all. When a dense
flit or an egress stall has left flits in the hold buffer, each of them costs
one read, and a read can use every cycle without a write. The hold buffer
issues the read of the next waiting flit ahead, in a cycle without a write,
and its data is loaded in the cycle in which an entry frees. A flit then holds
its entry for five cycles from its load to its move (decode, two scan stages,
walk, gather), six with a second walk cycle, so the four entries are never
the limit, and the read path runs at the rate of the cycles without a write,
9/17 of a flit a cycle while flits arrive at the 1,024 Gb/s line. The backlog
drains in the cycles that the line leaves idle.

3.2 Extractor
-------------

The decode stage classifies each of the 59 TLP DWs of a flit (section 4.1 of the
interface specification) and computes, for a header DW0 at position ``p``, the
end ``p + size``. The suffix scan then computes for every position ``p``:

* ``start[p]``, the first position at or after ``p`` that is not a NOP,
* ``next[p]``, the end of the TLP whose header DW0 is the first position at or
  after ``p`` that is neither a NOP nor a prefix, or none.

Both are segmented suffix scans of six levels, so NOP runs and prefixes cost the
walk nothing (review finding R1). ``next`` is kept as an 11-bit end, and a
7-bit copy saturated at 59 is used inside the walk loop.

The scan takes two cycles, each with its own stage register. The first holds
the two scans and the flit's tail (the position after its last DW that is not
a NOP). The second forms the walk tables from them: the state that a last TLP
leaves to the next flit, and two columns that the walk would otherwise build from the tables in
its first cycle, the position two hops on and the done flag (the last flag of
the TLP found ``LANES - 1`` hops on). The walk's done flag and its two-hop
jump are then read from registered columns, so no column is built from the
tables inside the walk cycle. The first stage also forms the saturated
``next`` and the last flag of each position, by comparing the TLP's end with
the tail, which the decode stage computes and registers with the flit.
Every hop from the second on uses the two-hop column, so no output of a walk
cycle lies more than two selects after the head. The first stage
takes a decoded flit when it is empty or moves on in the same cycle, and the
second takes the first stage's flit when the walk frees the tables or the
table register is empty, so back-to-back flits pass at one a cycle.

The walk holds the carried state of the stream between flits: an 11-bit count
of DWs left in the current TLP (R4), and an open flag for a TLP whose start is
in an earlier flit and whose header DW0 has not been seen. At a flit's first
walk cycle the count is consumed (an end mark at ``count - 1`` when it ends in
this flit), or the open TLP is closed at ``next[0]``. Each walk step then takes
one TLP: its start ``start[pos]``, its end ``next[pos]``, and ``pos`` moves to
the end. A walk cycle takes up to ``LANES`` steps, each a 59-to-1 select of a
7-bit pointer, and hands the group of starts to the gather. A flit with more
TLPs than ``LANES`` takes one more walk cycle for each further group.

The gather selects, for each start, the nine record DWs that a lane reads (up
to four prefix DWs, the 4-DW header base and the first OHC DW) from a 67-DW
view: the 59 TLP DWs of the flit and the first 8 DWs of the next flit. Each
lane's select is a trimmed logarithmic shifter, largest shift first, that keeps
only the DWs its output can still reach. A start waits
for the next flit only when the DWs that it is judged on run past DW 58 (from
the start to the end of the OHC, or the first eight record DWs when ``P``
exceeds 4). Record DWs past DW 58 are taken as zero until the next flit is in
the window, and nothing is judged on them. Each lane input holds the record,
the prefix count, the flit's sequence tag and the start position.

3.3 Lanes and sequencer
-----------------------

Lane stage 1 extracts the header fields at offset ``min(P, 4)`` and evaluates
the rules. Stage 2 registers the error code and the verdict. The sequencer keeps
one record per flit in an 8-entry ring, indexed by the flit's sequence tag:

================  ======  ===============================================
Field             Bits    Content
================  ======  ===============================================
sop               59      TLP starts
eop               59      TLP ends
drop_at_start     59      verdict at each start
starts            5       TLPs that start in the flit
verdicts          5       verdicts received
walked            1       walk of the flit finished
================  ======  ===============================================

The walk writes ``sop``, ``eop``, ``starts`` and ``walked``. Each verdict sets
``drop_at_start`` at its start position and counts. The record is released when
beat 1 of the flit is loaded into the egress output register.

3.4 Egress
----------

Egress sends the flit at the head of its three capture entries when its flit
record is walked and complete. The drop marks are a segmented prefix scan over
the flit: a start sets the state to its verdict, and the DW after an end clears
it, with the start taking precedence where both fall on one DW. The state carried from the previous flit starts the scan. The output
register takes its next beat when ``eg_valid`` is low or ``eg_ready`` is high,
and ``eg_ready`` drives only that load enable and the head pointer, to keep its
path short (420 ps input delay).

3.5 Header log
--------------

Each verdict that drops a TLP makes a drop record (header DWs from the record,
error code, lane, prefix count, timestamp). Up to ``LANES`` records a cycle
enter the 8-entry drop queue in TLP order, as far as it has room, with an entry
that leaves in the same cycle counted as free. One a cycle leaves it, is written to
both log macros and is reported on the error port. A log read from the AHB
bridge takes the first cycle with no write.

4 Pipeline and cycle plan
=========================

The table below gives the cycle plan for back-to-back flits with at most
``LANES`` TLPs a flit and ``eg_ready`` held high. Cycle 0 is the cycle in which
beat 0 is presented at the ingress port.

=====  ==========================================================================
Cycle  Step
=====  ==========================================================================
0      beat 0 presented, registered at the end of the cycle
1      beat 1 presented, beat 0 moved to the staging register
2      flit complete, hold-buffer write, flit loaded into a window entry
3      decode
4      suffix scans and tail
5      walk tables, two-hop and done columns
6      walk, starts registered
7      gather into the lane input registers, lane-gate enables decoded from
       the registered starts, flit moved to a capture entry
8      lane stage 1
9      lane stage 2, verdicts registered
10     verdicts written to the flit record
11     drop scan, output register loaded with beat 0
12     beat 0 on egress
13     beat 1 on egress
=====  ==========================================================================

Each beat therefore leaves 12 cycles after it is presented, against the limit of
14. A flit of four TLPs takes a second walk cycle and leaves in 13 cycles. A
header record that runs into the next flit needs that flit's first 8 DWs in the
window at cycle 7, and the next flit is loaded at cycle 4, so
back-to-back traffic adds no cycle. When the next flit is late, the flit waits
for it. A flit that is read back from the hold buffer is read in the first cycle
without a write after a window entry frees, reaches the window one cycle later,
and then follows the plan from cycle 3.

5 Memories
==========

5.1 Macros
----------

The ten macros are listed below. All are ASAP7 fakeram macros with a
typical-only Liberty view (0.7 V, 25 C). Every macro path at SS and FF is timed
on that view with a 10% derate, and figures that rest on it are estimates.

========================  =================  =====  ==========  ===============
Use                       Macro              Count  Words x     Size (um)
                                                    bits
========================  =================  =====  ==========  ===============
hold buffer set 0         fakeram7_64x256    4      64 x 256    33.25 x 46.8
hold buffer set 1         fakeram7_64x256    4      64 x 256    33.25 x 46.8
log header (DW0 to DW3)   fakeram_256x128    1      256 x 128   16.72 x 84.0
log information           fakeram7_256x32    1      256 x 32    8.36 x 42.0
========================  =================  =====  ==========  ===============

Set 0 holds beat 0 and set 1 holds beat 1 of each flit, and slice ``k`` of a
set holds bytes ``32k`` to ``32k+31`` of its beat. An access reads or writes one
address in all eight macros. The macros' own Verilog is an empty stub, so the
project's model of each macro type is in tb/models.

5.2 Port slots
--------------

Each macro has one port. A write is made in the cycle in which a flit is
complete, so it never waits. Since a flit takes two beats, at most every other
cycle carries a write. A read may be issued in any other cycle. The read data
is registered into the window one cycle later.

6 Clocks, modes and resets
==========================

The clocks are listed below. The constraints are written in ps and fF.

==========  ====================================  =========  ============  =====
Clock       Source                                Period     Uncertainty   Mode
                                                  (ps)       setup / hold
==========  ====================================  =========  ============  =====
link_clk    port link_clk, centre of west edge    941.176    28 / 8        func
hclk        port hclk, north edge                 2,500      75 / 8        func
scan_clk    ports link_clk and hclk               5,000      0 / 8         shift
==========  ====================================  =========  ============  =====

In shift the tester drives ``scan_clk`` into both clock ports, so the block has
no clock multiplexer. Each domain has its own synchronous reset, used directly
as the reset of its own flops, so a transfer in the first cycle after a reset
ends is taken (R8). Each domain sees the other's reset only through a two-flop
synchronizer, launched from a flop of the resetting domain's own clock.
Every regional gate enable is forced on while its domain is in reset, from the
second cycle of the reset on (section 7).

The AHB bridge crosses between ``hclk`` and ``link_clk`` through two
register-based asynchronous FIFOs, as in the reference documents' design:
Gray-coded pointers, each passed through a two-flop synchronizer, and a
register array written on the writer's clock and read on the reader's. Each
pointer is held in Gray code only, and its binary value is decoded from it
where an address or a compare needs it. The
request FIFO carries the address, the write data, the write flag, the size
error flag and the reset epoch. The response FIFO carries the read data, the
error flag and the epoch. The ``hclk`` side keeps a one-bit epoch, cleared
while the synchronized ``link_rst_n`` is low and inverted at each ``hresetn``
assertion, and discards a response whose epoch differs (R9).

Neither side may move a pointer while the other side can still sample it, or a
Gray pointer jumps several bits at once and the other side can see a phantom
entry. Each side therefore holds its FIFO state in reset while its own reset or
the other side's synchronized reset is asserted, and clears its pointers only
once the other side's acknowledgement, the other side's FIFO reset state passed
back through a two-flop synchronizer, shows that the other side has stopped
sampling. A side leaves FIFO reset when neither reset is seen, and a side whose
own reset has ended waits for that with wait states (``hclk`` side) or holds its
requests (``link_clk`` side).

7 Clock trunk and regional gates
================================

A root buffer beside the ``link_clk`` pin drives a spine on M6 and M7 to a point
over the centre of the core, where it splits into an east and a west arm along
the top edge of the hold-buffer block. Each tap buffer hangs on an arm within
30 um of its regional gate, so every gate is two buffers from the pin. The trunk
and taps are placed by the floorplan script before clock tree synthesis, which
builds only the nets below the gates and the ungated tap. The gates are
instances of the clock-gate wrapper ``tlpchk_clock_gate`` with the test enable
on ``scan_en``.

==============  ====================================================  =======================================
Gate            Flops and macros behind it                            Enable
==============  ====================================================  =======================================
u_gate_front    beat 0 staging, window, decode, scan, walk            beat valid, read issued last cycle, or
                                                                      any stage or entry valid
u_gate_lane k   gather output and stage registers of lane k           record for lane k this cycle, or any
                                                                      lane k stage valid
u_gate_set0/1   clock pins of the four macros of each set             write or read this cycle
u_gate_egress   capture entries, flit records, output register        ``eg_valid``, any capture entry or
                                                                      record busy, a load, move, walk result
                                                                      or verdict this cycle
u_gate_log      drop queue, error report registers, log read          a dropped verdict this cycle, a queued
                holding register, log macros                          record, ``err_valid``, or a log read
                                                                      pending
u_entry_gate    beat 0 staging below u_gate_front, each capture       the load of its own register (a beat 0
                entry, the output register and the start and end      start, a capture entry write, an output
                vectors of each flit record below u_gate_egress,      advance, a walk result for that record,
                each drop queue entry and the write stage below       a drop queue entry write or a queued
                u_gate_log                                            record)
ungated tap     beat registers, hold-buffer pointers, registers,      none
                counters, log pointers, FIFO link side,
                synchronizers
==============  ====================================================  =======================================

Each enable is the OR of the valid bits of every stage behind the gate, so no
stage waits for a later transfer to get its clock edge (R5), and every enable is
forced on in reset. The lane-gate enables are decoded from the starts registered
at cycle 6, in the cycle before the records reach the lanes.

No input port reaches a regional gate enable. The gates see the clock 300 to
500 ps before the leaves, while the port budgets count from the leaves' mean
arrival, so a port term would miss the enable's setup. The beat registers
(``in_valid``, ``in_flit_start``, ``in_data``, ``in_tlp_mask``) and the beat
sequence are therefore on the ungated tap, and the front gate opens on the
registered beat valid. The reset term of every regional enable is one
register that follows ``link_rst_n`` one cycle late, so a gated flop resets
from the second cycle of a reset. The shortest reset allowed by the interface
specification (section 10.3) is long enough for that.

ASAP7 has no flop with a load enable, and a load multiplexer would cost one cell
on every bit. The wide registers that load on an enable are therefore clocked
through local gates below their regional gate. Each local gate is an instance of
the same wrapper, with the register's load as its enable and ``scan_en`` as its
test enable, and the flops behind it load on every edge of the gated clock. A
local gate is named ``u_entry_gate`` in a generate block with one gate for each
entry, or ``u_entry_gate_`` followed by the register it clocks
(``u_entry_gate_stage``, ``u_entry_gate_output``, ``u_entry_gate_walk``). The
floorplan script places and taps only the instances named ``u_gate_``, so clock
tree synthesis builds the nets of the local gates with the rest of each region.
Valid bits, pointers and all other control flops stay on the regional clock. The
local enables are not forced on in reset, because no register behind them has a
reset. The output register's enable contains ``eg_ready``, which thus reaches
one gate enable in place of 1,152 multiplexer selects, and like every gate
enable it must settle before the rising edge of ``link_clk``.

8 Floorplan
===========

8.1 Outline
-----------

The outline is a rectangle of aspect 1.6, long side east-west, sized by the
floorplan script so that standard cells and macros fill 48% of the core at the
first synthesis of the present RTL. The core sits inside a 1.35 um margin and is
rounded up to whole rows and sites. The figures below come from the run of the
flow on the present RTL (run flow_pass_10, floorplan log).

=========================  ====================
Figure                     Value
=========================  ====================
standard-cell area         21,670 um2
macro area                 14,204 um2
die                        349.326 x 218.430 um
core                       346.626 x 215.730 um
start utilization          48.0%
=========================  ====================

8.2 Regions
-----------

The macros are placed by the floorplan script, and the logic regions follow
from them, from the port sides and from the sites of the regional gates, which
the script places with the clock trunk. The regions are listed below, with x
from the west edge and y from the south edge, as placed on the die of
353.808 x 221.130 um.

==================  ================================  ==============================================
Region              Place (um)                        Contents
==================  ================================  ==============================================
front               west third at full height         ingress, window, decode, scan, walk, gather
hold-buffer block   x 126.5 to 332.1, y 1 to 97       four 18 um channels, each west of a 33.25 um
                                                      column of two 64x256 macros (slices 0 to 3)
lanes               above the block, x 127 to 229     check lanes in two rows, around their gates
log                 north-west corner, x 16 to 55     the 256x128 header and the 256x32 information
                                                      macro, each east of its own pin channel, and
                                                      the log gate east of the information macro
control             above the block, beside the       sequencer, registers, FIFO link side, AHB
                    lanes and below the AHB pins      bridge
egress              the 20 um strip east of the       capture entries and output register
                    block and the area north of the
                    block's east end, below the
                    keep-out
keep-out            x 330 to 354, y 197 to 221        process and voltage monitor
==================  ================================  ==============================================

The block stands in the south-east and ends 20 um west of the core's east
edge, so the beat buses from the front in the west pass the columns once,
and egress lies east and north of the block. The script moves the block's
west edge back until the last column, pushed east by the pin track steps,
ends on or before the strip.

Each hold-buffer column is one 256-bit slice: set 0's macro at the bottom and
set 1's above it, both in R0 with their pins (all on the west edge, M4) facing
the 18 um channel west of the column. The channel holds the slice's write and
read data paths, so about 512 signals pass its north mouth against about 1,150
vertical tracks on M3, M5 and M7 (R12). Macros block only M1 to M4, so the
clock spine and the beat buses cross them on M5 to M7.

The log macros stand in the north-west corner with their tops at the core's
top. The log header stands about 12 um east of the core's west edge and the
information macro about 12 um east of the header, so each has its own channel
for its pins. On the north edge east of the error pins the header took M2 and
M4 over the corridor above the hold-buffer block, which every beat bus
crosses, while the cut at x = 30 um carries the lowest demand of the block.
The scan pins above the macros reach the core on M5 and M7, which the macros
leave open.

Soft placement blockages cover the four channels from the core's south edge
to the block's top. Global placement leaves them empty, while repair and hold
buffers may still be placed there. Logic placed in the channels drove its
buses east over the macros, where M6 is the only east-west layer left.

The egress strip has no blockage. A blockage would keep egress out with the
rest, and a placement region holds only the cells named as its members. In the
flat synthesis only the flops and clock gates carry their unit's name (29,762
of the 149,412 standard cells), and every other cell has a generated name, so a
region could hold egress's flops but not its logic.

8.3 Keep-out
------------

A 24 um square at the north-east corner holds the port's process and voltage
monitor. It carries a placement blockage and routing blockages on M1 to M4, and
the rows are cut at its west edge, so no tap, rail or via lands inside it.

8.4 Pins
--------

Pins follow the data flow. The ingress bus is spread over the west edge on M4
and M6 below the log header, each mask bit after its byte, with ``link_clk`` at
the centre and ``link_rst_n`` beside it. The ingress pins end 4 um under the
header and are shared between the spans south and north of the clock pins by
length, so both spans have one pitch. The floorplan stops when two steps of
that pitch are shorter than the M6 track pitch. Egress is spread over the east edge below the
keep-out, each DW with its four marks. The scan ports, the AHB-Lite port with
``hclk`` and ``hresetn``, and the error port lie on the north edge on M5 and
M7, in that order from west to east. No pin is placed on the south edge.

9 Power grid
============

The grid is listed below by layer. M7 straps are the block's supply pins.

=====  =========  =======  ========  ========================================
Layer  Direction  Width    Pitch     Use
                  (um)     (um)
=====  =========  =======  ========  ========================================
M1     east-west  0.018    0.54      cell rails (VDD and VSS alternate)
M2     east-west  0.018    0.54      rails over M1
M5     north      0.12     5.13      straps, VDD and VSS pairs
M6     east-west  0.288    5.4       straps, VDD and VSS pairs
M7     north      0.544    10.8      straps and supply pins
=====  =========  =======  ========  ========================================

The macros' M4 supply pins are joined to the M5 straps by a macro grid. M1 to
M4 are cut out of the keep-out.

Every macro has its signal pins on its west edge, one on each M4 track, and
each pin must leave west on its own track. An M5 pair with its M2 to M5 via
stacks less than a micron from that edge closed some of those tracks, and the
detailed router stopped on them. The M5 pitch is therefore a tenth of the
hold-buffer column pitch (51.3 um), and the offset puts every macro's pin edge
4.0 um east of the end of an M5 pair, so all ten macros meet the grid alike.
The two log macros are moved east by up to one pitch to the same gap.
Each pin is a stub one M4 wire wide and 0.024 or 0.036 um long, inside the
macro's M4 obstruction, so a wire reaches it only on an M4 track through its
middle, and a via only from an M5 track that crosses it. Every macro is
therefore placed on the first site east of its nominal place where an M5
track runs through the middle of its pins, and on the nearest row where an
M4 track does. The hold-buffer macros stand at y = 2.16 and 49.68 um. On the
earlier rows every pin was 0.006 um off its M4 track, and the detailed
router found no path to some pins of the first slice, the third slice and
the log header. The V6 cuts between M6 and M7 are spread to a
pitch of 0.078 um, because the default array breaks the via spacing rule.

The chip grid is assumed to run VDD and VSS straps on M8, east-west, with one
pair every 21.6 um across the block. The feed points of the static IR-drop
analysis are the crossings of these straps with the block's M7 straps of the
same net. The whole 3% limit per rail belongs to this level, because the block
is one flat level.

10 Scan
=======

Every flop is a scan flop (SDFH). The flow maps registers to DFFHQN, which has
a scan twin, and a database script swaps each for SDFHx1 after the floorplan
and stitches 15 ``link_clk`` chains and one ``hclk`` chain by location after
global placement. Chains stay inside a clock region where possible,
synchronizer stages are kept in order, and no chain ends on a first stage.
SDFHx1 has only an inverted output, so each chain inverts once per flop, and
the project's shift simulation takes the parity into account. ``scan_en`` high
makes every regional gate transparent.

``scan_en`` reaches every scan flop through a tree that the same script builds
after global placement: groups of 24 flops on a BUFx4f, groups of 12 above
them on BUFx12f, and a BUFx16f root. The resize step then repeats the long
upper nets. Both sign-off modes hold ``scan_en`` constant, so its paths are
timed only in the flow, where the SE pins are held to 3 ns, the shift period
of 5 ns less its 2 ns outside the block.

11 Budgets
==========

11.1 Timing
-----------

The stage budget at SS follows from the clock period less the setup
uncertainty, the 5% late derate and the flop overhead, as listed below.

=================================  ==========
Item                               ps
=================================  ==========
period                             941
setup uncertainty                  28
derate of a full stage (5%)        45
clock to output and setup          about 70
logic and wire in one stage        about 800
=================================  ==========

The port budgets are counted from the mean clock arrival at the block's
registers. The ingress registers have about 490 ps after the 380 ps input delay,
the egress output registers about 450 ps before the 420 ps output delay, and
``eg_ready`` reaches only the output register's gate enable and the head
pointer. The error port has 470 ps of output delay, and the AHB-Lite port
1,100 ps of its 2,500 ps period in each direction.

11.2 Size
---------

The size of each unit at LANES = 3 is listed below, each unit mapped alone to
the LVT SS libraries (runs/extractor_area.rst gives the method), before the
scan took its second stage. The flat synthesis of the flow adds buffers and
gave 142,224 cells in all (run flow_pass_8). With the second scan stage, the
registered columns and the drop ranges of the flit records it gives 145,996
cells (run place_pipeline_3, runs/place_pipeline.rst). The scanned stage holds
1,145 bits and the table register 2,561 bits, where the single stage held
2,207, and the units were not counted alone again.

==================  =============  ====================================
Unit                Cells          Largest item
==================  =============  ====================================
window              16,697         four entries of 1,888 bits
gather              10,007         three radix-4 selects of 9 DWs
scan                15,452         table register of 2,207 bits
walk                about 22,600   one hop and a two-hop jump column
decode              5,444          per-DW end computation
egress              about 12,200   three capture entries
sequencer           about 6,000    eight flit records
log                 about 5,000    eight drop queue entries
ingress             about 4,300    beat 0 staging
hold buffer         about 4,200    write data select
lanes (3)           about 5,300    stage registers
control and AHB     about 2,300    registers, FIFOs
==================  =============  ====================================

The window entries and the capture entries hold 13,696 of the 26,234 flops of
run place_lanes3. The block
is therefore well above the planned size, although every wide register loads
through a local gate and the gather keeps only the DWs that a lane reads.

12 Revision: beat-wide front
============================

12.1 Cause
----------

Sections 1 to 11 describe the design of run place_pipeline_7. Its placed
setup met the target (-5.4 ps), but its global route ended with 628,705
tracks of overflow, and the nets that cross the cut at x = 90 um reached 0.93
of the east-west tracks (runs/place_pipeline.rst). Two structures drive that
demand, and the synthesis (149,422 cells) stands 49% above the planned
100,000:

* the scan's table stage and the walk build columns in which each of the 59
  DW positions selects among all positions (the two-hop and done columns),
  so their wiring grows with the square of the flit width, and walk and scan
  hold about 38,000 cells,
* four buses are flit-wide (2,048 bits): beat 0 staging and beat 1 into the
  hold buffer and the window, hold-buffer read data into the window, and the
  window into egress, and the window's 7,552 flops feed both the extractor
  in the west and egress in the east.

The revision below replaces the flit-wide front and data path. The check
lanes, the header log, the registers and the AHB bridge are kept. Three parts
of the interface specification change: the overflow rule (section 12.8), the
lane count of its section 5.3, which becomes 4, and the latency rule of its
section 6.3, which is recounted and stated per beat (section 12.7). No port or
register changes. The revision was reviewed before its RTL was written, and
its fixes of findings R51 to R61 are included.

12.2 Beats through the front
----------------------------

The front works on beats, not on flits. A beat has 32 DW slots. Beat 0 of a
flit carries TLP DWs 0 to 31, and beat 1 carries TLP DWs 32 to 58 in its slots
0 to 26. Slots 27 to 31 of beat 1 hold the DLP, CRC and FEC bytes, which the
front never decodes. Every stage of the front takes one beat a cycle, so the
front keeps pace with the ingress port, whose beats arrive at most one a
cycle.

The units of the front and the data path are listed below in data-flow
order.

=================  ==========================================================
Unit               Function
=================  ==========================================================
ingress            beat register, beat sequence and mask checks, flit tag
hold buffer        set ``k`` written with beat ``k`` of every flit, read-back
                   of waiting beats on one beat bus
read registers     two per set, the read-back beats, in the front
window             five beat entries, gather view and move to egress
decode             per-slot kind and TLP end of one beat
walk               per-beat tables and framing walk, groups of starts
gather             one header record for each start of a group
check lanes        ``LANES`` = 4 lanes, two stages each, unchanged rules
sequencer          flit records of starts, ends, verdicts at starts
egress             seven beat capture entries, marks, output register
=================  ==========================================================

Every bus between units is one beat wide (1,024 bits with its tag) or
narrower. A beat is written to the hold buffer in the cycle after it is
registered, when it belongs to a flit that holds a hold-buffer address (a
beat in sequence whose flit was not refused, R60). In the same cycle it is
decoded and loaded into a window entry when the front can take it and no
earlier beat waits in the hold buffer, is being read or lies in a read
register (R53). Otherwise it waits in the hold buffer and is read back in
stream order (section 12.5). The beat data therefore crosses the block from west to east
on one path: the beat register at the ingress pins, the window in the front,
the hold-buffer columns, and egress at the east edge. The hold-buffer read
bus returns along the same path.

12.3 Decode and walk
--------------------

Decode classifies each slot of a beat (NOP, prefix, header DW0) and computes
for each slot the end ``p + size`` of a TLP whose header DW0 would lie there
(11 bits, from the DW0 fields alone). It needs no state and takes one beat a
cycle.

The walk holds the carried state of the stream between beats: the DWs left in
the current TLP (11 bits, R4) and an open flag for a TLP whose start has been
seen and whose header DW0 has not. For each beat it gives the start and end
bits of the beat's slots and the starts in stream order, in groups of up to
``LANES`` a cycle. A beat with ``n`` starts takes ``max(1, ceil(n / 4))``
group cycles, so a flit with at most four starts in each beat passes at one
beat a cycle. A flit of up to four TLPs therefore never slows the front, and
a flit with more TLPs than lanes takes at most one more cycle for each
further group of four, as the requirements allow.

No structure of the walk lets a slot select among all slots. Three forms of
the walk were synthesized and timed alone at SS before one was chosen
(runs/walk_study.rst):

* a direct walk over the beat, with up to four hops a cycle, each a 32-to-1
  select from the walk's head into the per-beat start and next tables, which
  are 5-level suffix scans,
* a segmented walk, in which the carried entry passes four segments of eight
  slots a cycle, each an 8-to-1 select of the segment's precomputed exit, and
  the starts are then handed out four at a time from the beat's start bits,
* a one-hot walk, in which the entry is carried as a one-hot vector through
  per-segment transfer masks by AND-OR selects.

The study records the cells, the flops and the loop path of each. The chosen
form is the unit ``tlpchk_walk``. Its tables are formed in one stage
register after decode, and its loop register holds the carried state.

12.4 Gather and lanes
---------------------

The gather takes one group a cycle and selects, for each start, the nine record
DWs that a lane reads (up to four prefix DWs, the 4-DW header base and the
first OHC DW) from a view of the beat's TLP DWs followed by the first eight
slots of the next beat in the stream. For beat 0 the view is slots 0 to 31 and
then slots 0 to 7 of beat 1 of the same flit at positions 32 to 39. For beat 1
it is slots 0 to 26 and then TLP DWs 0 to 7 of the next flit at positions 27
to 34, so the DLP, CRC and FEC slots never enter a record (R54). An 8-DW 2:1
select on the beat index places the next beat's slots. A record never needs
more than the view, because its judged DWs end at most eight DWs after its
start. The walk likewise takes 32 DWs off the carried count for beat 0 and 27
for beat 1.

A beat 0 is walked only once beat 1 of its flit has been taken, so its view is
always complete, and a beat 0 that a new flit start discards (interface
specification, section 3.1) leaves the front without a walk (section 12.6).
A start in beat 1 whose judged DWs run past DW 58 waits until the next flit's
beat 1 has been taken, so that the discard of that flit's beat 0 can never
reach a judged record.

TLP ``i`` of a flit goes to lane ``i mod LANES``, as the interface
specification states. The groups of beat 0 start at lane 0, and the groups of
beat 1 start at the lane after beat 0's last start, so the gather rotates the
group's starts by the count of starts that the flit has handed out.
``LANES`` becomes 4, the plan's value. The lane's rules, stages and ports
are unchanged.

12.5 Hold buffer and read-back
------------------------------

Set 0 is written with beat 0 of a flit in the cycle after the beat is
registered, and set 1 with beat 1. Both beats of a flit share one address. A
set is therefore written at most once in two cycles for a legal beat
sequence, and never waits. The read data of the two sets share one beat bus
to the front, so each channel has a 256-bit 2:1 select at its mouth and at
most one set is read in a cycle. The read data is registered in the front in
the cycle after the read, in one of the two read registers of its set, and
from there it is decoded and loaded into the window like a beat from the
port. Decode takes the read registers in stream order, so a beat read early
waits in its register (R51). The hold buffer counts its reads of each set
against the set's two registers, and the front returns one on each beat that
it takes, one cycle later. A set can then be read in every other cycle, which
a single register per set would not allow, because its return takes three
cycles.

Waiting beats are read back in stream order. A read of set ``k`` can use
every cycle in which set ``k`` is not written. At the line rate the written
set alternates, and each idle input cycle swaps its phase, after which the
next waiting beat may find its set written. The read then takes the
following waiting beat from the other set, when it waits and its read
register is free, and the skipped beat in the next cycle. No read slot is lost
at a phase change, so the read path runs at one beat a cycle and a backlog
drains at the rate of the idle input cycles, about 0.06 beats a cycle at the
1,024 Gb/s line (R30). A waiting beat 0 is read only once its beat 1 has been
registered, so a beat that is read back can never be discarded (R52).
``BACKLOG`` counts the flits with at least one beat still waiting.

A flit counts against the hold buffer from its beat 0, and its address is
released once its beat 1 has left the window for egress. A discarded beat 0
leaves its address to the flit that follows. Beat 0 is written only while
fewer than 64 flits are held, counting after the release of a discarded flit's
address in the same cycle (R59), and a flit whose beat 0 is refused adds one
to ``OVERFLOW_COUNT`` and is discarded with its beat 1 (section 12.8).

12.6 Window and discard
-----------------------

The window has five beat entries in a ring, each with its beat data, header
flags, flit tag and beat index, each loaded through a local gate. Decode reads
the beat register or a read register directly, and the window holds the beat
from the cycle after its load until it moves to egress. The gather reads the
entry of its group's beat and slots 0 to 7 of the entry after it. A beat moves
to egress on the move bus in the cycle of its last group, in stream order,
when a capture entry is free. An entry whose beat moves at the end of a cycle
counts as free for a load at the end of the same cycle.

At the line rate a beat holds its entry for three cycles (decode, tables,
walk) and moves in the gather cycle. The fourth entry covers a beat 0 that
waits for its beat 1, and the fifth keeps one extra group cycle, as a beat
with five to eight starts takes, from sending the stream through the read
path (R56).

A beat 0 that a new flit start discards lies in the front at most in decode,
in the table stage or in the window, never behind the walk, because the walk
waits for beat 1. The ingress port flags the discard with the old tag, and
the front drops that beat from every stage that holds it. The new flit gets a
new tag and reuses the hold-buffer address.

12.7 Sequencer, egress and latency
----------------------------------

The sequencer keeps one record per flit in an 8-entry ring, as in section
3.3. The walk writes the start and end bits of each beat into the half of the
record that the beat covers, and adds the beat's starts to the record's count,
and the record is walked when beat 1 is. Each verdict sets the drop bit at its
start. A flit is complete when it is walked and its verdict count equals its
start count.

Egress holds seven beat capture entries, each loaded through a local gate from
the move bus. A mark pointer of its own forms the marks of each captured beat
once its flit is complete (start and end bits of the beat's half of the
record, and the drop marks by a segmented scan over the beat's 32 slots, in
which a start sets the state to its verdict and the slot after an end clears
it, with the state carried from the previous beat) and stores them with the
entry (R57). The output register takes the head entry's beat and marks when
they are formed. ``eg_ready`` reaches only the output register's gate enable,
the head pointer and the entry valid flags. ``move_ready`` comes from a flop,
so an entry freed by the output register's load is offered to the front one
cycle later, and the seventh entry covers that cycle at the line rate (R58).

The cycle plan is listed below for back-to-back flits with at most four TLPs
in each beat and ``eg_ready`` held high. Cycle 0 is the cycle in which beat 0
is presented.

=====  ========================================================================
Cycle  Beat 0 of the flit (beat 1 follows one cycle later)
=====  ========================================================================
0      presented, registered
1      written to set 0, decoded, loaded into a window entry
2      walk tables
3      walk loop, start and end bits of the whole beat (beat 1 was taken at
       the end of cycle 1)
4      group of up to four starts registered
5      gather into the lane input registers, lane-gate enables from the
       registered group, beat moved to a capture entry
6, 7   lane stages, verdicts registered at the end of cycle 7
8      verdicts of beat 0 into the flit record
9      verdicts of beat 1 into the flit record, the flit complete
10     marks of beat 0 formed and stored with its capture entry
11     output register loaded
12     beat 0 on egress (beat 1 in cycle 13)
=====  ========================================================================

Each beat therefore leaves 12 cycles after it was presented, against the limit
of 14. Each further group of four starts in a beat adds one cycle, and so
does each further group of an earlier beat that is still being walked or
gathered. The 14-cycle limit therefore holds for a stream in which no beat
carries more than four starts (R56), which covers every flit of up to four
TLPs. At the line rate a beat holds its capture entry for six cycles
(moved at the end of cycle 5, sent at the end of cycle 11). An entry freed by
the output load is seen by the front one cycle later, because ``move_ready``
comes from a flop, so egress has seven entries.

12.8 Hold-buffer overflow
-------------------------

A flit counts against the hold buffer from its beat 0, so the overflow rule of
the interface specification (section 6.4) changes from a flit that completes
while 64 flits are held to a flit whose beat 0 is taken while 64 flits are
held. Only a port that exceeds its credits reaches it. The pipeline holds at
most the beats of the window, the read register, the capture entries and the
output register, about six flits, so the credit bound of 55 flits and the
96-beat stall bound stand.

12.9 Size
---------

The estimate of the revised block at ``LANES`` = 4 is listed below, from the
unit sizes of section 11.2 scaled to the beat and from the flop counts.

===================  ===========  ===============================================
Unit                 Cells        Largest item
===================  ===========  ===============================================
window               about 9,000  five beat entries, gather and move selects
egress               about 14,000 seven capture entries with their marks, read select
walk and tables      about 8,000  the study's chosen form
decode               about 3,000  per-slot end
gather               about 8,000  four selects of nine DWs from 40
lanes (4)            about 7,000  stage registers
sequencer            about 5,000  eight flit records
ingress, read regs.  about 4,500  beat register and two read registers
hold buffer          about 2,000  addresses, waiting beats, read scheduling
log, control, AHB    about 7,500  unchanged
===================  ===========  ===============================================

About 67,000 cells before the buffers of flat synthesis, and about 80,000 to
92,000 after them, with about 21,000 flops. The locked planned size is
100,000 cells.

12.10 Floorplan
---------------

The outline is derived again from the first synthesis of the revised RTL, at
48% starting utilization and aspect 1.6. The regions follow the data flow from
west to east and are disjoint:

==================  ==============================================  =========================
Region              Place                                           Contents
==================  ==============================================  =========================
front               the west part of the core at full height        ingress, read register,
                                                                    window, decode, walk,
                                                                    gather
lanes and control   between the front and the hold-buffer block     four lanes, sequencer,
                                                                    registers, FIFO link side,
                                                                    log logic
log                 north edge, beside the error and AHB pins       both log macros
hold-buffer block   four columns and channels, south-east, with     eight 64x256 macros and
                    egress east of them                             their channels
egress              the east strip at full height below the         capture entries, mark
                    keep-out                                        stage, output register
keep-out            the 24 um square at the north-east corner       process and voltage monitor
==================  ==============================================  =========================

The three beat buses (write, read, move) cross the lanes and control region
east to west, about 3,200 nets with their tags, against about 12,000
east-west tracks there (M2, M4 and M6 over the full core height). Over a
hold-buffer column the macros take M2 and M4, which leaves about 4,500 tracks
on M4 and M6 after the M6 straps, and about 2,700 bus nets still cross there
(R61). The cut ratios are measured with scripts/cut_demand.py on the placed
database, with a cut at every column and at the log macros, and routing starts
only when every ratio is at most 0.6.

12.11 Clock regions
-------------------

The regional gates stay as in section 7: front, one gate per lane (four),
set 0, set 1, egress and log, with the ungated tap. The window entries, the
read register, the capture entries and the output register load through local
gates below their regional gate.
