# Repair round on the routed database, first part: port registers about the
# mean clock arrival, measured on the extracted parasitics.
source flow/eco_common.tcl
read_routed 5_2_detail_route.odb 5_2_detail_route.spef
set reports $::env(BUILD)/reports

set before [report_corners "after detailed route"]
source flow/clock_report.tcl
set clocks_before [clock_figures core_clk]
puts $clocks_before

eco_snapshot
source flow/eco_ports.tcl
set clocks_after [clock_figures core_clk]
puts $clocks_after
set routed [eco_route eco_clock]

set summary [open $reports/eco_clock.txt w]
puts $summary $before
puts $summary $clocks_before
puts $summary $port_summary
puts $summary "estimated for the moved nets: $clocks_after"
puts $summary $routed
close $summary
puts [read [open $reports/eco_clock.txt]]

write_stage 5_3_eco_clock.odb
