# ============================================================================
# path_families.tcl
# Failing setup endpoints grouped by start and end unit
# ============================================================================

# Environment: FAMILY_ODB, FAMILY_SDC, FAMILY_LIMIT (ps), FAMILY_OUT
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(FAMILY_ODB) $::env(FAMILY_SDC)
estimate_parasitics -placement

set limit [expr {double($::env(FAMILY_LIMIT))}]

# Unit of a pin: the register's top instance, and for the extractor and the
# hold buffer the unit below it
proc unit_of {name} {
  set name [string map {\\ {}} $name]
  if {![string match */* $name]} {
    regsub {\[.*$} $name {} port
    return "port $port"
  }
  set parts [split [lindex [split $name /] 0] .]
  set top [lindex $parts 0]
  regsub {\[[0-9]+\]$} $top {} top
  if {[string match u_extractor* $top] || [string match u_hold_buffer* $top] || [string match u_control* $top]} {
    set below [lindex $parts 1]
    regsub {\[.*$} $below {} below
    regsub {\$.*$} $below {} below
    return "$top.$below"
  }
  if {[string match g_lane* $top]} {
    return "lanes"
  }
  regsub {\$.*$} $top {} top
  return $top
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
set failing 0
set below 0
array set worst {}
array set count {}
array set example {}
foreach path $paths {
  set slack [expr {[get_property $path slack]}]
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set family "[unit_of $start] to [unit_of $end]"
  incr failing
  if {$slack < -$limit} {
    incr below
  }
  if {![info exists worst($family)]} {
    set worst($family) $slack
    set count($family) 0
    set example($family) "$start -> $end"
  }
  if {$slack < -$limit} {
    incr count($family)
  }
}

set out [open $::env(FAMILY_OUT) w]
puts $out [format "failing endpoints %d, below -%.0f ps %d" $failing $limit $below]
set rows {}
foreach family [array names worst] {
  lappend rows [list $worst($family) $count($family) $family $example($family)]
}
foreach row [lsort -real -index 0 $rows] {
  lassign $row slack number family path
  puts $out [format "%9.1f %6d  %-50s %s" $slack $number $family $path]
}
close $out
puts "path_families: [llength $rows] families written to $::env(FAMILY_OUT)"
