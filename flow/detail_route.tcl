source flow/common.tcl
read_stage 5_1_global_route.odb
set_thread_count $::env(THREADS)

set_routing_layers -signal M2-M7 -clock M4-M7

set reports $::env(BUILD)/reports
# DRT_END_ITER, when set, ends the router after that many iterations, so that
# a route that does not converge still gives a database and a marker report.
set end_iteration {}
if {[info exists ::env(DRT_END_ITER)] && $::env(DRT_END_ITER) ne ""} {
  set end_iteration [list -droute_end_iter $::env(DRT_END_ITER)]
}
detailed_route -output_drc $reports/detail_route_drc.rpt -drc_report_iter_step 10 -verbose 1 {*}$end_iteration

# remaining violations by kind
set violations {}
set markers [open $reports/detail_route_drc.rpt]
while {[gets $markers line] >= 0} {
  if {[regexp {^violation type: (.*)$} $line -> kind]} {
    dict incr violations [string trim $kind]
  }
}
close $markers
set total 0
dict for {kind count} $violations {
  incr total $count
}
set antenna_violations [check_antennas -report_file $reports/detail_route_antennas.rpt]
set summary [open $reports/detail_route.txt w]
puts $summary "router violations: $total, antenna violations: $antenna_violations"
dict for {kind count} $violations {
  puts $summary "  $kind: $count"
}
close $summary
puts [read [open $reports/detail_route.txt]]

write_stage 5_2_detail_route.odb
