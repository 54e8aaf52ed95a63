# Detailed routing of an eco and of its leftover violations, shared by both levels

# The router can stop on a pin without access point (DRT-1231) of a routed
# net that it rips up near the new wires. That net loses its wires and the
# router runs again, up to four times, each time on the pins that its last
# stop named; a fifth stop takes out every wire. Taking out every wire at
# the second stop left 37 violations after 20 passes in the cleanup of run
# release-8b, where the two stops had named one scan enable pin each.
# Returns the number of attempts; the caller's variable rerouted counts the
# nets whose wires were taken out. The router's report goes to drc, by
# default the eco's own report.
proc route_in_detail {log {drc ""}} {
  global reports rerouted
  if {$drc eq ""} { set drc $reports/eco_drc.rpt }
  set block [ord::get_db_block]
  for {set attempt 1} {[catch {tee -file $log [list detailed_route -output_drc $drc \
      -drc_report_iter_step 10 -droute_end_iter 20 -verbose 1]} message]} {incr attempt} {
    if {![file exists $log]} { error $message }
    set channel [open $log]
    set pins [regexp -all -inline -line {^\[ERROR DRT-1231\] Pin (\S+) does not have access point} [read $channel]]
    close $channel
    if {$pins eq "" || $attempt == 6} { error $message }
    foreach {-> pin} $pins {
      set slash [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
      if {$inst eq "NULL"} continue
      set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
        odb::dbWire_destroy [[$iterm getNet] getWire]
        incr rerouted
      }
    }
    if {$attempt == 5} {
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr rerouted
        }
      }
    }
  }
  return $attempt
}

# The nets that a report of the router names, as the database spells them:
# the report escapes the brackets of bus bits, and a Tcl list drops the
# escapes, which the database may keep.
proc reported_nets {report} {
  set block [ord::get_db_block]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set nets [dict create]
  foreach {-> sources} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} $text] {
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} continue
      set found NULL
      foreach form [list $name [string map {\\ {}} $name] [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]] {
        set found [$block findNet $form]
        if {$found ne "NULL"} break
      }
      if {$found eq "NULL"} { error "the router's report names net $name, which the block does not have" }
      dict set nets [$found getName] $found
    }
  }
  return [dict values $nets]
}

# Half the perimeter of a net's pins, in microns.
proc net_span {net} {
  set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
  if {![llength $boxes]} { return 0 }
  set xs [concat [lmap box $boxes {$box xMin}] [lmap box $boxes {$box xMax}]]
  set ys [concat [lmap box $boxes {$box yMin}] [lmap box $boxes {$box yMax}]]
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# The signal nets with a pin within margin microns of a violation of the
# router's report. A violation between two wires can stand because a third
# net's pins leave no other way, so these are routed again too.
proc nets_near {report margin} {
  set block [ord::get_db_block]
  set channel [open $report]
  set text [read $channel]
  close $channel
  set reach [ord::microns_to_dbu $margin]
  set boxes {}
  foreach {-> x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text] {
    lappend boxes [list [expr {[ord::microns_to_dbu $x0] - $reach}] [expr {[ord::microns_to_dbu $y0] - $reach}] \
      [expr {[ord::microns_to_dbu $x1] + $reach}] [expr {[ord::microns_to_dbu $y1] + $reach}]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {[$pin xMax] >= $x0 && [$pin xMin] <= $x1 && [$pin yMax] >= $y0 && [$pin yMin] <= $y1} {
          dict set nets [$net getName] $net
          break
        }
      }
      if {[dict exists $nets [$net getName]]} break
    }
  }
  return [dict values $nets]
}

# Extraction rewrites the wires that it reads and drops the router's
# patches, so it runs in a session of its own on the database as written.
proc extract_in_session {odb spef log} {
  global platform
  set script [file rootname $spef]_extract.tcl
  set channel [open $script w]
  puts $channel "read_db $odb"
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel "extract_parasitics -ext_model_file $platform/rcx_patterns.rules"
  puts $channel "write_spef $spef"
  close $channel
  exec openroad -exit -no_init -threads [ord::thread_count] $script >& $log
}
