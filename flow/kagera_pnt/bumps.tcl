# kagera_pnt supply bumps: feed points on the M9 straps under each bump, as the sign-off reads them

source flow/kagera_pnt/settings.tcl
read_db $::env(BUMPS_ODB)
set block [ord::get_db_block]

proc um {dbu} { return [ord::dbu_to_microns $dbu] }

# M9 straps of each supply net
set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      dict lappend straps $name [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}

# A square array of bumps centred on the die, VDD and VSS alternating along
# rows and columns. Each bump feeds its own net's straps at points spaced
# along them under its pad.
set die [$block getDieArea]
set pitch [ord::microns_to_dbu $bump_pitch]
set half_pad [ord::microns_to_dbu [expr {$bump_pad / 2.0}]]
set step [ord::microns_to_dbu $bump_point_step]
set columns [expr {[$die dx] / $pitch}]
set rows [expr {[$die dy] / $pitch}]
set left [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $pitch) / 2}]
set bottom [expr {[$die yMin] + ([$die dy] - ($rows - 1) * $pitch) / 2}]
set points {VDD {} VSS {}}
set bumps {VDD 0 VSS 0}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 ? "VSS" : "VDD"}]
    set x [expr {$left + $column * $pitch}]
    set y [expr {$bottom + $row * $pitch}]
    set fed 0
    foreach strap [dict get $straps $net] {
      lassign $strap x0 y0 x1 y1
      set centre [expr {($x0 + $x1) / 2}]
      if {abs($centre - $x) > $half_pad} continue
      for {set offset [expr {-$half_pad + $step / 2}]} {$offset < $half_pad} {incr offset $step} {
        set point_y [expr {$y + $offset}]
        if {$point_y < $y0 || $point_y > $y1} continue
        dict lappend points $net [format {["M9", %.3f, %.3f]} [um $centre] [um $point_y]]
        incr fed
      }
    }
    if {$fed == 0} { error "the $net bump at [um $x] [um $y] covers no $net strap" }
    dict incr bumps $net
  }
}

set stream [open $build/reports/bumps.toml w]
puts $stream "# [dict get $bumps VDD] VDD and [dict get $bumps VSS] VSS bumps at a $bump_pitch um pitch, $bump_pad um pads"
puts $stream "\[power\]"
foreach net {VDD VSS} {
  puts $stream "sources.$net = \["
  puts $stream "  [join [dict get $points $net] ",\n  "]"
  puts $stream "\]"
}
close $stream
puts [format "%d columns, %d rows, %d VDD and %d VSS bumps, %d and %d feed points" $columns $rows \
  [dict get $bumps VDD] [dict get $bumps VSS] [llength [dict get $points VDD]] [llength [dict get $points VSS]]]
