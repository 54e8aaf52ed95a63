# pnt_partition hold ECO on the routed database, final database, DEF, netlist and SPEF

source flow/pnt_partition/settings.tcl
source flow/scripts/views.tcl
source flow/pnt_partition/reports.tcl
read_db $build/route.odb
set block [ord::get_db_block]
set reports $build/reports
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

proc extracted {} {
  global build platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/final.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/final.spef
  }
}

# Hold is judged again on extracted parasitics, which read up to 18 ps
# shorter than the global route's estimate on the SRAM inputs. The margin is
# the same as the flow's, for the top's flat timing.
extracted
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set hold_margin 8
set before [worst_slack -corner fast -min]
set before_setup [worst_slack -corner slow -max]

# The repair's new and resized cells alone may move. Routing only the nets
# that they touch stopped the detailed router on broken connections
# (checkConnectivity) of untouched nets, so the block is routed afresh,
# globally and in detail, on the repaired placement.
set cells_before {}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] [[$inst getMaster] getName] }
remove_fillers
repair_timing -hold -hold_margin $hold_margin -verbose
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $changed} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
foreach {layer adjustment} {M2 0.25 M3 0.10 M4 0.25 M5 0.10} {
  set_global_routing_layer_adjustment $layer $adjustment
}
pin_access
global_route -congestion_report_file $reports/eco_congestion.rpt -congestion_iterations 30

# fill and detailed route
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect
detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 10 -verbose 1
set violations [drt::detailed_route_num_drvs]
write_db $build/eco.odb

# final views of the block
write_db $build/final.odb
write_def $build/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build/final.v

extracted
stage_reports eco
set summary [open $reports/eco_summary.txt a]
puts $summary [format "hold WNS, fast, before (ps) %.1f, setup WNS, slow, before %.1f" $before $before_setup]
puts $summary "cells changed              [llength $changed]"
puts $summary "nets routed again          $rerouted"
puts $summary "router violations          $violations"
close $summary

set picture $reports/eco.png
set picture_routing 1
gui::show "source flow/pnt_partition/picture.tcl" false
