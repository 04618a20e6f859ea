.. ============================================================================
.. rtl_names.rst
.. Register names for the RTL comparison
.. ============================================================================

=====================================
Register names for the RTL comparison
=====================================

1 Cause
=======

The sign-off's ``rtl`` check compares the final netlist with the RTL register
by register, and a register that it cannot pair leaves every register in its
fan-out unproved. On the floorplan database of commit 7542bc1 (run rtl_names_0,
``signoff run signoff/tlpchk.toml --only rtl`` with ``results`` pointed at a
folder whose ``6_final.odb`` is the floorplan database) it reported::

   fail outputs: 31 of 1205 outputs differ from the RTL
   fail registers: 12151 of 27019 registers' next states differ from the RTL
   fail macros: 56 of 2302 macro inputs differ from the RTL
   note: 278 registers of the RTL have no partner
   note: 95 registers of the final netlist have no partner

points.txt traced the unpaired registers to RTL that holds a flop which
synthesis removes, merges or renames. The kinds are listed below.

====================================  ================================================
Register                              What synthesis did
====================================  ================================================
FIFO binary pointers                  the top bit equals the top Gray bit, merged
``gate_reset`` in the log             equal to the top level's, merged
``host_reset_previous``               kept twice (control and AHB slave), merged
AHB slave ``state``                   recoded from three bits to five one-hot bits
hold-buffer ``write_address``         equal to its kept copies, merged into them
sequencer flit records                unpacked arrays (``starts``, ``verdicts``,
                                      ``walked``) mapped as memories, under other names
``eg_dw_valid``                       bits 0 to 26 constant, bits 27 to 31 equal
scan ``table_start``                  high bits that a start at or after DW p shares
                                      with the end value 59 are constant
decode ``out_late``                   constant 0 for starts before DW 48 and 1 at DW 57
                                      and 58
walk ``group_end`` of slot 2          equal to the position copies, merged
====================================  ================================================

2 Changes
=========

The RTL changes are listed below by unit. None changes a port, a register of
the interface specification or a cycle. The reason is the report above, as the
RTL freeze requires (runs/rtl_freeze.rst, section 1).

=============  ===============================================================
Unit           Change
=============  ===============================================================
async FIFO     pointers held in Gray code only, binary decoded where needed
log, top       the log gate's reset term is the top level's register
AHB slave      reset history taken from the control unit, state kept in its
               three-bit encoding (``fsm_encoding`` of ``none``)
hold buffer    the write pointer is the copy of set 0
sequencer      records, counts and flags in packed arrays
lane, regs     input DWs and counters in packed arrays
egress         ``eg_dw_valid`` bits 0 to 26 tied high, bits 27 to 31 from one
               register loaded with the beat
scan           only the low bits of each start that can change are registered
decode         late flags registered only for starts at DW 48 to 56
walk           the end of the group's last slot read from a position copy, to
               which it is equal, in place of a register of its own
=============  ===============================================================

The clock-domain crossing list of signoff/tlpchk.toml names the four Gray
pointers alone, since no binary pointer register is left.

3 Results
=========

Each step was synthesized again (``make floorplan`` into its own folder) and
checked with the same command. Step 1 holds the rows of section 2 from the
FIFO to egress, step 2 the scan, the decode flags below DW 48 and a kept
register for the last slot's end, step 3 the decode flags of DW 57 and 58,
and step 4 reads the last slot's end from a position copy. The figures are
listed below.

=========================  ============  ============  ============  ============  ============
Figure                     rtl_names_0   rtl_names_1   rtl_names_2   rtl_names_3   rtl_names_4
=========================  ============  ============  ============  ============  ============
RTL                        7542bc1       step 1        step 2        step 3        step 4
outputs differing          31 of 1,205   0             0             0             0
register next states       12,151        87            62            0 of 26,986   0 of 26,970
differing or unproved
macro inputs differing     56 of 2,302   0             0             0             0
RTL registers unpaired     278           117           75            none          none
synthesized cells          142,224       142,849       142,225       142,489       142,580
flops                      26,994        26,988        26,983        26,983        26,967
=========================  ============  ============  ============  ============  ============

The kept register of step 2 loaded from the end of the walk loop, and in the
placement of commit 7211891 (steps 1 to 3) it was the worst endpoint at the
start of the setup repair (``group_end[33]``, -363.8 ps). Step 4 therefore
reads that end from the position copy that serves the done flag, to which it
is equal.

In runs rtl_names_3 and rtl_names_4 every item of the check passes (1,205
outputs, every register's next state, clock and reset, and 2,302 macro
inputs, all proved), and the check asked for its pending row to be removed.
The bench passed 16 of 16 items after each step (``--only design,bench``),
with 2,000 millicycles a flit and a latency of 12 cycles.

4 Other checks on the changed RTL
=================================

The function checks ran on the RTL of runs rtl_names_3 and rtl_names_4
(``signoff run signoff/tlpchk.toml --only lock,design,bench,coverage,mutants``,
4 threads), with the same results in both. They are listed below with those
at the RTL freeze.

==================  ================================  ==============================
Check               At freeze (runs/rtl_freeze.rst)   rtl_names_4
==================  ================================  ==============================
bench               16 of 16 items                    16 of 16 items, 2,000
                                                      millicycles a flit, latency 12
coverage            99.58% lines, 99.65% branches     99.57% lines, 99.66% branches
mutants, all        23 of 30 (76.7%)                  25 of 30 (83.3%), against 85%
mutants, control    18 of 20                          18 of 20
==================  ================================  ==============================

The draw changed where the RTL changed: one mutant was proved equivalent and
one set aside, and both were drawn again. The survivors are argued in the
pending row ``tlpchk:mutants:all``. On the same floorplan database the
crossings check passed 7 of 7 items with the shorter list of Gray pointers,
and size passed. The structure check failed only on the 16 ``scan_in`` and
16 ``scan_out`` ports, because the chains are stitched after global placement
and the floorplan database has none yet.

5 Clock-tree database
=====================

Run flow_pass_10 took commit fde3b8a through placement (-215.0 ps at SS,
runs/place_timing_driven.rst, section 3) and the clock stage (WNS -360.5 ps
and hold -77.5 ps over the slow and fast corners, 174,973 cells). The flow repairs no timing after
the clock stage (``SKIP_INCREMENTAL_REPAIR``), and the kit has no antenna
rules, so the clock-tree database holds every logic cell of the final
netlist, with the scan chains stitched. On that database (``--only
rtl,equiv,structure,crossings`` and ``--only gatesim``) every check passed,
as listed below.

==========  ======  ==========================================================
Check       State   Figure
==========  ======  ==========================================================
rtl         pass    6 of 6 items, every output, register and macro input
                    proved equal to the RTL
equiv       pass    6 of 6 items against the synthesized netlist
structure   pass    7 of 7 items, 28 listed constant outputs and 50 listed
                    unread inputs
crossings   pass    7 of 7 items
gatesim     pass    24 of 24 items, the bench on the synthesized and the
                    clock-tree netlist from three random starts and from all
                    ones
==========  ======  ==========================================================

6 Routed database
=================

Once run flow_pass_10 had written its GDS, the sign-off's ``rtl`` check ran
on its routed database (6_final.odb, ``--only rtl,placement,macros,grid``)
and passed 6 of 6 items, with placement, grid and macros passing as well.
The whole sign-off was not run on this database. The layout figures of runs
flow_pass_6 to flow_pass_9 belong to the earlier RTL.
