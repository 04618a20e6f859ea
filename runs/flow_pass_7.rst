.. ============================================================================
.. flow_pass_7.rst
.. Clean rebuild and sign-off of pass 6's design
.. ============================================================================

==============================================
Clean rebuild and sign-off of pass 6's design
==============================================

1 Run
=====

Run flow_pass_7 is ``make signoff`` from a fresh clone of commit 8e93094 with
an empty build folder. It rebuilt the flow from synthesis to GDS and then ran
``signoff run signoff/tlpchk.toml`` on 14 cores. Its stage summaries equal
those of run flow_pass_6, so the flow repeats exactly.

The stages are listed below with their figures.

============  ==========  ==============  ============  =============
Stage         WNS (ps)    TNS (ps)        Hold (ps)     Overflow
============  ==========  ==============  ============  =============
detail place  -225.3      -98,090.6       11.1
clock         -490.8      -267,845.0      -71.5
global route  -735.9      -780,112.4      -250.6        363,025
============  ==========  ==============  ============  =============

2 Sign-off
==========

The groups that had ended when the run was stopped are listed below. The
routing group, the timing audit and the project's own scripts (clock report,
cell report, four-state simulation, scan shift simulation and their
self-tests) had not ended, because the session that ran it ended first.

===========  ======  ==============================================================
Group        State   Figure
===========  ======  ==============================================================
lock         pass
design       pass
size         pass
structure    pass    28 constant outputs and 50 unread inputs, each listed
bench        pass    16 of 16
coverage     pass
equiv        pass    compared with scan_en at 0
placement    pass
gatesim      pass    24 of 24
mutants      fail    23 of 30 caught against 26
rtl          fail    31 outputs, 12,151 register next states, 56 macro inputs differ
drc          fail    22,313 markers in 12 rules that stock blocks pass (M4.S.2 8,901)
lvs          fail    2,169 shorts, VDD to VSS among them
grid         pass
power        pass    estimate (macros from their stated powers)
crossings    pass
ir           pass    VDD 9.12 mV (1.45%), VSS 9.74 mV (1.55%) at SS, estimates
electrical   fail    slew 2.532 ns at clk_tap_egress/A at SS, 16,315 pins over
parasitics   pass
slack        fail    setup -976.8 ps at SS, hold -440.8 ps at FF, output setup -139.8 ps
corners      pass
macros       pass
===========  ======  ==============================================================

The tool's lines for the worst items follow::

   fail setup/func/SS: -0.97675 ns (at least 0), u_extractor.u_scan.table_last[44]$_DFF_P_/QN to u_extractor.u_decode.u_entry_gate_stage.u_icg/ENA; 8269 of 56288 endpoints miss
   fail hold/func/FF: -0.44084 ns (at least 0), u_extractor.u_window.g_front[24].select[0]$_DFF_P_/QN to u_egress.g_entry[0].data[772]$_DFF_P_/D; 13862 of 56276 endpoints miss
   fail rule/M4.S.2: 8901 of 'Min. horizontal spacing between M4 : 40nm'
   fail shorts: 2169 shorts: VDD to VSS to _000016_ to _000072_
   fail registers: 12151 of 27019 registers' next states differ from the RTL

3 Diagnosis
===========

The DRC, LVS, routing and slack misses follow from the global route's
overflow (finding R28, runs/flow_cut_demand.rst). The slew at the tap inputs
is finding R29. The DRC deck ran on 154 of the die's 770 windows, so its
counts are a sample. The rtl group's output misses are the ``eg_dw_valid``
bits that are constant after reset, whose flops synthesis removed, and the
register misses were not traced in this run; the bench passes on the final
netlist (gatesim 24 of 24). Static IR drop is within 3% per rail, as an
estimate, since the macros have only typical views and stated powers.
