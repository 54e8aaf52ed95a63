# Fill, extraction and the final files of a routed level

# Fill goes in ahead of the router, because decap cells added after it can
# break spacing to its wires. The placer fills each gap with cells of the
# threshold voltage beside it, so all three are offered.
proc place_fill {} {
  set cells {}
  foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
      lappend cells ${cell}_ASAP7_75t_$vt
    }
  }
  filler_placement $cells
  check_placement -verbose
  global_connect
}

# extraction, read back for each corner
proc extract_corners {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# The database and DEF are written before extraction, which drops the
# router's patches. The netlist leaves out fill, taps and other cells that
# have no timing view.
proc write_final {build} {
  write_db $build/final.odb
  write_def $build/final.def
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $build/final.v
}
