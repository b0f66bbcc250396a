# Threshold-voltage swaps on the routed ECO, for the paths that the change
# slows: the change flag's own and the base paths whose nets the patch taps.
# A swap keeps the outline and pins, so no wire moves and the ECO's
# extracted parasitics stay valid. Registers, clock gates and every cell on
# a clock net keep their masters, since the clock tree is frozen.
source flow/eco_common.tcl
read_routed 5_eco_function.odb 5_eco_function.spef
# The platform's variables set THREADS again, so the make's count is put back.
set_thread_count $::env(ECO_THREADS)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(BUILD)/reports
file mkdir $reports

set hold_floor 2.0
set path_limit 400
set rounds 20
set setup_target $::env(SETUP_TARGET)

set before [report_corners "after the ECO's routing"]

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

proc slvt_twin {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} $name -> base]} {
    return NULL
  }
  if {[regexp {^(ICG|DFF|SDF)} $name]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return NULL
    }
  }
  set twin [$::db findMaster ${base}SL]
  if {$twin eq "NULL" || [dont_use [$twin getName]]} {
    return NULL
  }
  if {[$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return NULL
  }
  return $twin
}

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

# setup: the cells of each path under the target go to SLVT
# A path's swap is kept only if hold at FF keeps its guard and neither the
# worst nor the total setup slack at SS gets worse.
set hold_total [total BC min]
set guard [expr {min($hold_floor, [worst BC min])}]
set kept 0
set undone 0
set swapped {}
for {set round 0} {$round < $rounds} {incr round} {
  set setup_now [worst WC max]
  set setup_total [total WC max]
  if {$setup_now >= $setup_target} break
  set path_cells [lmap path_end [find_timing_paths -path_delay max -scenes WC -group_path_count $path_limit \
    -endpoint_path_count 1 -slack_max $setup_target -sort_by_slack] {path_insts $path_end}]
  set changed 0
  foreach insts $path_cells {
    set undo [swap $insts]
    if {![llength $undo]} continue
    set setup_after [worst WC max]
    set total_after [total WC max]
    set hold_after [worst BC min]
    set hold_total_after [total BC min]
    if {$hold_after < $guard || $hold_total_after < $hold_total - 0.05 || $setup_after < $setup_now - 0.05
        || $total_after < $setup_total - 0.05} {
      unswap $undo
      incr undone
      continue
    }
    set setup_now $setup_after
    set setup_total $total_after
    set hold_total $hold_total_after
    incr kept
    foreach item $undo {
      lappend swapped [[lindex $item 0] getName]
    }
    set changed 1
  }
  report_corners "after Vt round $round ($kept paths kept, $undone undone, [llength $swapped] cells swapped)"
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
set slew_pins [slew_report $reports/eco_swap_slew_before.rpt]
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
  lappend swapped [$inst getName]
  incr slew_swapped
}
set slew_left [llength [slew_report $reports/eco_swap_slew_after.rpt]]

set after [report_corners "after the ECO's Vt swaps"]
set summary [open $reports/eco_swap.txt w]
puts $summary $before
puts $summary "setup: $kept paths kept, $undone undone; hold guard at FF [format %.1f $guard] ps"
puts $summary "slew: [llength $slew_pins] pins over the limit at SS before, $slew_left after; $slew_swapped drivers to SLVT"
puts $summary "cells to SLVT: [llength $swapped]"
puts $summary $after
close $summary
set listing [open $reports/eco_swap_cells.txt w]
puts $listing [join $swapped \n]
close $listing
puts [read [open $reports/eco_swap.txt]]
report_checks -path_delay max -scenes WC -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 \
  > $reports/eco_swap_paths.rpt

write_stage 5_eco_swap.odb
