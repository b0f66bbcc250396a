# the global route stage's acceptance of an incremental route, on a router
# stand-in that writes the markers each case asks for
# usage: tclsh tests/route/overflow_check.tcl
set folder [file join [pwd] build route_overflow]
file delete -force $folder
file mkdir $folder/reports
set ::env(BUILD) $folder
set ::markers 0
set ::garbled 0
proc global_route {args} {
  if {$args ne "-end_incremental -allow_congestion"} {
    error "unexpected router call: global_route $args"
  }
  if {!$::markers && !$::garbled} return
  set report [open $::env(BUILD)/reports/global_route_congestion.rpt w]
  if {$::garbled} {
    puts $report "violation type: Horizontal congestion"
  }
  for {set marker 0} {$marker < $::markers} {incr marker} {
    puts $report "violation type: Horizontal congestion"
    puts $report "\tcomment: capacity:18 usage:19 overflow:1"
    puts $report "\tbbox = (140.2200, 94.0500) - (140.7900, 94.6200) on Layer -"
  }
  close $report
}
source flow/route_overflow.tcl

set failures 0
proc expect {name markers garbled verdict pattern} {
  set ::markers $markers
  set ::route_overflow_edges none
  set ::garbled $garbled
  set failed [catch {end_incremental_route} message]
  set got [expr {$failed ? "stops" : "passes"}]
  if {$got ne $verdict || ($failed && ![string match $pattern $message])} {
    puts "FAIL $name: the stage $got ($message)"
    incr ::failures
  } else {
    puts "ok   $name: the stage $got, $::route_overflow_edges edges counted[expr {$failed ? " ($message)" : ""}]"
  }
}

expect "no overflow" 0 0 passes ""
expect "three edges" 3 0 passes ""
expect "limit" 20 0 passes ""
expect "over the limit" 21 0 stops "incremental route left 21 gcell edges over capacity*"
expect "report without a marker" 0 1 stops "the route wrote * with no marker*"

if {$failures} {
  puts "ROUTE OVERFLOW CHECK FAIL: $failures"
  exit 1
}
puts "ROUTE OVERFLOW CHECK PASS"
