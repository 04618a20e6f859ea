.. ============================================================================
.. walk_columns.rst
.. Walk column mutants that need a backward hop
.. ============================================================================

============================================
Walk column mutants that need a backward hop
============================================

1 Cause
=======

The mutant check on the RTL of runs rtl_names_3 and rtl_names_4 caught 25 of
30 mutants against 26. Three of the five survivors sit in the walk's select
columns, and the check's own proof gave up on them within its time limit.
Each was traced from the mutated netlist back to the table register it
reads, by the scan's end-scan cone that loads that register (it starts at
the entry's own header flag), and by the order of the 59 equal terms of
each column.

2 Trace
=======

Each column term reads one table entry ``table_next[p]``, held as two
one-hot digits, and acts only when that entry points to the value or
values given below.

======  =============================================  ======  ===============  ==========
Mutant  Term                                           Entry   Value it needs   Reachable
======  =============================================  ======  ===============  ==========
3       ``g_ahead[1].column[38]``, term of position    38      19               41 to 59
        19 stuck at 0 (``table_last[19]``)
28      ``jump_column[39]``, bit 0 of the low digit    39      16 to 20         42 to 59
        group for positions 16 to 20 stuck at 0
102     ``g_ahead[2].column[55]``, group of            55      32 to 39         58, 59
        positions 32 to 39 stuck at 1
======  =============================================  ======  ===============  ==========

Each needs a backward hop: the TLP found from entry ``p`` would have to end
before ``p``. Decode forms the end as the header position plus at least
three DWs, and marks every end at or past DW 59 as past, which the scan
turns into 59. The entry therefore holds ``p + 3`` to 58, or 59, for any
flit contents. Had they been reachable, mutant 3 would have held the done
flag low for one walk cycle too many (one cycle of latency), mutant 28 would
have moved the next search position back by one DW (a wrong ``eg_eop`` and
a walk from a data DW), and mutant 102 would have ended the walk of a flit
of more than three TLPs early.

3 Proof
=======

``make walk-proof`` (scripts/reports.mk, tests/walk_tables_proof.sv) builds
the decode and scan stages with free inputs, ``scan_en`` among them, and
proves by induction from a start of zeros that every entry is zero or two
one-hot digits that point forward as above. It passes in 13 s at induction
length 1. With the bound raised by one DW (``make walk-proof-selftest``)
the base case fails, as it must. A directed sweep over walk positions cannot catch these mutants, so
none was added to the bench.

4 Other survivors
=================

Mutants 17, 19, 20 and 105 were read again against the RTL. Mutants 19 and
20 only hold the front gate, or every regional gate, enabled. Mutant 105
also resets the front domain one cycle earlier and leaves its gate closed
in the first cycle after the reset while the domain is idle, which differs
only under a one-cycle reset that the interface specification (section
10.3) forbids. Mutant 17 gives a record's walk gate its edge half a cycle
early. Its enable is the one-cycle ``walk_valid`` for that record's
sequence tag, and consecutive walk results carry consecutive tags, so the
enable never stays high for two cycles.

With all five survivors unreachable, the bench cannot reach 26 of 30 on
this draw. The row ``tlpchk:mutants:all`` in signoff/pending stays open.
