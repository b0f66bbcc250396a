# Repair round on the routed database, first part: port registers about the
# mean clock arrival, measured on the extracted parasitics. Its input is the
# detailed route's database, or the threshold-voltage stage's, whose swaps
# leave the wires and so the parasitics as routed.
source flow/eco_common.tcl
read_routed $::env(ECO_CLOCK_INPUT).odb 5_2_detail_route.spef
set reports $::env(BUILD)/reports

set before [report_corners "on $::env(ECO_CLOCK_INPUT)"]
source flow/clock_report.tcl
set clocks_before [clock_figures core_clk]
puts $clocks_before

# On trial E's routed database two rounds took the port registers beyond
# 30 ps from 493 to 35 (103 fixes kept); the fixes stop early once a round
# keeps none.
eco_snapshot
set port_rounds 4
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
