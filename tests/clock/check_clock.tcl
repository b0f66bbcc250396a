# port registers against the mean arrival, at both corners
# The mean is over every register of the clock, the arrival that the port
# budgets count from.
set port_limit 30.0

if {[catch {
  source flow/corners.tcl
  set ::env(BUILD) [file dirname $::env(CLOCK_DB)]
  set ::clock_tree_built 1
  read_corner_stage [file tail $::env(CLOCK_DB)]
  set_propagated_clock [all_clocks]

  # a built tree
  # Before the tree the port drives the registers and gates itself, and the
  # propagated arrivals are then wire delays that would pass.
  set block [ord::get_db_block]
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      error "clk drives [[$iterm getInst] getName] without a tree"
    }
  }

  # parasitics
  # A routed database is read with the parasitics extracted from it (CLOCK_SPEF,
  # for both corners). A database from global routing brings its routes back
  # with it, and one with only some nets routed fails; an earlier one is
  # estimated from placement.
  set guided 0
  foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
      incr guided
    }
  }
  if {$guided && ![grt::have_routes]} {
    error "$guided nets have global routes but others have none"
  }
  if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    foreach corner {WC BC} {
      read_spef -corner $corner $::env(CLOCK_SPEF)
    }
    set parasitics "extraction, $::env(CLOCK_SPEF)"
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "global route"
  } else {
    estimate_parasitics -placement
    set parasitics placement
  }

  source flow/clock_report.tcl
  set arrivals [clock_arrivals core_clk]
} message]} {
  puts "CLOCK FAIL: no clock figures for $::env(CLOCK_DB): $message"
  exit 1
}

puts "$::env(CLOCK_DB), parasitics from $parasitics"
set failures 0
foreach corner {WC BC} {
  if {![dict exists $arrivals $corner]} {
    puts "FAIL $corner: no arrivals at this corner"
    incr failures
    continue
  }
  dict with arrivals $corner {}
  set first [tcl::mathfunc::min {*}$registers]
  set last [tcl::mathfunc::max {*}$registers]
  puts [format "%s: %d registers, insertion %.1f to %.1f ps, mean %.1f, skew %.1f ps" \
    $corner [llength $registers] $first $last $mean [expr {$last - $first}]]

  set late {}
  dict for {pin time} $ports {
    set offset [expr {$time - $mean}]
    if {abs($offset) > $port_limit} {
      lappend late [list $offset $pin]
    }
  }
  set offsets [lmap time [dict values $ports] {expr {$time - $mean}}]
  puts [format "%s: %d port registers, %s of the mean" \
    $corner [dict size $ports] [span $offsets]]
  foreach item [lrange [lsort -real -decreasing -index 0 [lmap item $late {list [expr {abs([lindex $item 0])}] {*}$item}]] 0 9] {
    puts [format "FAIL %s: %s clocked %+.1f ps from the mean arrival, limit %.0f" \
      $corner [lindex $item 2] [lindex $item 1] $port_limit]
  }
  if {[llength $late]} {
    puts "FAIL $corner: [llength $late] port registers more than $port_limit ps from the mean arrival"
    incr failures
  }
}

if {$failures} {
  puts "CLOCK FAIL"
  exit 1
}
puts "CLOCK PASS"
