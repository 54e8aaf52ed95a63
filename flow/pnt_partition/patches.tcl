# pnt_partition: keep-outs that the cleanup lays beside an SRAM on the routed block

# M2 patches for the cleanup: for each violation that the router reports on
# M2 between a net and an SRAM, a thin keep-out along the SRAM's edge beside
# it, a micron either way, so that the net routed again keeps its 18 nm from
# the macro. The router left such a wire 15 nm from pipe 3's even SRAM in
# run release-9, through two cleanup rounds, and from pipe 2's in run
# cleanup-6. The cleanup routes again every net within its reach of the
# violation, so no wire that the patch comes near is left as it was.
# Returns the number of patches.
proc sram_m2_patches {block report_file width_um reach_um} {
  set m2 [[ord::get_db_tech] findLayer M2]
  set width [ord::microns_to_dbu $width_um]
  set reach [ord::microns_to_dbu $reach_um]
  set channel [open $report_file]
  set text [read $channel]
  close $channel
  set patches 0
  foreach {-> srcs x_lo y_lo x_hi y_hi layer} [regexp -all -inline -line \
      {^\s*srcs: (.*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    if {$layer ne "M2" || ![regexp {inst:(\S+/u_macro)} $srcs -> name]} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} $name]] }
    if {$inst eq "NULL"} { error "the router's report names $name, which the block lacks" }
    set box [$inst getBBox]
    set xa [ord::microns_to_dbu $x_lo]
    set xb [ord::microns_to_dbu $x_hi]
    set ya [expr {max([$box yMin] - $width, [ord::microns_to_dbu $y_lo] - $reach)}]
    set yb [expr {min([$box yMax], [ord::microns_to_dbu $y_hi] + $reach)}]
    if {abs($xa - [$box xMax]) <= $width} {
      odb::dbObstruction_create $block $m2 [$box xMax] $ya [expr {[$box xMax] + $width}] $yb
    } elseif {abs($xb - [$box xMin]) <= $width} {
      odb::dbObstruction_create $block $m2 [expr {[$box xMin] - $width}] $ya [$box xMin] $yb
    } else {
      continue
    }
    incr patches
  }
  return $patches
}
