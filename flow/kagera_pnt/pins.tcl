# kagera_pnt pins: samples at the bottom, results at the top, register port and scan on the left

source flow/kagera_pnt/settings.tcl
set process SS
source flow/kagera_pnt/views.tcl
read_liberty $views/${partition_master}_[string tolower $process].lib
read_db $build/floorplan.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set die [$block getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
set centre [expr {$width / 2}]

# track origin and pitch of a layer, in um
proc tracks {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set origin [lindex $lines 0]
  set step [expr {[lindex $lines 1] - $origin}]
  return [list [ord::dbu_to_microns $origin] [ord::dbu_to_microns $step]]
}

# Pins along the bottom or top edge, from start in the direction given,
# alternating between M5 and M7 and each on the nearest track of its layer.
proc place_edge_pins {names start direction y} {
  global edge_pin_pitch pin_length
  set layers {M5 M7}
  set position $start
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    lassign [tracks $layer x] origin step
    set x [expr {$origin + round(($position - $origin) / $step) * $step}]
    set wire [ord::dbu_to_microns [[[[ord::get_db] getTech] findLayer $layer] getWidth]]
    place_pin -pin_name $name -layer $layer -location "$x $y" -pin_size "$wire $pin_length" \
      -force_to_die_boundary
    set position [expr {$position + $direction * $edge_pin_pitch}]
    incr index
  }
}

# bits of a bus from first to last, either way
proc bus {name first last} {
  set step [expr {$last >= $first ? 1 : -1}]
  set bits {}
  for {set bit $first} {$bit != $last + $step} {incr bit $step} { lappend bits "$name\[$bit\]" }
  return $bits
}

# Bottom edge: the clock at the centre, the samples on either side in lane
# order, and the frame signals beside the clock.
set in_half [expr {[llength [get_ports {in_data[*]}]] / 2}]
place_edge_pins {clk_core} $centre 1 0
place_edge_pins [bus in_data [expr {$in_half - 1}] 0] [expr {$centre - $clock_gap}] -1 0
place_edge_pins [concat rst_core_n in_valid [bus in_cell 0 3] in_dark [bus in_data $in_half [expr {2 * $in_half - 1}]]] \
  [expr {$centre + $clock_gap}] 1 0

# top edge: results in lane order
set out_half [expr {[llength [get_ports {out_data[*]}]] / 2}]
place_edge_pins {out_valid} $centre 1 $height
place_edge_pins [bus out_data [expr {$out_half - 1}] 0] [expr {$centre - $clock_gap}] -1 $height
place_edge_pins [bus out_data $out_half [expr {2 * $out_half - 1}]] [expr {$centre + $clock_gap}] 1 $height

# The left edge is taken by partitions above the bottom band and below the
# top band, and their obstructions reach M5, so the left pins sit in the
# bands on M4, where their buffers can stand beside them. The chains of the
# lower two rows of partitions, the register port and the top's own chains
# are in the bottom band, those of the upper two rows in the top band.
proc chains {rows} {
  global left_column right_column
  set names {}
  foreach row $rows {
    foreach index [list [lindex $left_column $row] [lindex $right_column $row]] {
      lappend names {*}[bus scan_in [expr {2 * $index}] [expr {2 * $index + 1}]]
      lappend names {*}[bus scan_out [expr {2 * $index}] [expr {2 * $index + 1}]]
    }
  }
  return $names
}
set bottom_pins [concat clk_cfg rst_cfg_n cfg_req cfg_we [bus cfg_addr 0 15] [bus cfg_wdata 0 31] \
  cfg_ack [bus cfg_rdata 0 31] scan_en [bus scan_in 16 17] [bus scan_out 16 17] [chains {0 1}]]
set top_pins [chains {2 3}]

lassign [tracks M4 y] origin step
set wire [ord::dbu_to_microns [[$tech findLayer M4] getWidth]]
foreach {names position direction} [list \
  $bottom_pins [expr {$edge_margin + $side_pin_pitch}] 1 \
  $top_pins [expr {$height - $edge_margin - $side_pin_pitch}] -1] {
  foreach name $names {
    set y [expr {$origin + round(($position - $origin) / $step) * $step}]
    place_pin -pin_name $name -layer M4 -location "0 $y" -pin_size "$pin_length $wire" \
      -force_to_die_boundary
    set position [expr {$position + $direction * $side_pin_pitch}]
  }
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { lappend unplaced [$bterm getName] }
}
if {[llength $unplaced]} {
  error "[llength $unplaced] ports without a pin, such as [lindex $unplaced 0]"
}

write_db $build/pins.odb
