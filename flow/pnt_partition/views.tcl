# pnt_partition views for the top at one corner: Liberty and parasitics, and the abstract at TT

source flow/pnt_partition/settings.tcl
set process $::env(CORNER)
set corner [string tolower $process]
set views $build/views

# Only this corner's cells are loaded. With several corners in the session,
# every view would get the slow corner's clock-to-output.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz
}
read_liberty $lib_dir/$sram_master.lib
read_db $build/final.odb

# The SDC's driving cell serves the early paths alone, and the clock port
# gets none; the late paths take the models' fixed input slew
# (flow/scripts/model_arcs.tcl).
source flow/scripts/model_arcs.tcl
set clock_ports {clk_core}
rename set_driving_cell set_driving_cell_all
proc set_driving_cell {args} {
  model_driving_cell $::clock_ports $args
}
set ::clock_tree_built 1
read_sdc constraints/$design.func.sdc
set data_inputs [model_late_slew $clock_ports]

# The model keeps the scan ports' arcs for the shift mode.
unset_case_analysis [get_ports scan_en]
# write_timing_model leaves the block's derates out of every arc. The top
# derates the model's delay arcs as it derates any cell's, and the setup
# and hold arcs are raised to the block's derated figures once the model
# is written (flow/scripts/model_arcs.tcl).

# extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

set_clock_latency -source 0 [all_clocks]
report_checks -path_delay min_max -format end -group_path_count 5 > $build/reports/views_${corner}_checks.txt
report_clock_latency -digits 1 >> $build/reports/views_${corner}_checks.txt
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
source flow/scripts/clock_mean.tcl
write_clock_mean $views/${design}_${corner}_clock.txt $sram_master

if {$process eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}

# last, since it changes the session's constraints
lassign [finish_model $views/${design}_$corner.lib $clock_ports] limited raised largest
set report [open $build/reports/views_${corner}_checks.txt a]
puts $report "data inputs at a late slew of $model_input_slew ps: $data_inputs; pins limited to it: $limited"
puts $report [format "check arcs raised to the derated paths: %d, by up to %.1f ps" $raised $largest]
close $report
