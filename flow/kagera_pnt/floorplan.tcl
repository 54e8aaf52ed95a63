# kagera_pnt floorplan: die, partitions and keep-outs

source flow/kagera_pnt/settings.tcl
set process SS
set read_lefs 1
source flow/kagera_pnt/views.tcl
read_lef $views/$partition_master.lef
read_liberty $views/${partition_master}_[string tolower $process].lib

read_verilog $build/synth.v
link_design $design
set block [ord::get_db_block]

# Die from the partition outline: two columns of four beside the spine, and
# a register band along the bottom and top edges.
set master [[ord::get_db] findMaster $partition_master]
set partition_width [ord::dbu_to_microns [$master getWidth]]
set partition_height [ord::dbu_to_microns [$master getHeight]]
set spine [expr {ceil($spine_width / $width_step - 1e-6) * $width_step}]
set width [expr {2 * $partition_width + $spine}]
set height [expr {2 * $band_height + 4 * $partition_height + 3 * $channel_height}]
set height [expr {ceil($height / $height_step - 1e-6) * $height_step}]

# The core stops a margin short of the bottom and top edges, so that the
# supply straps there keep clear of the pins on M5 and M7.
initialize_floorplan -die_area "0 0 $width $height" \
  -core_area "0 $edge_margin $width [expr {$height - $edge_margin}]" -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# partitions by index
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  if {![regexp {gen_partition\\?\[(\d+)\\?\]\.u_partition$} [$inst getName] -> index]} {
    error "partition [$inst getName] has no index"
  }
  dict set partitions $index [$inst getName]
}
if {[dict size $partitions] != 8} {
  error "found [dict size $partitions] partitions, expected 8"
}

# Both columns turn their spine edge to the spine: the right column as
# drawn, the left column mirrored. place_macro snaps each copy so that its
# pins fall on the top's tracks in its own orientation.
set right_x [expr {$width - $partition_width}]
for {set row 0} {$row < 4} {incr row} {
  set y [expr {$band_height + $row * ($partition_height + $channel_height)}]
  place_macro -macro_name [dict get $partitions [lindex $left_column $row]] \
    -location "0 $y" -orientation MY
  place_macro -macro_name [dict get $partitions [lindex $right_column $row]] \
    -location "$right_x $y" -orientation R0
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    $inst setPlacementStatus FIRM
  }
}

# Every signal pin of every copy must sit on a routing track of its layer.
set tech [[ord::get_db] getTech]
set pins 0
set off_track {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    set box [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set lines [$grid getGridY]
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set lines [$grid getGridX]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    set step [expr {[lindex $lines 1] - [lindex $lines 0]}]
    if {($centre - [lindex $lines 0]) % $step != 0} { lappend off_track [$inst getName]/[$iterm getMTerm] }
    incr pins
  }
}
if {[llength $off_track]} {
  error "[llength $off_track] partition pins lie off the tracks, such as [lindex $off_track 0]"
}

# Channels between the rows of a column carry wires only.
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach lower $boxes {
  foreach upper $boxes {
    lassign $lower x0 y0 x1 y1
    lassign $upper u0 v0 u1 v1
    if {$u0 != $x0 || $v0 <= $y1} continue
    if {$v0 - $y1 > [ord::microns_to_dbu [expr {2 * $channel_height}]]} continue
    odb::dbBlockage_create $block [expr {min($x0, $u0)}] $y1 [expr {max($x1, $u1)}] $v0
  }
}

# Rows stop a halo short of every partition, and the channels keep none.
cut_rows -halo_width_x $macro_halo -halo_width_y [expr {$channel_height / 2}]

# The input register and the output register are fenced into their bands
# beside their pins, so that the spine wires fall between them and the
# partitions and the port paths stay short. The state engine watches
# in_valid and the register bank serves the register port, whose pins are
# in the bottom band too.
set core [$block getCoreArea]
set lowest [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
set highest [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
set bands [dict create \
  bottom_band [list $bottom_band_units [$core xMin] [$core yMin] [$core xMax] $lowest] \
  top_band [list $top_band_units [$core xMin] $highest [$core xMax] [$core yMax]]]
set fenced {}
dict for {name band} $bands {
  lassign $band units x0 y0 x1 y1
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach unit $units {
    set cells [get_cells $unit/*]
    if {$unit in $band_registers_only} {
      set cells [concat [get_cells -quiet $unit/* -filter "ref_name =~ ICG*"] \
        [lmap cell [all_registers -cells] {expr {[string match $unit/* [get_full_name $cell]] ? $cell : [continue]}}]]
    }
    foreach inst $cells {
      $group addInst [sta::sta_to_db_inst $inst]
      dict incr fenced $name
    }
  }
}

set report [open $build/reports/floorplan.txt w]
puts $report [format "%-22s %.3f x %.3f" "partition outline (um)" $partition_width $partition_height]
puts $report [format "%-22s %.3f x %.3f" "die (um)" $width $height]
puts $report [format "%-22s %.3f" "spine width (um)" $spine]
puts $report [format "%-22s %d, all on track" "partition pins" $pins]
dict for {name count} $fenced {
  puts $report [format "%-22s %d cells" "fenced, [string map {_ " "} $name]" $count]
}
foreach index [lsort -integer [dict keys $partitions]] {
  set inst [$block findInst [dict get $partitions $index]]
  set box [$inst getBBox]
  puts $report [format "partition %d  %-3s  %9.3f %9.3f %9.3f %9.3f" $index [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}
close $report

write_db $build/floorplan.odb
