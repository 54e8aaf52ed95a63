# pnt_partition: the spine inputs' port buffers as delay cells
#
# Every spine input needs some 10 to 40 ps of delay at FF between its pin and
# its capture register to meet the spine hold budget, since the input
# registers are clocked after the register that the budget counts from. As
# BUFx2 hold buffers that is one to three cells and nets an input, all of
# them beside the pins, and the pin corner at the foot of the port strip
# then overflows in the global route. The port buffer itself becomes the
# delay cell that meets the hold margin with the least delay, so that most
# inputs take no cell and no net beyond their port buffer. The kit's delay
# cells give about the same delay at SS for each picosecond at FF as BUFx2
# (1.8 to 2.0 times in RVT, 1.7 to 1.8 in LVT), so the swap costs the
# inputs' setup no more than the buffers that it saves.

# The port buffer's choices, by delay at FF (LVT and RVT, 10 ps slew, 1 fF):
# BUFx2 12.1 and 14.4 ps, HB1xp67 12.5 and 14.8, HB2xp67 18.2 and 21.7,
# HB3xp67 24.5 and 29.4, HB4xp67 31.6 and 37.8.
set input_delay_masters {
  BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L
  HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_R
}

# The port buffer of each spine input, as buffer_ports named it: the cell
# that the port drives, or the first such cell behind a string of hold
# buffers that an earlier repair put ahead of it. An input whose net
# branches before its port buffer keeps what it has.
proc input_port_buffers {} {
  set block [ord::get_db_block]
  set buffers {}
  foreach port [get_ports -filter "direction == input" {rst_core_n smp_* par_* sta_*}] {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    while {1} {
      set loads [$net getITerms]
      if {[llength $loads] != 1} break
      set inst [[lindex $loads 0] getInst]
      if {[string match input* [$inst getName]]} {
        lappend buffers [$inst getName]
        break
      }
      if {![string match hold* [$inst getName]]} break
      set net [[$inst findITerm Y] getNet]
    }
  }
  return $buffers
}

# Each port buffer whose path is short of the hold margin at FF, or longer
# than it needs, becomes the first master of the list that meets the margin
# with the setup slack at SS no lower than the floor, or the last master
# that keeps the floor; the hold repair adds what is still short. Returns
# the count of buffers by master.
proc input_delay_cells {margin setup_floor} {
  global input_delay_masters
  set masters [lmap name $input_delay_masters {
    set cell [lindex [get_lib_cells */$name] 0]
    if {$cell eq ""} { error "no library cell $name" }
    set cell
  }]
  set counts {}
  foreach name [input_port_buffers] {
    set output [get_pins $name/Y]
    set current [get_name [get_lib_cells -of_objects [get_cells $name]]]
    set chosen ""
    set fallback ""
    foreach master $masters {
      replace_cell $name $master
      set hold [get_property $output slack_min]
      set setup [get_property $output slack_max]
      if {$setup < $setup_floor} break
      set fallback $master
      if {$hold >= $margin} {
        set chosen $master
        break
      }
    }
    if {$chosen eq ""} { set chosen $fallback }
    if {$chosen eq ""} { set chosen [lindex [get_lib_cells */$current] 0] }
    replace_cell $name $chosen
    dict incr counts [get_name $chosen]
  }
  return $counts
}
