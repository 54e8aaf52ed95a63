# pnt_partition floorplan: outline, rows, tracks and the port strip

source flow/pnt_partition/settings.tcl
set read_lefs 1
source flow/scripts/views.tcl

read_verilog $build/synth.v
link_design $design
set block [ord::get_db_block]

# synthesized area
set logic_area 0.0
set macro_area 0.0
set macro_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    incr macro_count
  } else {
    set logic_area [expr {$logic_area + $area}]
  }
}

# Outline at the starting utilization and aspect ratio. It must still hold
# the SRAM columns with their minimum channels, the port strip and the lane
# band, and it is snapped so that pins and rails fall on the top's grid in
# either orientation.
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]
set pipes [expr {$macro_count / 2}]
set core_area [expr {($logic_area + $macro_area) / $utilization}]
set height [expr {sqrt($core_area / $aspect_ratio)}]
set width [expr {$height * $aspect_ratio}]
set width [expr {max($width, $port_strip_width + $pipes * (2 * $sram_width + $channel_width) + $core_margin_x)}]
set height [expr {max($height, $sram_height + $lane_band_height + 2 * $core_margin_y)}]
set width [expr {ceil($width / $width_step - 1e-6) * $width_step}]
set height [expr {ceil($height / $height_step - 1e-6) * $height_step}]

# A small core margin keeps the rails and strap ends inside the die.
set core "$core_margin_x $core_margin_y [expr {$width - $core_margin_x}] [expr {$height - $core_margin_y}]"
initialize_floorplan -die_area "0 0 $width $height" -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# port strip along the spine edge, full height, fenced for the boundary
# registers
set site [ord::dbu_to_microns [[lindex [$block getRows] 0] getSpacing]]
set core_box [$block getCoreArea]
set strip_right [ord::microns_to_dbu [expr {ceil($port_strip_width / $site - 1e-6) * $site}]]
set strip [odb::dbRegion_create $block port_strip]
$strip setRegionType EXCLUSIVE
odb::dbBox_create $strip [$core_box xMin] [$core_box yMin] $strip_right [$core_box yMax]
set lanes [odb::dbGroup_create $strip port_strip]

# Only the cells on the port nets, and the flop behind a gate that drives an
# output or in front of one that takes an input, go in the strip.
set boundary {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in {clk_core scan_en} || [$bterm getSigType] ne "SIGNAL"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    dict set boundary [$inst getName] $inst
    if {[[$inst getMaster] isSequential]} continue
    foreach other [$inst getITerms] {
      set next [$other getNet]
      if {$next eq "NULL" || [$next getSigType] ne "SIGNAL" || [$other isOutputSignal] != [$iterm isInputSignal]} continue
      foreach neighbour [$next getITerms] {
        set flop [$neighbour getInst]
        if {[[$flop getMaster] isSequential] && ![[$flop getMaster] isBlock]} { dict set boundary [$flop getName] $flop }
      }
    }
  }
}
set members [dict size $boundary]
dict for {name inst} $boundary { $lanes addInst $inst }

set report [open $build/reports/floorplan.txt w]
puts $report "logic area (um2)      [format %.1f $logic_area]"
puts $report "macro area (um2)      [format %.1f $macro_area]"
puts $report "SRAMs                 $macro_count"
puts $report "outline (um)          [format %.3f $width] x [format %.3f $height]"
puts $report "aspect ratio          [format %.3f [expr {$width / $height}]]"
puts $report "utilization           [format %.3f [expr {($logic_area + $macro_area) / ($width * $height)}]]"
puts $report "port strip cells      $members"
close $report

write_db $build/floorplan.odb
