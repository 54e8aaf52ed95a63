# pnt_partition pins: every port on the spine edge, clock tap at mid-height

source flow/pnt_partition/settings.tcl
source flow/scripts/views.tcl
read_db $build/macros.odb
set block [ord::get_db_block]

set height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set layer [[ord::get_db_tech] findLayer $pin_layer]
lassign [[$block findTrackGrid $layer] getGridPatternY 0] track_offset track_count track_pitch
set track_offset [ord::dbu_to_microns $track_offset]
set track_pitch [ord::dbu_to_microns $track_pitch]
set pin_width [ord::dbu_to_microns [$layer getWidth]]

# The lane band's stretch of the edge takes the samples, settings, reset,
# results and scan, inputs below outputs. The state access ports, used only
# between bursts, take the stretch beside the first column, where their
# registers stand in the port strip, and the clock tap stays at mid-height
# among them. Ports are grouped by prefix and keep their bus order within a
# group.
set stretches {
  lane_band {input {scan_ rst_ par_ smp_} output {res_ scan_}}
  column {input {sta_} output {sta_}}
}
set ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk_core"} continue
  dict lappend ports [get_property $port direction] $name
}
set placed 0
set ordered {}
dict for {stretch groups} $stretches {
  set names {}
  dict for {direction prefixes} $groups {
    foreach prefix $prefixes {
      lappend names {*}[lsort -dictionary [lsearch -all -inline -glob [dict get $ports $direction] $prefix*]]
    }
  }
  dict set ordered $stretch $names
  incr placed [llength $names]
}
if {$placed != [llength [dict get $ports input]] + [llength [dict get $ports output]]} {
  error "[expr {[llength [dict get $ports input]] + [llength [dict get $ports output]] - $placed}] ports outside the stretches' groups"
}

set clock_y [expr {$track_offset + round(($height / 2 - $track_offset) / $track_pitch) * $track_pitch}]
place_pin -pin_name clk_core -layer $pin_layer -location "[expr {$pin_length / 2}] $clock_y" \
  -pin_size "$pin_length $pin_width" -force_to_die_boundary

# Each stretch is filled evenly. The lane band's ends a halo below the
# SRAMs, and the column's runs from there to the die's top, less the clock
# pin and its clearance.
set sram_bottom $height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set sram_bottom [expr {min($sram_bottom, [ord::dbu_to_microns [[$inst getBBox] yMin]])}] }
}
set lane_top [expr {$sram_bottom - $macro_halo}]
if {$clock_y - $clock_clearance < $lane_top} { error "the clock pin stands inside the lane band's stretch of the edge" }
set spans [dict create lane_band [list [list 0.0 $lane_top]] \
  column [list [list $lane_top [expr {$clock_y - $clock_clearance}]] [list [expr {$clock_y + $clock_clearance}] $height]]]
dict for {stretch names} $ordered {
  set spans_here [dict get $spans $stretch]
  set length [tcl::mathop::+ {*}[lmap span $spans_here {expr {[lindex $span 1] - [lindex $span 0]}}]]
  set step [expr {$length / [llength $names]}]
  if {$step < $pin_min_tracks * $track_pitch} {
    error "[llength $names] pins do not fit the $stretch stretch's [format %.1f $length] um at $pin_min_tracks tracks a pin"
  }
  set index 0
  foreach name $names {
    # position along the stretch, skipping the clock pin's clearance
    set offset [expr {($index + 0.5) * $step}]
    foreach span $spans_here {
      lassign $span low high
      if {$offset <= $high - $low} break
      set offset [expr {$offset - ($high - $low)}]
    }
    set y [expr {$low + $offset}]
    set y [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $name -layer $pin_layer -location "[expr {$pin_length / 2}] $y" \
      -pin_size "$pin_length $pin_width" -force_to_die_boundary
    incr index
  }
}

# every port placed
set unplaced 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    puts "port [$bterm getName] has no pin"
    incr unplaced
  }
}
if {$unplaced} { error "$unplaced ports have no pin" }

write_db $build/pins.odb
