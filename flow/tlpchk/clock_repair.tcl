# ============================================================================
# clock_repair.tcl
# Setup and hold repair on the built clock trees
# ============================================================================

# Sourced at the end of clock.tcl. Run alone, it starts from the saved trees.
if {![info exists ::clock_tree_built]} {
  source $::env(SCRIPTS_DIR)/load.tcl
  source $::env(TLPCHK_ROOT)/flow/lib/report.tcl
  set_thread_count $::env(NUM_CORES)
  load_design 4_0_tree.odb 3_place.sdc
  set_wire_rc -clock -layer M5
  set_dont_use $::env(DONT_USE_CELLS)
  set ::clock_tree_built 1
}

# ============================================================================
# Repair
# ============================================================================

# The port budgets count from the mean clock arrival, so the constraints are
# read again once the trees are balanced.
read_sdc $::env(TLPCHK_ROOT)/constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_stage_timing 4_1_cts_built

# Trials of the trees stop here
if {[info exists ::env(CLOCK_TREE_ONLY)]} {
  exit
}

# Setup repair is off by default. With both corners loaded a pass took about
# 40 s at 168,000 cells, and the worst endpoints are clock-gate enables that
# sizing cannot mend. Hold is repaired at the fast corner with the flow's
# margin, with at most 4% of the cells added as hold buffers. The first 6,000
# buffers took about ten minutes, and each later one up to four seconds.
if {$::env(CLOCK_SETUP_PASSES) > 0} {
  repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -max_passes $::env(CLOCK_SETUP_PASSES) -verbose
}
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(CLOCK_HOLD_BUFFER_PERCENT) -verbose} message]} {
  utl::warn FLW 930 "hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_stage_timing 4_1_cts
report_worst_paths 4_1_cts

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
