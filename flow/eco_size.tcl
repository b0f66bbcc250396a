# Sizing round on the routed database, after the threshold-voltage stage or,
# with ROUTED_REPAIR = size, after the port registers' clock round on it:
# slew, then setup by sizing, then hold, then the high-fanout nets over the
# slew limit cut by place. ROUTED_REPAIR = vt-size (the released level's)
# and size take the final database from here.
#
# The allocator loop keeps failing paths whose cells are all SLVT already,
# so only larger cells gain more. Sizing and pin swaps change no net's
# driver count, so the round adds no cell for setup: resized cells are
# legalised alone and their nets routed again. Hold is then repaired to a
# margin at both corners, which adds buffers on the few endpoints below it.
source flow/eco_common.tcl
read_routed $::env(ECO_SIZE_INPUT).odb $::env(ECO_SIZE_SPEF).spef
set db [ord::get_db]
set block [ord::get_db_block]
set reports $::env(BUILD)/reports
set setup_target $::env(SETUP_TARGET)
set hold_target $::env(HOLD_TARGET)

set before [report_corners "on $::env(ECO_SIZE_INPUT)"]
eco_snapshot
set hold_before [llength [lsearch -all [dict keys $::eco_cells] hold*]]

# high-fanout nets split by place
# On the thirteenth build's routed base the worst pins over the 320 ps slew
# limit at SS were the loads of nets with 35 to 90 loads, up to 359 ps on
# the extracted parasitics, and the placement estimate that the resizer
# judges a changed net by read the worst of them 2.3 times lower.
# After a round that only ran repair_design, a new 40-load net came back at
# 324.5 ps where that estimate had read 86 ps, so a margin on the estimate
# cannot settle these nets. Each net whose loads reach split_slew at either
# corner on the extracted parasitics, with more than split_group loads, is
# cut by place instead: its loads are sorted along x and dealt into
# ceil(loads / split_group) strips, and each strip gets a buffer of its own
# at its centre, fed from the net. A net whose driver has less setup slack
# than split_setup keeps its depth, since the buffer costs a stage.
#
# The nets are chosen here, on the extracted parasitics, and held from the
# resizer's steps below; they are cut after those steps, because the
# resizer stops with EST-0104 (inconsistent parasitics state) once the
# database has been edited under parasitics read from a SPEF.
set split_slew 290.0
set split_group 16
set split_setup 25.0
set split_master [$db findMaster BUFx6f_ASAP7_75t_SL]
set split_chosen {}
set split_kept 0
proc sta_pin {iterm} {
  return [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  set loads {}
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    } elseif {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {[llength $loads] <= $split_group || $driver eq "NULL" || [llength [$net getBTerms]]} continue
  set worst 0.0
  foreach iterm $loads {
    set worst [expr {max($worst, [get_property [sta_pin $iterm] slew_max])}]
  }
  if {$worst < $split_slew} continue
  set slack [get_property [sta_pin $driver] slack_max]
  if {$slack ne "" && $slack < $split_setup} {
    puts [format "split kept: %s, %d loads, %.1f ps, driver setup slack %.1f ps" [$net getName] [llength $loads] $worst $slack]
    incr split_kept
    continue
  }
  puts [format "split chosen: %s, %d loads, %.1f ps, driver setup slack %.1f ps" [$net getName] [llength $loads] $worst $slack]
  $net setDoNotTouch 1
  lappend split_chosen $net
}


# slew at both corners
# On trial E of the compact derivative, a placement buffer's 83-load net
# read 326 ps at FF at its far pins once routed (limit 320), which no Vt
# swap mends: its driver was SLVT already.
# A 5% margin on the thirteenth build's routed base saw 8 nets and left 3
# pins over at SS once they were routed again (worst 324.5 ps): the new
# buffers' nets come back longer than the placement estimate that the
# repair judges them by. The nets with many loads are cut by place (above);
# this repair takes the rest, held from those nets, with a 10% margin.
repair_design -slew_margin 10 -cap_margin 5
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
# The cells on long nets are free again first: the hold repair buffers
# ahead of the loads of a violating path's driver, and where all of them are
# held (on the fourteenth build a scan input and an inverter on a net over
# LONG_NET_UM) it finds no load to buffer and stops with RSZ-3009.
foreach inst $kept {
  $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin $hold_target -verbose
set repaired [report_corners "after hold repair"]
set hold_added [expr {[llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] hold*]] - $hold_before}]

# the chosen nets cut by place (see above)
set split_buffers 0
foreach net $split_chosen {
  $net setDoNotTouch 0
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set loads [lsort -integer -command {apply {{a b} {
    expr {[lindex [[$a getInst] getLocation] 0] - [lindex [[$b getInst] getLocation] 0]}
  }}} $loads]
  set strips [expr {([llength $loads] + $split_group - 1) / $split_group}]
  set size [expr {([llength $loads] + $strips - 1) / $strips}]
  for {set start 0} {$start < [llength $loads]} {incr start $size} {
    set strip [lrange $loads $start [expr {$start + $size - 1}]]
    set name split_[incr split_buffers]
    set buffer [odb::dbInst_create $block $split_master $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set xs {}
    set ys {}
    foreach iterm $strip {
      $iterm disconnect
      $iterm connect $output
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
  }
  puts "split: [$net getName], [llength $loads] loads, $strips strips"
}
set split [report_corners "after splitting [llength $split_chosen] nets with $split_buffers buffers ($split_kept kept), without their wires"]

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

# pins over the slew limit on the round's own extraction
set slew_over {}
foreach corner {WC BC} {
  report_check_types -max_slew -violators -scenes $corner -no_line_splits > $reports/eco_size_slew_$corner.rpt
  set count 0
  set file [open $reports/eco_size_slew_$corner.rpt]
  while {[gets $file line] >= 0} {
    if {[regexp {\(VIOLATED\)} $line]} {
      incr count
    }
  }
  close $file
  lappend slew_over "$corner $count"
}

set summary [open $reports/eco_size.txt w]
puts $summary $before
puts $summary $slewed
puts $summary $sized
puts $summary "$repaired, hold buffers added: $hold_added"
puts $summary $split
puts $summary $routed
puts $summary $after
puts $summary $extracted
puts $summary "pins over the slew limit after routing, extracted: [join $slew_over {, }]"
close $summary
puts [read [open $reports/eco_size.txt]]


