# pnt_partition detailed route, fill, final database, DEF and netlist, routed timing

source flow/pnt_partition/settings.tcl
source flow/scripts/views.tcl
source flow/pnt_partition/reports.tcl
read_db $build/grt.odb
set block [ord::get_db_block]
set reports $build/reports
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Fill goes in ahead of the router, because decap cells added after it can
# break spacing to its wires. The placer fills each gap with cells of the
# threshold voltage beside it, so all three are offered.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# M3 keep-outs beside the SRAMs' pin edges (flow/pnt_partition/keepouts.tcl)
source flow/pnt_partition/keepouts.tcl
sram_m3_keepouts $block $sram_master $reports/route_keepouts.txt

# detailed route
detailed_route -output_drc $reports/route_drc.rpt -drc_report_iter_step 10 \
  -droute_end_iter $detailed_route_passes -verbose 1
set violations [drt::detailed_route_num_drvs]
write_db $build/route.odb

# The database and DEF are written before extraction, which drops the
# router's patches.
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

# routed timing, each corner with its own reading of the extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}
stage_reports route
set summary [open $reports/route_summary.txt a]
puts $summary "router violations          $violations"
tee -variable wire -quiet {report_wire_length -detailed_route -summary}
puts $summary [string trim $wire]
close $summary

set picture $reports/route.png
set picture_routing 1
gui::show "source flow/pnt_partition/picture.tcl" false
