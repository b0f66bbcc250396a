# Repair round on the routed database, second part: setup and hold at both
# corners on the parasitics extracted after the clock round.
source flow/eco_common.tcl
read_routed 5_3_eco_clock.odb 5_3_eco_clock.spef
set block [ord::get_db_block]
set reports $::env(BUILD)/reports

set before [report_corners "after the clock round"]
source flow/clock_report.tcl
set clocks_before [clock_figures core_clk]
puts $clocks_before

# Setup first, then hold at both corners, with small margins: the parasitics
# are the extracted ones, up to the nets that change.
eco_snapshot
set hold_before [llength [lsearch -all [dict keys $::eco_cells] hold*]]

# slew
# Long scan hops and a few long nets broke the Liberty slew limit on the
# extracted route (62 pins at SS, worst 0.44 ns at a scan input), which
# setup repair does not look at.
repair_design -slew_margin 10 -cap_margin 10
report_corners "after slew repair"

repair_timing -setup -setup_margin 3 -skip_last_gasp -verbose
report_corners "after setup repair"
repair_timing -hold -hold_margin 5 -verbose
set repaired [report_corners "after hold repair"]
set hold_added [expr {[llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] hold*]] - $hold_before}]
set routed [eco_route eco]

set summary [open $reports/eco.txt w]
puts $summary $before
puts $summary $clocks_before
puts $summary "$repaired (estimated for the changed nets), hold buffers added: $hold_added"
puts $summary $routed
close $summary
puts [read [open $reports/eco.txt]]

write_stage 5_4_eco.odb
