# Steps of the top's two repair stages on the routed die: the eco
# (flow/kagera_pnt/eco.tcl) and the setup sizing on the eco's own route
# (flow/kagera_pnt/resize.tcl). Each stage opens its database, extracts it,
# repairs, legalizes the new and resized cells alone, routes their nets
# again and writes its database.

# Setup targets of the two stages (ps). The eco's threshold voltage swaps
# aim 10 ps above zero, since its reroute takes slack off paths that it did
# not touch (8.4 ps in run release-12b). The setup sizing aims 5 ps above
# zero on the eco's own route, and repairs hold where its sizing leaves an
# endpoint under 5 ps at FF; the eco's hold repair aims at 10 ps
# (settings.tcl).
set eco_vt_swap_margin 10
set resize_setup_margin 5
set resize_hold_margin 5

# A routed database with the constraints and the repair settings. Returns
# the block.
proc eco_open {odb} {
  global platform signal_layers htree_layers dont_use global_route_adjustments
  read_db $odb
  set ::clock_tree_built 1
  read_sdc $::env(KAGERA_PNT_SDC)
  uplevel #0 [list source $platform/setRC.tcl]
  set_routing_layers -signal $signal_layers -clock $htree_layers
  set_dont_use $dont_use
  foreach {layers adjustment} $global_route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
  return [ord::get_db_block]
}

# Extraction rewrites the wires that it reads and drops the router's
# patches, and the detailed router then finds broken connections on nets
# that no edit touched. So the block is written and extracted in a session
# of its own (flow/scripts/eco_route.tcl), and this session reads the SPEF
# at both corners.
proc eco_extracted {name} {
  global build
  write_db $build/${name}_input.odb
  extract_in_session $build/${name}_input.odb $build/${name}_input.spef $build/logs/${name}_extract.log
  foreach corner {slow fast} {
    read_spef -corner $corner $build/${name}_input.spef
  }
}

# The repairs see the shift paths too, with the scan enable free. Its own
# setup is left out, since it switches only at the shift period.
proc eco_repair_mode {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}

# Each cell's master and origin, to tell the new, resized and moved cells
# after the repairs.
proc eco_snapshot {block} {
  set placed [dict create]
  foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $placed
}

# A master's outline: a cell that only took another threshold voltage
# keeps its place and its wires.
proc outline {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

# Legalizes the new and resized cells, with every other placed cell
# locked. Returns the counts of cells changed in outline, of cells swapped
# in threshold voltage alone, and of cells moved onto the core first.
proc eco_legalize {block placed_before} {
  global legalizer_displacement
  set changed {}
  set swapped 0
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $placed_before $name] || [outline [lindex [dict get $placed_before $name] 0]] ne [outline $master]} {
      lappend changed $inst
      continue
    }
    if {[lindex [dict get $placed_before $name] 0] ne $master} {
      incr swapped
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # join_bands (flow/kagera_pnt/bands.tcl) first moves the new cells that
  # repair put below the core onto its edge.
  set onto_core 0
  if {[llength $changed]} {
    into_spine
    set onto_core [lindex [join_bands] 0]
    detailed_placement -max_displacement $legalizer_displacement
  }
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  return [list [llength $changed] $swapped $onto_core]
}

# Cells placed anew, and the cells beside them in their rows, whose pins
# the new ones may have taken the access points of. Their nets lose their
# wires and are routed again globally; the detailed route follows in
# eco_route_and_write. Returns the number of cells beside the new ones; the
# global variable rerouted counts the nets.
proc eco_reroute {block placed_before congestion_report} {
  global rerouted
  set touched [dict create]
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![dict exists $placed_before $name]} {
      dict set touched $name 1
    } else {
      lassign [dict get $placed_before $name] master x y
      if {[outline $master] ne [outline [[$inst getMaster] getName]] || [list $x $y] ne [$inst getLocation]} {
        dict set touched $name 1
      }
    }
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $name]
  }
  set gap [ord::microns_to_dbu 0.3]
  set beside [dict create]
  dict for {y cells} $rows {
    set edges [lmap cell $cells {expr {[dict exists $touched [lindex $cell 2]] ? [lrange $cell 0 1] : [continue]}}]
    if {![llength $edges]} continue
    foreach cell $cells {
      lassign $cell x0 x1 name
      foreach edge $edges {
        if {$x0 <= [lindex $edge 1] + $gap && $x1 >= [lindex $edge 0] - $gap} {
          dict set beside $name 1
          break
        }
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]
      if {[dict exists $touched $name] || [dict exists $beside $name]} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
        break
      }
    }
  }
  global_route -end_incremental -congestion_report_file $congestion_report
  return [dict size $beside]
}

# Fill and detailed route, and the database written as name.odb. Violations
# that the router leaves after its passes stand where new wires met kept
# ones. They are routed again in a session of their own
# (flow/kagera_pnt/eco_cleanup.tcl), which rewrites the database: routed
# again in the same session, after the router's own passes, the 38 of the
# third pass came back as 38, and from a fresh session they went to none.
# Returns the detailed route's attempts, the cleanup's summary and the
# violations left.
proc eco_route_and_write {name} {
  global build reports
  place_fill
  set attempt [route_in_detail $build/logs/${name}_route.log $reports/${name}_drc.rpt]
  set violations [drt::detailed_route_num_drvs]
  write_db $build/$name.odb
  set cleanup_summary "none needed"
  if {$violations > 0} {
    exec env KAGERA_PNT_ECO=$name openroad -exit -no_init -threads [ord::thread_count] \
      flow/kagera_pnt/eco_cleanup.tcl >& $build/logs/${name}_cleanup.log
    set channel [open $reports/${name}_cleanup.txt]
    set cleanup_summary [string trim [read $channel]]
    close $channel
    if {![regexp {router violations (\d+)} $cleanup_summary -> violations]} {
      error "eco_cleanup.tcl reported no violation count"
    }
  }
  return [list $attempt $cleanup_summary $violations]
}
