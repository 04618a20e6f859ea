.. ============================================================================
.. flow_pass_8.rst
.. Clean rebuild with the complete sign-off and own reports
.. ============================================================================

=========================================================
Clean rebuild with the complete sign-off and own reports
=========================================================

1 Run
=====

Run flow_pass_8 is ``make signoff`` from a fresh clone of commit ac1e4ae with
an empty build folder. That commit differs from the one of run flow_pass_7
only in the order of the ``signoff`` target, which now runs the project's own
reports before ``signoff run signoff/tlpchk.toml``, so that their figures
stand even when the long run is cut off. The flow took 2 h 48 min from
synthesis to the GDS on this machine (detailed routing 1 h 32 min
at 14 threads, peak 37.1 GB). Its stage summaries equal those of runs
flow_pass_6 and flow_pass_7, so the flow repeats exactly.

============  ==========  ==============  ============  =============  ==========
Stage         WNS (ps)    TNS (ps)        Hold (ps)     Overflow       Violations
============  ==========  ==============  ============  =============  ==========
detail place  -225.3      -98,090.6       11.1
clock         -490.8      -267,845.0      -71.5
global route  -735.9      -780,112.4      -250.6        363,025
detail route                                                           705,869
============  ==========  ==============  ============  =============  ==========

2 Own reports
=============

The project's reports read the routed database with the extracted SPEF of the
final report. Their results are listed below.

==========================================  =================  =================  ======
Figure                                      SS                 FF                 Target
==========================================  =================  =================  ======
``link_clk`` insertion (ps)                 1,542.5            1,300.1            350
``link_clk`` skew (ps)                      443.8              491.4              80
``scan_clk`` insertion, both trees (ps)     1,542.5            1,300.1            350
``scan_clk`` skew, both trees (ps)          753.3              830.7              80
buffer levels to a regional gate            2                  2                  2
``link_clk`` flops behind a regional gate   94.1%              94.1%              85%
worst gate enable slack (ps)                -712.1 (front)     -248.2 (front)     0
SLVT share of cells                         15.45%                                28%
hold-buffer share of cell area              1.97%                                 8%
start utilization                           47.96%                                48%
control outputs unknown after reset         0                                     0
scan shift, 16 chains, 26,994 flops         0 misses                              0
==========================================  =================  =================  ======

At SS the enables of the egress (-323.7 ps), log (-371.6 ps), set 0
(-452.8 ps), set 1 (-405.5 ps), lane 0 (-32.3 ps) and lane 1 (-60.4 ps) gates
miss as well, and only lane 2 meets (55.6 ps). Each self-test failed on its
bad case, as expected. The clock figures are about twice the estimates that
placement parasitics gave after the clock stage of run flow_pass_6 (802.3 ps
of insertion at SS). The latest ``link_clk`` sink is in the log's drop queue
and the earliest in the walk, and the routed trunk and trees run through the
overflow of review finding R28, so the detours of that overflow set these
figures. They count as estimates, because the macro paths rest on the
typical-only views.

3 Sign-off
==========

``signoff run signoff/tlpchk.toml`` started at 19:17 after the own reports,
on 14 cores. The groups that had ended at 21:33, 2 h 16 min later, are
listed below, with the groups that ended after the timing audits (about 80
minutes each on one thread) at 22:46, and IR drop at 22:53. The routing
check was at its tile 21 at 23:07, and routing, antennas and the project
checks after it had not ended when this record was last written.

===========  ======  ==============================================================
Group        State   Figure
===========  ======  ==============================================================
lock         pass
design       pass
size         pass
structure    pass
bench        pass    16 of 16 on the bench of commit ac1e4ae; the checks added
                     later in commit 06d54d6 pass on the same RTL
placement    pass
coverage     pass
equiv        pass    compared with scan_en at 0
crossings    pass
gatesim      pass    24 of 24
mutants      open    23 of 30 caught against 26
drc          open    22,313 markers in the twelve rules of run flow_pass_7, with the
                     same counts (M4.S.2 8,901, M4.AUX.3 4,679, M4.S.1 4,150)
rtl          open    31 outputs, 12,151 register next states, 56 macro inputs
lvs          open    2,169 shorts, VDD to VSS among them
parasitics   pass
electrical   open    slew 2.532 ns at clk_tap_egress/A at SS, 16,315 pins over
slack        open    setup -976.8 ps at SS, hold -440.8 ps at FF, hold -650.9 ps in
                     shift at SS, output setup -139.8 ps at SS
corners      pass
grid         pass
power        pass    estimate (macros from their stated powers)
exceptions   pass
constrained  pass
clocks       fail    port skew 191.8 ps on link_clk at SS against 47.1 ps (1,885 of
                     3,041 port registers), 503.3 ps on scan_clk; clock pin slew
                     187.0 ps at TT against 60 ps (41 pins)
sdc          pass
macros       pass
ir           pass    static drop at SS within 3% on both rails, estimates
===========  ======  ==============================================================

Every failing group but clocks stood in signoff/pending. The clocks group was
first judged in this run, and its row was added afterwards.

4 Register matching in the rtl check
====================================

The rtl check of ``signoff`` was also run on the floorplan database of this
run (``--only rtl`` with its own output folder), and points.txt lists the
same misses. Most registers are paired, but a few kinds are not:

* the fan-out copies of the hold-buffer write pointer (``g_access[k].write_copy``),
  kept apart with ``keep``, whose original register the check's reading of the
  RTL merges into the copies, so all eight hold-buffer macros' address and
  clock inputs are unpaired,
* the window pointers and their kept select copies,
* the sequencer's flit record arrays (``starts``, ``verdicts``), which
  synthesis maps under other names (``starts[0][0]`` to ``starts[0][19]``),
* flops that synthesis removed as constant or equal (``eg_dw_valid`` 31,
  ``table_start`` 42, lane ``input_dw[8]`` 72, ``group_end`` 16).

Most of the 12,136 unmatched registers (window entries 8,192, lane inputs
1,716, egress data 1,024) lie in the fan-out of those registers, as read from
the RTL and not proved. The bench passes on the final netlist (gatesim 24 of
24) and equiv proves the final netlist equal to the synthesized one. The next
step is register names that both readings keep: one register per flit record,
and fan-out copies without a merged original.
