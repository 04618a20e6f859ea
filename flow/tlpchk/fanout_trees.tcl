# ============================================================================
# fanout_trees.tcl
# Balanced rebuild of deep synthesis fan-out trees
# ============================================================================

# The mapper buffers a high fan-out net as a chain of subtrees, each buffer
# driving nine loads and the next buffer, and puts the loads it thinks
# critical nearest the root. Its delay model has no wire, so after placement
# the deepest loads of wide selects lie on the worst paths, up to twelve
# buffers from the driver. Each tree deeper than one level above the
# balanced depth is rebuilt with the same buffer master and the same loads,
# ten to a buffer, in the mapper's order.

read_db $::env(RESULTS_DIR)/2_floorplan.odb

set fanout 10
set block  [ord::get_db_block]
set serial 0

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUFx*_ASAP7* $master] && ![$inst isFixed] && ![$inst isDoNotTouch]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Loads with their depth, buffers, and ports below a net
proc collect {net depth} {
  upvar leaves leaves buffers buffers ports ports deepest deepest
  if {$depth > $deepest} {
    set deepest $depth
  }
  incr ports [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
      lappend buffers $inst
      collect [output_net $inst] [expr {$depth + 1}]
    } else {
      lappend leaves [list $depth $iterm]
    }
  }
}

# ----------------------------------------------------------------------------
# Tree roots
# ----------------------------------------------------------------------------

# A root is a signal net driven by a cell that is not a buffer. Nets driven
# by ports, clock nets and trees that reach a port are left alone.
set roots {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [is_buffer $driver]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      lappend roots $net
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Rebuild
# ----------------------------------------------------------------------------

set rebuilt 0
set removed 0
set added   0
foreach net $roots {
  set leaves  {}
  set buffers {}
  set ports   0
  set deepest 0
  collect $net 0
  if {$ports > 0} {
    continue
  }

  set levels 0
  while {pow($fanout, $levels + 1) < [llength $leaves]} {
    incr levels
  }
  if {$deepest <= $levels + 1} {
    continue
  }

  # Most used master of the old tree
  set uses [dict create]
  foreach inst $buffers {
    dict incr uses [[$inst getMaster] getName]
  }
  set master [[ord::get_db] findMaster [lindex [lsort -stride 2 -index 1 -integer -decreasing $uses] 0]]

  # Old tree out, loads ordered by their old depth
  set leaves [lsort -index 0 -integer $leaves]
  foreach leaf $leaves {
    [lindex $leaf 1] disconnect
  }
  set old_nets {}
  foreach inst $buffers {
    lappend old_nets [output_net $inst]
  }
  foreach inst $buffers {
    odb::dbInst_destroy $inst
    incr removed
  }
  foreach old $old_nets {
    if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
      odb::dbNet_destroy $old
    }
  }

  # New tree, built from the loads up
  set pins {}
  foreach leaf $leaves {
    lappend pins [lindex $leaf 1]
  }
  while {[llength $pins] > $fanout} {
    set drivers {}
    for {set first 0} {$first < [llength $pins]} {incr first $fanout} {
      incr serial
      set inst  [odb::dbInst_create $block $master fanout_tree_$serial]
      set child [odb::dbNet_create $block fanout_tree_net_$serial]
      [$inst findITerm Y] connect $child
      foreach pin [lrange $pins $first [expr {$first + $fanout - 1}]] {
        $pin connect $child
      }
      lappend drivers [$inst findITerm A]
      incr added
    }
    set pins $drivers
  }
  foreach pin $pins {
    $pin connect $net
  }
  incr rebuilt
}

utl::report "Fanout trees: $rebuilt rebuilt, $removed buffers removed, $added added"

write_db $::env(RESULTS_DIR)/2_floorplan.odb
