# Clock gates whose enable starts at an input port: setup at SS, hold at FF
# and the gate's clock arrival against the mean of the core clock's
# registers, on a stage's database (GATES_ODB) with its extracted
# parasitics (GATES_SPEF), or placement estimates where that is empty.
source flow/corners.tcl
source flow/clock_report.tcl
read_corner_stage $::env(GATES_ODB) ""
set_thread_count $::env(THREADS)
estimate_parasitics -placement
if {$::env(GATES_SPEF) ne ""} {
  foreach corner {WC BC} {
    read_spef -corner $corner $::env(BUILD)/$::env(GATES_SPEF)
  }
}
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]

set reports $::env(BUILD)/reports
file mkdir $reports
set summary_file $reports/port_gates.txt
set paths_file $reports/port_gates_paths.rpt
file delete -force $paths_file

# mean clock arrival at the core clock's registers, per corner
lassign [::clock_arrival::measure core_clk] clock_name pins means

set inputs [get_ports -filter "direction == input" {quad_* fab_* blend_*}]
set gates {}
foreach cell [get_fanout -from $inputs -flat -endpoints_only -only_cells -trace_arcs timing] {
  if {[string match ICG* [get_property $cell ref_name]]} {
    lappend gates [get_full_name $cell]
  }
}

set summary [open $summary_file w]
puts $summary "clock gates whose enable starts at an input port: [llength $gates]"
foreach gate [lsort $gates] {
  set enable [get_pins $gate/ENA]
  set line $gate
  set clocks [::clock_arrival::at_vertex [lindex [[sta::find_pin $gate/CLK] vertices] 0] rise]
  foreach corner {WC BC} {
    append line [format ", clock at %s %+.1f ps of the mean" $corner \
      [expr {[sta::time_sta_ui [dict get $clocks $clock_name $corner]] - [sta::time_sta_ui [dict get $means $corner]]}]]
  }
  foreach corner {WC BC} side {max min} label {setup hold} {
    set ends [find_timing_paths -from $inputs -to $enable -path_delay $side -scenes $corner -group_path_count 1]
    if {![llength $ends]} {
      error "no $label path from a port to $gate/ENA"
    }
    set end [lindex $ends 0]
    append line [format ", %s at %s %.1f ps from %s" $label $corner \
      [get_property $end slack] [get_full_name [get_property $end startpoint]]]
    report_checks -from $inputs -to $enable -path_delay $side -scenes $corner -format full_clock_expanded \
      -fields {fanout cap slew} -digits 1 >> $paths_file
  }
  puts $summary $line
}
close $summary
puts [read [open $summary_file]]
