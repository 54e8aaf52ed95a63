# pnt_partition: M3 keep-outs beside the SRAMs' pin edges, laid before
# detailed routing.
#
# The SRAM's obstruction covers the whole macro on M1 to M4, and on M4 any
# shape wider than 25 nm needs 72 nm to any other metal (the technology's
# spacing table). A net that runs up a pin edge on the M3 track nearest the
# macro and drops or climbs by a via there leaves the via's M2 or M4 pad
# too near the macro: at pipe 3's even SRAM, whose nearest M3 track runs
# 29 nm outside the edge, a VIA23's M2 pad stood 15 nm from it (18 needed)
# and an M4 wire ended 57 nm from it (72 needed), and neither the eco's
# route nor the cleanup's rounds moved them (run release-9). Keep-outs on M4
# and M2 themselves drew the router's last violations (runs release-7 and
# release-8), so the tracks are taken away on M3, where a keep-out is a
# plain wire to the router: no width rule widens its spacing. A via on any
# track left open keeps both pads clear of the macro.

proc via_reach {via_name layer_name} {
  # how far the via's pad on the layer reaches from its centre in x
  set via [[ord::get_db_tech] findVia $via_name]
  if {$via eq "NULL"} { error "the technology has no via $via_name" }
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq $layer_name} {
      return [expr {max(-[$box xMin], [$box xMax])}]
    }
  }
  error "via $via_name has no pad on $layer_name"
}

proc sram_m3_keepouts {block master_name report_file} {
  set tech [ord::get_db_tech]
  set m3 [$tech findLayer M3]
  set grid [$block findTrackGrid $m3]
  if {$grid eq "NULL" || [$grid getNumGridPatternsX] != 1} {
    error "M3 needs one pattern of vertical tracks"
  }
  lassign [$grid getGridPatternX 0] origin count step
  set m3_half [expr {[$m3 getWidth] / 2}]
  # The spacing to the macro that each pad needs: 72 nm for M4 beside a
  # wide shape, 18 nm for M2 (the technology's M4 spacing table and M2
  # spacing). The first open track lies beyond both reaches.
  set m4_wide_spacing [ord::microns_to_dbu 0.072]
  set m2_spacing [ord::microns_to_dbu 0.018]
  set safe [expr {max($m4_wide_spacing + [via_reach VIA34 M4], $m2_spacing + [via_reach VIA23 M2])}]
  # The keep-out stops a corner spacing (20 nm on M3) short of the first
  # open track's wire, and so covers or crowds every track nearer the edge.
  set corner_spacing [ord::microns_to_dbu 0.020]
  # It reaches 0.1 um past the macro's top and bottom, where the nets turn
  # into the channel.
  set overhang [ord::microns_to_dbu 0.1]
  set report [open $report_file w]
  puts $report [format "%-44s %-3s %10s %12s %10s" sram orient edge first_track keepout]
  set srams 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name} continue
    incr srams
    set box [$inst getBBox]
    # The pins stand on the macro's left edge, which MY mirrors to the right.
    switch [$inst getOrient] {
      R0 { set edge [$box xMin]; set out -1 }
      MY { set edge [$box xMax]; set out 1 }
      default { error "SRAM [$inst getName] stands in [$inst getOrient], not R0 or MY" }
    }
    # the nearest track at least $safe outside the edge
    if {$out > 0} {
      set index [expr {int(ceil(double($edge + $safe - $origin) / $step))}]
    } else {
      set index [expr {int(floor(double($edge - $safe - $origin) / $step))}]
    }
    set track [expr {$origin + $index * $step}]
    set distance [expr {abs($track - $edge)}]
    set width [expr {$distance - $m3_half - $corner_spacing}]
    if {$width <= 0 || $distance < $safe || $distance >= $safe + $step} {
      error "M3 track at $track beside [$inst getName]'s edge $edge breaks the keep-out's arithmetic"
    }
    set x_a [expr {min($edge, $edge + $out * $width)}]
    set x_b [expr {max($edge, $edge + $out * $width)}]
    odb::dbObstruction_create $block $m3 $x_a [expr {[$box yMin] - $overhang}] $x_b [expr {[$box yMax] + $overhang}]
    puts $report [format "%-44s %-3s %10.3f %12.3f %10.3f" [$inst getName] [$inst getOrient] \
      [ord::dbu_to_microns $edge] [ord::dbu_to_microns $track] [ord::dbu_to_microns $width]]
  }
  if {$srams == 0} { error "no $master_name in the block" }
  puts $report "keep-outs [format %d $srams], first open track at least [ord::dbu_to_microns $safe] um from the edge"
  close $report
}
