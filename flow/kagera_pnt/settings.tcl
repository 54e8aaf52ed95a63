# kagera_pnt flow settings, by stage (um unless noted)

set design kagera_pnt
set build build/kagera_pnt

# views
set partition_master pnt_partition
# The partition's views come from its routed hand-off, or from abstracts of
# an earlier database written here (abstract.tcl); the makefile chooses.
set views [expr {[info exists ::env(KAGERA_PNT_VIEWS)] ? $::env(KAGERA_PNT_VIEWS) : "$build/views"}]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# floorplan
# The spine carries the sample and state buses up from the bottom band, the
# read data down and the results up to the top band. At some 57 vertical
# tracks a micron on M3, M5 and M7 after derating, a spine of 30 um left the
# global route with overflow, so it is 43 um wide.
set spine_width 43.2
set channel_height 5.0
set band_height 20.0
set edge_margin 1.08
set width_step 0.432
set height_step 0.27
set macro_halo 1.0
set bottom_band_units {u_input u_state_engine u_regbank u_cfg_bridge}
set top_band_units {u_output}
# Only the state engine's registers are fenced, so that its logic may stand
# in the spine. The read return registers of the rows (pnt_return) belong to
# no band and stand beside their rows.
set band_registers_only {u_state_engine}

# Partition index by row, bottom to top. The end rows have the longest
# spine transit in one direction, so they take the partitions whose lanes
# lie nearest the die centre along the bottom and top edges.
set left_column {2 0 1 3}
set right_column {5 7 6 4}

# pins
set edge_pin_pitch 0.432
set side_pin_pitch 0.144
set pin_length 0.192
set clock_gap 2.0

# power grid
set tap_distance 25
set rail_width 0.018
set rail_pitch 0.54
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 1.0
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m6_offset 1.0
set m7_width 0.544
set m7_spacing 0.096
set m7_pitch 10.8
set m7_offset 2.0
set m8_width 1.6
set m8_spacing 0.4
set m8_pitch 10.0
set m8_offset 4.0
set m9_width 1.6
set m9_spacing 0.4
set m9_pitch 10.0
set m9_offset 4.0

# supply bumps on M9 (design plan, Power)
set bump_pitch 30.0
set bump_pad 16.0
set bump_point_step 4.0

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.60
set legalizer_displacement 250
set repeater_cell BUFx4f_ASAP7_75t_L

# scan
set scan_link_cell BUFx12f_ASAP7_75t_L
# Links are left as built, so their segments stay within the repair's
# longest wire, or the repair fails on their fixed first repeater.
set scan_link_segment 90.0

# Routing. The spine's vertical tracks are nearly all taken by the nets
# between the bands and the partitions, so the upper layers, which have
# few pins to reach, are derated less than the platform's 0.25.
set global_route_adjustments {M2 0.25 M3 0.15 M4-M7 0.05}

# clock H-tree and spine trees
set htree_layers M6-M7
set htree_ndr_widths {M6 0.032 M7 0.160}
set htree_ndr_spacings {M6 0.064 M7 0.064}
set htree_column_offset 1.5

# Placement estimates of the clock wires, for the H-tree and the spine
# feeders on M7 at five times the minimum width (kohm and fF per um). The
# extraction rules give the wide wire the resistance of the minimum width,
# five times this figure, so the trees come out later once extracted (the
# taps by about 80 ps). With that figure here, the spine trees' long
# feeders already arrive 100 ps after their target, and hold repair runs
# out of buffers.
set htree_wire_resistance 0.0025
set htree_wire_capacitance 0.19
# Two trunk buffers split the 300 um from the port to the root. The wide M7
# wire extracts at five times the estimate's resistance, and with one buffer
# the port reached the taps in 264 ps against 260 (run flat-3). With that
# resistance in the estimate, two buffers took 18 ps off the taps, and three
# took 12.
set htree_trunk_segment 160.0
# Every clock buffer of the top is SLVT, as in the partition's tree: with
# LVT buffers the flat insertion delay read 604.7 ps against 595 (run
# flat-5). The figures above were measured with LVT buffers.
set htree_trunk_buffer BUFx16f_ASAP7_75t_SL
set htree_node_buffer BUFx16f_ASAP7_75t_SL
set htree_row_buffer BUFx12f_ASAP7_75t_SL
set htree_spine_buffer BUFx8_ASAP7_75t_SL

# Spine trees: a feeder from each row node's spine buffer to each group of
# its registers, and padding at the group roots until the registers are
# clocked with the partitions' registers, at their mean arrival, but no
# later than the insertion cap less a margin (ps, SS late).
set spine_feeder_segment 150.0
set band_group_width 120.0
set spine_group_height 80.0
set spine_feeder_buffer BUFx12f_ASAP7_75t_SL
set spine_feeder_column 3.0
set spine_feeder_pitch 0.6
set insertion_cap 595.0
set spine_cap_margin 40.0
set spine_pad_buffer BUFx4f_ASAP7_75t_SL
set spine_pad_step 16.0
# The groups of the input registers are padded to this much before the
# rest (ps). Those registers launch the samples, the settings and the state
# request's valid into the partitions, whose hold budget counts from the
# mean register clock, so they take no lead. The in_* ports' hold against
# them costs hold buffer chains (759 in top-abstract-16, 7.3% of the cell
# area, against 457 at a lead of 25 ps).
set input_lead 0.0
# The groups of the output registers, behind the clock gates of u_output's
# lanes, are padded this much after the rest (ps, SS late). Flat timing
# reads the out_* ports' hold against the register nearest the mean clock
# arrival of the whole chip, a partition register, which at FF comes some
# 40 ps after these groups: in clean-251d5e7 flat timing read -4.8 ps of
# hold at FF on out_data[256], where the top's own report read +28.9 ps.
set output_lag 24.0
set clock_leaf_reach 50.0
set clock_leaf_buffer BUFx8_ASAP7_75t_SL
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_tree_buffers {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}

# repair
# Hold is repaired to 10 ps, and at global route to 15 ps and setup to
# 25 ps: extraction of the routed spine took up to 26 ps of hold and 20 to
# 27 ps of setup off the global route's figures on the second pass. A hold
# margin of 25 found 2,225 endpoints and took over 1,400 more buffers
# without lifting the worst, which would pass the limit on hold buffer area,
# so the eco repairs the rest of hold on the extracted route.
set hold_margin 10
set grt_hold_margin 15
set grt_setup_margin 25
# The eco leaves alone a path whose setup slack would fall below 20 ps: on
# the third pass its buffers at 10 ps, placed on estimated wires, took an
# input port path from +35 ps of setup to -39 once routed. It repairs hold
# to 10 ps: at 5 ps the sign-off read -1.7 ps at FF on an input
# (`in_data[325]`) where the flow's own report read +3.0 ps (runs
# top-8099c87 and signoff-top-9).
set eco_hold_margin 10
set eco_setup_margin 20
# Longer wires get repeaters whatever their slew, since the spine's nets run
# on M3 for up to 450 um. The extraction gives M3 about half as much again
# resistance as the placement estimate, and 200 um segments came out at 125
# to 150 ps each.
set max_wire_length 100
