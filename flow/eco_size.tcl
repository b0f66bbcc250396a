# Sizing round on the routed database, after the threshold-voltage stage.
#
# The allocator loop keeps failing paths whose cells are all SLVT already,
# so only larger cells gain more. Sizing and pin swaps change no net's
# driver count, so the round adds no cell for setup: resized cells are
# legalised alone and their nets routed again. Hold is then repaired to a
# margin at both corners, which adds buffers on the few endpoints below it.
source flow/eco_common.tcl
read_routed 5_5_eco_vt.odb 5_2_detail_route.spef
set block [ord::get_db_block]
set reports $::env(BUILD)/reports
set setup_target $::env(SETUP_TARGET)
set hold_target $::env(HOLD_TARGET)

set before [report_corners "after the threshold-voltage stage"]
eco_snapshot
set hold_before [llength [lsearch -all [dict keys $::eco_cells] hold*]]

# setup by sizing
repair_timing -setup -setup_margin $setup_target -skip_buffering -skip_buffer_removal \
  -skip_gate_cloning -skip_last_gasp -verbose
set sized [report_corners "after sizing"]

# hold to its margin
repair_timing -hold -hold_margin $hold_target -verbose
set repaired [report_corners "after hold repair"]
set hold_added [expr {[llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] hold*]] - $hold_before}]

set routed [eco_route eco_size]
set after [report_corners "after routing the changed nets (estimated on those nets)"]

set summary [open $reports/eco_size.txt w]
puts $summary $before
puts $summary $sized
puts $summary "$repaired, hold buffers added: $hold_added"
puts $summary $routed
puts $summary $after
close $summary
puts [read [open $reports/eco_size.txt]]

write_stage 5_6_eco_size.odb
