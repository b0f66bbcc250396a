# Sizing round on the routed database, after the threshold-voltage stage or,
# with ROUTED_REPAIR = size, after the port registers' clock round on it:
# slew, then setup by sizing, then hold. ROUTED_REPAIR = vt-size (the
# released level's) and size take the final database from here.
#
# The allocator loop keeps failing paths whose cells are all SLVT already,
# so only larger cells gain more. Sizing and pin swaps change no net's
# driver count, so the round adds no cell for setup: resized cells are
# legalised alone and their nets routed again. Hold is then repaired to a
# margin at both corners, which adds buffers on the few endpoints below it.
source flow/eco_common.tcl
read_routed $::env(ECO_SIZE_INPUT).odb $::env(ECO_SIZE_SPEF).spef
set block [ord::get_db_block]
set reports $::env(BUILD)/reports
set setup_target $::env(SETUP_TARGET)
set hold_target $::env(HOLD_TARGET)

set before [report_corners "on $::env(ECO_SIZE_INPUT)"]
eco_snapshot
set hold_before [llength [lsearch -all [dict keys $::eco_cells] hold*]]

# slew at both corners
# On trial E of the compact derivative, a placement buffer's 83-load net
# read 326 ps at FF at its far pins once routed (limit 320), which no Vt
# swap mends: its driver was SLVT already.
# A 5% margin on the thirteenth build's routed base saw 8 nets and left 3
# pins over at SS once they were routed again (worst 324.5 ps): the new
# buffers' nets come back longer than the placement estimate that the
# repair judges them by. 15% leaves room for that.
repair_design -slew_margin 15 -cap_margin 5
set slewed [report_corners "after slew repair"]

# cells on long nets keep their size
# A net that the round touches loses its wires and is routed again, and the
# round can only judge it by a placement estimate. On the eighth build a
# 19-pin net of about 70 um came back 31.6 ps slower to its far load, so no
# cell on a net longer than LONG_NET_UM (half perimeter) is resized or has
# its pins swapped.
set long_net_um $::env(LONG_NET_UM)
set kept {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set iterms [$net getITerms]
  if {[llength $iterms] < 2} continue
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set half_perimeter [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$block getDbUnitsPerMicron])}]
  if {$half_perimeter > $long_net_um} {
    foreach iterm $iterms {
      set inst [$iterm getInst]
      if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend kept $inst
      }
    }
  }
}
puts "cells on nets longer than $long_net_um um kept: [llength $kept]"

# setup by sizing
repair_timing -setup -setup_margin $setup_target -skip_buffering -skip_buffer_removal \
  -skip_gate_cloning -skip_last_gasp -verbose
set sized [report_corners "after sizing"]

# hold to its margin
repair_timing -hold -hold_margin $hold_target -verbose
set repaired [report_corners "after hold repair"]
foreach inst $kept {
  $inst setDoNotTouch 0
}
set hold_added [expr {[llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] hold*]] - $hold_before}]

set routed [eco_route eco_size]
set after [report_corners "after routing the changed nets (estimated on those nets)"]

write_stage 5_6_eco_size.odb

# the routed result with its own extraction
# Extraction drops the router's patches from the database in memory, so it
# runs only once the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD)/5_6_eco_size.spef
foreach corner {WC BC} {
  read_spef -corner $corner $::env(BUILD)/5_6_eco_size.spef
}
set extracted [report_corners "after routing, extracted"]

set summary [open $reports/eco_size.txt w]
puts $summary $before
puts $summary $slewed
puts $summary $sized
puts $summary "$repaired, hold buffers added: $hold_added"
puts $summary $routed
puts $summary $after
puts $summary $extracted
close $summary
puts [read [open $reports/eco_size.txt]]


