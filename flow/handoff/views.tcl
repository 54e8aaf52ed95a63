# kagera_pnt views for the chip at one corner: Liberty and mean register clocks, and the abstract at TT

source flow/kagera_pnt/settings.tcl
set process $::env(CORNER)
set corner [string tolower $process]
set out $::env(HANDOFF_VIEWS)
set reports $build/reports

# Only this corner's cells and partition model are loaded. With several
# corners in the session, every arc would get the slow corner's
# clock-to-output.
read_db $build/final.odb
source flow/kagera_pnt/views.tcl
read_liberty $views/${partition_master}_$corner.lib

# As for the partition's views, the SDC's driving cell serves the early
# paths alone and the clock ports get none, since write_timing_model counts
# a clock port's driving cell into every arc. The late paths take the
# models' fixed input slew (flow/scripts/model_arcs.tcl).
source flow/scripts/model_arcs.tcl
set clock_ports {clk_core clk_cfg}
rename set_driving_cell set_driving_cell_all
proc set_driving_cell {args} {
  model_driving_cell $::clock_ports $args
}
set ::clock_tree_built 1
read_sdc $::env(KAGERA_PNT_SDC)
set data_inputs [model_late_slew $clock_ports]

# The model keeps the scan ports' arcs for the shift mode.
unset_case_analysis [get_ports scan_en]

# the final route's extraction
read_spef $build/final.spef
set_clock_latency -source 0 [all_clocks]

set checks $reports/handoff_${corner}_checks.txt
report_checks -path_delay min_max -format end -group_path_count 5 > $checks
report_clock_latency -digits 1 >> $checks
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

# The port budgets count from each clock's mean arrival at the top's own
# registers, so the mean is written for each clock apart. The partitions'
# registers are inside their models and not counted.
set stream [open $out/${design}_${corner}_clock.txt w]
foreach clock [all_clocks] {
  set arrivals {}
  foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq $partition_master} continue
    lappend arrivals [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
  if {![llength $arrivals]} { error "[get_name $clock] reaches no register" }
  puts $stream [format "%s mean_register_clock_ps %.2f registers %d" [get_name $clock] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals]]
}
close $stream

if {$process eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}

# Input pins whose check arcs in a written model relate to more than one
# clock (the scan enable, which reaches the registers of both clocks)
proc shared_check_pins {lib} {
  set stream [open $lib]
  set pin ""
  set related ""
  set clocks {}
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(pin|bus)\("([^"]*)"\)} $line -> kind name]} {
      set pin [expr {$kind eq "pin" ? $name : ""}]
    } elseif {[regexp {^\s*related_pin : "([^"]*)"} $line -> name]} {
      set related $name
    } elseif {$pin ne "" && [regexp {^\s*timing_type : (setup|hold)_rising;} $line]} {
      dict lappend clocks $pin $related
    }
  }
  close $stream
  return [dict keys [dict filter $clocks script {pin related} {expr {[llength [lsort -unique $related]] > 1}}]]
}

# The top has two clocks of different periods, where the partition's
# measurement takes one, so each input is measured against the clock of
# its own input delay, and the clocks are kept apart while it is measured.
# A pin with check arcs to both clocks keeps the model's own arcs, since
# finish_model matches an arc by pin and check alone. This replaces the
# procedure of flow/scripts/model_arcs.tcl that finish_model calls.
proc derated_check_arcs {clock_ports} {
  set inputs [model_data_inputs $clock_ports]
  set input_clocks {}
  foreach port $inputs {
    if {[get_name $port] in $::shared_pins} continue
    set path [lindex [find_timing_paths -from $port -path_delay max] 0]
    if {$path eq ""} continue
    set clock [get_property $path startpoint_clock]
    if {$clock ne ""} { dict set input_clocks [get_name $port] [get_name $clock] }
  }

  unset_input_delay $inputs
  set_clock_groups -asynchronous -name handoff_measure {*}[concat {*}[lmap clock [all_clocks] {list -group [get_name $clock]}]]
  foreach clock [all_clocks] {
    set_clock_uncertainty -setup 0 $clock
    set_clock_uncertainty -hold 0 $clock
  }
  dict for {name clock} $input_clocks {
    set_input_delay -clock [get_clocks $clock] 0 [get_ports $name]
  }

  set arcs {}
  dict for {name clock} $input_clocks {
    set port [get_ports $name]
    set period [get_property [get_clocks $clock] period]
    foreach rf {rise fall} {
      set setup_slack [get_property $port slack_max_$rf]
      set hold_slack [get_property $port slack_min_$rf]
      # An input that reaches no register keeps its arcs, if it has any.
      if {[string is double -strict $setup_slack] && abs($setup_slack) < 1e6} {
        dict set arcs "$name setup $rf" [expr {$period - $setup_slack}]
      }
      if {[string is double -strict $hold_slack] && abs($hold_slack) < 1e6} {
        dict set arcs "$name hold $rf" [expr {-$hold_slack}]
      }
    }
  }
  return $arcs
}

# last, since it changes the session's constraints
set shared_pins [shared_check_pins $out/${design}_$corner.lib]
lassign [finish_model $out/${design}_$corner.lib $clock_ports] limited raised largest
set report [open $checks a]
puts $report "data inputs at a late slew of $model_input_slew ps: $data_inputs; pins limited to it: $limited"
puts $report [format "check arcs raised to the derated paths: %d, by up to %.1f ps" $raised $largest]
puts $report "pins with check arcs to both clocks, not raised: [expr {[llength $shared_pins] ? $shared_pins : {none}}]"
close $report
