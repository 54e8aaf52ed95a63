# Limits of the project's own checks, each under the document section it comes from

# Kagera-PNT design plan, Sizes
set target(partition_utilization) 0.53
set target(utilization_tolerance) 0.01
set target(partition_aspect_ratio) 1.6
set target(aspect_tolerance) 0.05

# Kagera-PNT design plan, Floorplan, Partition
set target(port_strip_width_um) 12.744
set target(partition_pin_layers) {M4 M2}
set target(clock_pin_offset_um) 2.0
set target(sram_orientation,even) MY
set target(sram_orientation,odd) R0
set target(top_layer,pnt_partition) M5

# Kagera-PNT design plan, Floorplan, Top
set target(partitions) 8
set target(partition_orientation,left) MY
set target(partition_orientation,right) R0
set target(channel_max_um) 10.0
set target(clock_centre_offset_um) 1.0
set target(top_layer,kagera_pnt) M7

# Kagera-PNT design plan, Pin counts
set target(pin_sides,kagera_pnt) {
  bottom {in_* clk_core rst_core_n}
  top {out_*}
  left {cfg_* clk_cfg rst_cfg_n scan_*}
}

# Kagera-PNT interface, Scan and Resets: two chains in each partition and
# two in the top logic, and a two-flop synchronizer for each reset, which
# alone is not scanned
set target(chains,pnt_partition) 2
set target(chains,kagera_pnt) 2
set target(reset_synchronizer_flops,pnt_partition) 0
set target(reset_synchronizer_flops,kagera_pnt) 4

# Kagera-PNT design plan, Clocks and modes, with TT timed as well
set target(corners) {SS TT FF}
set target(modes) {func shift}
set target(min_slack_ps) 0.0

# Kagera-PNT design plan, Clock tree (ps)
set target(insertion_ps) 595.0
set target(skew_ps) 100.0
set target(tap_spread_ps) 15.0
set target(trunk_budget_ps) 260.0
set target(partition_insertion_budget_ps) 280.0

# Kagera-PNT design plan, Budgets
set target(hold_buffer_area_share) 0.10
set target(slvt_cell_share) 0.25

# Kagera-PNT design plan, Power
set target(supply_v) 0.7
set target(top_ir_drop_pct) 2.0
