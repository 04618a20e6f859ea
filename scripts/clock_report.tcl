# ============================================================================
# clock_report.tcl
# Clock tree and regional gate figures
# ============================================================================

set root_dir [file dirname [file dirname [file normalize [info script]]]]
if {![info exists ::env(TLPCHK_ROOT)]} {
  set ::env(TLPCHK_ROOT) $root_dir
}
set platform $::env(FLOW_HOME)/platforms/asap7

set insertion_limit 350.0
set skew_limit      80.0
set level_limit     2
set share_limit     85.0
set slack_limit     0.0

set failures 0

proc figure {name value} {
  puts [format "FIGURE %-36s %s" $name $value]
}

proc target {name value relation limit} {
  global failures
  if {[expr "\$value $relation \$limit"]} {
    set verdict PASS
  } else {
    set verdict FAIL
    incr failures
  }
  puts [format "%s %-38s %s %s %s" $verdict $name $value $relation $limit]
}

proc missing {name reason} {
  global failures
  puts "FAIL $name cannot be computed: $reason"
  incr failures
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "clock_report: $failures targets failed or could not be computed"
    exit 1
  }
  puts "clock_report: every target met"
  exit 0
}

# ============================================================================
# Design and corner
# ============================================================================

set mode [expr {[info exists ::env(REPORT_MODE)] ? $::env(REPORT_MODE) : "func"}]
if {$mode ni {func shift}} {
  missing mode "REPORT_MODE is $mode, expected func or shift"
  finish
}
if {![info exists ::env(REPORT_ODB)] || ![file exists $::env(REPORT_ODB)]} {
  missing database "REPORT_ODB is not set or names no file"
  finish
}
set odb_file [file normalize $::env(REPORT_ODB)]
set sdc_file $::env(TLPCHK_ROOT)/constraints/$mode.sdc
if {[info exists ::env(REPORT_SDC)]} {
  set sdc_file [file normalize $::env(REPORT_SDC)]
}

set_thread_count 4
read_db $odb_file

# Slow corner views for every threshold voltage in the database, and the
# macros' typical-only views
suppress_message STA 1212
set flavours {}
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set macro_masters [$master getName] 1
  } elseif {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> flavour]} {
    dict set flavours $flavour 1
  }
}
# Slow corner unless REPORT_CORNER names FF
set corner [expr {[info exists ::env(REPORT_CORNER)] ? $::env(REPORT_CORNER) : "SS"}]
if {$corner ni {SS FF}} {
  missing corner "REPORT_CORNER is $corner, expected SS or FF"
  finish
}
puts "clock_report: corner $corner"
foreach flavour [dict keys $flavours] {
  set vt [dict get {SL SLVT L LVT R RVT} $flavour]
  foreach file [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*] {
    read_liberty $file
  }
}
foreach master [dict keys $macro_masters] {
  read_liberty $platform/lib/NLDM/$master.lib
}

# ----------------------------------------------------------------------------
# Parasitics and constraints
# ----------------------------------------------------------------------------

set spef_file [file rootname $odb_file].spef
if {[info exists ::env(REPORT_SPEF)]} {
  set spef_file [file normalize $::env(REPORT_SPEF)]
}
source $platform/setRC.tcl
if {[file exists $spef_file]} {
  set parasitics "SPEF $spef_file"
  read_spef $spef_file
} else {
  # Clock wires on M5, as the clock stage estimates them
  set parasitics "estimated from placement, clock wires on M5"
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Port budgets in the SDC count from the mean register clock arrival, which
# needs the tree marked as built and parasitics in place before it is read.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
if {[string match SPEF* $parasitics]} {
  read_spef $spef_file
} else {
  estimate_parasitics -placement
}

puts "clock_report: database $odb_file"
puts "clock_report: mode $mode, constraints $sdc_file"
puts "clock_report: parasitics $parasitics"

# ============================================================================
# Clock network structure
# ============================================================================

# Master name to buffer (buffers and inverters), gate (a GCLK output) or other
set kinds [dict create]
proc cell_kind {master} {
  global kinds
  set name [$master getName]
  if {![dict exists $kinds $name]} {
    set kind other
    if {[$master findMTerm GCLK] ne "NULL" && [$master findMTerm CLK] ne "NULL"} {
      set kind gate
    } else {
      foreach cell [get_lib_cells -quiet */$name] {
        if {[$cell is_buffer] || [$cell is_inverter]} {
          set kind buffer
        }
      }
    }
    dict set kinds $name $kind
  }
  return [dict get $kinds $name]
}

# From a net up to the clock port, through buffers, inverters and gates. The
# result is {port gates buffers stop}, where stop names whatever ended the
# walk short of a port.
set traced [dict create]
proc trace_net {net} {
  global traced
  set start [$net getName]
  if {[dict exists $traced $start]} {
    return [dict get $traced $start]
  }
  set gates {}
  set buffers 0
  set result ""
  for {set depth 0} {$depth < 64 && $result eq ""} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set result [list [$bterm getName] $gates $buffers ""]
      }
    }
    if {$result ne ""} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set result [list "" $gates $buffers "undriven net [$net getName]"]
      break
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    switch [cell_kind $master] {
      buffer {
        incr buffers
        set input "NULL"
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            set input $iterm
          }
        }
        set net [$input getNet]
      }
      gate {
        lappend gates [$inst getName]
        set net [[$inst findITerm CLK] getNet]
      }
      default {
        set result [list "" $gates $buffers "[$inst getName] ([$master getName])"]
      }
    }
    if {$result eq "" && $net eq "NULL"} {
      set result [list "" $gates $buffers "unconnected input of [$inst getName]"]
    }
  }
  if {$result eq ""} {
    set result [list "" $gates $buffers "no port within 64 levels"]
  }
  dict set traced $start $result
  return $result
}

# ----------------------------------------------------------------------------
# Regional gates
# ----------------------------------------------------------------------------

set gates [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[cell_kind [$inst getMaster]] eq "gate" && [regexp {u_gate_([a-z]+[0-9]*)} [$inst getName] -> label]} {
    # A lane gate inside a generate loop takes its index from the loop, whose
    # brackets the database keeps escaped
    if {$label eq "lane" && [regexp {\[([0-9]+)\\?\][^\[]*u_gate_lane} [$inst getName] -> index]} {
      set label lane$index
    }
    dict set gates $label $inst
  }
}
set expected {front set0 set1 egress log}
for {set lane 0} {[dict exists $gates lane$lane] || $lane == 0} {incr lane} {
  lappend expected lane$lane
}
foreach label $expected {
  if {![dict exists $gates $label]} {
    missing gate_$label "no clock gate instance named u_gate_$label"
  }
}
puts "clock_report: [dict size $gates] regional gates, [llength [dict keys $gates lane*]] of them lane gates"

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

# Register and macro clock pins, each with its port, its gates and whether
# it is a macro. Clock gates are not sinks.
set sinks {}
set stopped {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[cell_kind [$inst getMaster]] eq "gate"} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    lappend stopped "[$inst getName] clock pin unconnected"
    continue
  }
  lassign [trace_net $net] port through buffers stop
  if {$stop ne ""} {
    lappend stopped "[$inst getName]: $stop"
    continue
  }
  lappend sinks [list $pin $port $through [[$inst getMaster] isBlock]]
}
figure clock_sinks [llength $sinks]
if {[llength $stopped] > 0} {
  missing clock_sinks "[llength $stopped] sink clock paths end short of a port, first [lindex $stopped 0]"
}

# ============================================================================
# Insertion delay and skew
# ============================================================================

# Latency is the late arrival of the rising edge at each sink, counted from
# the edge at its clock port, and skew is the largest latency less the
# smallest over the same sinks.
proc clock_spread {clock ports} {
  global sinks insertion_limit skew_limit
  if {[llength [get_clocks -quiet $clock]] == 0} {
    missing ${clock}_insertion_ps "the constraints create no clock $clock"
    return
  }
  set edge [lindex [[lindex [get_clocks $clock] 0] waveform] 0]
  set latest ""
  set earliest ""
  set count 0
  set unclocked 0
  foreach sink $sinks {
    lassign $sink pin port through macro
    if {$port ni $ports} {
      continue
    }
    set clocks [lmap found [get_property $pin clocks] {get_name $found}]
    if {$clock ni $clocks} {
      incr unclocked
      continue
    }
    set origin [get_property [sta::get_port_pin [get_ports $port]] arrival_max_rise]
    set latency [expr {[get_property $pin arrival_max_rise] - $edge - $origin}]
    if {$latest eq "" || $latency > [lindex $latest 0]} {
      set latest [list $latency [get_full_name $pin]]
    }
    if {$earliest eq "" || $latency < [lindex $earliest 0]} {
      set earliest [list $latency [get_full_name $pin]]
    }
    incr count
  }
  figure ${clock}_sinks $count
  if {$unclocked > 0} {
    missing ${clock}_insertion_ps "$unclocked sinks under [join $ports {, }] are not reached by $clock"
    return
  }
  if {$count == 0} {
    missing ${clock}_insertion_ps "no sink under [join $ports {, }]"
    return
  }
  set insertion [format %.1f [lindex $latest 0]]
  set skew [format %.1f [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
  puts "clock_report: $clock latest [lindex $latest 1], earliest [lindex $earliest 1]"
  figure ${clock}_insertion_ps $insertion
  figure ${clock}_min_latency_ps [format %.1f [lindex $earliest 0]]
  figure ${clock}_skew_ps $skew
  target ${clock}_insertion_ps $insertion <= $insertion_limit
  target ${clock}_skew_ps $skew <= $skew_limit
}

if {$mode eq "func"} {
  clock_spread link_clk {link_clk}
} else {
  # Case analysis on scan_en stops OpenSTA at every gate whose test enable
  # is held high, which would leave the gated trees out. The clock path
  # delay through a gate does not depend on SE, so the constant is lifted.
  unset_case_analysis [get_ports scan_en]
  clock_spread scan_clk {link_clk hclk}
}

# ============================================================================
# Gate depth, gated share and enables
# ============================================================================

if {$mode eq "func"} {

  # Buffer levels from the clock port to each gate
  set deepest 0
  foreach label [lsort [dict keys $gates]] {
    set inst [dict get $gates $label]
    lassign [trace_net [[$inst findITerm CLK] getNet]] port through buffers stop
    if {$stop ne "" || $port ne "link_clk" || [llength $through] > 0} {
      missing gate_levels_$label "the clock of [$inst getName] comes from [expr {$stop ne {} ? $stop : $port}] through [llength $through] gates"
      continue
    }
    figure gate_levels_$label $buffers
    target gate_levels_$label $buffers <= $level_limit
    set deepest [expr {max($deepest, $buffers)}]
  }
  figure gate_levels_max $deepest

  # Share of link_clk flops behind a regional gate
  set regional [lmap inst [dict values $gates] {$inst getName}]
  set flops 0
  set gated 0
  foreach sink $sinks {
    lassign $sink pin port through macro
    if {$port ne "link_clk" || $macro} {
      continue
    }
    incr flops
    foreach name $through {
      if {$name in $regional} {
        incr gated
        break
      }
    }
  }
  figure link_clk_flops $flops
  figure gated_flops $gated
  if {$flops == 0} {
    missing gated_flop_share_pct "no flop under link_clk"
  } else {
    set share [format %.1f [expr {100.0 * $gated / $flops}]]
    figure gated_flop_share_pct $share
    target gated_flop_share_pct $share >= $share_limit
  }

  # Setup slack of each gate enable against the gate's own propagated clock
  set worst ""
  foreach label [lsort [dict keys $gates]] {
    set inst [dict get $gates $label]
    set slack [get_property [get_pins [$inst getName]/ENA] slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
      missing gate_enable_slack_$label "the enable of [$inst getName] has no setup check"
      continue
    }
    set slack [format %.1f $slack]
    figure gate_enable_slack_ps_$label $slack
    target gate_enable_slack_ps_$label $slack >= $slack_limit
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst ne ""} {
    figure gate_enable_slack_ps_worst $worst
  }
}

finish
