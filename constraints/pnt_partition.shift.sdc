# pnt_partition, scan shift mode (ps, fF)

source /opt/signoff/sdc.tcl

# clk_core
set period 10000
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# The scan enable is left free: its switch between shift and capture is
# timed at this mode's period to every scan flop and clock gate, as any
# other input at its budget, and the functional paths are timed too.

# port drive and load
set_driving_cell -lib_cell BUFx4f_ASAP7_75t_L -pin Y [all_inputs]
set_load 4.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so its own delays carry 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

set core [at_mean_arrival clk_core]

# every port at 40% of the shift period
set budget [expr {0.4 * $period}]

# The spine inputs keep the functional mode's hold budget of 20 ps after
# the mean register clock (pnt_partition func SDC).
set spine_hold_budget 20
set spine_inputs [get_ports -filter "direction == input" {rst_core_n smp_* par_* sta_*}]
set inputs [get_ports -filter "direction == input" {rst_core_n smp_* par_* sta_* scan_*}]
set_input_delay {*}$core -max $budget $inputs
set_input_delay {*}$core -min 0 [get_ports -filter "direction == input" scan_*]
set_input_delay {*}$core -min $spine_hold_budget $spine_inputs
set outputs [get_ports -filter "direction == output" {res_* sta_* scan_*}]
set_output_delay {*}$core -max $budget $outputs
set_output_delay {*}$core -min 0 $outputs
