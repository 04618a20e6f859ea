# ============================================================================
# handoff.tcl
# Abstract, timing model and parasitics of the routed block
# ============================================================================

set_thread_count $::env(NUM_CORES)
read_db $::env(HANDOFF_ODB)

set view $::env(HANDOFF_VIEW)
set dir  $::env(HANDOFF_DIR)
if {$view ni {abstract SS FF}} {
  error "HANDOFF_VIEW is $view, expected abstract, SS or FF"
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $dir/tlpchk.lef
  exit
}

# ----------------------------------------------------------------------------
# Corner libraries
# ----------------------------------------------------------------------------

# A session loads exactly one corner. With the slow corner loaded beside the
# fast one, the fast model took the slow clock-to-output and hid hold misses.
# The fakeram macros have only a typical view, which both corners load, so
# the arcs through them are estimates at SS and FF.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach file $::env([dict get {SS SLOW_LIB_FILES FF FAST_LIB_FILES} $view]) {
  read_liberty $file
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The platform has one rule set, so both corners get the same wire RC and
# differ in their cells only. The extraction reaches the timer through the
# written SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $dir/tlpchk_$view.spef
read_spef $dir/tlpchk_$view.spef

# ----------------------------------------------------------------------------
# Functional mode
# ----------------------------------------------------------------------------

# Port budgets in the SDC count from the mean register clock arrival, which
# needs the tree marked as built and the parasitics read first.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

write_timing_model -library_name tlpchk_$view -cell_name tlpchk $dir/tlpchk_$view.lib
