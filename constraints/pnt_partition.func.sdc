# pnt_partition, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# clk_core
set period 888.8
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# The scan enable is static in functional operation, so it is held low
# here as in the hardware. The shift mode leaves it free and times it.
set_case_analysis 0 [get_ports scan_en]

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

# spine inputs: samples, settings, state access and the registered reset
# Every spine input is launched by a top register that the top's tree
# clocks at the partition's mean register clock, its input registers
# included, each group to within half a 16 ps pad (design plan, Clock
# tree). Clock-to-output takes at least 22 ps at FF, derated early, so the
# data leaves the register no sooner than 14 ps after the mean. The budget
# of 20 ps counts on 6 ps or more of spine transit to the pin, which the
# top's sign-off times against this block's hold arcs, as does flat timing.
set spine_hold_budget 20
set spine_inputs [get_ports -filter "direction == input" {rst_core_n smp_* par_* sta_*}]
set_input_delay {*}$core -max 450 $spine_inputs
set_input_delay {*}$core -min $spine_hold_budget $spine_inputs

# spine outputs: results and state read-back
set spine_outputs [get_ports -filter "direction == output" {res_* sta_*}]
set_output_delay {*}$core -max 450 $spine_outputs
set_output_delay {*}$core -min 0 $spine_outputs

# scan
# With the scan enable held low these delays time only the scan inputs and
# outputs here. The layout flow lifts the case analysis for its hold repair,
# and the shift mode times the enable at the same budget.
set scan_budget [expr {0.4 * $period}]
set_input_delay {*}$core -max $scan_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
