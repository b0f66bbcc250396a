source flow/corners.tcl
read_corner_stage 4_1_cts.odb ""

set block [ord::get_db_block]
set reports $::env(BUILD)/reports

# capacity kept back on each layer
# M2 and M3 carry the cell pin access and keep most back, so that detailed
# routing finds room there. With 0.35 and 0.25 the router left about 12,000
# markers on them in the logic band while M7 stood at 5%; these values moved
# a quarter of that demand to M5 to M7 with no overflow.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4 0.30
set_global_routing_layer_adjustment M5-M7 0.15

# route, and the congestion picture
# A report left by an earlier run in the same folder would be read as this
# route's hot spots.
file delete $reports/global_route_congestion.rpt
# The router runs inside the viewer so that its congestion map is filled. A
# route that ends with overflow fails after the hot spots are written.
gui::show {
  set ::route_failed [catch {global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $::env(BUILD)/reports/global_route_congestion.rpt} ::route_message]
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  save_image -resolution 0.2 $::env(BUILD)/global_route_congestion.png
} false

# hot spots
# Each marker in the congestion report is a gcell edge that overflowed in the
# router's last pass, counted in 10 um tiles.
set hot_spots {}
if {[file exists $reports/global_route_congestion.rpt]} {
  set markers [open $reports/global_route_congestion.rpt]
  while {[gets $markers line] >= 0} {
    if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\).* on Layer (\S+)} $line -> x y layer]} {
      dict lappend hot_spots $layer [list [expr {round($x / 10) * 10}] [expr {round($y / 10) * 10}]]
    }
  }
  close $markers
}
set summary [open $reports/global_route.txt w]
dict for {layer places} $hot_spots {
  set counts {}
  foreach place $places {
    dict incr counts $place
  }
  set busiest [lrange [lsort -integer -decreasing -stride 2 -index 1 $counts] 0 19]
  puts $summary "layer $layer: [llength $places] congested gcell edges; busiest 10 um tiles (x y count): $busiest"
}
if {$::route_failed} {
  puts $summary "global route failed: $::route_message"
  close $summary
  puts [read [open $reports/global_route.txt]]
  error "global route left overflow, see $reports/global_route.txt"
}

# antennas
# The technology has no antenna rules, so the check finds nothing and the
# repair has nothing to do; both run so that a kit change is noticed.
set antenna_violations [check_antennas -report_file $reports/global_route_antennas.rpt]
if {$antenna_violations} {
  repair_antennas -iterations 5 -ratio_margin 20
  set antenna_violations [check_antennas -report_file $reports/global_route_antennas.rpt]
}

# hold with routed parasitics
# A second round of hold repair at both corners takes the endpoints that the
# round after the tree left, now with the routed wire lengths. The changed
# nets are routed again around the legalised cells.
estimate_parasitics -global_routing

source flow/route_overflow.tcl

# constraints on the routed parasitics
# The port delays count from the register nearest the mean clock arrival,
# which the constraints choose as they are read. Read before any
# parasitics, they chose one 23 ps from the mean at SS on the fifth build,
# so the repairs saw every input 23 ps early at SS and 17 ps early at FF,
# and buffered the fabric inputs for hold that sign-off did not need.
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
report_corners "after global route"

# slew and load with routed parasitics
# The sign-off run on the clean route of the fourth build found 62 pins over
# the 320 ps slew limit at SS, the worst on scan hops (0.437 ns at a SI pin):
# long nets that only the routed lengths show. They are buffered here, with
# a margin, before setup repair. Every change from here to the legalisation
# is routed again incrementally.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
report_corners "after slew repair"

# setup with routed parasitics
# The routed wire lengths cost setup again, so the failing endpoints are
# repaired once more before the hold round.
repair_timing -setup -skip_last_gasp -verbose
report_corners "after setup repair"
set hold_before [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] hold*]]
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
end_incremental_route
connect_supplies

# setup again after hold
# The hold buffers and their legalisation cost setup: in the fourth build
# the worst setup slack went from -37.8 ps after setup repair to -51.3 ps
# after the hold round. One more setup pass on the rerouted nets takes that
# back, and hold is repaired once more for what it moved. The pass only
# sizes and swaps pins: on the fourteenth build's first run, a pass that
# also buffered stopped the router with GRT-0229 (an edge usage of 65535)
# as the resizer took back a batch of inserted buffers, 462 moves in, at
# -33.3 ps from -37.8 ps.
estimate_parasitics -global_routing
report_corners "after the hold round"
global_route -start_incremental
repair_timing -setup -skip_last_gasp -skip_buffering -skip_buffer_removal -skip_gate_cloning -verbose
repair_timing -hold -hold_margin 10 -verbose
detailed_placement
end_incremental_route
connect_supplies
set hold_added [expr {[llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] hold*]] - $hold_before}]

# timing with routed parasitics
estimate_parasitics -global_routing
set final_slack [report_corners "after global route"]
source flow/clock_report.tcl
puts $summary "overflow: $::route_overflow_edges at the end of the route, antenna violations: $antenna_violations, hold buffers added: $hold_added"
puts $summary $final_slack
puts $summary [clock_figures core_clk]
close $summary
puts [read [open $reports/global_route.txt]]
report_checks -path_delay max -format end -group_path_count 20 > $reports/global_route_setup.rpt
report_checks -path_delay min -format end -group_path_count 20 > $reports/global_route_hold.rpt

write_stage 5_1_global_route.odb
