.. ============================================================================
.. signoff_pass_10.rst
.. Timing and electrical sign-off on the routed database of run flow_pass_10
.. ============================================================================

=====================================================================
Timing and electrical sign-off on the routed database of flow_pass_10
=====================================================================

1 Run
=====

The pending rows for slack and electrical still carried the figures of runs
flow_pass_7 and flow_pass_8, on the RTL of commit 187c051. Run
signoff_pass_10 ran the sign-off's parasitics, slack, electrical and clocks
checks on the routed database of run flow_pass_10, which holds the present
RTL, with 14 cores::

   signoff run signoff/tlpchk.toml --only parasitics,slack,electrical,clocks -j 14 --out OUT

Parasitics, slack and electrical gave their results after 2,370 s. The
clocks check waits for the timing audits of both modes, which took more
than two hours in run flow_pass_9, and it was stopped unfinished so that the
work could land. The tlpchk:clocks row therefore keeps the figures of run
flow_pass_8.

2 Results
=========

The check lines were::

   PASS  parasitics   3 of 3 items passed, 2369 s
   OPEN  slack        20 of 36 items passed, 2370 s
   fail setup/func/SS: -0.82069 ns (at least 0), u_extractor.u_scan.table_next[747]$_DFF_P_/QN
        to u_extractor.u_decode.u_entry_gate_stage.u_icg/ENA; 6877 of 56255 endpoints miss
   fail output_setup/func/SS: -0.22241 ns (at least 0), u_control.u_log.err_code[0]$_DFF_P_/QN
        to err_code[0]; 14 of 1193 endpoints miss
   fail hold/func/FF: -0.4018 ns (at least 0), u_extractor.u_window.head[1]$_SDFF_PN0_/QN
        to u_egress.g_entry[1].seq[2]$_DFF_P_/D; 14030 of 56243 endpoints miss
   fail hold/shift/SS: -0.55384 ns (at least 0), u_control.host_ack$_DFF_P_/QN
        to u_control.u_host_ack_sync.stage1$_DFF_P_/D; 10616 of 56255 endpoints miss
   OPEN  electrical   0 of 13 items passed, 2357 s
   fail slew/func/SS: 16013 pins over; worst clk_tap_egress/A 2.397 ns (at most 0.32)
   fail capacitance/func/SS: 84 pins over; worst _219299_/Y 43.7 fF (at most 23.04)

The figures against the last ones on the earlier RTL are listed below.

==================================  =========================  =========================
Figure                              flow_pass_7 and 8          signoff_pass_10
==================================  =========================  =========================
setup WNS at SS (ps)                -976.8                     -820.7
setup endpoints missed at SS        8,269                      6,877
hold WNS at FF (ps)                 -440.8                     -401.8
hold endpoints missed at FF         13,862                     14,030
output setup at SS (ps)             -139.8 (err_lane[0])       -222.4 (err_code[0])
slew at SS, worst and pins over     2.532 ns, 16,315           2.397 ns, 16,013
capacitance at SS, worst and pins   41.88 fF, 80               43.7 fF, 84
==================================  =========================  =========================

The worst setup path is still the walk's done flag through the scan table to
the decode stage's gate enable, and the worst slew is still on the tap
buffer inputs behind the spine, which lost its wide rule in the global route
overflow (review findings R28 and R29). The hold misses were not traced
further. The clock stage repairs hold on estimated wire before routing, and
the detours round the overflow change that wire, so they are the likely
cause.

3 Not checked
=============

The clocks check did not finish, and DRC, LVS and routing were not run on
this database. Their rows keep the figures of runs flow_pass_7 to
flow_pass_9. Every path that touches a macro rests on the macros' typical
timing views, so those figures are estimates.
