# pnt_partition SRAM placement: one column per pipe, pin edges facing the channel

source flow/pnt_partition/settings.tcl
source flow/scripts/views.tcl
read_db $build/floorplan.odb
set block [ord::get_db_block]

set core [$block getCoreArea]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [ord::dbu_to_microns [$sram getWidth]]
set sram_height [ord::dbu_to_microns [$sram getHeight]]

# SRAMs by pipe and bank
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set name [$inst getName]
  if {![regexp {gen_pipe\\?\[(\d+)\\?\]\.u_pipe/u_sram_(even|odd)/} $name -> pipe bank]} {
    error "SRAM $name belongs to no pipe bank"
  }
  dict set banks $pipe $bank $name
}
set pipes [dict size $banks]

# The columns fill the width beside the port strip. What is left after the
# SRAMs goes to the channels, which carry the SRAM pins' wires.
# Each column is a whole number of sites and of M5 pitches wide, so that
# every SRAM pin edge stands alike to the M5 tracks, as pipe 0's does. With
# columns a whole number of sites only, the even SRAMs' pin edges stood 28,
# 40, 4 and 16 nm past an M5 pitch in pipes 0 to 3; pipes 0 and 3 have an
# M5 track over their pins and pipes 1 and 2 none, and the router's last
# violations stood at the bottom corners of pipes 1 and 2 (run release-6)
# and mostly of pipe 2 (run release-7), never of pipe 0.
set site [ord::dbu_to_microns [[lindex [$block getRows] 0] getSpacing]]
set site_dbu [[lindex [$block getRows] 0] getSpacing]
set m5_pitch_dbu [[[ord::get_db_tech] findLayer M5] getPitch]
set a $site_dbu
set b $m5_pitch_dbu
while {$b} {
  set r [expr {$a % $b}]
  set a $b
  set b $r
}
set column_step [ord::dbu_to_microns [expr {$site_dbu / $a * $m5_pitch_dbu}]]
set strip_box [lindex [[$block findRegion port_strip] getBoundaries] 0]
set strip_edge [ord::dbu_to_microns [$strip_box xMax]]
set column_width [expr {floor(($core_right - $strip_edge) / $pipes / $column_step + 1e-6) * $column_step}]
set channel [expr {$column_width - 2 * $sram_width}]
set odd_offset [expr {floor(($sram_width + $channel) / $site + 1e-6) * $site}]

# The SRAM pins sit on M4 tracks when the SRAM origin is on the track pitch.
set track_pitch [ord::dbu_to_microns [[[ord::get_db_tech] findLayer M4] getPitch]]
set y [expr {floor(($core_top - $sram_height) / $track_pitch + 1e-6) * $track_pitch}]

# Even banks are mirrored so that their pins face the odd banks across the channel.
for {set pipe 0} {$pipe < $pipes} {incr pipe} {
  set x [expr {$strip_edge + $pipe * $column_width}]
  place_macro -macro_name [dict get $banks $pipe even] -location "$x $y" -orientation MY -exact
  place_macro -macro_name [dict get $banks $pipe odd] -location "[expr {$x + $odd_offset}] $y" -orientation R0 -exact
}

# Rows stop a halo short of every SRAM.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# M2 and M4, the horizontal layers of this block, are blocked over the
# SRAMs, so the channels and the port strip beside the columns are dead
# ends that meet only in the lane band. Each pipe's cells are fenced into
# its own channel, where its SRAMs' pins end, so that no net runs between
# two channels except down through the lane band (run record "Partition
# global route over the SRAMs"). The fence starts on the first row above
# the SRAMs' bottom edge.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [$core yMin]
set sram_bottom [ord::microns_to_dbu $y]
set fence_bottom [expr {$core_bottom + int(ceil(double($sram_bottom - $core_bottom) / $row_height)) * $row_height}]
set halo [ord::microns_to_dbu $macro_halo]
set groups {}
for {set pipe 0} {$pipe < $pipes} {incr pipe} {
  set left [expr {[[[$block findInst [dict get $banks $pipe even]] getBBox] xMax] + $halo}]
  set right [expr {[[[$block findInst [dict get $banks $pipe odd]] getBBox] xMin] - $halo}]
  set region [odb::dbRegion_create $block pipe_$pipe]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $left $fence_bottom $right [$core yMax]
  dict set groups $pipe [odb::dbGroup_create $region pipe_$pipe]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL"} continue
  if {[regexp {^gen_pipe\\?\[(\d+)\\?\]\.u_pipe/} [$inst getName] -> pipe]} {
    [dict get $groups $pipe] addInst $inst
  }
}

set report [open $build/reports/macros.txt w]
puts $report "channel width (um)    [format %.3f [expr {$odd_offset - $sram_width}]]"
puts $report "column width (um)     [format %.3f $column_width], a multiple of [format %.3f $column_step]"
puts $report "lane band height (um) [format %.3f $y]"
foreach group [$block getGroups] {
  puts $report [format "%-21s %d cells" "[$group getName] fence" [llength [$group getInsts]]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  set box [$inst getBBox]
  puts $report [format "%-44s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
close $report

write_db $build/macros.odb
