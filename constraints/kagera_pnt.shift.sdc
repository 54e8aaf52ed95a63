# kagera_pnt, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# clocks
set core_period 10000
set cfg_period 10000
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg -period $cfg_period [get_ports clk_cfg]
set_clock_uncertainty -setup 27 [get_clocks {clk_core clk_cfg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_cfg}]

# The scan enable is left free: its switch between shift and capture is
# timed at this mode's period to every scan flop and clock gate, in both
# levels, as any other input at its budget, and the functional paths are
# timed too.

# port drive and load
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# The partitions' timing views give their pins no slew limit, and their
# setup and hold do not follow the input slew. The design limit holds
# those pins to the cells' own 320 ps, or repair leaves the sample nets
# to the upper rows unbuffered.
set_max_transition 320 [current_design]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its own delays carry 10% each way
# wherever a session reads it.
set sram [get_lib_cells -quiet */fakeram_256x128]
if {[llength $sram]} {
  set_timing_derate -early 0.90 -cell_delay $sram
  set_timing_derate -late 1.10 -cell_delay $sram
}

set core [at_mean_arrival clk_core]
set cfg [at_mean_arrival clk_cfg]

# every port at 40% of its clock's period
set core_budget [expr {0.4 * $core_period}]
# Chain 17 holds the clk_cfg flops of the top and shifts on clk_cfg, so its
# two ports are timed against clk_cfg, as in func; against clk_core its
# output would be held to the clk_core registers' mean arrival, which a
# clk_cfg register cannot meet.
set core_scan_ports {}
for {set chain 0} {$chain < 17} {incr chain} {
  lappend core_scan_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set core_inputs [get_ports [list in_valid in_cell* in_dark in_data* scan_en {*}[lsearch -all -inline $core_scan_ports scan_in*]]]
set core_outputs [get_ports [list out_valid out_data* {*}[lsearch -all -inline $core_scan_ports scan_out*]]]
set_input_delay {*}$core -max $core_budget $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max $core_budget $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

set cfg_budget [expr {0.4 * $cfg_period}]
set_input_delay {*}$cfg -max $cfg_budget [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$cfg -min 0 [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}$cfg -max $cfg_budget [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$cfg -min 0 [get_ports {cfg_ack cfg_rdata*}]
set_input_delay {*}$cfg -max $cfg_budget [get_ports {scan_in[17]}]
set_input_delay {*}$cfg -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$cfg -max $cfg_budget [get_ports {scan_out[17]}]
set_output_delay {*}$cfg -min 0 [get_ports {scan_out[17]}]

# register port crossing
set crossing_bound 888.8
set cfg_request [get_cells u_cfg_bridge/request*]
set core_return [get_cells {u_cfg_bridge/core_ack* u_cfg_bridge/core_rdata*}]

# The request enters clk_core through a synchronizer. Its bundle has no reset
# and loads only as the request rises, so it is still for that long before
# the synchronized request captures it, through either reset. The functional
# core period keeps the bundle ahead of its request in this mode too.
set_max_delay $crossing_bound -ignore_clock_latency -from $cfg_request -to [get_clocks clk_core]
# Asynchronous crossing, no hold relation between the clocks.
set_false_path -hold -from $cfg_request -to [get_clocks clk_core]

# The acknowledge enters clk_cfg through a synchronizer. The read data loads
# with it and is taken at least two cfg cycles later, and a core reset of the
# specified length cannot repeat the read in between, so any bound under one
# cfg period is safe. The functional core period keeps both directions alike.
set_max_delay $crossing_bound -ignore_clock_latency -from $core_return -to [get_clocks clk_cfg]
# Asynchronous crossing, no hold relation between the clocks.
set_false_path -hold -from $core_return -to [get_clocks clk_cfg]

# resets
# Both resets assert asynchronously at their synchronizers. The assertion is
# bounded by one period of the synchronizer's clock, and the release is timed
# through the synchronizer. The zero input delay only anchors the bound.
set_input_delay 0 {*}$core [get_ports rst_core_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
# Asynchronous assertion, no hold relation to clk_core.
set_false_path -hold -from [get_ports rst_core_n]
set_input_delay 0 {*}$cfg [get_ports rst_cfg_n]
set_max_delay $cfg_period -ignore_clock_latency -from [get_ports rst_cfg_n]
# Asynchronous assertion, no hold relation to clk_cfg.
set_false_path -hold -from [get_ports rst_cfg_n]
