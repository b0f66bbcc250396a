# Repair on the routed database by threshold-voltage swaps only.
#
# The ASAP7 cells of one function have the same outline and pins in every
# Vt flavour, so a swap changes neither placement nor routing: the wires and
# their extracted parasitics stay as they are, and no router runs. Setup is
# repaired to SETUP_TARGET at SS and hold to HOLD_TARGET at FF, in four
# rounds: the cells of each path under the setup target go to SLVT; then
# a buffer on a still failing path's capturing clock goes one Vt slower or
# one on its launching clock one Vt faster; then the
# cells of each path under the hold target go one Vt slower; last, the
# driver of every pin over its slew limit goes to SLVT. Each swap is kept
# only if hold keeps its guard and setup does not get worse.
source flow/eco_common.tcl
read_routed 5_2_detail_route.odb 5_2_detail_route.spef
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(BUILD)/reports

set hold_floor 2.0
set path_limit 400
set rounds 20

# setup is repaired to a margin over zero: the flow's timing here agrees
# with sign-off's to about 0.3 ps, and the rest covers a rebuild's spread
set setup_target $::env(SETUP_TARGET)

set before [report_corners "after detailed route"]

proc worst {corner side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

proc total {corner side} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
}

proc dont_use {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# the SLVT twin of a cell, or NULL where it has none, it is in use already,
# or it is not a plain logic cell of the data path
proc slvt_twin {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> base]} {
    return NULL
  }
  if {[string match ICG* $name] || [string match DFF* $name]} {
    return NULL
  }
  # A scan flop keeps its clock pin on the tree; any other cell on a clock
  # net stays as it is.
  set flop [string match SDF* $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && !($flop && [[$iterm getMTerm] getName] eq "CLK")} {
      return NULL
    }
  }
  # The scan flops are barred from synthesis only, so that scan insertion
  # places them; their SLVT twins may take their place here.
  set twin [$::db findMaster ${base}SL]
  if {$twin eq "NULL" || (!$flop && [dont_use [$twin getName]])} {
    return NULL
  }
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return NULL
  }
  return $twin
}

# swaps a list of instances to SLVT; returns the undo list
proc swap {insts} {
  set undo {}
  foreach inst $insts {
    set twin [slvt_twin $inst]
    if {$twin eq "NULL"} continue
    lappend undo [list $inst [$inst getMaster]]
    $inst swapMaster $twin
  }
  return $undo
}

proc unswap {undo} {
  foreach item $undo {
    lassign $item inst master
    $inst swapMaster $master
  }
}

proc path_insts {path_end} {
  set insts {}
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    dict set insts [$iterm getInst] 1
  }
  return [dict keys $insts]
}

set hold_start [worst BC min]
set hold_total [total BC min]
set guard [expr {min($hold_floor, $hold_start)}]
set kept 0
set undone 0
set swapped 0
for {set round 0} {$round < $rounds} {incr round} {
  set setup_now [worst WC max]
  if {$setup_now >= $setup_target} break
  # The paths' cells are read before any swap: a swap retimes the design and
  # leaves the path objects stale.
  set path_cells [lmap path_end [find_timing_paths -path_delay max -scenes WC -group_path_count $path_limit \
    -endpoint_path_count 1 -slack_max $setup_target -sort_by_slack] {path_insts $path_end}]
  set changed 0
  foreach insts $path_cells {
    set undo [swap $insts]
    if {![llength $undo]} continue
    set setup_after [worst WC max]
    set hold_after [worst BC min]
    set hold_total_after [total BC min]
    if {$hold_after < $guard || $hold_total_after < $hold_total - 0.05 || $setup_after < $setup_now - 0.05} {
      unswap $undo
      incr undone
      continue
    }
    set setup_now $setup_after
    set hold_total $hold_total_after
    incr kept
    incr swapped [llength $undo]
    set changed 1
  }
  report_corners "after Vt round $round ($kept paths kept, $undone undone, $swapped cells swapped)"
  if {!$changed} break
}

# useful skew on the clock paths
# A failing path whose cells are all SLVT already can still gain from its
# clock. Every buffer on the capturing register's clock path that the
# launching register's path does not share may go one Vt slower, and every
# such buffer on the launching side one Vt faster; they are tried from the
# registers up towards the root, capture and launch side by turns, and the
# first that helps is kept. A swap is kept if the endpoint gains, the worst
# and total setup slack at SS do not get worse and hold keeps its guard at
# FF; each round takes one swap per failing endpoint. A buffer whose
# subtree clocks a port register is left alone, since the port budgets hold
# those registers near the mean. Only the buffer's master changes: the cells
# of one function have the same outline and pins in every Vt flavour, so no
# wire and no extracted value changes. On the eighth build the leaves alone
# left the worst path at -2.7 ps, with 146 ps between the launching
# register's clock (seven delay buffers and a 16-load branch on the register
# tree) and the capturing one's (behind the free-list clock gate).
proc clock_twin {inst step} {
  set name [[$inst getMaster] getName]
  if {![regexp {^(BUF\w+_ASAP7_75t_)(R|L|SL)$} $name -> base vt]} {
    return NULL
  }
  set order {R L SL}
  set next [expr {[lsearch $order $vt] + $step}]
  if {$next < 0 || $next >= [llength $order]} {
    return NULL
  }
  return [$::db findMaster $base[lindex $order $next]]
}

proc pin_named {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    set pin [sta::find_pin [string map {[ \\[ ] \\]} $name]]
  }
  return $pin
}

proc endpoint_slack {name} {
  set pin [pin_named $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin named $name"
  }
  set ends [find_timing_paths -path_delay max -scenes WC -to $pin -group_path_count 1]
  return [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : 1e9}]
}

set port_registers {}
foreach cell [concat [get_fanout -from [get_ports -filter "direction == input" {quad_* fab_* blend_*}] -flat -endpoints_only -only_cells -trace_arcs timing] \
    [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells -trace_arcs timing]] {
  dict set port_registers [get_full_name $cell] 1
}
puts "port registers, whose clock buffers keep their masters: [dict size $port_registers]"

# 1 where a clock buffer's subtree (through buffers, inverters and clock
# gates) reaches a port register
set subtree_port {}
proc clocks_port_register {inst} {
  set name [$inst getName]
  if {[dict exists $::subtree_port $name]} {
    return [dict get $::subtree_port $name]
  }
  set found 0
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal] || [$out getNet] eq "NULL"} continue
    foreach iterm [[$out getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[dict exists $::port_registers [string map {\\ {}} [$load getName]]]} {
        set found 1
        break
      }
      if {[regexp {^(BUF|INV|ICG|CKINV)} [[$load getMaster] getName]] && [clocks_port_register $load]} {
        set found 1
        break
      }
    }
    if {$found} break
  }
  dict set ::subtree_port $name $found
  return $found
}

# the clock buffers of a path's launching or capturing clock, from the
# register up to the root
proc clock_buffers {path} {
  set insts {}
  foreach pin [$path pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set inst [$iterm getInst]
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [string match BUF* [[$inst getMaster] getName]] && [lsearch -exact $insts $inst] < 0} {
      lappend insts $inst
    }
  }
  return [lreverse $insts]
}

# the candidates of an endpoint's worst path: capture side one Vt slower
# and launch side one Vt faster, by turns from the registers up
proc skew_candidates {path_end} {
  set launch [clock_buffers [$path_end path]]
  set capture {}
  set target [$path_end target_clk_path]
  if {$target ne "NULL" && $target ne ""} {
    set capture [clock_buffers $target]
  }
  set candidates {}
  set n [expr {max([llength $launch], [llength $capture])}]
  for {set i 0} {$i < $n} {incr i} {
    set inst [lindex $capture $i]
    if {$inst ne "" && [lsearch -exact $launch $inst] < 0} {
      lappend candidates [$inst getName] -1
    }
    set inst [lindex $launch $i]
    if {$inst ne "" && [lsearch -exact $capture $inst] < 0} {
      lappend candidates [$inst getName] 1
    }
  }
  return $candidates
}

set skew_kept 0
set skew_tried 0
set skew_swaps {}
for {set round 0} {$round < $rounds} {incr round} {
  set setup_now [worst WC max]
  if {$setup_now >= $setup_target} break
  # names only: a swap retimes the design and leaves the path objects stale
  set ends [lmap path_end [find_timing_paths -path_delay max -scenes WC -group_path_count $path_limit \
    -endpoint_path_count 1 -slack_max $setup_target -sort_by_slack] {
    list [get_full_name [get_property $path_end endpoint]] [skew_candidates $path_end]
  }]
  set changed 0
  foreach end $ends {
    lassign $end end_name candidates
    if {![string match */* $end_name]} continue
    foreach {leaf_name step} $candidates {
      set leaf [$block findInst $leaf_name]
      if {$leaf eq "NULL" || [clocks_port_register $leaf]} continue
      set twin [clock_twin $leaf $step]
      if {$twin eq "NULL"} continue
      incr skew_tried
      set before_end [endpoint_slack $end_name]
      set before_total [total WC max]
      set master [$leaf getMaster]
      $leaf swapMaster $twin
      if {[endpoint_slack $end_name] < $before_end + 0.5 || [worst WC max] < $setup_now - 0.05 || [total WC max] < $before_total - 0.05 \
          || [worst BC min] < $guard || [total BC min] < $hold_total - 0.05} {
        $leaf swapMaster $master
        continue
      }
      set setup_now [worst WC max]
      incr skew_kept
      lappend skew_swaps "$leaf_name [$master getName] -> [$twin getName]"
      set changed 1
      break
    }
  }
  report_corners "after clock round $round ($skew_kept clock buffers swapped of $skew_tried tried)"
  if {!$changed} break
}

# hold to its margin by slower cells
# Endpoints under hold_target at FF get the cells of their fastest path one
# Vt slower (SLVT to LVT, LVT to RVT), one cell at a time from the
# endpoint back. A swap is kept if the endpoint's hold gains and setup at SS
# stays at or above its target (or where it was, if lower) with no more
# total negative slack; registers, clock gates and clock cells stay.
set hold_target $::env(HOLD_TARGET)
proc slower_twin {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![regexp {^(.*_ASAP7_75t_)(L|SL)$} $name -> base vt]} {
    return NULL
  }
  if {[string match ICG* $name] || [string match DFF* $name] || [string match SDF* $name]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return NULL
    }
  }
  set twin [$::db findMaster $base[expr {$vt eq "SL" ? "L" : "R"}]]
  if {$twin eq "NULL" || [dont_use [$twin getName]]} {
    return NULL
  }
  return $twin
}

proc endpoint_hold {name} {
  set pin [pin_named $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin named $name"
  }
  set ends [find_timing_paths -path_delay min -scenes BC -to $pin -group_path_count 1]
  return [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : 1e9}]
}

set hold_kept 0
set hold_tried 0
for {set round 0} {$round < $rounds} {incr round} {
  if {[worst BC min] >= $hold_target} break
  set ends [lmap path_end [find_timing_paths -path_delay min -scenes BC -group_path_count $path_limit \
    -endpoint_path_count 1 -slack_max $hold_target -sort_by_slack] {
    list [get_full_name [get_property $path_end endpoint]] [lreverse [path_insts $path_end]]
  }]
  set changed 0
  foreach end $ends {
    lassign $end end_name insts
    if {![string match */* $end_name]} continue
    foreach inst $insts {
      set twin [slower_twin $inst]
      if {$twin eq "NULL"} continue
      incr hold_tried
      set setup_floor [expr {min($setup_target, [worst WC max])}]
      set setup_total [total WC max]
      set hold_worst [worst BC min]
      set before_end [endpoint_hold $end_name]
      set master [$inst getMaster]
      $inst swapMaster $twin
      if {[endpoint_hold $end_name] < $before_end + 0.2 || [worst WC max] < $setup_floor - 0.05 \
          || [total WC max] < $setup_total - 0.05 || [worst BC min] < $hold_worst - 0.05} {
        $inst swapMaster $master
        continue
      }
      incr hold_kept
      set changed 1
      if {[endpoint_hold $end_name] >= $hold_target} break
    }
  }
  report_corners "after hold round $round ($hold_kept cells one Vt slower of $hold_tried tried)"
  if {!$changed} break
}

# slew: drivers of the pins over the limit
proc slew_report {file} {
  report_check_types -max_slew -violators -scenes WC -no_line_splits > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      lappend pins $pin_name
    }
  }
  # a report line that names a violation but was not read stops the stage
  if {[llength $pins] != [regexp -all {VIOLATED} $text]} {
    error "unread lines in $file: [regexp -all {VIOLATED} $text] violations, [llength $pins] read"
  }
  return $pins
}
set slew_pins [slew_report $reports/eco_vt_slew_before.rpt]
set drivers {}
foreach pin_name $slew_pins {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "slew report names $pin_name, which is not a pin"
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set drivers [$iterm getInst] 1
    }
  }
}
set slew_swapped 0
foreach inst [dict keys $drivers] {
  set undo [swap [list $inst]]
  if {![llength $undo]} continue
  if {[worst BC min] < $guard || [total BC min] < $hold_total - 0.05} {
    unswap $undo
    continue
  }
  incr slew_swapped
}
set slew_before [llength $slew_pins]
set slew_left [llength [slew_report $reports/eco_vt_slew_after.rpt]]

set after [report_corners "after the Vt swaps"]
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} continue
  incr cells
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set summary [open $reports/eco_vt.txt w]
puts $summary $before
puts $summary "setup: $kept paths kept, $undone undone, $swapped cells to SLVT; hold guard at FF [format %.1f $guard] ps"
puts $summary "clock paths: $skew_kept buffers swapped one Vt for useful skew, of $skew_tried tried"
foreach swap $skew_swaps {
  puts $summary "  $swap"
}
puts $summary "hold: $hold_kept cells one Vt slower, of $hold_tried tried, for hold at FF of [format %.1f $hold_target] ps"
puts $summary "slew: $slew_before pins over the limit at SS before, $slew_left after; $slew_swapped drivers to SLVT"
puts $summary [format "SLVT: %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
puts $summary $after
close $summary
puts [read [open $reports/eco_vt.txt]]

write_stage 5_5_eco_vt.odb
