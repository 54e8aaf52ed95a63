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

# The signal pins fill the bottom of the edge, inputs below outputs, up to
# some way past the lane band's top: the strip beside the first column is a
# dead end whose vertical tracks carry each pin above the band down to it.
# With the state access pins spread over the whole column's height, the
# strip's tracks overflowed and the global router laid its nets across the
# first SRAM (run record "Partition floorplan with a fence per pipe"). The
# clock tap stays at mid-height. Ports are grouped by prefix and keep their
# bus order within a group.
set groups {input {scan_ rst_ par_ smp_ sta_} output {res_ sta_ scan_}}
set ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk_core"} continue
  dict lappend ports [get_property $port direction] $name
}
dict for {direction prefixes} $groups {
  set ordered {}
  foreach prefix $prefixes {
    lappend ordered {*}[lsort -dictionary [lsearch -all -inline -glob [dict get $ports $direction] $prefix*]]
  }
  if {[llength $ordered] != [llength [dict get $ports $direction]]} {
    error "$direction ports outside the groups $prefixes"
  }
  dict set ports $direction $ordered
}

set clock_y [expr {$track_offset + round(($height / 2 - $track_offset) / $track_pitch) * $track_pitch}]
place_pin -pin_name clk_core -layer $pin_layer -location "[expr {$pin_length / 2}] $clock_y" \
  -pin_size "$pin_length $pin_width" -force_to_die_boundary

set sram_bottom $height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set sram_bottom [expr {min($sram_bottom, [ord::dbu_to_microns [[$inst getBBox] yMin]])}] }
}
set stretch_top [expr {$sram_bottom + $pin_rise}]
if {$clock_y - $clock_clearance < $stretch_top} { error "the clock pin stands inside the signal pins' stretch of the edge" }
set names [concat [dict get $ports input] [dict get $ports output]]
set step [expr {$stretch_top / [llength $names]}]
if {$step < $pin_min_tracks * $track_pitch} {
  error "[llength $names] pins do not fit the edge's [format %.1f $stretch_top] um at $pin_min_tracks tracks a pin"
}
set index 0
foreach name $names {
  set y [expr {($index + 0.5) * $step}]
  set y [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
  place_pin -pin_name $name -layer $pin_layer -location "[expr {$pin_length / 2}] $y" \
    -pin_size "$pin_length $pin_width" -force_to_die_boundary
  incr index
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
