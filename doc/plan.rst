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

12 Revision for the next pass
=============================

12.1 Cause
----------

Sections 1 to 11 describe the design that runs flow_pass_6 and flow_pass_7
built. Its global route ended with 363,025 tracks of overflow, almost all on
the east-west layers, and the nets that cross a north-south cut line over the
west half of the block number 0.75 to 0.81 of the east-west tracks there
(runs/flow_cut_demand.rst, review finding R28). Three things add up at those
cuts:

* the front logic (window, decode, scan, walk, gather) lies in a band 120 um
  high above the hold-buffer block, where the macros take M2 and M4 from the
  tracks below it,
* the window feeds both the extractor in the west and egress in the east, so
  its 8,192 data flops spread over the whole width of the block,
* four buses are flit-wide (2,048 bits): ingress to the hold buffer and the
  window, hold-buffer read data to the window, and the window to egress.

The clock spine lost its wide rule in that congestion (GRT-0273), and the tap
buffer inputs saw 2.53 ns of slew at SS (R29). This section gives the changes
planned for the next pass. They were reviewed as section 6 of the design
review describes, and the fixes of findings R30 to R43 are included. One rule
of the interface specification changes (section 12.3). No port or register
changes.

12.2 Beat-wide data path
------------------------

Every flit bus becomes a beat bus of 1,024 bits, and each transfer takes two
cycles, one for each beat. At one flit every two cycles each bus is therefore
used in every cycle, as the ingress and egress ports are. The changes are
listed below.

=====================  ====================================  ====================================
Path                   Present                               Revised
=====================  ====================================  ====================================
hold-buffer write      flit from beat 0 staging and beat 1,  beat k from the beat register into
                       both sets in one cycle                set k in the next cycle
hold-buffer read       both sets in one cycle, into the      one set a cycle, set 0 first, on
                       window flit-wide                      one beat bus into the window
window load            flit-wide                             beat-wide, beat k into half k of
                                                             the entry
window to egress       flit-wide, one cycle                  beat-wide, flits in order, beat 0
                                                             and then beat 1
beat 0 staging         1,024 bits wait for beat 1            removed
=====================  ====================================  ====================================

Set 0 is written in the cycle after beat 0 is registered, and set 1 in the
cycle after beat 1. The read data of the two sets share one beat bus, so
each channel has a 256-bit 2:1 select at its mouth, and at most one set is
read in a cycle, set 0 first when both are due (R32). A set's read waits for
a cycle without a write to that set. For a legal beat sequence a set is
written at most once in two cycles, so each half of a read-back waits at
most one cycle. A run of flit starts writes set 0 in every cycle and holds
off its reads for the length of the run (R35). Nothing is lost, because the
flits in the hold buffer wait.

The choice between the window and the hold buffer is made once, when beat 0
is taken: the flit is loaded into the window when an entry half 0 is free
and no older flit waits in the hold buffer. That entry is reserved until the
flit's beat 1 is taken, or until a new flit start reuses it. A flit whose
beat 0 found no free half is read back whole, and it stops counting as
waiting only when its set 1 has been read (R33). The next flit counts as
present for the gather only once its beat 1 is in the window, which is
at the end of cycle 4 for back-to-back flits, three cycles before the gather
needs it.

Each half of a window entry is free once its own beat has moved to egress,
and the read of set k for the next read-back is issued in the cycle before
half k becomes free, so that its data is loaded on the edge of the move, as
section 3.1 allows for a whole entry (R30). The move bus serves flits in
order, and a beat 0 waits while the beat 1 of an older flit moves (R31).
Beat 0 of a flit moves to its capture entry in the cycle of its last gather
at the earliest, and beat 1 in a later cycle. Egress loads beat 0 into the
output register at cycle 11, so the move of beat 1 is not on the latency
path, and every beat still leaves 12 cycles after it is presented.

The hold of one entry half is listed below, counted from the edge that
loads it to the edge on which its beat moves. A read-back is issued so that
its set 0 data lands on the edge of the move that frees half 0, and its set 1
data one cycle later.

==========================  ====================  ===============================
Flit                        Half held (cycles)    Steps while held
==========================  ====================  ===============================
1 to 3 TLPs, loaded         6                     decode, two scan stages, walk,
directly or read back                             gather with the move of beat 0
4 to 6 TLPs                 7                     one more walk cycle
==========================  ====================  ===============================

Four entries therefore turn four flits in six or seven cycles. The read bus
and the move bus, each one beat a cycle, then set the rate of the read path
at one flit every two cycles, which drains a backlog at 0.029 flits a cycle
while flits arrive at the 1,024 Gb/s line.

Each half of every window entry and every capture entry has its own local
clock gate, enabled by the load of that half (R36). The window has eight and
egress six such gates, and the beat 0 staging gate is removed with its
register.

12.3 Hold-buffer overflow
-------------------------

A flit counts against the hold buffer from its beat 0. Set 0 is written only
while fewer than 64 flits are held, set 1 only for a flit whose beat 0 was
accepted, and an address is released only when both of its halves have been
read (R34). The overflow rule of the interface specification (section 6.4)
therefore changes from a flit that completes while 64 flits are held to a
flit whose beat 0 is taken while 64 flits are held. Only a port that exceeds
its credits reaches it.

12.4 Floorplan
--------------

The hold-buffer block moves to the south-east corner, so that the front
logic has the full height of the core in the west. Its width is unchanged
(four channels and columns at the 51.3 um pitch of the M5 grid, a fifth
channel and the log header macro, 239.7 um), and it ends 20 um west of the
core's east edge. The set 1 macros end at y = 96.48 um. The regions are
disjoint and are listed below for the present die of 349.218 x 218.430 um
(run flow_pass_7), with the cell area expected in each after the scan swap
(R41, R42).

==================  ================================  ===========================================  =======
Region              Place (um)                        Contents                                     Density
==================  ================================  ===========================================  =======
front               x 1 to 88 at full height, and     ingress, window, decode, scan, walk, gather  47%
                    x 88 to 200 above the block
lanes               x 200 to 260, above the block     three check lanes around their gates         about
                                                                                                   30%
control             x 260 to 300 above the block,     sequencer, registers, FIFO link side,        56%
                    and x 300 to 325 above y 194      hold-buffer control, the 256x32 log macro
egress              x 300 to 348, y 97 to 194, and    capture entries, output register             58%
                    the 20 um strip east of the
                    block
hold-buffer block   x 88 to 328, y 1 to 96.5          columns and channels as in section 8.2
keep-out            x 325 to 349, y 194 to 218        process and voltage monitor
==================  ================================  ===========================================  =======

The soft blockage of section 8.2 east of the log macro becomes the 20 um
strip, which only the output flops of the DWs whose pins lie beside the
block may use. The window is held to x 1 to 120 um by a region, so that the
content of each cut is fixed.

The usable east-west tracks are counted from the core height with one M2
track in seven taken by the rail and about six M6 tracks taken by each
strap: 12,178 at a cut through the front and about 8,080 at a cut over the
block (R40). The demand expected at each cut is listed below, counting the
bus bits that cross it and taking the extractor's own crossings from
runs/flow_cut_demand.rst.

==========  ================================================  =======  =======  =====
Cut x (um)  Crossing                                          Nets     Tracks   Ratio
==========  ================================================  =======  =======  =====
60          extractor (scan, window, decode, walk), beat      about    12,178   0.50
            buses to the block and from it                    6,100
120         write to slices 1 to 3, read bus, move to         about    8,080    0.57
            egress, extractor spill                           4,600
175         write and read of slices 2 and 3, move to         about    8,080    0.46
            egress, lane records (about 900)                  3,700
260         move to egress, verdicts and flit records         about    8,080    0.27
                                                              2,200
==========  ================================================  =======  =======  =====

These figures are estimates from bus widths. The next pass measures them with
scripts/cut_demand.py, given the same track capacity, on the placed database
before it routes. Each channel mouth carries about 530 signals (write, read
and select for one slice) against about 1,100 usable vertical tracks.

12.5 Clock trunk
----------------

Three root buffers stand side by side beside the ``link_clk`` pin, each on
the pin's net, and each drives one spine net with a wide rule of 0.16 um on
M6 and M7: the front taps (front gates and a west ungated tap for the beat
registers), the taps above the block as far as x = 200 um (sets), and the
taps east of it (lanes, log, egress, an east ungated tap for the registers,
pointers, FIFO link side and synchronizers) (R38). Every regional gate is
still exactly two buffers from the pin. The east spine, the longest at about
354 um, is estimated at 178 ps of slew and 144 ps of delay to its taps at SS.

Insertion is budgeted by stage: about 150 ps from the pin to the regional
gate outputs and about 200 ps from a gate to its leaves. The wide registers
that now sit under a local gate below a regional gate (window halves,
capture halves, output register halves) are fed from their tap through a
gate of their own, with the regional enable in each local enable, which
removes one gate and one buffer level (about 75 ps). The front and egress
regions get more gates, so that no leaf lies more than about 40 um from its
gate (R37). The ``hclk`` tree is built to the mean insertion of the
``link_clk`` leaves with a delay chain at its root, as before (R10, R39),
and the clock report gives both trees of ``scan_clk`` together.

The wide rule was dropped only under congestion, so the clock report of the
next pass reads the layer and width of every spine segment after global
route, and that run stops when any segment has lost its rule.

12.6 First build
----------------

A first implementation was built to global placement (runs/revision_trial.rst).
It did not lower the cut demand, because only the window was held west and
the scan tables and the walk spread east along the block, and its dense run
missed the R30 drain after a stall in a stream of four-TLP flits. The main
line keeps the design of sections 1 to 11 until a build of this section
passes the bench and lowers the cut ratios. Two more trials kept the
extractor and ingress as modules in synthesis, so that a region could hold
all their cells. West of the block the cut ratios then fell to 0.26 and
0.31, but the front's 14,515 um2 of cells did not fit west of the block, and
the window sat above the block, where the cuts read 0.63 to 0.87. The floor
plan of section 12.4 therefore needs a smaller front or more of the width
for it.

Two later trials met the R30 drain with a change of the read scheduling (a
spare read slot serves set 0 when set 1 is one flit behind) and gave the
front more of the width: the row holds only the four columns, at the core's
east edge, and the log header stands mirrored in the north-west corner. The
front region is then the core west of the block at full height, 141 um wide.
Every cut ratio fell under 0.75, and the study route of the legal placement
halved the overflow of the main line (154,017 against 302,607 tracks), while
setup after placement and repair was 117 ps worse (-342.1 ps). The front
must still shrink before this floor plan routes.
