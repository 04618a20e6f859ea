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
(tlpchk ports, registers and behaviour). This plan gives the units, the
pipeline, the memories, the clocks and the floorplan. Finding IDs in
parentheses (R1 to R61) refer to the design review.

The block is one flat level named ``tlpchk`` in ASAP7 at 1,062.5 MHz
(941.176 ps) with ten SRAM macros. Its data path works on beats. Every stage
from ingress to egress takes one 1,024-bit beat a cycle, and no bus between
units is wider than a beat with its tag. A flit-wide front, with columns in
which every DW position selected among all positions, could not be routed
(R28), and the beat-wide front replaced it.

The number of check lanes is the package constant ``LANES``, which is 4. The
walk hands out starts in groups of four and the gather rotates them with a
two-bit lane base, so another lane count needs both changed. The first
synthesis of the beat-wide RTL (run beat_front_1, runs/place_beat_front.rst)
gave 124,008 cells, of which 28,612 are flops (section 11.2).

2 Units
=======

The units are listed below in data-flow order. The read registers, decode,
queue, window, walk and gather form the front (``tlpchk_extractor``).

==============  ===========================================================  ================
Unit            Function                                                     Clock region
==============  ===========================================================  ================
ingress         beat register, beat sequence and mask checks, refusal        ungated
hold buffer     eight 64x256 macros in two sets, write buffer, read-back     set gates,
                control                                                      control ungated
read registers  two beat registers for each set, read-back beats             front gate
decode          per-slot kind, TLP end and late flag of one beat             front gate
queue           two decoded beats between decode and the walk                front gate
window          six beat entries, gather view, move to egress                front gate
walk            segment tables, framing walk, groups of up to four starts    front gate
gather          one header record for each start of a group                  front gate
check lane      five rules on one header record, two stages                  lane gate
sequencer       flit records of starts, ends and verdicts                    egress gate
egress          seven capture entries, marks, output register                egress gate
header log      drop queue, log macros, error reports, log reads             log gate
registers       control, status, counters, log pointers                      ungated
AHB bridge      AHB-Lite slave, request and response FIFOs                   hclk, ungated
==============  ===========================================================  ================

3 Data path
===========

3.1 Beats
---------

A beat has 32 DW slots. Beat 0 of a flit carries TLP DWs 0 to 31, and beat 1
carries TLP DWs 32 to 58 in its slots 0 to 26. Slots 27 to 31 of beat 1 hold
the DLP, CRC and FEC bytes, which the front never decodes and egress passes on
unchanged. Ingress registers each beat, checks the beat sequence and the mask
(interface specification, section 3), and presents a beat on the beat bus only
when its flit holds a hold-buffer address (R60). A new flit start that
discards a waiting beat 0 (interface specification, section 3.1) is flagged on
the bus with the new beat 0.

Every beat on the bus is written to the hold buffer. In the same cycle it
enters the front directly when no earlier beat waits in the hold buffer, is
being read or lies in a read register (R53), the window has room, the decode
register is free and, for a beat 0, a flit tag is free. Otherwise it waits in
the hold buffer and is read back in stream order (section 3.2). Egress never
reads the hold buffer. The beat data therefore crosses the block once from
west to east, from the beat register at the ingress pins through the window
in the front to the capture entries at the east edge, and the read-back bus
returns along the same path.

A beat 0 takes a 3-bit flit tag when it enters the front. Tags are given out
only while fewer than eight flits lie between the front and the egress output
register, and the tag indexes the flit's record in the sequencer. A discarded
beat 0 hands its tag and its hold-buffer address to the flit that follows.

3.2 Hold buffer and read-back
-----------------------------

Set 0 holds beat 0 and set 1 holds beat 1 of each flit, both at the flit's
address. The writes follow a fixed phase, which a flop toggles in every
cycle. Set ``k`` is written only in the cycles of phase ``k`` and read only in
the others. A beat registered in its set's phase is written in the same
cycle. A beat registered in the other phase waits one cycle in a one-beat
write buffer and is written in the next cycle, its set's phase, so the buffer
is free again for the beat registered then. A new flit start that discards
the buffered beat 0 is written in its place at the same address. A write
therefore waits at most one cycle and never takes a read slot.

Waiting beats are read back in stream order, one a cycle. The stream
alternates beat 0 and beat 1, and so the sets, while the phase alternates in
every cycle, so once the oldest waiting beat meets its set's read phase every
later waiting beat does too. A read is decided one cycle ahead. The read data
of the two sets share one beat bus to the front, with a 256-bit 2:1 select at
the mouth of each channel, and is registered in one of the two read registers
of its set in the cycle after the read. Decode takes the read registers in
stream order (R51). The hold buffer counts its reads of each set against the
set's two registers, and the front returns one on each beat that it takes,
one cycle later. A set is read at most every other cycle, which two registers
sustain, because a register returns three cycles after its read. A waiting
beat 0 is read only once its beat 1 has been registered, so a beat that is
read back can never be discarded (R52).

While beats wait, each new beat joins them and the front takes one beat a
cycle from the read registers. A backlog therefore drains by one beat in each
cycle without an input beat, about 0.06 beats a cycle at the 1,024 Gb/s line
(R30). A beat on the read path reaches the front three to five cycles after it
would have entered directly, so the last waiting beats are always in flight
while beats keep arriving. Once every waiting beat has its read issued, a new
beat therefore loads from the beat bus into a free read register of its set,
counted against the same credits, and the hold buffer still writes it but
does not read it. Each read register takes the read bus or the beat bus
through a 2:1 select driven from flops, and a read and a bus beat that reach
one set in the same cycle take its two registers. The front then returns to
direct entry after one idle input cycle. ``BACKLOG`` counts the flits from the
oldest beat whose read has not been issued to the newest beat written.

The read path sets the latency bound of a waiting beat (interface
specification, section 6.3). A direct beat is decoded in its bus cycle. A
waiting beat is decoded three cycles after its read is decided, because the
read is issued in the next cycle, lands in a read register in the cycle after
the read and is decoded one cycle later. When the oldest waiting beat is a
beat 1, its read is decided in its bus cycle if it is written then, or one
cycle later from the write buffer. A beat 0 is read only once its beat 1 is
registered, one cycle after it, and only in a cycle of set 0's write phase, so
its read is decided at worst two cycles after its bus cycle. A beat 1 behind a
waiting beat 0 is read one cycle after it. A beat read back is therefore
decoded at most 5 cycles later than it would have been as a direct beat, and
the later stages take it as they take a direct beat. It leaves at most 5 cycles
later than the latency rule gives, and a beat judged or sent behind it is held
by no more.

A flit counts against the hold buffer from its beat 0, and its address is
released once its beat 1 has moved from the window to egress. A beat 0 is
taken only while fewer than 64 flits are held, counting after the release of
a discarded flit's address in the same cycle (R59). A flit whose beat 0 is
refused adds one to ``OVERFLOW_COUNT`` and is discarded with its beat 1. The
credit bounds that keep a port within the 64 flits are those of the interface
specification, section 6.4.

3.3 Decode, queue and walk
--------------------------

Decode classifies each slot of a beat (NOP, prefix, header DW0) and computes
for each slot the end ``p + size`` of a TLP whose header DW0 would lie there
(11 bits, from the DW0 fields alone). For slots 16 to 26 of beat 1 it also
flags a start whose judged DWs would run past DW 58 (section 3.4). It needs no
state and takes one beat a cycle into the decode register.

The walk takes the head of a queue of two decoded beats, or the decode
register when the queue is empty. A beat in the decode register that the walk
does not take moves into the queue. The decode register counts as free while
the registered queue count is below two, so a walk stall of one cycle neither
holds the decode register nor sends the next beat to the read path. A beat 0
passes to the walk only when a later beat is behind it in the front or its
beat 1 is entering, so a discarded beat 0 never reaches the walk.

The walk carries two values of the stream from beat to beat, the DWs left in
the current TLP (11 bits, R4) and an open flag for a TLP whose start has been
seen and whose header DW0 has not. It takes 32 DWs off the count for beat 0
and 27 for beat 1 (R54). The walk is the segmented form of the walk study
(runs/walk_study.rst), the only form whose loop met the clock alone at SS,
with three register stages:

* The table stage walks each segment of eight slots from each of its ten
  entries (an end at offset 0 to 7, between TLPs, open) and registers the
  start and end bits, the start count and the landing in a later segment or
  in the next beat.
* The loop passes the carried entry through the four segments, each a
  10-to-1 select of the table register, and gives the start and end bits of
  the whole beat in one cycle.
* The group stage hands out the beat's starts in stream order, up to four a
  cycle.

A beat with ``n`` starts holds the group stage for ``max(1, ceil(n / 4))``
cycles, and the walk takes the next beat when the last group is loaded. A
flit with at most four starts in each beat therefore passes at one beat a
cycle, and a flit with more TLPs than lanes takes one more cycle for each
further group of four.

3.4 Gather and lanes
--------------------

The gather takes one group a cycle and selects, for each start, the nine record
DWs that a lane reads (up to four prefix DWs, the 4-DW header base and the
first OHC DW) from a view of 40 DWs. For beat 0 the view is slots 0 to 31 and
then slots 0 to 7 of beat 1 of the same flit. For beat 1 it is slots 0 to 26
and then TLP DWs 0 to 7 of the next flit at positions 27 to 34, so the DLP, CRC
and FEC slots never enter a record (R54). Each lane's select has three levels
of AND-OR selects, on start bits 4:3, 2:1 and 0, and each level keeps only the
DWs that the later levels can still bring to record DWs 0 to 8. The lane input
registers take the record, the prefix count, the flit tag and the start
position.

A beat 0 is walked only once its beat 1 has entered the front, so its view is
always complete. A start in beat 1 whose judged DWs run past DW 58 (from the
start to the end of the OHC, or the first eight record DWs when ``P`` is more
than 4) waits in the group stage until the next flit's beat 0 is in the window
and that flit's beat 1 has been registered, so that a discard can never reach
a judged record.

TLP ``i`` of a flit goes to lane ``i mod LANES`` (interface specification,
section 5.3). The groups of beat 0 start at lane 0, and the groups of beat 1
start at the lane after beat 0's last start. Lane stage 1 extracts the header
fields at offset ``min(P, 4)`` and evaluates the five rules. Stage 2 registers
the error code and the verdict.

3.5 Window
----------

The window has six beat entries in a ring, each with its beat data, header
flags, flit tag and beat index, loaded through a local gate in the cycle in
which the beat enters decode. The gather reads the entry of its group's beat
and slots 0 to 7 of the entry after it. A beat moves to egress on the move bus
in the cycle of its last group, in stream order, when a capture entry is free.
The entry decision counts an entry free from registered state only, so an
entry whose beat moves in a cycle takes a load from the next cycle on.

At the line rate a beat is in its entry from cycle 2 to cycle 5 of the cycle
plan (section 4), and with the cycle of the move five entries carry the
stream. A walk stall of one cycle, as a beat with five to eight starts takes,
delays every later beat by one cycle until an idle input cycle. The queue
then holds one beat and the sixth entry one more, and the stream still enters
directly (R56). A second stall before an idle input cycle fills the window,
and the next beats wait in the hold buffer.

The front's valid and ready signals are cut at registers, so that no path
runs from the walk to the front's entry or to the hold buffer. A skid
register of one group stands between the walk and the gather, so the walk's
group ready is a flop and the gather's wait test ends at the skid. The queue
of decoded beats is a ring with registered pointers, so the walk's in ready
changes only the pointers for the next cycle, and the entry decision reads
only registered counts.

A beat 0 that a new flit start discards lies in the decode register, in the
queue or in the window, never in the walk. The front drops it from each, and
the new beat 0 takes its window entry, its tag and its hold-buffer address.

3.6 Sequencer
-------------

The sequencer keeps one record per flit in an 8-entry ring, indexed by the
flit tag. Its fields are listed below.

================  ======  ===============================================
Field             Bits    Content
================  ======  ===============================================
sop               59      TLP starts
eop               59      TLP ends
drop              59      verdict at each start
starts            5       TLPs that start in the flit
verdicts          5       verdicts received
walked            1       walk result of beat 1 written
loaded            1       record in use
================  ======  ===============================================

A record is cleared when beat 0 of its flit enters the front, at least two
cycles before its first walk result. The walk result of a beat (its start and
end bits and its start count) is registered after the beat's last group and
written into the half of the record that the beat covers, each half through a
local gate of its own. Each verdict sets the drop bit at its start and is
counted. A flit is complete when it is walked and its verdict count equals its
start count. The record and its tag are released one cycle after beat 1 of the
flit is loaded into the egress output register.

3.7 Egress
----------

Egress holds seven beat capture entries, each loaded from the move bus
through a local gate. A mark pointer of its own forms the marks of each
captured beat once its flit is complete, and stores them with the entry
through a second local gate (R57). The start and end marks are the beat's half
of the record. The drop marks are a segmented prefix scan over the beat's 32
slots, in which a start sets the state to its verdict and the slot after an
end clears it, with the state carried from the previous beat. Slots 27 to 31
of beat 1 carry no marks.

The output register loads the head entry's beat and marks through a local
gate when they are formed and ``eg_valid`` is low or ``eg_ready`` is high.
``eg_ready`` reaches only ``eg_valid``, that gate's enable, the head pointer
and the entry valid and formed flags, to keep its path short (420 ps input
delay). ``move_ready`` comes from a flop, so an entry freed by the output load
is offered to the front one cycle later, and the seventh entry covers that
cycle at the line rate (R58).

3.8 Header log
--------------

Each verdict that drops a TLP makes a drop record (header DWs from the record,
error code, lane, prefix count, timestamp). Up to ``LANES`` records a cycle
enter the 24-entry drop queue in TLP order. One a cycle leaves it, is written
to both log macros and is reported on the error port. A log read from the AHB
bridge takes the first cycle with no write.

The front holds a count of the queue entries that are neither filled nor
promised. A group taken by the gather promises one entry for each of its
starts. The log returns, in a register, one entry for each verdict that drops
nothing and one for each record that leaves the queue, and the front adds them
one cycle later. The gather takes a group only while the count is at least
``LANES``, so the queue never overflows and a record is lost only when the log
itself is full. The promise is made three cycles before the verdicts reach
the log and is returned two cycles after them, so the groups of four cycles are
in flight at any time, and a stream of four starts a cycle holds 16 entries. With 24 entries the gather never waits unless
records pile up in the queue, which takes more than one dropped TLP a cycle.

4 Pipeline and cycle plan
=========================

The cycle plan is listed below for back-to-back flits with at most four starts
in each beat and ``eg_ready`` held high. Cycle 0 is the cycle in which beat 0
is presented at the ingress port.

=====  ========================================================================
Cycle  Beat 0 of the flit (beat 1 follows one cycle later)
=====  ========================================================================
0      presented, registered in the beat register
1      written to set 0 (in cycle 2 from the write buffer when cycle 1 is set
       1's write phase), decoded, loaded into a window entry
2      walk tables, while beat 1 enters the front
3      walk loop, start and end bits of the whole beat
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

Each beat therefore leaves 12 cycles after it is presented, against the limit
of 14. A flit whose beat 1 holds no start is complete once the verdicts of
beat 0 are in the record in cycle 8, and leaves after 11 cycles. A flit with no
start at all is complete once the walk result of beat 1 is written in cycle 7,
and leaves after 10. No beat leaves before the cycle after the beat ahead of
it, so in a back-to-back stream a beat behind one that took 12 cycles also
takes 12. Each further group of four starts in a beat adds one cycle, and so
does each further group of an earlier beat that is still being walked or
gathered, until an idle input cycle takes the delay out. The 14-cycle limit
therefore holds for a stream in which no beat carries more than four starts
(R56), which covers every flit of up to four TLPs (interface specification,
section 6.3). At the line rate a beat holds its capture entry for six cycles,
from the end of cycle 5 to the end of cycle 11. A beat read back from the hold
buffer is decoded two cycles after its read and then follows the plan from
cycle 1.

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

Set 0 holds beat 0 and set 1 holds beat 1 of each flit at the flit's address,
so the 64 addresses hold 64 flits (128 beats). Slice ``k`` of a set holds bytes
``32k`` to ``32k+31`` of its beat. An access reads or writes one address in the
four macros of one set. The macros' own Verilog is an empty stub, so the
project's model of each macro type is in tb/models.

5.2 Port slots
--------------

Each macro has one port. The use of each set's port in the two write phases
is listed below.

=====  ===============  ===============
Phase  Set 0            Set 1
=====  ===============  ===============
0      write            read
1      read             write
=====  ===============  ===============

A beat registered in its set's phase is written in that cycle, and a beat
registered in the other phase is written from the write buffer in the next
cycle. A read is issued only for the oldest waiting beat, in its set's read
phase, when one of the set's two read registers is free. Each set takes its
address from a register of its own, loaded in the cycle before with the read
address ahead of a read phase and with the write address ahead of a write
phase. The read data passes the 2:1 set select and is registered in the front
in the cycle after the read.

6 Clocks, modes and resets
==========================

The clocks are listed below. The constraints are written in ps and fF.

==========  ====================================  =========  ============  =====
Clock       Source                                Period     Uncertainty   Mode
                                                  (ps)       setup / hold
==========  ====================================  =========  ============  =====
link_clk    port link_clk, centre of west edge    941.176    28 / 8        func
hclk        port hclk, north edge                 2,500      75 / 8        func
scan_clk    ports link_clk and hclk               5,000      28 / 8        shift
==========  ====================================  =========  ============  =====

In shift the tester drives ``scan_clk`` into both clock ports, so the block has
no clock multiplexer, and ``scan_clk`` takes the setup uncertainty of
``link_clk`` because it runs on the same trees. Each domain has its own
synchronous reset. Each domain sees the other's reset only through a two-flop
synchronizer, launched from a flop of the resetting domain's own clock. The
``hclk`` domain takes ``hresetn`` directly.

In the ``link_clk`` domain the beat register, ``eg_valid`` and the control
side (log, registers, FIFO link side) take ``link_rst_n`` directly, so no port
takes a transfer in reset and ``eg_valid`` is low from the first cycle of a
reset. The hold buffer, the front, the lanes, the sequencer and the rest of
egress take it from a register one cycle late, because the port's 300 ps
input delay leaves too little of the cycle to reach flops across the die
(runs/place_beat_front.rst). A beat in the first cycle after the reset ends is
registered by ingress and reaches those units one cycle later, when they have
left reset, so it is taken (R8). Every regional gate enable is forced on from
the second cycle of a reset, by a register of its own that also follows
``link_rst_n`` one cycle late (section 7), so the gated flops are clocked in
every cycle of the registered reset.

The AHB bridge crosses between ``hclk`` and ``link_clk`` through two
register-based asynchronous FIFOs, as in the reference documents' design,
with Gray-coded pointers, each passed through a two-flop synchronizer, and a
register array written on the writer's clock and read on the reader's. Each
pointer is held in Gray code only, and its binary value is decoded from it
where an address or a compare needs it. The request FIFO carries the address,
the write data, the write flag, the size error flag and the reset epoch. The response FIFO carries the read data, the
error flag and the epoch. The ``hclk`` side keeps a one-bit epoch, cleared
while the synchronized ``link_rst_n`` is low and inverted at each ``hresetn``
assertion, and discards a response whose epoch differs (R9).

While both resets are seen on the ``link_clk`` side, its handshake registers
are held in the state that requests a new exchange and waits for the
acknowledgement to be low, so they have a defined value from the first cycles of
a power-up reset and the exchange starts as soon as either reset ends. The
``hclk`` side clears its record of a finished exchange while it sees the link
side's FIFO reset, so a stale record from power-up or from an earlier exchange
never lets it leave. Neither change moves a pointer: the pointers are still
cleared only inside the exchange, after the other side's acknowledgement.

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

A root buffer (BUFx16f) beside the ``link_clk`` pin drives a spine on M6 and
M7, with a wide rule, to a point over the centre of the core, where it splits
into an east and a west arm along the top edge of the hold-buffer block. Each
tap buffer (BUFx12f) hangs on the spine within 30 um of its regional gate, so
every gate is two buffers from the pin. The trunk and taps are placed by the
floorplan script before clock tree synthesis, which builds only the nets below
the gates and the ungated tap. The gates are instances of the clock-gate
wrapper ``tlpchk_clock_gate`` with the test enable on ``scan_en``. The script
places the front gate in the west third at mid height, the lane gates in two
rows above the west half of the block, the set gates above its middle, the
egress gate above its east end below the keep-out, the log gate east of the
log information macro and the ungated tap at the centre of the die.

The regional gates and the ungated tap are listed below.

=================  ==================================================  ======================================
Gate               Flops and macros behind it                          Enable
=================  ==================================================  ======================================
u_gate_front       read registers, input select, flit tags, decode     registered beat valid, read data
                   register, queue, window, walk, lane base, walk      landing, any front stage or entry
                   result register                                     valid, or a flit between the front
                                                                       and the egress output register
u_gate_lane k      input, stage 1 and verdict registers of lane k      record for lane k this cycle, or any
(four)                                                                 lane k stage valid
u_gate_set0        clock pins of the four set 0 macros, write buffer   a beat on the beat bus, a buffered
                                                                       beat or a read this cycle (one
                                                                       enable for both set gates)
u_gate_set1        clock pins of the four set 1 macros                 as for u_gate_set0
u_gate_egress      flit records, capture entries, marks, output        ``eg_valid``, any capture entry valid,
                   register, egress pointers                           a record release pending, any record
                                                                       open, or a record load, move, walk
                                                                       result or verdict this cycle
u_gate_log         drop queue, write stage, error report registers,    a dropped verdict this cycle, a queue
                   log read, log macros                                pop, a write stage valid, or a log
                                                                       read pending or issued
ungated tap        beat register, hold-buffer control and address      none
                   registers, reset and gate-reset registers,
                   registers, counters, log pointers, FIFO link side,
                   synchronizers
=================  ==================================================  ======================================

Each enable is the OR of the valid bits of every stage behind the gate, so no
stage waits for a later transfer to get its clock edge (R5), and every enable
is forced on in reset. The lane-gate enables are decoded in cycle 5 from the
registered group and lane base, so each lane gate passes the edge that loads
its lane's input registers.

No input port reaches a regional gate enable. The gates see the clock 300 to
500 ps before the leaves, while the port budgets count from the leaves' mean
arrival, so a port term would miss the enable's setup. The beat register
(``in_valid``, ``in_flit_start``, ``in_data``, ``in_tlp_mask``) and the beat
sequence are therefore on the ungated tap, and the front gate opens on the
registered beat valid. The reset term of every regional enable is one register
that follows ``link_rst_n`` one cycle late, so a gated flop resets from the
second cycle of a reset. The shortest reset allowed by the interface
specification (section 10.3) is long enough for that.

ASAP7 has no flop with a load enable, and a load multiplexer would cost one cell
on every bit. The wide registers that load on an enable are therefore clocked
through local gates below their regional gate. Each local gate is an instance of
the same wrapper, with the register's load as its enable and ``scan_en`` as its
test enable, and the flops behind it load on every edge of the gated clock. The
local gates are listed below.

=====================  =====  ===============================================  ========
Local gate             Count  Register                                         Below
=====================  =====  ===============================================  ========
u_entry_gate_read      4      read registers, two for each set                 front
u_entry_gate_stage     1      decode register                                  front
u_entry_gate           2      queue entries                                    front
u_entry_gate           6      window entries                                   front
u_entry_gate_skid      1      skid register between the walk and the gather    front
u_entry_gate_result    1      walk result to the sequencer                     front
u_entry_gate_walk0     8      beat 0 half of the start and end bits of each    egress
                              flit record
u_entry_gate_walk1     8      beat 1 half of the start and end bits of each    egress
                              flit record
u_entry_gate_drop      8      drop bits of each flit record                    egress
u_entry_gate           7      capture entries                                  egress
u_entry_gate_marks     7      marks of each capture entry                      egress
u_entry_gate_output    1      egress output register                           egress
u_entry_gate           24     drop queue entries                               log
u_entry_gate_stage     1      log write stage                                  log
=====================  =====  ===============================================  ========

The floorplan script places and taps only the instances named ``u_gate_``, so
clock tree synthesis builds the nets of the local gates with the rest of each
region. Valid bits, pointers and all other control flops stay on the regional
clock. The local enables are not forced on in reset, because no register
behind them has a reset. The output register's enable contains ``eg_ready``,
which thus reaches one gate enable in place of about 1,100 multiplexer
selects, and like every gate enable it must settle before the rising edge of
``link_clk``.

8 Floorplan
===========

8.1 Outline
-----------

The outline is a rectangle of aspect 1.6, long side east-west, sized by the
floorplan script so that standard cells and macros fill 48% of the core. The
core sits inside a 1.35 um margin and is rounded up to whole rows and sites.
The outline was derived from the first synthesis of the beat-wide RTL, run
beat_front_1 (runs/place_beat_front.rst), and its figures are listed below.

=========================  ====================
Figure                     Value
=========================  ====================
die                        340.254 x 212.760 um
die area                   72,393 um2
core                       337.554 x 210.060 um
macro area                 14,204 um2
start utilization          48.0%
=========================  ====================

8.2 Regions
-----------

The macros are placed by the floorplan script, and the logic regions follow
from them, from the port sides and from the sites of the regional gates. The
regions follow the data flow from west to east and are planned disjoint. They
are listed below, with x from the west edge and y from the south edge of the die.

==================  ================================  ==============================================
Region              Place (um)                        Contents
==================  ================================  ==============================================
front               the west part of the core at      ingress, read registers, decode, queue,
                    full height, below and east of    window, walk, gather
                    the log macros
log                 north-west corner, tops at the    the 256x128 header and the 256x32 information
                    core's top, west of about x 60    macro, each east of its own 12 um pin channel,
                                                      and the log gate east of the information
                                                      macro
lanes and control   between the front and the         four lanes in two rows around their gates,
                    egress strip, above the           sequencer, registers, FIFO link side, AHB
                    hold-buffer block                 bridge, log logic
hold-buffer block   south-east, about x 114 to 319    four 18 um channels, each west of a 33.25 um
                    and y 1.35 to 96.5                column of two 64x256 macros (slices 0 to 3)
egress              the 20 um strip east of the       capture entries, mark stage, output register
                    block and the area north of the
                    block's east end, below the
                    keep-out
keep-out            x 316.254 to 340.254,             process and voltage monitor
                    y 188.760 to 212.760
==================  ================================  ==============================================

The block stands in the south-east and ends 20 um west of the core's east
edge, so the beat buses from the front in the west pass the columns once, and
egress lies east and north of the block. The script moves the block's west
edge back until the last column, pushed east by the pin track steps, ends on
or before the strip.

Each hold-buffer column is one 256-bit slice, with set 0's macro at the bottom
and set 1's above it, both in R0 with their pins (all on the west edge, M4)
facing the 18 um channel west of the column. The channel holds the slice's write and
read data paths and the 2:1 set select, so about 512 signals pass its north
mouth against about 1,150 vertical tracks on M3, M5 and M7 (R12). Macros block
only M1 to M4, so the clock spine and the beat buses cross them on M5 to M7.

The log macros stand in the north-west corner with their tops at the core's
top. The log header stands about 12 um east of the core's west edge and the
information macro about 12 um east of the header, so each has its own channel
for its pins. In run beat_front_1 the log header stood above the second
column, left only M6 and about 1,600 M2 and M4 tracks at its cut, and the cut
there reached 0.92, while the cut at x = 30 um was at 0.29
(runs/place_beat_front.rst). The scan pins above the macros reach the core on
M5 and M7, which the macros leave open.

The three beat buses (write, read and move) cross the lanes and control region
east to west. The cut ratios are measured with scripts/cut_demand.py on the
placed database, with the macros' blockage, at every column and at the log
macros, and routing starts only when every ratio is at most 0.6 (R61). In run
beat_front_1 the window and capture-entry registers spread over most of the
width, and the cuts from x = 150 to 248 um reached 0.63 to 0.92.

Soft placement blockages cover the four channels from the core's south edge
to the block's top. Global placement leaves them empty, while repair and hold
buffers may still be placed there. Logic placed in the channels drove its
buses east over the macros, where M6 is the only east-west layer left.

The egress strip has no blockage. A blockage would keep egress out with the
rest, and a placement region holds only the cells named as its members. In the
flat synthesis only the flops and clock gates carry their unit's name, and
every other cell has a generated name, so a region could hold egress's flops
but not its logic.

8.3 Keep-out
------------

A 24 um square at the north-east corner holds the port's process and voltage
monitor. It carries a placement blockage and routing blockages on M1 to M4, and
the rows are cut at its west edge, so no tap, rail or via lands inside it.

8.4 Pins
--------

Pins follow the data flow. The ingress bus is spread over the west edge on M4
and M6 below the log header, each mask bit after its byte, with ``link_clk`` at
the centre and ``link_rst_n``, ``in_valid`` and ``in_flit_start`` beside it.
The ingress pins end 4 um under the header and are shared between the spans
south and north of the clock pins by length, so both spans have one pitch. The
floorplan stops when two steps of that pitch are shorter than the M6 track
pitch. Egress is spread over the east edge below the keep-out, each DW with
its four marks. The scan ports, the AHB-Lite port with ``hclk`` and
``hresetn``, and the error port lie on the north edge on M5 and M7, in that
order from west to east. No pin is placed on the south edge.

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
``eg_ready`` reaches only the flops named in section 3.7. ``link_rst_n`` has a
300 ps input delay and reaches only the beat register, ``eg_valid``, the
control side and the two reset registers (section 6). The error port has
470 ps of output delay, and the AHB-Lite port 1,100 ps of its 2,500 ps period
in each direction.

11.2 Size
---------

The specification plans about 50,000 placed standard cells, and the size
check allows 1.5 times that, 75,000 cells, in the synthesized netlist. The
beat-wide RTL misses it. Run flow_beat_1 (runs/flow_beat_1.rst) synthesized
149,843 cells, of which 34,256 are flops, twice the allowed count, and the
miss stands in signoff/pending. Most of the excess is beat data. The window,
the read registers and the capture entries each hold whole beats of 1,024
bits, and every such register has a select in front of it, so about 20,600
flops and a similar number of select cells follow from holding a beat in
several places of the pipeline. The 24-entry drop queue adds about 3,700
flops of records. The flops of each unit are listed below as estimates,
counted from the register widths of the RTL before synthesis removes constant
bits, except where the table names another source.

========================  ============  ============================================
Unit                      Flops         Largest item
========================  ============  ============================================
window                    about 6,820   six entries of 1,060 bits
read registers            about 4,230   four beats of 1,024 bits
decode and queue          about 1,370   decode register, two queue entries
walk                      about 2,150   table register, from the form timed alone
                                        (runs/walk_study.rst)
gather and walk result    about 230     walk result, beat tags in the walk
lanes (4)                 2,396         599 bits a lane
sequencer                 1,512         eight records of 189 bits
egress                    about 9,020   seven capture entries of 1,124 bits
ingress                   about 1,160   beat register
hold buffer               about 1,090   write buffer
log, registers, AHB       about 4,170   drop queue of 24 records of 154 bits, the
                                        rest of run beat_front_1's flops
========================  ============  ============================================

The window, the read registers and the capture entries hold about 17,800 of
the flops, because each of them holds whole beats.
