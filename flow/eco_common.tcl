# Shared steps of the repair rounds on the routed database.
source flow/corners.tcl

# The routed database with its extracted parasitics at both corners, over an
# estimate from placement: a net that a round changes loses its extracted
# values and is estimated from placement again.
proc read_routed {odb spef} {
  read_corner_stage $odb ""
  set_thread_count $::env(THREADS)
  estimate_parasitics -placement
  foreach corner {WC BC} {
    read_spef -corner $corner $::env(BUILD)/$spef
  }

  # The parasitics come before the constraints, as in sign-off, because the
  # port delays count from the register that is nearest the mean clock
  # arrival when the constraints are read.
  set ::clock_tree_built 1
  read_sdc constraints/flow.sdc
  set_propagated_clock [all_clocks]
  reference_offsets
}

# the port delays' reference register, against the mean at each corner
proc reference_offsets {} {
  lassign [::clock_arrival::measure core_clk] name pins means
  foreach {key pin} [array get ::clock_arrival::chosen] {
    set offsets {}
    foreach corner {WC BC} {
      lappend offsets [format "%s %+.1f ps" $corner \
        [expr {[sta::time_sta_ui [dict get $pins $pin $corner]] - [sta::time_sta_ui [dict get $means $corner]]}]]
    }
    puts "port delays count from [sta::get_full_name $pin]: [join $offsets {, }] from the mean"
  }
}

# cells and the pins of each net, before a round
proc net_pins {net} {
  return [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

proc eco_snapshot {} {
  set block [ord::get_db_block]
  set ::eco_cells {}
  foreach inst [$block getInsts] {
    dict set ::eco_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  set ::eco_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set ::eco_nets [$net getName] [net_pins $net]
  }
  global_route -start_incremental
}

# Legalises only what the round added, resized or moved, then takes the wires
# off every net on such a cell and every net whose pins changed, and routes
# them again. Writes the router's markers and returns a summary line.
proc eco_route {name} {
  set block [ord::get_db_block]
  set reports $::env(BUILD)/reports
  set changed_cells {}
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {[dict exists $::eco_cells $inst_name] && [dict get $::eco_cells $inst_name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      lappend changed_cells $inst
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement

  set reroute {}
  foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set reroute [$net getName] $net
      }
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set net_name [$net getName]
    if {![dict exists $::eco_nets $net_name] || [dict get $::eco_nets $net_name] ne [net_pins $net]} {
      dict set reroute $net_name $net
    }
  }
  dict for {net_name net} $reroute {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  connect_supplies

  # With nothing changed the router is not run, and its report says so.
  set violations 0
  if {[llength $changed_cells] || [dict size $reroute]} {
    # The router can stop on a pin without an access point (DRT-1231) on a
    # net that the round did not touch. That net loses its wires too and the
    # router runs again, up to four times; the stage then stops, because
    # routing every net again takes about two hours here.
    set attempts 0
    while {[catch {tee -variable route_output [list detailed_route -output_drc $reports/${name}_drc.rpt -verbose 1]} message]} {
      incr attempts
      set pin_name ""
      regexp {Pin (\S+) does not have access point} $route_output -> pin_name
      set iterm NULL
      foreach candidate [list $pin_name [string map {\\ {}} $pin_name]] {
        if {$iterm eq "NULL" && $candidate ne ""} {
          set iterm [$block findITerm $candidate]
        }
      }
      if {$attempts > 4 || $iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "detailed routing of the changed nets stopped after $attempts attempts: $message"
      }
      set stuck_net [$iterm getNet]
      puts "detailed routing of the changed nets stopped at $pin_name; [$stuck_net getName] is routed again as well"
      if {[$stuck_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$stuck_net getWire]
      }
    }
    set markers [open $reports/${name}_drc.rpt]
    while {[gets $markers line] >= 0} {
      if {[regexp {^violation type:} $line]} {
        incr violations
      }
    }
    close $markers
  } else {
    set drc [open $reports/${name}_drc.rpt w]
    puts $drc "no net changed in this round; the router did not run"
    close $drc
  }
  set antenna_violations [check_antennas -report_file $reports/${name}_antennas.rpt]
  return "[llength $changed_cells] cells added, resized or moved, [dict size $reroute] nets routed again; router violations: $violations, antenna violations: $antenna_violations"
}
