# ============================================================================
# check.tcl
# Constraint and supply checks on the placed database
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb

# The self-test damages the database and reads a faulty SDC, so that every
# check below is seen to fail.
if {[info exists ::env(CHECK_DAMAGE)]} {
  source $::env(CHECK_DAMAGE)
}

set failures 0
proc fail {message} {
  global failures
  utl::report "FAIL $message"
  incr failures
}

# ============================================================================
# Names that match nothing
# ============================================================================

# Every pattern in an object query is looked up on its own, because OpenSTA
# only warns when one of several patterns matches nothing.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::checked_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set patterns [lindex $args end]
    set options [lrange $args 0 end-1]
    if {![string match -* $patterns] && [lsearch -glob $options -of_objects] < 0} {
      foreach pattern $patterns {
        if {[llength [::checked_COMMAND {*}$options -quiet $pattern]] == 0} {
          fail "sdc: COMMAND $pattern matches nothing"
        }
      }
    }
    return [::checked_COMMAND {*}$args]
  }]
}

set sdc $::env(TLPCHK_ROOT)/constraints/$::env(CHECK_MODE).sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
utl::report "Reading $sdc"
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ============================================================================
# Unconstrained endpoints
# ============================================================================

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops
set findings [string trim [sta::redirect_string_end]]
if {$findings ne ""} {
  utl::report $findings
}

# In shift, OpenSTA passes no edge through a gate whose test enable is held
# high, so the gated flops read as unclocked there. Shift is judged by name
# matching only, and sign-off times those flops.
if {$::env(CHECK_MODE) ne "shift"} {
  if {[regexp {unconstrained endpoints} $findings]} {
    fail "constrained: unconstrained endpoints in $::env(CHECK_MODE)"
  }
  if {[regexp {no clock} $findings]} {
    fail "constrained: unclocked registers in $::env(CHECK_MODE)"
  }
}

# ============================================================================
# Macros and supplies
# ============================================================================

# The layout is the same in every mode, so it is checked with func only.
if {$::env(CHECK_MODE) eq "func"} {

  # Macros
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? $inst : [continue]}}]
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {![$macro isFixed]} {
      fail "macro: $name is [$macro getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro: $name is not inside the core"
    }
    lassign [$macro getLocation] x y
    if {$x % $grid || $y % $grid} {
      fail "macro: $name is off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $macro && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        fail "macro: $name overlaps [$other getName]"
      }
    }
  }
  utl::report "Checked [llength $macros] macros"

  # Supplies
  set floating 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr floating
      }
    }
  }
  if {$floating > 0} {
    fail "supply: $floating supply pins on no net"
  }

  # Cells from global placement are off the rows, and a few reach a micron
  # into the blockages. They are legalized in this run only, for the grid
  # check here and for the floorplan check, which reads the copy written
  # beside the stage's database.
  if {[string match *gp* $::env(CHECK_STAGE)]} {
    detailed_placement
    write_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE)_legal.odb
  }
  if {[catch {check_placement -verbose} violations] || $violations > 0} {
    fail "placement: check_placement found $violations"
  }
  foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name} message]} {
      fail "supply: $net_name grid check stopped: $message"
    }
  }
}

if {$failures > 0} {
  utl::error FLW 920 "$failures checks failed in mode $::env(CHECK_MODE)"
}
utl::report "All constraint and supply checks passed in mode $::env(CHECK_MODE)"
