# pnt_partition flow settings, by stage (um unless noted)

set design pnt_partition
set build build/pnt_partition

# views
set sram_master fakeram_256x128
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# floorplan
set utilization 0.53
set aspect_ratio 1.6
set width_step 0.432
set height_step 2.16
set core_margin_x 0.216
set core_margin_y 0.27
# The port strip carries the state access nets down to the lane band
# beside the first column, some 280 nets, so it is as wide as the columns
# leave it: 12.744 um, with columns of 58.32 um (135 x 0.432 um).
set port_strip_width 12.744
# At three pipes a lane band of 45 um set the height alone (1.45 : 1 at
# 48%), so its floor is lowered until the outline follows the utilization
# and aspect ratio.
set lane_band_height 34.0
set channel_width 16.0

# macros
set macro_halo 1.0
# width of the cleanup's M2 patches beside an SRAM's pin edge
set sram_keepout_m2_width 0.024

# pins
set pin_layer M4
set pin_length 0.192
set pin_min_tracks 2.0
# The pins reach this far above the lane band's top, beside the first
# column, which gives 419 pins 2.1 M4 tracks each. With 15.5 um (2.5
# tracks), some 130 nets ran down the strip, and the first global route at
# 25% reserve overflowed by 104 at the strip's foot (release-16c).
set pin_rise 8.0
set clock_clearance 1.0

# power grid
set tap_distance 25
set rail_width 0.018
set rail_pitch 0.54
set strap_width 0.12
set strap_spacing 0.072
# The straps stand at least 2 um clear of every SRAM pin edge, where the
# SRAMs' wires leave for the lane band. At a 5.4 um pitch pairs ran 0.15 um
# and 1 um from two pin edges, and the router stalled at the second SRAM's
# bottom corner with 90 violations left (runs release-2 and release-3).
# Of the offsets that keep the clearance at a pitch of 5.724 um, the
# largest split the first pair between two routing cells at the pin edge,
# where the port nets leave their pins: with both straps in one cell, five
# edges there overflowed after the repairs (run release-4).
# With three pipes the SRAM columns are 58.32 um wide, nine pitches of
# 6.48 um, so that every column meets the straps alike, and the offset
# centres the four strap pairs that cross each channel: 2.55 um from either
# pin edge to the nearest strap. Four pipes had columns of 51.408 um and
# nine pitches of 5.712 um.
set strap_pitch 6.48
set strap_offset 5.942
set strap_pin_clearance 2.0
# the port strip's own pair, at its right end (one pair, so a pitch longer
# than the block)
set strip_strap_offset 10.5
set strip_strap_pitch 400.0

# scan
set scan_tie_cell TIELOx1_ASAP7_75t_L

# placement
set signal_layers M2-M5
set clock_layers M4-M5
set place_density 0.60

# clock tree: the SRAMs and the input boundary registers are clocked this
# much before the registers (ps)
set sram_lead 40.0
set input_lead 15.0
# A spine input's port buffer becomes a delay cell only while the input's
# setup slack at SS stays at this much or more (ps); the top's paths into
# the partition read the same delay.
set input_setup_floor 100.0
# The tree's buffers are SLVT. With LVT buffers the far pipe's clock gates,
# which set the balancing target, came 318 ps after the tap, and the flat
# insertion delay read 604.7 ps against 595 (run flat-5). On the same
# placement the SLVT tree clocks the flops 38 ps earlier (274 against 311 ps
# at SS before derate) with 7% fewer hold buffers; flops and clock gates
# stay LVT.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_tree_buffers {BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL}
set clock_sram_buffer BUFx16f_ASAP7_75t_SL
set clock_branch_buffer BUFx12f_ASAP7_75t_SL
set clock_pad_buffer BUFx4f_ASAP7_75t_SL

# Detailed routing stops after this many passes, so that a run that does not
# close ends in a bounded time. The routed block of full-5d85fa3 closed in 13
# passes and its eco in 22 and 8; one clean rebuild still had 7 violations
# after 49, and the eco's first round routes every net again anyway.
set detailed_route_passes 30
