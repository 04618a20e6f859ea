# ============================================================================
# floorplan.tcl
# Die, macros, pins, keep-out, grid and clock trunk
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(TLPCHK_ROOT)/flow/tlpchk/setup.tcl


# ============================================================================
# Helpers
# ============================================================================

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc bus_bits {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

proc find_macro {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 902 "[llength $found] instances of $master_name match $pattern, expected one"
  }
  return [lindex $found 0]
}

proc macro_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height {inst} {
  return [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc fix_macro {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
  utl::report [format "Macro %s at (%.3f, %.3f) %s" [$inst getName] $x $y $orient]
}

# Every macro pin is a 0.036 um stub on M4 at the west edge, so a V4 can
# only land where an M5 track crosses it. With a track 0.006 um inside the
# edge, as at the first slice and the log header in runs flow_pass_2 and
# flow_pass_4, the detailed router found no path to some pins (DRT-0255).
# Each macro therefore moves east to the next site where an M5 track runs
# through the middle of its pins.
proc pin_track_up {inst x} {
  global site_width
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
  lassign [$grid getGridPatternX 0] origin count step
  set pin_box ""
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      break
    }
  }
  set centre [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set site [um $site_width]
  set left [expr {round([um $x] / double($site)) * $site}]
  if {$left < [um $x]} {
    incr left $site
  }
  for {set tries 0} {$tries < 64} {incr tries} {
    if {($left + $centre - $origin) % $step == 0} {
      return [expr {$left / double($dbu)}]
    }
    incr left $site
  }
  utl::error FLW 908 "no site near [format %.3f $x] um puts an M5 track through the pins of [$inst getName]"
}

# The stubs are also one M4 wire wide, and the macro's M4 obstruction
# surrounds them, so a wire reaches a stub only on a track through its middle.
# At the rows of the first floorplans every stub stood 0.006 um off the M4
# tracks. Each macro therefore takes the nearest row, up or down as given,
# that puts an M4 track through the middle of its pins.
proc pin_track_row {inst y step} {
  global row_height
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
  lassign [$grid getGridPatternY 0] origin count pitch
  set pin_box ""
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      break
    }
  }
  set centre [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set row [um $row_height]
  set bottom [expr {round([um $y] / double($row)) * $row}]
  for {set tries 0} {$tries < 64} {incr tries} {
    if {($bottom + $centre - $origin) % $pitch == 0} {
      return [expr {$bottom / double([$block getDbUnitsPerMicron])}]
    }
    incr bottom [expr {$step * $row}]
  }
  utl::error FLW 909 "no row near [format %.3f $y] um puts an M4 track through the pins of [$inst getName]"
}

# Rows that reach into the keep-out end at its west edge.
proc cut_rows_east_of {x y} {
  set block [ord::get_db_block]
  set index 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= [um $y] || [$box xMax] <= [um $x]} {
      continue
    }
    set site [$row getSite]
    lassign [$row getOrigin] origin_x origin_y
    set sites [expr {([um $x] - $origin_x) / [$site getWidth]}]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    if {$sites > 0} {
      odb::dbRow_create $block "ROW_KEEPOUT_$index" $site $origin_x $origin_y $orient $direction $sites $spacing
    }
    incr index
  }
}

# One pin on the die edge, centred on the nearest track of its layer
proc place_edge_pin {name side layer_name position} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set layer [$tech findLayer $layer_name]
  set width [expr {[$layer getWidth] / double($dbu)}]
  set grid [$block findTrackGrid $layer]
  set die [$block getDieArea]
  set length $::pin_length
  if {$side in {west east}} {
    set position [nearest_track [$grid getGridY] [um $position]]
    set x [expr {$side eq "west" ? $length / 2 : [$die xMax] / double($dbu) - $length / 2}]
    set location [list $x $position]
    set size [list $length $width]
  } else {
    set position [nearest_track [$grid getGridX] [um $position]]
    set location [list $position [expr {[$die yMax] / double($dbu) - $length / 2}]]
    set size [list $width $length]
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
}

proc nearest_track {tracks value} {
  set index [lsearch -integer -sorted -bisect $tracks $value]
  set best [lindex $tracks [expr {max($index, 0)}]]
  set next [lindex $tracks [expr {$index + 1}]]
  if {$next ne "" && abs($next - $value) < abs($best - $value)} {
    set best $next
  }
  return [expr {$best / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc find_gates {label} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [string match "*u_gate_$label*" [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Regional gate name: front, set0, set1, egress, log, or lane<k> for the
# gate in lane k, whether k comes from the instance or its generate block.
# The database escapes the brackets of a generate index.
proc gate_label {gate} {
  set name [$gate getName]
  regexp {u_gate_([a-z]+[0-9]*)} $name -> label
  if {$label eq "lane"} {
    regexp {\[([0-9]+)\\?\][^\[]*u_gate_lane} $name -> index
    set label lane$index
  }
  return $label
}

# Sink pins of a net, the driver and ports left out
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm getIoType] eq "INPUT"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc insert_clock_buffer {name master_name input_net loads output_name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  $inst setDoNotTouch 1
  utl::report "Clock buffer $name drives [llength $loads] pins"
  return $inst
}

proc placed_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Fixed on the first free sites east of x, in the nearest row to y that
# reaches x
proc place_fixed {inst x y} {
  global occupied
  set block [ord::get_db_block]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set want_y [um $y]
  set chosen {}
  set distance inf
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um $x] >= [$box xMin] && [um $x] + $width <= [$box xMax]} {
      set row_distance [expr {abs(([$box yMin] + [$box yMax]) / 2 - $want_y)}]
      if {$row_distance < $distance} {
        set chosen $row
        set distance $row_distance
      }
    }
  }
  if {$chosen eq ""} {
    utl::error FLW 903 "no row under [$inst getName] at ($x, $y)"
  }
  set box [$chosen getBBox]
  set site_width [[$chosen getSite] getWidth]
  set left [expr {[$box xMin] + (([um $x] - [$box xMin]) / $site_width) * $site_width}]
  set bottom [$box yMin]
  while {$left + $width <= [$box xMax]} {
    set clear 1
    foreach other $occupied {
      lassign $other other_x0 other_y0 other_x1 other_y1
      if {$left < $other_x1 && $left + $width > $other_x0 && $bottom < $other_y1 && $bottom + $height > $other_y0} {
        set clear 0
        set left [expr {$left + $site_width}]
        break
      }
    }
    if {$clear} {
      $inst setOrient [$chosen getOrient]
      $inst setLocation $left $bottom
      $inst setPlacementStatus FIRM
      lappend occupied [list $left $bottom [expr {$left + $width}] [expr {$bottom + $height}]]
      return
    }
  }
  utl::error FLW 904 "no free site for [$inst getName] near ($x, $y)"
}

# Pins spread evenly from low to high, the layers taken in turn
proc spread_edge_pins {names side layers low high} {
  set count [llength $names]
  set step [expr {($high - $low) / double(max($count, 1))}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    place_edge_pin $name $side $layer [expr {$low + ($index + 0.5) * $step}]
    incr index
  }
}

# ============================================================================
# Design
# ============================================================================

set_thread_count $::env(NUM_CORES)

# The constraints are read from their source rather than from synthesis, so
# that a constraint change sends the flow back to the floorplan only.
file copy -force $::env(SDC_FILE) $::env(RESULTS_DIR)/2_0_floorplan.sdc
load_design 1_synth.odb 2_0_floorplan.sdc

# ============================================================================
# Scan flops
# ============================================================================

# The swap comes first, so that the outline is sized on the scan flops that
# will be placed.
source $::env(TLPCHK_ROOT)/flow/tlpchk/scan.tcl
scan_swap
scan_enable_root

# Constraints on the scan flops' SE pins find them only after the swap
read_sdc $::env(RESULTS_DIR)/2_0_floorplan.sdc

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite $::env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $::env(PLACE_SITE)]
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# ============================================================================
# Outline
# ============================================================================

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Solve (aspect * h - 2m)(h - 2m) = core area for the die height h, then round
# the core up to whole rows and sites.
set core_target [expr {($cell_area + $macro_area) / $core_utilization}]
set m $core_margin
set a $die_aspect
set die_height [expr {(2*$m*($a + 1) + sqrt(4*$m*$m*($a + 1)**2 - 4*$a*(4*$m*$m - $core_target))) / (2*$a)}]
set core_height [expr {ceil(($die_height - 2*$m) / $row_height) * $row_height}]
set core_width  [expr {ceil(($a * $die_height - 2*$m) / $site_width) * $site_width}]
set die_width   [expr {$core_width + 2*$m}]
set die_height  [expr {$core_height + 2*$m}]

utl::report [format "Outline: cells %.0f um2, macros %.0f um2, die %.3f x %.3f um, core %.3f x %.3f um, start utilization %.1f%%" \
  $cell_area $macro_area $die_width $die_height $core_width $core_height \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

if {!$::env(SKIP_REPAIR_TIE_FANOUT)} {
  foreach {variable} {TIELO_CELL_AND_PORT TIEHI_CELL_AND_PORT} {
    lassign $::env($variable) tie_cell tie_port
    set tie_lib [get_name [get_property [lindex [get_lib_cell $tie_cell] 0] library]]
    repair_tie_fanout -separation $::env(TIE_SEPARATION) $tie_lib/$tie_cell/$tie_port
  }
}

# ============================================================================
# Macros
# ============================================================================

# Each hold-buffer column is an 18 um channel and then a slice: set 0 at the
# bottom and set 1 above it, in R0 so that the pins on the west edge face the
# channel. The block stands in the south-east and ends the egress strip west
# of the core's east edge, so the beat buses from the front in the west pass
# the columns once, and egress lies east and north of the block.
set core_x0 $m
set core_y0 $m
set core_x1 [expr {$m + $core_width}]
set core_y1 [expr {$m + $core_height}]

# Channel west edge and macro x of each column, from the block's west edge
proc column_places {west} {
  global buffer_master channel_width
  set places {}
  set column_x $west
  foreach slice {0 1 2 3} {
    set inst [find_macro $buffer_master "*set0*slice${slice}*"]
    set x [pin_track_up $inst [expr {$column_x + $channel_width}]]
    lappend places $column_x $x
    set column_x [expr {$x + [macro_width $inst]}]
  }
  return $places
}

# The pin track steps push each column east, so the west edge moves back
# until the last column ends on or before the strip.
set buffer_width [macro_width [find_macro $buffer_master "*set0*slice0*"]]
set block_limit  [expr {$core_x1 - $egress_strip}]
set block_west   [snap_down [expr {$block_limit - 4 * ($channel_width + $buffer_width)}] $site_width]
while {1} {
  set channels [column_places $block_west]
  set block_east [expr {[lindex $channels end] + $buffer_width}]
  if {$block_east <= $block_limit + 1e-6} {
    break
  }
  set block_west [expr {$block_west - max($site_width, [snap_up [expr {$block_east - $block_limit}] $site_width])}]
}
if {$block_west < $core_x0 + $macro_halo} {
  utl::error FLW 905 [format "the hold-buffer block starts at %.1f um, west of the core at %.1f um" $block_west $core_x0]
}

set block_top $core_y0
foreach {column_x x} $channels slice {0 1 2 3} {
  set y $core_y0
  foreach set_name {set0 set1} {
    set inst [find_macro $buffer_master "*${set_name}*slice${slice}*"]
    set y [pin_track_row $inst $y 1]
    fix_macro $inst $x $y R0
    set y [snap_up [expr {$y + [macro_height $inst]}] $row_height]
    set block_top [expr {max($block_top, $y)}]
  }
}
utl::report [format "Hold-buffer block: x %.3f to %.3f um, y %.3f to %.3f um, egress strip %.3f um" \
  $block_west $block_east $core_y0 $block_top [expr {$core_x1 - $block_east}]]

# The channels hold the macro pins and their buffers only. Logic placed there
# drives its buses east across the macros, where M6 is the only east-west
# layer, and the first global route overflowed over every column. The soft
# blockages keep global placement out and let repair buffers in.
foreach {x0 x1} $channels {
  set channel [odb::dbBlockage_create $block [um [expr {$x0 + $macro_halo}]] [um $core_y0] [um [expr {$x1 - $macro_halo}]] [um $block_top]]
  $channel setSoft
}

# The egress strip east of the block carries no blockage. A blockage would
# keep egress out as well, and a placement region takes its cells by
# instance, while flat synthesis leaves the unit's name on its flops and
# clock gates only. The strip is left to the pull of the egress pins.

# Every macro has its pins on its west edge, one on each M4 track, so each
# pin leaves west on its own track. A strap pair of M5 less than a micron from
# that edge, with its M2 to M5 via stacks on every rail, left some pins no way
# out, and the detailed router stopped (DRT-0255 on the first slice and the
# log header in run flow_pass_2). The M5 pitch is therefore a tenth of the
# column pitch, and its offset puts every pin edge the same gap east of a
# pair.
set unit         [$block getDbUnitsPerMicron]
set pair_width   [expr {2 * 0.12 + 0.072}]
set first_edge   [expr {[lindex [[find_macro $buffer_master "*set0*slice0*"] getLocation] 0] / double($unit)}]
set column_pitch [expr {[lindex [[find_macro $buffer_master "*set0*slice1*"] getLocation] 0] / double($unit) - $first_edge}]
set strap_pitch  [expr {round(1000 * $column_pitch / 10.0) / 1000.0}]
set strap_offset [expr {round(1000 * fmod($first_edge - $core_x0 - $pin_strap_gap - $pair_width + 0.06, $strap_pitch)) / 1000.0}]
if {$strap_offset < 0} {
  set strap_offset [expr {$strap_offset + $strap_pitch}]
}

# Gap from the pin edge at x back to the end of the pair west of it
proc strap_gap {x} {
  global core_x0 strap_offset strap_pitch pair_width
  set west [expr {$core_x0 + $strap_offset - 0.06}]
  return [expr {fmod($x - $west + 100 * $strap_pitch, $strap_pitch) - $pair_width}]
}

# First site at or east of x with an M5 track through the pins and the pin
# edge at the strap gap. A step of eight sites keeps the M5 track.
proc strap_site {inst x} {
  global pin_strap_gap site_width
  set x [pin_track_up $inst $x]
  for {set tries 0} {abs([strap_gap $x] - $pin_strap_gap) > 0.5} {incr tries} {
    if {$tries > 32} {
      utl::error FLW 906 "no site near [format %.3f $x] um puts [$inst getName] at the strap gap"
    }
    set x [expr {$x + 8 * $site_width}]
  }
  return $x
}

# The log macros stand in the north-west corner, top to the core's top, so
# that the corridor above the hold-buffer block, which every beat bus
# crosses, keeps M2 and M4. The west edge below them carries little else
# (about 3,900 nets at x = 30 um against 13,272 tracks). Each macro has its
# own channel west of it for its pins.
set header   [find_macro $header_master "*log*header*"]
set header_x [strap_site $header [expr {$core_x0 + $log_channel}]]
set header_y [pin_track_row $header [snap_down [expr {$core_y1 - [macro_height $header]}] $row_height] -1]
fix_macro $header $header_x $header_y R0

set info   [find_macro $info_master "*log*info*"]
set info_x [strap_site $info [expr {$header_x + [macro_width $header] + $info_gap}]]
set info_y [pin_track_row $info [snap_down [expr {$core_y1 - [macro_height $info]}] $row_height] -1]
fix_macro $info $info_x $info_y R0
set log_east [expr {$info_x + [macro_width $info]}]
if {$log_east + $macro_halo > $block_west} {
  utl::error FLW 912 [format "the log information macro ends at %.1f um, over the hold-buffer block from %.1f um" $log_east $block_west]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set gap [strap_gap [expr {[lindex [$inst getLocation] 0] / double($unit)}]]
    if {abs($gap - $pin_strap_gap) > 0.5} {
      utl::error FLW 907 [format "%s has its pins %.3f um from an M5 strap pair" [$inst getName] $gap]
    }
  }
}
utl::report [format "M5 straps: pitch %.3f um, offset %.3f um, pins %.1f um east of a pair" $strap_pitch $strap_offset $pin_strap_gap]

source $::env(TLPCHK_ROOT)/flow/tlpchk/pin_tracks.tcl
check_pin_tracks

# ============================================================================
# Keep-out
# ============================================================================

# Nothing is placed in the keep-out and nothing is routed there below M5. The
# rows are cut as well, so that no tap, rail or via lands inside it.
set keepout_x0 [expr {$die_width - $keepout_size}]
set keepout_y0 [expr {$die_height - $keepout_size}]
set keepout [list [um $keepout_x0] [um $keepout_y0] [um $die_width] [um $die_height]]

odb::dbBlockage_create $block {*}$keepout
foreach layer_name $keepout_layers {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$keepout
}
cut_rows_east_of $keepout_x0 $keepout_y0

# ============================================================================
# Routing layers
# ============================================================================

# The database keeps these for the placer's congestion estimate and for
# global routing. Clock nets stay off M2 and M3, where the cell pins crowd.
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# ============================================================================
# Taps
# ============================================================================

source $::env(TAPCELL_TCL)

# ============================================================================
# Pins
# ============================================================================

set pin_low  $pin_edge_margin
set centre   [expr {$die_height / 2}]

# Clock and reset at the centre of the west edge
place_edge_pin link_clk   west M4 $centre
place_edge_pin link_rst_n west M4 [expr {$centre - 0.48}]
place_edge_pin in_valid      west M4 [expr {$centre + 0.48}]
place_edge_pin in_flit_start west M4 [expr {$centre + 0.96}]

# Ingress, each mask bit after its byte
set ingress {}
for {set byte 0} {$byte < 128} {incr byte} {
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend ingress "in_data\[[expr {8*$byte + $bit}]\]"
  }
  lappend ingress "in_tlp_mask\[$byte\]"
}

# The ingress pins stay below the log header, whose M4 obstruction would
# close their tracks. They are shared between the spans south and north of
# the clock pins by length, so both spans have the same pitch.
set ingress_high [expr {$header_y - $ingress_margin}]
set south_span   [expr {$centre - 1.5 - $pin_low}]
set north_span   [expr {$ingress_high - $centre - 1.5}]
if {$north_span <= 0} {
  utl::error FLW 914 [format "the log header starts at y %.3f um, which leaves no ingress span above the clock pins at %.3f um" $header_y $centre]
}
set ingress_count [llength $ingress]
set south_count   [expr {round($ingress_count * $south_span / ($south_span + $north_span))}]
set north_count   [expr {$ingress_count - $south_count}]
set ingress_step  [expr {($south_span + $north_span) / $ingress_count}]
foreach {span count} [list $south_span $south_count $north_span $north_count] {
  if {$count > 0} {
    set ingress_step [expr {min($ingress_step, $span / $count)}]
  }
}

# With the two layers taken in turn, pins on one layer are two steps apart,
# and two steps must reach a track of the wider pitch.
set ingress_pitch 0.0
foreach layer_name {M4 M6} {
  lassign [[$block findTrackGrid [$tech findLayer $layer_name]] getGridPatternY 0] origin tracks pitch
  set ingress_pitch [expr {max($ingress_pitch, $pitch / double($dbu))}]
}
if {2 * $ingress_step < $ingress_pitch} {
  utl::error FLW 915 [format "%d ingress pins do not fit on the west edge from %.3f to %.3f um below the log header, %.3f um apart where M4 and M6 need %.3f um" \
    $ingress_count $pin_low $ingress_high $ingress_step [expr {$ingress_pitch / 2}]]
}
spread_edge_pins [lrange $ingress 0 [expr {$south_count - 1}]] west {M4 M6} $pin_low [expr {$centre - 1.5}]
spread_edge_pins [lrange $ingress $south_count end] west {M4 M6} [expr {$centre + 1.5}] $ingress_high
utl::report [format "Ingress: %d pins from y %.3f to %.3f um, %.3f um under the log header, %d south of the clock pins" \
  $ingress_count $pin_low $ingress_high $ingress_margin $south_count]

# Egress below the keep-out, one DW and its marks together
set egress {}
for {set dw 0} {$dw < 32} {incr dw} {
  for {set bit 0} {$bit < 32} {incr bit} {
    lappend egress "eg_data\[[expr {32*$dw + $bit}]\]"
  }
  foreach mark {eg_dw_valid eg_sop eg_eop eg_drop} {
    lappend egress "$mark\[$dw\]"
  }
}
lappend egress eg_valid eg_ready
spread_edge_pins $egress east {M4 M6} $pin_low [expr {$keepout_y0 - $pin_edge_margin}]

# North edge: scan at the west end, AHB, then error reports
set scan_pins [concat scan_en [bus_bits scan_in 16] [bus_bits scan_out 16]]
spread_edge_pins $scan_pins north {M5 M7} {*}$scan_pin_span

set ahb_pins [list hclk hresetn ahb_hsel ahb_hwrite ahb_hmastlock ahb_hready ahb_hreadyout ahb_hresp]
foreach {bus width} {ahb_htrans 2 ahb_hsize 3 ahb_hburst 3 ahb_hprot 4 ahb_haddr 32 ahb_hwdata 32 ahb_hrdata 32} {
  lappend ahb_pins {*}[bus_bits $bus $width]
}
spread_edge_pins $ahb_pins north {M5 M7} {*}$ahb_pin_span

set error_pins [concat err_valid err_lost [bus_bits err_code 5] [bus_bits err_lane 3] [bus_bits err_index 8]]
spread_edge_pins $error_pins north {M5 M7} {*}$error_pin_span

set unplaced [llength [lsearch -all -inline -not [lmap bterm [$block getBTerms] {
  expr {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE" ? "x" : "placed"}
}] placed]]
if {$unplaced > 0} {
  utl::error FLW 901 "$unplaced pins have no place in the floorplan"
}

# ============================================================================
# Power grid
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.192 -pitch 10.8 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 array breaks the via spacing rule, so the cuts are
# spread out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name sram -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# ============================================================================
# Clock trunk
# ============================================================================

# Gate sites follow the regions. The front takes the west third at mid
# height, the lanes stand in two rows above the west half of the block, set 0
# and set 1 over the middle of the block, egress east above the block and
# below the keep-out, and the log gate east of the information macro, clear
# of both log channels.
set upper [expr {$core_y1 - $block_top}]
set buffer_centre [expr {($block_west + $block_east) / 2}]
set lane_count [llength [find_gates lane*]]
set lane_columns [expr {($lane_count + 1) / 2}]
set lane_span [expr {$buffer_centre - $block_west}]

set sites [dict create]
dict set sites front   [list [expr {$die_width / 6}] $centre]
dict set sites set0    [list [expr {$buffer_centre - 8}] [expr {$block_top + $macro_halo + 3}]]
dict set sites set1    [list [expr {$buffer_centre + 8}] [expr {$block_top + $macro_halo + 3}]]
dict set sites egress  [list [expr {$block_east - 10}] [expr {$block_top + 0.45 * ($keepout_y0 - $block_top)}]]
dict set sites log     [list [expr {$log_east + $macro_halo + 2}] [expr {$info_y + 0.5 * [macro_height $info]}]]
dict set sites ungated [list [expr {0.50 * $die_width}] $centre]
for {set lane 0} {$lane < $lane_count} {incr lane} {
  set column [expr {$lane % $lane_columns}]
  set row [expr {$lane / $lane_columns}]
  set x [expr {$block_west + $lane_span * ($column + 0.5) / $lane_columns}]
  dict set sites lane$lane [list $x [expr {$block_top + (0.25 + 0.40 * $row) * $upper}]]
}

# The root stands beside the link_clk pin. Its output is the spine, which
# runs to the centre of the core and splits into arms along the top of the
# hold-buffer block. Each gate gets its own tap on the spine, and one more tap
# feeds the ungated flops, so every gate is exactly two buffers from the pin.
set arm_y [expr {$block_top + $macro_halo + 0.5}]
set occupied [placed_boxes]
set link_net [[$block findBTerm link_clk] getNet]
set root [insert_clock_buffer clk_root $root_buffer $link_net [clock_loads $link_net] clk_spine]
place_fixed $root [expr {$core_x0 + 3}] $centre
set spine [[$root findITerm Y] getNet]

foreach gate [find_gates *] {
  set label [gate_label $gate]
  lassign [dict get $sites $label] x y
  place_fixed $gate $x $y
  set tap_y [expr {$y + max(-20.0, min(20.0, $arm_y - $y))}]
  set tap [insert_clock_buffer clk_tap_$label $tap_buffer $spine [list [$gate findITerm CLK]] clk_gate_$label]
  place_fixed $tap $x $tap_y
  [[$tap findITerm Y] getNet] setDoNotTouch 1
}

# Everything else on the spine is ungated. Its net stays free for the tree.
set ungated_loads {}
foreach iterm [clock_loads $spine] {
  if {![string match clk_tap_* [[$iterm getInst] getName]]} {
    lappend ungated_loads $iterm
  }
}
set ungated [insert_clock_buffer clk_tap_ungated $tap_buffer $spine $ungated_loads clk_ungated]
lassign [dict get $sites ungated] x y
place_fixed $ungated $x $y
$spine setDoNotTouch 1

create_ndr -name clock_trunk -width [list M6 $trunk_width M7 $trunk_width] -spacing [list M6 $trunk_spacing M7 $trunk_spacing]
assign_ndr -ndr clock_trunk -net [$spine getName]

# ============================================================================
# Results
# ============================================================================

report_design_area

# scan_en stays free from here on, so that the resize step repairs the nets
# of its tree. Held at 0 through placement, they were never repaired, and
# after the clock trees the tree took 1,034 ps at SS. Global placement is
# driven by wire length alone, so its bare net before the tree weighs
# nothing.
write_db  $::env(RESULTS_DIR)/2_floorplan.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/2_floorplan.sdc
