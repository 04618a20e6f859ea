.. ============================================================================
.. design_review.rst
.. Review findings against the plan and their cover
.. ============================================================================

====================
tlpchk design review
====================

1 Scope
=======

The plan was reviewed before design work against the requirements, with
concrete cases worked through it. A second
set of cases was found later by reading the plan and the requirements. The plan
was then revised (window and capture entries in place of hold-buffer reads for
egress, per-flit records in place of a TLP record FIFO), and the revised plan
and specification were reviewed again in the same way. Each finding below was
shown with a failing case. The last column names the bench run (tb/tlpchk_tb.sv,
``+test=NAME``), flow run or check that covers it.

2 Findings on the first plan
============================

The findings on the first plan are listed below with the fix that the plan and
the specification now carry.

=====  ===============================================  ========  ==========================================  ================================
ID     Failing case                                     Severity  Fix                                         Cover
=====  ===============================================  ========  ==========================================  ================================
R1     Four TLPs separated by NOP runs need nine walk   serious   NOPs and prefixes are folded into the walk  workload run, NOP runs between
       steps when each NOP run costs a step, so a                 pointers by segmented suffix scans, so the  all four TLPs of a flit,
       two-cycle flit takes three cycles.                         walk takes one step per TLP.                ``millicycles_per_flit`` 2000
R2     Four chained 64-to-1 pointer selects take about  serious   The walk loop was synthesized and timed     runs/extractor_area.rst
       912 ps at SS against about 770 ps of stage                 alone at SS first, and ``LANES`` was set
       budget.                                                    from it.
R3     Two flits of 19 minimum TLPs leave three flits   serious   Every flit is written to the hold buffer,   dense run, one, two and three
       waiting ahead of the walk, and ingress cannot              and flits that the window cannot take are   dense flits in a row, then
       wait. A flop queue sized for the header credits            read back from it, so the credits bound     full-rate traffic
       would cost tens of thousands of flops.                     the backlog inside the hold buffer.
R4     A 4 KB write at DW 10 ends 1,038 DWs later,      serious   The walk carries an 11-bit count of DWs     spanning run, 512-byte and 4 KB
       beyond a 7-bit pointer, and framing is lost.               left in the current TLP.                    writes, one at DW 10
R5     A lane gate enabled only by a new header leaves  serious   Each gate enable is the OR of the valid     frame run, isolated flits with
       the later stages unclocked, so the last TLP of             bits of every stage behind it, forced on    idle gaps, every verdict within
       a burst is judged about 70 cycles late.                    in reset.                                   14 cycles
R6     With ``eg_ready`` low for one cycle, a read      serious   Egress never reads the macros. A flit       stalls run, ``eg_ready`` low
       lands on a capture register whose beat has not             moves into a capture entry only when one    for one and two cycles at each
       left, and a flit is overwritten.                           is free.                                    beat position
R7     A read in the next flit's write slot plus a      moderate  Writes take the cycle in which a flit is    workload run,
       spanning header pushes beat 0 out at cycle 14.             complete, the next flit is in the window    ``latency_cycles`` at most 14
                                                                  before the gather needs it, and the cycle
                                                                  plan gives 11 cycles.
R8     Two-flop synchronizers on each domain's own      serious   Each reset is synchronous to its own clock  reset_link and reset_hclk runs,
       reset lose a flit or an AHB transfer in the                and used directly, and only the other       a flit, an AHB write and an AHB
       first cycle after reset, and ports accept                  domain's copy is synchronized.              read in the first cycle after
       transfers for three cycles after assertion.                                                            each reset ends
R9     An ``hclk`` reset during a log read that waits   serious   The link side drops a request it serves     reset_hclk run, log read behind
       behind drop records leaves a stale response,               when it sees the reset, and responses       a burst of drops, register read
       and every later read returns the previous                  carry a reset epoch that the ``hclk``       in the first cycle after reset
       read's data.                                               side checks.
R10    In shift, ``scan_clk`` drives both trees, and    serious   The ``hclk`` tree is built to the mean      clock report in shift, skew and
       their leaves differ by about 235 ps against                insertion of the ``link_clk`` leaves.       insertion over all
       80 ps of skew.                                                                                         ``scan_clk`` sinks
R11    Four macro clock pins and 160 um of wire on one  serious   One clock buffer per column under each set  clock-pin slew after clock tree
       set gate give about 120 ps of slew against                 gate, an offset of at most 30 ps, macro     synthesis, skew with macro
       60 ps, and macro hold at FF keeps about 4 ps.              pins in the skew figure, delay cells for    pins, FF hold at the macro
                                                                  the rest.                                   inputs
R12    Four 20 um channels, four columns, a fifth       moderate  Channels of 18 um, with 512 signals         floorplan check, macro places
       channel and the log header macro need 249.7 um             against about 1,150 vertical tracks at      and channel widths
       in a 240 um region.                                        each channel mouth.
=====  ===============================================  ========  ==========================================  ================================

3 Second set of cases
=====================

The three cases below were found by reading the first plan. Each held for it.

=====  ===============================================  ========  ==========================================  ================================
ID     Failing case                                     Severity  Fix                                         Cover
=====  ===============================================  ========  ==========================================  ================================
R13    After one dense flit, every later flit is read   serious   A flit reaches egress from its window       dense run, longest egress gap
       back for the extractor, which has every read               entry through a capture entry, so egress    after the dense flits at full
       slot, so egress gets none until the credits run            needs no read. Read-back uses the cycles    rate (``dense_egress_gap_cycles``)
       out.                                                       without a write.
R14    A link reset during a 4 KB write leaves 600      serious   After a link reset the link layer restarts  reset_link run, reset asserted
       payload DWs to come, and the first of them is              with a flit that begins at a TLP            mid-TLP, restart with a new
       decoded as a header, so framing never recovers.            boundary, and ingress takes nothing before  stream
                                                                  a beat with ``in_flit_start``.
R15    An ungated 128-entry record FIFO alone uses      serious   The TLP record FIFO is replaced by flit     gated-flop share, traced on the
       nearly the whole allowance of ungated flops                records behind the egress gate. The         placed database (98.6%,
       (15% of about 16,000).                                     ungated tap keeps only pointers,            runs/place_lanes3.rst), and
                                                                  registers, counters and synchronizers.      from the routed database
=====  ===============================================  ========  ==========================================  ================================

4 Review of the revised plan
============================

The revised plan and the specification were reviewed in the same way, by a
reviewer with only the requirements and those two documents. The findings
below were shown with a failing case and are fixed in the plan and the
specification as stated.

=====  ===============================================  ========  ==========================================  ================================
ID     Failing case                                     Severity  Fix                                         Cover
=====  ===============================================  ========  ==========================================  ================================
R16    With two window entries a read-back flit holds   serious   Four window entries, and an entry that      dense run at full rate, backlog
       its entry for six cycles, so the read path                 empties at the end of a cycle can be        drains, no ``OVERFLOW_COUNT``
       drains one flit in three cycles against one in             loaded at the end of the same cycle.
       2.125 arriving, and the hold buffer overflows
       after about 300 cycles.
R17    Gate enables leave out arriving transfers and    serious   Enables add the read issued last cycle      frame run (isolated flits),
       output valid bits: an isolated drop is never               (front), a dropped verdict and              rules run (isolated drops),
       logged, ``err_valid`` sticks high, read data               ``err_valid`` (log), ``eg_valid``           stalls run; the bench models
       is never captured after a stall, and beat 1                (egress).                                   the clock gates as built
       repeats.
R18    A reset of one domain zeroes a Gray pointer      serious   Each side clears its FIFO pointers only     reset_hclk and reset_link runs,
       while the other side still samples it, so a                when the other side is in FIFO reset too,   transfers around each reset,
       phantom entry replays a stale request.                     as seen through a synchronizer.             no register changed
R19    ``eg_ready`` low every other cycle meets the     moderate  The bound is on flits held, 55 at most,     stalls run within the bound
       96-beat rule at every fall, yet the block                  with credits returned at egress.
       gains 0.22 flits a cycle and overflows.
R20    A flit whose last TLP starts at DW 56 waits      moderate  A start waits only for the DWs it is        frame run, isolated flit with a
       for the next flit although DWs 56 to 58 judge              judged on, and word 3 of a 3-DW header      TLP at DW 56 leaves in 11 cycles
       it, so an isolated flit never leaves.                      base is logged as zero.
R21    A flit of 20 TLPs leaves 15 cycles after it      moderate  The specification states the latency as     workload run (at most four TLPs
       arrived, and the 14-cycle limit had no                     11 cycles plus one for each further group,  a flit), dense run
       stated condition.                                          and the limit for flits of up to four
                                                                  TLPs.
R22    One root buffer and an unbuffered trunk give     moderate  Insertion is budgeted per tap when the      clock report from the routed
       an estimated 390 ps of insertion against                   trunk is placed, with wide upper-metal      database
       350 ps.                                                    arms.
R23    Four chained 59-to-1 selects are estimated at    moderate  The walk loop was timed alone before the    runs/extractor_area.rst
       1.0 to 1.1 ns.                                             rest of the design.
R24    The plan had no area, flop or floorplan budget   moderate  The budgets are derived from the first      runs/ first synthesis record,
       (about 21,500 link_clk flops and 60,000 cells              synthesis and stated in the floorplan.      floorplan check
       recomputed).
R25    Drop-record loss at high drop rates had no       moderate  No record is lost while the log has room.   bench run of 39 dropped reads
       stated rule.                                               The gather waits until the drop queue has   in two flits, rules run counts
                                                                  room for its group's records, so a stream   against the model, LOST_COUNT
                                                                  that drops more than one TLP a cycle is     checked
                                                                  slowed to the log's one write a cycle.
R26    A 10% derate on the macros' typical-only view    minor     The constraints derate the macros by the    timing at SS and FF
       understates SS delay (library SS/TT ratios of              cell library's SS and FF ratios, beyond
       1.42 to 1.60) and FF hold.                                 the 10% that sign-off requires.
R27    Ambiguities: ``eg_valid`` in reset, when the     minor     Each is stated in the specification.        bench runs of each case
       timestamp is taken, a transfer meeting a reset,
       framing after a discarded beat, the drop scan
       where a start and an end-clear meet.
=====  ===============================================  ========  ==========================================  ================================

5 Findings from the layout
==========================

The placed and routed databases of run flow_pass_6 showed the two faults
below, each with its failing case from the layout (runs/flow_cut_demand.rst,
runs/flow_pass_6.rst). Both change the architecture or the trunk plan. The
revised plan (plan section 12) was reviewed as section 6 describes, and both
stay open until the next pass has built it. A first build of the revision to
global placement (runs/revision_trial.rst) did not lower the cut demand,
because the extractor's own stages spread along the block, and its bench
missed the R30 drain check. With the extractor kept as a module and held in
a front region, the cuts west of the block fell to 0.26 and 0.31, while the
window, for which the west part had no room, raised the cuts over the block
to 0.87.

=====  ===============================================  ========  ==========================================  ================================
ID     Failing case                                     Severity  Fix                                         Cover
=====  ===============================================  ========  ==========================================  ================================
R28    Nets that cross a north-south cut line over the  serious   Revision of plan section 12: beat-wide      cut count and global route of
       west half of the block number 6,933 to 7,494               buses, the hold-buffer block moved to the   the next floorplan,
       against 9,248 east-west tracks where the                   south-east corner, the window held to the   runs/flow_cut_demand.rst
       macros take M2 to M4, a ratio of 0.75 to 0.81              west. Not yet built.
       before any detour. The flit window, its three
       wide read ports, the suffix scan tables and
       the 2,048-bit move to egress cross the block
       east to west, and global routing ends with
       363,025 tracks of overflow.
R29    The unbuffered spine loses its wide rule where   serious   Plan section 12.5: three spine nets from    clock report from the routed
       global routing is congested (GRT-0273), and                three root buffers, and a stop after        database, electrical check
       the tap buffer inputs see 2.53 ns of slew at               global route when a segment lost its rule.
                                                                  Not yet built.
       SS against the library's limit.
=====  ===============================================  ========  ==========================================  ================================

6 Review of the revision for R28 and R29
========================================

Plan section 12 was reviewed before any design work by three reviewers who
had only the requirements, the plan and the interface specification. Each
hunted one kind of fault: the cycle-by-cycle behaviour of the beat-wide data
path, limits with errors and resets, and the floorplan and clock budgets,
which were recomputed from the ASAP7 technology and Liberty files. The
findings below were shown with a failing case, and plan section 12 now
carries each fix. None is built yet, so each cover names a bench run or a
flow figure that the next pass must give.

=====  ===============================================  ========  ==========================================  ================================
ID     Failing case                                     Severity  Fix                                         Cover
=====  ===============================================  ========  ==========================================  ================================
R30    With a whole entry freed only after its beat 1   serious   Each entry half is free once its own beat   dense run at line rate after a
       moves, a read-back flit of four TLPs holds its             has moved, and the next read of that set    20-cycle ``eg_ready`` stall,
       entry nine cycles, so four entries read 0.444              is issued so that its data lands on the     ``BACKLOG`` back to zero
       flits a cycle against 0.471 arriving, and the              edge of the move. The read path keeps one
       backlog never drains after a stall.                        flit every two cycles, so the
                                                                  header-credit bounds stand.
R31    A four-TLP flit followed by a three-TLP flit     moderate  The move bus serves flits in order, and a   workload run with back-to-back
       needs the move bus for two beats in one cycle.             beat 0 waits while an older beat 1 moves.   four-TLP and three-TLP flits
R32    In a cycle without writes both sets are read     moderate  One set is read a cycle, set 0 first, on    cut count on the placed
       at once, which needs 2,048 read nets, and the              one beat bus with a 2:1 select at each      database
       cut at x = 120 um then reaches 0.76.                       channel mouth.
R33    A flit whose beat 0 found no free entry gets     serious   The window or hold-buffer choice is made    stalls run, release of a stall
       its beat 1 loaded beside the previous flit's               once at beat 0, and the entry is reserved   between the two beats of a flit
       beat 0, and is framed and sent on wrong data.              until beat 1. The next flit counts for the
       A header may also be gathered from a beat 0                gather only once its beat 1 is in.
       that a new flit start later discards.
R34    With 64 flits held, a beat 0 written in the      serious   A flit counts from its beat 0, set 0 is     overflow case of the stalls run,
       next cycle overwrites the oldest held flit,                written only below 64 flits, an address is  ``OVERFLOW_COUNT`` against the
       which is then sent with the wrong bytes.                   freed after both halves are read, and the   model
                                                                  overflow rule of the interface
                                                                  specification (section 6.4) moves to beat
                                                                  0.
R35    A run of flit starts writes set 0 in every       minor     The one-cycle bound is stated for legal     frame run, a run of starts
       cycle, so reads of waiting flits wait for the              beat sequences, and the waiting flits       while flits wait, all of them
       whole run.                                                 leave once the run ends.                    leave afterwards
R36    One local gate per entry clocks both halves      moderate  One local gate for each half: eight for     every bench run
       when one half loads, so half 0 takes beat 1.               the window and six for egress.
R37    Gates that see the clock 300 to 500 ps before    serious   Insertion is budgeted by stage, the wide    clock report from the routed
       their leaves, behind a 144 ps east spine, give             registers get gates fed from their tap      database
       444 to 644 ps of insertion against 350 ps.                 with the regional enable in the local one,
                                                                  and the front and egress regions get more
                                                                  gates.
R38    The log and ungated taps on the middle spine     moderate  The log tap moves to the east spine, and    clock report, skew
       lie 88 to 253 um from some of their leaves.                the ungated tap is split into a west and
                                                                  an east tap.
R39    Section 12 planned no ``hclk`` root, so the      moderate  The ``hclk`` tree is built to the mean      clock report in shift
       ``scan_clk`` skew in shift would be 220 to                 ``link_clk`` insertion with a delay chain
       300 ps (as R10 on the first plan).                         at its root.
R40    The track counts used the die height and         minor     Counts from the core height less rails and  cut count on the placed
       counted rail and strap tracks as free.                     straps: 12,178 and about 8,080.             database
R41    The egress and control regions overlapped, and   moderate  Disjoint regions, each with its density.    floorplan check
       the hold-buffer control had no region.
R42    The front's cell area left out the cells that    minor     About 15,200 um2 and 47% density.           placement density map
       flat synthesis adds (11,000 um2 stated).
R43    The die width, block top, column pitch and       minor     Section 8.1 now gives the present die, and  floorplan check
       egress blockage of section 12 disagreed with               section 12 the block top at 96.48 um, the
       sections 8 and 9.                                          51.3 um pitch and the 20 um strip.
=====  ===============================================  ========  ==========================================  ================================

The reviewers found no failing case for a link reset or an ``hclk`` reset in
the middle of a beat-wide transfer, ``eg_ready`` stalls at either beat
position, the credit count of 55 flits, the regional gate enables of the new
stages, scan shift, the latency of flits with more TLPs than lanes, the slew
of the east spine with its wide rule, the register distances to the pins, or
the static IR drop over the moved macros.

7 Review of the two-stage scan
==============================

The change that splits the suffix scan into a scan stage and a table stage,
with the done and two-hop columns registered in the second (plan section 3.2),
was reviewed by a reviewer who had no part in it, with the requirements, the
plan, the interface specification and the integration notes. Cases were worked
cycle by cycle and confirmed on the bench. The findings below were shown with a
failing case. The latency figures of R7, R20 and R21 are 12 cycles with the
change, 13 for a flit of four TLPs.

=====  ===============================================  ========  ==========================================  ================================
ID     Failing case                                     Severity  Fix                                         Cover
=====  ===============================================  ========  ==========================================  ================================
R44    A flit of four TLPs that follows a flit of ten   moderate  The limit is stated for streams whose       groups run, a four-TLP flit
       waits in the scanned stage for the walk and                flits carry at most ``2 * LANES`` TLPs,     behind a ten-TLP flit checked at
       leaves 15 cycles after it was presented, where             with the rule for further groups behind a   15 cycles
       the interface specification gave 14 for every              larger flit (interface specification,
       flit of four TLPs. The earlier RTL gave 14 in              section 6.3).
       this case and more behind larger flits.
R45    The plan gave the read-back rate as 4/7 of a     minor     The plan describes the read ahead, a hold   dense run, backlog drained with
       flit a cycle, which a read that waits for a                of five cycles from load to move and the    no egress gap
       cycle without a write cannot reach.                        rate of the cycles without a write.
R46    Plan section 7 decoded the lane-gate enables     minor     Cycle 6.                                    frame run, isolated flits
       from starts registered at cycle 5.
R47    Plan section 12 kept the old cycle figures       minor     Recounted with the second scan stage.       not built
       (gather, output register, half holds).
R48    The size budget of plan section 11.2 left out    moderate  Section 11.2 gives the synthesis of the     runs/place_pipeline.rst
       about 1,500 flops of the scanned stage and the             change.
       registered columns.
R49    The README gave 12 cycles measured, where the    minor     README and review table recounted.          workload run,
       workload now gives 13.                                                                                 ``latency_cycles``
R50    Plan section 3.2 said that no select over the    minor     It says that no column is built from the    none needed
       tables lies between the table register and the             tables inside the walk cycle.
       group register.
=====  ===============================================  ========  ==========================================  ================================

The reviewer found no failing case for the cycle plan of isolated and
back-to-back flits, window occupancy, headers that run into the next flit,
dense flits followed by full-rate traffic, the credit bounds (96 beats after
``eg_ready`` falls, now with no margin), each reset alone, the front gate
enable with the new stage, or the registered done and jump columns against
the walk's own.


8 Review of the beat-wide front
===============================

The revision of plan section 12 (the beat-wide front, the per-beat walk, the
hold-buffer columns in the east) was reviewed before its RTL was written, by
a reviewer who had no part in it and had only the requirements, the plan and
the interface specification. Cases were worked by hand, cycle by cycle, from
the plan's own tables. The findings below were shown with a failing case, and
plan section 12 carries each fix.

=====  ===============================================  ========  ==========================================  ================================
ID     Failing case                                     Severity  Fix                                         Cover
=====  ===============================================  ========  ==========================================  ================================
R51    After a stall at the line rate, a read that      serious   Two read registers for each set, taken by   stalls run, 20-beat stall at the
       skips to the other set brings beat 1 of a                  decode in stream order, and a fixed write   line rate with an idle input
       flit to the single read register ahead of its              phase (a one-beat write buffer), so that    cycle at each write phase
       beat 0, and the walk stops or takes the beats              waiting beats are read in stream order,
       out of order.                                              one a cycle.
R52    A waiting beat 0 read back in the cycle before   serious   A waiting beat 0 is read only once its      frame run, a new start in the
       a new flit start discards it enters the front              beat 1 has been registered.                 cycle of a read-back and in the
       after the discard, and the walk waits for its                                                          cycle after
       beat 1 for ever.
R53    The beat after the last waiting beat is loaded   serious   A beat is loaded directly only when no      stalls run, backlogs of one,
       directly one cycle before the last waiting beat            earlier beat waits, is being read or lies   two and three beats ending at
       reaches decode, and the two are walked out of              in a read register.                         each write phase
       order.
R54    A view of 32 slots and eight more puts the DLP   serious   The next beat's slots follow slot 26 of a   spanning run, starts at slots 18
       words of beat 1 where the next flit's DWs 0 to             beat 1 (view positions 27 to 34), and the   to 26 of beat 1 with every P and
       7 belong, so an OHC-A there is read from the               walk takes 27 DWs off the count for beat    OHC, 4 KB writes from each start
       DLP, and a count of 32 DWs a beat misplaces                1.                                          position
       the end of a long TLP.
R55    Interface section 5.3 gives ``LANES`` as 3, so   moderate  Sections 5.3 and 6.3 of the interface       rules and groups runs, four to
       a fourth TLP's ``err_lane`` differs from a                 specification are listed among the          eight TLPs a flit, ``err_lane``
       four-lane RTL.                                             changes and updated for four lanes.         and log word 4
R56    Three flits of five TLPs in beat 0 put the walk  moderate  The 14-cycle limit is stated for beats of   groups run, dense flits ahead of
       one cycle behind each, the four window entries             at most four starts, and a fifth window     a one-TLP flit
       fill, and a one-TLP flit behind them leaves                entry with a queue of two decoded beats
       after 15 cycles.                                           keeps one extra group cycle off the read
                                                                  path.
R57    A mark stage loaded from the head record while   serious   Marks are formed once a flit is complete,   stalls run, ``eg_ready`` low for
       ``eg_ready`` is low overwrites the marks of the            by a pointer of their own, and stored       one and two cycles at each beat
       beat waiting in it, or, recomputed every                   with the capture entry.                     position at the line rate
       cycle, halves the egress rate.
R58    Six capture entries pass six beats in seven      moderate  Seven capture entries, with ``move_ready``  workload run, ``BACKLOG`` and
       cycles unless an entry freed by the output                 from a flop, so that ``eg_ready`` does not  ``OVERFLOW_COUNT`` at zero
       load can be loaded in the same cycle, and the              reach the front.
       hold buffer then fills at the line rate.
R59    With 64 flits held, a new start that discards a  minor     The discarded flit's address is released    stalls run, a start that discards
       waiting beat 0 is refused by one section and               before the overflow test, so the new flit   beat 0 with 64 flits held
       taken by another.                                          is taken.
R60    A stray beat 1, or the beat 1 of a refused       moderate  A beat is written only when its flit holds  frame run, a stray beat 1 and an
       flit, written at the current address overwrites            an address.                                 overflow-refused flit during a
       a held flit's beat 1.                                                                                  stall
R61    The track count of 12,000 at the cuts ignores    minor     Cuts are counted with the macro blockage,   cut counts of the first placed
       the macros' M2 and M4 blockage; over a column              at every column and at the log macros.      database of the revised RTL
       the three beat buses take about 0.6 of the
       tracks that are left.
=====  ===============================================  ========  ==========================================  ================================

The fixes of R51, R56 and R58 above are those that were built. The
out-of-order read first chosen for R51 lost a read slot at each idle input
cycle, because the credit of the read registers returns three cycles after a
read, and a backlog then never drained (bench, dense run); the fixed write
phase replaced it. A move that ``eg_ready`` decided in the same cycle would
have reached the front's move logic from the port, so ``move_ready`` is a
flop and egress has a seventh entry. The walk's three stages add one cycle,
so a beat leaves 12 cycles after it was presented.

The reviewer found no failing case for back-to-back flits with at most four
starts in each beat (11 cycles), isolated flits with idle cycles between beats
and flits, a beat 0 discarded while in decode, in the table stage or in the
window, headers and prefix runs that cross the beat boundary once the view of
R54 is used, lane numbering across the beat boundary, the 11-bit carried
count, the credit bounds of 55 flits and 96 beats, a reset of either domain
alone, the lane-gate enables, the gated-flop share, or the channel mouths.
