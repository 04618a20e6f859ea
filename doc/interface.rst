.. ============================================================================
.. interface.rst
.. Ports, registers and behaviour of tlpchk
.. ============================================================================

=====================================
tlpchk ports, registers and behaviour
=====================================

1 Overview
==========

tlpchk receives the flits of one x16 PCIe 6 root port in flit mode, finds every
TLP in the stream, checks its header against five rules and passes every beat on
to the transaction layer with TLP start, end and drop marks. Each dropped TLP is
recorded in a 256-entry header log and reported on the error port. An AHB-Lite
slave on the fabric clock reads the log and the registers.

The block never drops or reorders a beat. A dropped TLP still leaves egress, with
every one of its DWs marked in ``eg_drop``, so the transaction layer discards it
and returns its credits.

2 Ports
=======

2.1 Port list
-------------

The ports are listed below by interface. Directions are seen from the block.

======================  =====  =======  ========  ==========================================
Port                    Dir    Width    Clock     Function
======================  =====  =======  ========  ==========================================
link_clk                in     1                  main clock, 1,062.5 MHz
link_rst_n              in     1        link_clk  synchronous reset, active low
hclk                    in     1                  AHB clock, 400 MHz
hresetn                 in     1        hclk      synchronous reset, active low
in_valid                in     1        link_clk  ingress beat valid
in_flit_start           in     1        link_clk  beat 0 of a flit
in_data                 in     1024     link_clk  beat data
in_tlp_mask             in     128      link_clk  TLP-byte mask, one bit a byte
eg_valid                out    1        link_clk  egress beat valid
eg_ready                in     1        link_clk  egress beat accepted
eg_data                 out    1024     link_clk  beat data
eg_dw_valid             out    32       link_clk  DW holds TLP bytes
eg_sop                  out    32       link_clk  first DW of a TLP
eg_eop                  out    32       link_clk  last DW of a TLP
eg_drop                 out    32       link_clk  DW of a dropped TLP
err_valid               out    1        link_clk  error report valid
err_code                out    5        link_clk  failed rules
err_lane                out    3        link_clk  check lane that judged the TLP
err_index               out    8        link_clk  log entry of the record
err_lost                out    1        link_clk  record not stored in the log
ahb_hsel                in     1        hclk      AHB-Lite slave select
ahb_haddr               in     32       hclk      address
ahb_htrans              in     2        hclk      transfer type
ahb_hwrite              in     1        hclk      write
ahb_hsize               in     3        hclk      transfer size
ahb_hburst              in     3        hclk      burst type, not used
ahb_hprot               in     4        hclk      protection, not used
ahb_hmastlock           in     1        hclk      locked transfer, not used
ahb_hready              in     1        hclk      previous transfer complete
ahb_hwdata              in     32       hclk      write data
ahb_hreadyout           out    1        hclk      transfer complete
ahb_hrdata              out    32       hclk      read data
ahb_hresp               out    1        hclk      error response
scan_en                 in     1                  scan shift enable
scan_in                 in     16       scan_clk  scan chain inputs
scan_out                out    16       scan_clk  scan chain outputs
======================  =====  =======  ========  ==========================================

Every output is driven from a register. In shift, ``scan_out`` is the last flop
of each chain.

2.2 Byte and DW order
---------------------

Byte ``i`` of a beat is carried on ``data[8*i+7:8*i]`` and its mask bit is
``in_tlp_mask[i]``. Beat 0 carries flit bytes 0 to 127 and beat 1 carries flit
bytes 128 to 255. DW ``k`` of a flit (0 to 63) is flit bytes ``4k`` to ``4k+3``,
so DW ``k`` of beat ``b`` is flit DW ``32b+k``. Within a DW, byte 0 is the
first byte on the link. Bit ``k`` of ``eg_dw_valid``, ``eg_sop``, ``eg_eop`` and
``eg_drop`` refers to DW ``k`` of the beat on ``eg_data``.

3 Flit ingress
==============

3.1 Beats
---------

A beat is taken in every ``link_clk`` cycle with ``in_valid`` high. The ingress
port has no backpressure. A flit is two beats: beat 0, with ``in_flit_start``
high, then beat 1, with ``in_flit_start`` low, in a later cycle. Idle cycles may
lie between the two beats and between flits.

A beat out of sequence is handled as follows, and each case adds one to
``FRAME_ERR_COUNT``:

* A beat with ``in_flit_start`` low while beat 0 is expected is discarded.
* A beat with ``in_flit_start`` high while beat 1 is expected discards the
  waiting beat 0 and starts a new flit.

3.2 TLP bytes
-------------

In flit mode, flit bytes 0 to 235 carry TLP bytes and bytes 236 to 255 carry the
DLP, CRC and FEC bytes. ``in_tlp_mask`` marks the TLP bytes, so over the 256
mask bits of a flit its one legal form is bits 0 to 235 high and bits 236 to 255
low. A flit whose mask has another form adds one to ``FRAME_ERR_COUNT`` and is
otherwise handled as if its mask had the legal form, because the link layer
fills every flit's TLP bytes, with NOPs where it has no TLP to send.

The TLP stream is the sequence of TLP DWs (DWs 0 to 58) of every flit, in
arrival order.

3.3 Restart after reset
-----------------------

After ``link_rst_n`` rises, the first beat accepted is a beat with
``in_flit_start`` high, and the TLP stream is taken to begin at a TLP boundary in
that flit's DW 0. The link layer must restart in this way after a reset of the
block. A TLP that was in flight when the reset was asserted is lost.

4 TLP format
============

4.1 First byte of a DW
----------------------

Every DW position that the framing reaches is classified by its byte 0 (the
Type field), as the table below shows.

===============  ==============  ======  =====================================
Byte 0           Kind            Size    Note
===============  ==============  ======  =====================================
0x00             NOP             1 DW    skipped between TLPs
0x80 to 0x8F     local prefix    1 DW    belongs to the next header
0x90 to 0x9F     end-end prefix  1 DW    belongs to the next header
any other        header DW0      TLP     sizes below
===============  ==============  ======  =====================================

4.2 Header
----------

The header base is three or four DWs. Its DW0 holds the fields below.

=========  ================  =============================================
Field      Place in DW0      Use
=========  ================  =============================================
Type       byte 0            bit 6 means payload, bit 5 a 4-DW header base
TC         byte 1, bits 7:5  traffic class
OHC        byte 1, bits 4:0  orthogonal header content present
TS         byte 2, bits 7:5  trailer size in DWs
Attr       byte 2, bits 4:2  not checked
Length     byte 2, bits 1:0  Length[9:8]
           and byte 3        Length[7:0], payload DWs, 0 means 1,024
=========  ================  =============================================

The size of a TLP follows from its header DW0 as shown below. The total is at
most 4 + 4 + 1,024 + 7 = 1,039 DWs.

===============  ============================================================
Part             DWs
===============  ============================================================
header base      4 when Type bit 5 is set, else 3
OHC              OHC[0] + OHC[1] + 2 x OHC[2] (OHC-A, OHC-B, OHC-C), 0 to 4
payload          Length (0 means 1,024) when Type bit 6 is set, else 0
trailer          TS, 0 to 7
===============  ============================================================

OHC[4:3] do not add DWs and are not checked. The first OHC DW, when OHC[0] is
set, is OHC-A, and its byte 3 holds the byte enables (bits 3:0 First DW BE,
bits 7:4 Last DW BE).

The memory requests are the four types below. The address DW is the last DW of
the header base. Address bits 11:2 are byte 2 bits 3:0 (Address[11:8]) and byte 3
bits 7:2 (Address[7:2]) of that DW.

=======  ============  ============  ==========
Type     Name          Header base   Payload
=======  ============  ============  ==========
0x03     MRd, 32 bit   3 DW          no
0x20     MRd, 64 bit   4 DW          no
0x40     MWr, 32 bit   3 DW          yes
0x60     MWr, 64 bit   4 DW          yes
=======  ============  ============  ==========

4.3 Framing
-----------

Framing runs over the TLP stream. At the stream start, and at the DW after the
end of every TLP, the next TLP starts at the first DW that is not a NOP. From
that start, DWs are skipped over until the first DW that is neither a NOP nor a
prefix: this is the header DW0. The TLP runs from its start to the end of the
parts that its header DW0 gives. Its prefixes, and any NOPs between its start
and its header DW0, belong to it. NOPs between TLPs belong to no TLP.

A TLP may cross any number of flits, and so may its prefixes.

5 Checks
========

5.1 Header record
-----------------

Each TLP is judged from its header record: the 12 DWs of the stream from its
start. The number of DWs from the start to the header DW0 is the prefix count
``P``. The record covers four prefix DWs, a 4-DW header base and four OHC DWs.

5.2 Rules
---------

Each rule sets one bit of the error code when it is enabled in ``CTRL.RULE_EN``.
A TLP whose error code is not zero is dropped.

===  ============  ==============================================================
Bit  Rule          A TLP fails the rule when
===  ============  ==============================================================
0    length        Type bit 6 is set and the payload DWs exceed the maximum
                   payload size (``CTRL.MPS``)
1    byte enables  it is a memory request with OHC[0] set and either Length is
                   1 and Last DW BE is not zero, or Length is not 1 and First
                   DW BE or Last DW BE is zero
2    4 KB          it is a memory request and Address[11:2] plus the payload or
                   read DWs (Length, 0 means 1,024) exceeds 1,024
3    TC map        bit TC of ``TC_MAP`` is zero
4    prefix        ``P`` exceeds 4, or a DW between the start and the header DW0
                   is a NOP, or a local prefix follows an end-end prefix
===  ============  ==============================================================

When the prefix condition above holds, bits 0 to 3 are zero, whether or not bit 4
is enabled, because the header DW0 is then not judged. ``CTRL.MPS`` codes 0 to 5 give
128, 256, 512, 1,024, 2,048 and 4,096 bytes (32 to 1,024 DWs), and codes 6 and
7 give 4,096 bytes. The rules read the configuration as it stands when the TLP
is judged (section 9.3).

5.3 Lanes
---------

The TLPs that start in a flit are numbered from 0 in stream order. TLP ``i`` of
a flit is judged by check lane ``i mod LANES`` (``LANES`` is 4). ``err_lane``
and the log record carry this number.

6 Egress
========

6.1 Beats
---------

Every accepted flit leaves egress as two beats, beat 0 first, with the data of
the ingress beats unchanged, in arrival order. A beat is transferred in a cycle
with ``eg_valid`` and ``eg_ready`` both high. While ``eg_valid`` is high and
``eg_ready`` is low, every egress output holds its value. ``eg_valid`` never
falls without a transfer, except when ``link_rst_n`` is asserted.

6.2 Marks
---------

The marks of a beat are set as the table below gives.

==============  ===========================================================
Mark            Set for DW k of the beat when
==============  ===========================================================
eg_dw_valid     the flit DW is 0 to 58 (a TLP DW)
eg_sop          the DW is the start of a TLP
eg_eop          the DW is the last DW of a TLP
eg_drop         the DW belongs to a dropped TLP
==============  ===========================================================

A one-DW TLP cannot occur, since every header base is three DWs or more, so
``eg_sop`` and ``eg_eop`` are never set in the same DW. The marks of a TLP that
crosses flits are set in the flits where its start and its last DW lie, and
``eg_drop`` in every DW that it covers.

6.3 Verdict order
-----------------

The verdict of every TLP is known before its first beat leaves. A beat leaves
only when every TLP that starts in its flit has been judged.

A flit is held until the DWs that its TLPs are judged on have arrived. For a TLP
with ``P`` of 4 or less these are the DWs from its start to the end of its OHC,
and for a larger ``P`` the first eight DWs of its record. When they run into the
next flit, the flit is held until that flit arrives.

When each beat of a flit carries at most ``LANES`` starts, its neighbours
arrive back to back, no earlier beat is still held and ``eg_ready`` is high,
each beat leaves 12 cycles after it was presented, 11 when beat 1 of its flit
carries no start and 10 when neither beat does, or in the cycle after the beat
ahead of it if that is later. Each further group of ``LANES`` starts in a beat
of the flit adds one cycle, and so does each further group of an earlier beat
that is still being judged. A beat that is read back from the hold buffer
leaves up to 5 cycles later than this rule gives, and so can a beat that is
judged or leaves behind it. The limit of 14 cycles applies to flits of at most
four TLPs in a stream whose beats carry at most ``LANES`` starts each, because
the block then takes one beat a cycle and no beat waits behind an earlier one.
Behind a beat with more starts the rule for further groups applies.

A group of starts enters the lanes only while the drop queue (section 7.1) has
room for ``LANES`` records beyond those that the groups already in the lanes
can still make. The queue holds 24 records and the log takes one a cycle. In a
stream in which no beat carries more than one dropped TLP the group never waits,
and every beat meets the rule above. With more dropped TLPs a beat can leave
later than the rule gives, by the cycles that its groups wait for the queue, and
a stream in which every TLP is dropped runs at one TLP a cycle.

6.4 Flow control
----------------

A flit takes a place in the hold buffer from its beat 0 until its beat 1 is
passed on towards egress, and the block holds up to four more flits between
that point and the egress port. The hold buffer has 64 places. The port must
return credits only for beats transferred at egress, and advertise them such
that no more than 53 flits are ever between their first ingress beat and their
last egress transfer. With the five flits that the block holds at line rate,
this bounds a downstream stall to 96 beats (48 flits). The header credits must
also keep the backlog of dense flits within the hold buffer (the integration
notes give the bounds). A flit whose beat 0 is taken while the hold buffer
holds 64 flits is discarded with its beat 1 and adds one to
``OVERFLOW_COUNT``. A new flit start that discards a waiting beat 0 (section
3.1) frees that flit's place before the test. Framing after a discarded flit,
discarded for this reason or by a new flit start (section 3.1), is not
recovered until a reset. A discarded stray beat leaves the framing as it was.

7 Error reports and header log
==============================

7.1 Drop records
----------------

Each dropped TLP makes a drop record when its verdict leaves the lanes, with
the ``TIMESTAMP`` of that cycle. Records wait in TLP order in a 24-entry drop
queue, and one record a cycle leaves the queue. When it leaves, the record is
written to the log entry at ``LOG_WR`` and ``LOG_WR`` advances, unless the log
is full, and an error report is sent in the same cycle.

=============  ==========================================================
Report field   Value
=============  ==========================================================
err_valid      high for one cycle a record
err_code       the TLP's error code
err_lane       the lane that judged it
err_index      ``LOG_WR`` bits 7:0 before it advanced
err_lost       the log was full and the record was not stored
=============  ==========================================================

Every dropped TLP is reported, in TLP order. A record is lost only when the log
is full as it leaves the queue, and it is then reported with ``err_lost`` high
and adds one to ``LOST_COUNT``. The queue cannot overflow, because a group of
starts waits before the lanes until the queue has room for its records
(section 6.3).

7.2 Log entries
---------------

Each log entry holds five words, read through the log window (section 8.3).

=====  ===============================================================
Word   Content
=====  ===============================================================
0      header DW0 (byte 0 in bits 7:0)
1      header DW1
2      header DW2
3      header DW3 (zero for a 3-DW header base when ``P`` is 4 or less)
4      bits 4:0 error code, 7:5 lane, 10:8 prefix count ``P`` (7 when
       more than 7), 15:11 zero, 31:16 ``TIMESTAMP`` when judged
=====  ===============================================================

A header DW is taken from the record at offset ``P``. When ``P`` exceeds 4,
which fails the prefix rule, words 0 to 3 hold record DWs 4 to 7 unchanged.

The log is a ring of 256 entries between ``LOG_RD`` (oldest unread) and
``LOG_WR`` (next free), both 9 bits. It holds ``LOG_WR - LOG_RD`` (mod 512)
entries and is full at 256.

8 Registers
===========

8.1 AHB-Lite transfers
----------------------

The slave decodes ``ahb_haddr[13:2]``. It takes a transfer in each cycle with
``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans`` bit 1 high (NONSEQ or SEQ),
one at a time, and holds ``ahb_hreadyout`` low until the access has been made
in the ``link_clk`` domain. IDLE and BUSY transfers complete with OKAY and no
wait state. Bursts are taken as single transfers.

====================================================  ====================================
Case                                                  Response
====================================================  ====================================
read of any size                                      the whole word at ``haddr[13:2]``
write with ``ahb_hsize`` of 2 (word)                  OKAY, register written
write of another size, at any address                 ERROR, nothing written
word write to a read-only register or the log window  OKAY, ignored
address with no register                              read 0 with OKAY, word write ignored with OKAY
``link_clk`` domain in reset                          ERROR (section 10)
====================================================  ====================================

An ERROR response takes two cycles, as AHB-Lite requires.

8.2 Register map
----------------

The registers are listed below. Counters are 32 bits and wrap. A write of any
value to a counter clears it. When a write clears a counter in the same cycle
as an event, the counter holds the event's increment afterwards.

=======  ================  ======  ========  ================================================================
Offset   Name              Access  Reset     Content
=======  ================  ======  ========  ================================================================
0x000    ID                RO      544C5043  block identifier
0x004    CTRL              RW      0000001F  4:0 RULE_EN, 10:8 MPS
0x008    TC_MAP            RW      00000001  7:0, bit t set when TC t is mapped
0x00C    STATUS            RO/W1C  00000000  see below
0x010    TLP_COUNT         RC      0         TLPs judged
0x014    DROP_COUNT        RC      0         TLPs dropped
0x018    LOST_COUNT        RC      0         drop records lost
0x01C    FRAME_ERR_COUNT   RC      0         ingress sequence and mask errors
0x020    OVERFLOW_COUNT    RC      0         flits lost, hold buffer full
0x024    LOG_WR            RO      0         8:0 next free log entry
0x028    LOG_RD            RW      0         8:0 oldest unread log entry
0x02C    TIMESTAMP         RO      0         15:0 link_clk edges since the last edge that sampled link_rst_n
                                             low, wrapping
0x030    BACKLOG           RO      0         6:0 flits from the oldest beat whose hold-buffer read has not
                                             been issued to the newest beat written
=======  ================  ======  ========  ================================================================

RC means read, and cleared by a write. Unused bits read 0. ``BACKLOG`` reads 0
while no beat waits for a hold-buffer read. STATUS holds the bits below. Bits 2
to 4 are sticky and cleared by writing 1.

=====  ===============  ===============================================
Bit    Name             Set while or when
=====  ===============  ===============================================
0      LOG_FULL         the log holds 256 entries
1      LOG_NONEMPTY     the log holds an entry
2      OVERFLOW         a flit was lost, hold buffer full
3      FRAME_ERR        an ingress sequence or mask error was seen
4      LOST             a drop record was lost
=====  ===============  ===============================================

A write to ``LOG_RD`` takes bits 8:0. A value that would make the log hold more
than 256 entries (``LOG_WR - value`` above 256, mod 512) is ignored.

8.3 Log window
--------------

Offsets 0x2000 to 0x3FFF read the log. Entry ``e`` (0 to 255) takes 32 bytes at
0x2000 + 32e, and word ``w`` of it lies at 0x2000 + 32e + 4w. Words 0 to 4 are
the entry of section 7.2, and words 5 to 7 read 0. Writes to the window are
ignored. A read returns the entry as it stands in the ``link_clk`` cycle in
which the log macros are read, which is the first cycle after the request
arrives in which no record is written to the log. The read does not move
``LOG_RD``.

9 Ordering
==========

9.1 AHB reads against log writes
--------------------------------

A read of entry ``e`` and a record written to entry ``e`` meet at the log
macros. Writes come first, so the read returns the new record when the write is
in the same cycle as the request or earlier, and the old contents when the
write is later. Software that reads only entries from ``LOG_RD`` up to
``LOG_WR``, as read before the window, always reads complete records.

9.2 LOG_RD against records
--------------------------

A write to ``LOG_RD`` and a record that finds the log full in the same cycle
meet at the full flag. The record sees the log as it was before the write, so
it is lost, and the next record is stored.

9.3 Configuration against traffic
---------------------------------

A write to ``CTRL`` or ``TC_MAP`` takes effect in the ``link_clk`` cycle after
the request arrives. A TLP whose header record enters lane stage 1 in that cycle
or later is judged with the new value, and an earlier one with the old value.

9.4 Counters and STATUS
-----------------------

A read returns the value as it stands in the ``link_clk`` cycle in which the
request is served. A clear and an event in the same cycle are handled as in
section 8.2. A write of 1 to a STATUS bit in the cycle when the same bit is set
again leaves it set.

10 Resets
=========

10.1 Reset of link_clk domain alone
-----------------------------------

``link_rst_n`` low clears the ingress, extractor, lanes, flit records, hold
buffer and log pointers, drop queue, counters and registers. While it is low,
``in_valid`` is ignored, and every AHB transfer that the ``hclk`` side takes
while it sees the ``link_clk`` domain in reset is answered with ERROR.
``eg_valid`` and ``err_valid`` are low from the first ``link_clk`` edge that
samples ``link_rst_n`` low, because every output comes from a register. A
report that is valid in the cycle in which ``link_rst_n`` is first low is
reported, and a beat that is valid then is transferred if ``eg_ready`` is high.
A transfer that is waiting when the ``link_clk`` domain enters reset completes
with ERROR, unless the ``link_clk`` side served it before, in which case it
completes normally. Either way an OKAY response means that the access was made.
Traffic in flight and unread log entries are lost. The first beat with
``in_flit_start`` high in the first cycle after ``link_rst_n`` rises is taken
(section 3.3). The ``hclk`` side sees the reset end a few cycles after it
rises, once both sides of the crossing FIFOs have left reset, and serves
transfers normally from then on.

10.2 Reset of hclk domain alone
-------------------------------

``hresetn`` low clears the AHB slave and the ``hclk`` side of both crossing
FIFOs. While it is low, ``ahb_hreadyout`` is high, ``ahb_hresp`` is OKAY and no
transfer is taken. Flit traffic, the log and the registers are not touched. A
request that the ``link_clk`` side is serving when it sees the reset is dropped,
and a response to a request from before the reset is discarded on arrival, so
the first transfer after ``hresetn`` rises gets its own response. A transfer in
the first cycle after ``hresetn`` rises is taken, and is held with wait states
until both sides of the crossing FIFOs have left reset.

10.3 Reset lengths
------------------

Each reset must be held low for at least four ``hclk`` cycles and four
``link_clk`` cycles, so that the other domain sees it through its two-flop
synchronizer.

11 Scan
=======

``scan_en`` high selects shift. Every flop is a scan flop and every clock gate
passes its clock in shift. There are 16 chains: ``scan_in[k]`` to
``scan_out[k]``, chains 0 to 14 on ``link_clk`` and chain 15 on ``hclk``. In
shift, the tester drives ``scan_clk`` into both ``link_clk`` and ``hclk``.
``scan_out`` is undefined in functional mode.
