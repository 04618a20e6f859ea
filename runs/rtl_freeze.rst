.. ============================================================================
.. rtl_freeze.rst
.. RTL freeze and the function checks at freeze
.. ============================================================================

==========
RTL freeze
==========

1 Frozen RTL
============

The RTL is frozen at the state of commit 187c051, whose ``rtl`` tree is
``1beb01b63f9277471d06516d38f5f7c1aa630a72``. From here on an RTL change
needs a reason from a report, a review finding or a failing test, and names
it in its commit and in the run that follows it.

The last change that the runs called for was the launch of ``link_rst_n``
from a ``link_clk`` flop ahead of the ``hclk`` synchronizer (commit 187c051).
The clock stage also called for the extractor's gate enables to be cut off
the walk's done flag. Three changes for that missed (runs/extractor_gate_enable.rst),
so the miss stays open with its figure, and no change was taken.

2 Function checks at freeze
===========================

The sign-off's function checks were run on the frozen RTL (run
function_freeze, signoff 1.6d, 4 threads). The results are listed below.

==========  ========  =========================================================
Check       Result    Figures
==========  ========  =========================================================
lock        pass      2 of 2
design      pass      14 of 14
bench       pass      16 of 16 items, 2,000 millicycles a flit, latency 12
                      cycles, egress gap after dense flits 0
coverage    pass      99.58% of lines (944 of 948), 99.65% of branches (288 of
                      289), the AHB slave's unused-transfer arm alone missed
mutants     open      23 of 30 (76.7%, against 85%), control 18 of 20 (90%,
                      against 70%)
==========  ========  =========================================================

The mutant survivors are argued in the pending row tlpchk:mutants:all. The
gate-level simulation, equivalence and the other logic checks need the final
netlist and are part of the layout pass (runs/flow_pass_2.rst).

3 Open at freeze
================

Three items of the specification are open at freeze and each stands in
signoff/pending. The placed WNS of -198.3 ps is set by the walk loop and the
scan table (runs/flow_congestion.rst). The gate enables of the extractor miss
by up to -482.4 ps after the tree. The design has 142,224 synthesized cells
against the planned 50,000 (runs/extractor_area.rst).

4 Changes after freeze
======================

The changes made since the freeze are listed below with the report that
called for each.

==========  ==========================================  ======================
Commit      Change                                      Reason and run
==========  ==========================================  ======================
7211891     register names kept for the rtl check, no   points.txt of the rtl
            constant or equal flops                     check, runs/rtl_names.rst
fde3b8a     last slot's end read from a position copy   setup repair of commit
                                                        7211891, runs/rtl_names.rst
==========  ==========================================  ======================
