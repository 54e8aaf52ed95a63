# kagera_pnt taps and power grid: rails in the spine and bands, M6 and M7 over the partitions, M8 and M9 mesh

source flow/kagera_pnt/settings.tcl
set process SS
source flow/kagera_pnt/views.tcl
read_liberty $views/${partition_master}_[string tolower $process].lib
read_db $build/pins.odb

tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The M7 pairs are set off so that the spine centre falls midway between
# two of them, which leaves the clock trunk and the H-tree their columns.
set die [[ord::get_db_block] getDieArea]
set centre [ord::dbu_to_microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set m7_pair [expr {2 * $m7_width + $m7_spacing}]
set m7_offset [format %.3f [expr {fmod($centre - ($m7_pitch + $m7_pair) / 2.0 + 10 * $m7_pitch, $m7_pitch)}]]

# Rails and M5 straps serve the rows, and stop at the partitions, whose own
# grid ends in M5 straps. M6 and M7 run over everything, and the M8 and M9
# mesh above them takes the supply from the bumps, which land on M9.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's own M6 to M7 cuts stand closer than the V6 spacing rule allows,
# and its M8 to M9 arrays break the via rules in the streamed layout.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# partitions: their M5 supply pins meet the M6 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partition_master \
  -halo "$macro_halo $macro_halo $macro_halo $macro_halo"
add_pdn_connect -grid partitions -layers {M5 M6}

pdngen

# The core margin and the pin layers keep the pins clear of the straps.
# Check that none touches a supply wire of its own layer.
set block [ord::get_db_block]
set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      lappend straps [list [[$wire getTechLayer] getName] [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}
set touching {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      foreach strap $straps {
        lassign $strap strap_layer x0 y0 x1 y1
        if {$strap_layer eq $layer && [$box xMin] <= $x1 && [$box xMax] >= $x0 &&
            [$box yMin] <= $y1 && [$box yMax] >= $y0} {
          lappend touching [$bterm getName]
        }
      }
    }
  }
}
if {[llength $touching]} {
  error "[llength $touching] pins touch a supply strap, such as [lindex $touching 0]"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb
