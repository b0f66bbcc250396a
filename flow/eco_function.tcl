source flow/eco_common.tcl

# base database and parasitics
# read_routed takes its files from BUILD, which points at the base for the read.
set eco_build $::env(BUILD)
set ::env(BUILD) $::env(ECO_BASE)
read_routed 6_final.odb 6_final.spef
set ::env(BUILD) $eco_build
# The platform's variables set THREADS again, so the make's count is put back.
set_thread_count $::env(ECO_THREADS)
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(BUILD)/reports
file mkdir $reports

set before [report_corners "base"]
remove_fillers
eco_snapshot
set base_cells [dict size $::eco_cells]

proc db_name {name} {
  return [string map [list "\[" "\\\[" "\]" "\\\]"] $name]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no cell $name in the base database"
  }
  return $inst
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the cell pin that drives a net, looking through buffers
proc root_of {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return NULL
}

# a source of the patch: a net of its own, or the net that a base cell or port drives
proc source_net {source} {
  set block [ord::get_db_block]
  lassign $source kind what name pin
  if {$kind eq "new"} {
    set net [$block findNet $what]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $what]
    }
    return $net
  }
  switch $what {
    pin {
      set net [[[find_inst $name] findITerm $pin] getNet]
    }
    port {
      set net [[$block findBTerm $name] getNet]
    }
    default {
      error "no source of kind $what for the patch"
    }
  }
  if {$net eq "NULL"} {
    error "$name $pin has no net in the base database"
  }
  return $net
}

# patch from the two netlists
source $::env(ECO_PATCH)
set added {}
foreach {name master connections} $patch_cells {
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach connection $connections {
    lassign $connection pin source
    [$inst findITerm $pin] connect [source_net $source]
  }
  lappend added $inst
}

# new registers
# Each joins a base register of the same row and clock gate: its clock leaf,
# its scan enable, and its scan chain right after it. The plane registers
# are loaded from the same planes as the change flag, at the end of the
# allocator loop; fl_split's leaf arrives about 150 ps earlier, which the
# flag's path cannot give.
set neighbours {
  {allocator.fl_changed[0]$_DFF_P_} {allocator.fl_planes[0]$_DFF_P_}
  {allocator.fl_changed[1]$_DFF_P_} {allocator.fl_planes[6]$_DFF_P_}
}

proc clock_gate_of {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set chains [open $::env(ECO_BASE)/scan_chains.txt]
set chain_list [split [string trimright [read $chains] \n] \n]
close $chains

set new_registers {}
set neighbour_of {}
foreach {name master connections} $patch_registers {
  if {![dict exists $neighbours $name]} {
    error "register $name has no neighbour to take its clock and scan chain from"
  }
  set neighbour [find_inst [dict get $neighbours $name]]
  set clock_net [[$neighbour findITerm CLK] getNet]
  set gate [lindex [lsearch -inline -index 0 $connections CLK] 1 1]
  if {[clock_gate_of $clock_net] ne [db_name $gate]} {
    error "$name is clocked by $gate, its neighbour [$neighbour getName] by [clock_gate_of $clock_net]"
  }
  set inst [odb::dbInst_create $block [$neighbour getMaster] [db_name $name]]
  foreach connection $connections {
    lassign $connection pin source
    if {$pin ne "CLK"} {
      [$inst findITerm $pin] connect [source_net $source]
    }
  }
  [$inst findITerm CLK] connect $clock_net
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]

  # into the chain after the neighbour
  # Hold buffers on the shift path to the next flop stay behind the new one.
  set scan_net [[$neighbour findITerm QN] getNet]
  set position [lsearch -exact $chain_list "  [$neighbour getName]"]
  set next [lindex $chain_list $position+1]
  if {$position < 0 || ![string match "  *" $next]} {
    error "[$neighbour getName] ends its chain or is in none"
  }
  set next_input [[find_inst [string map {\\ {}} [string trim $next]]] findITerm SI]
  while {[$next_input getNet] ne $scan_net} {
    set driver [driver_of [$next_input getNet]]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      error "[$neighbour getName] does not shift into [string trim $next]"
    }
    set next_input [[$driver getInst] findITerm A]
  }
  $next_input disconnect
  $next_input connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $scan_net
  set chain_list [linsert $chain_list $position+1 "  [$inst getName]"]
  for {set line $position} {$line >= 0} {incr line -1} {
    if {[string match "chain *" [lindex $chain_list $line]]} {
      set header [lindex $chain_list $line]
      lset chain_list $line [lreplace $header 4 4 [expr {[lindex $header 4] + 1}]]
      break
    }
  }
  lappend added $inst
  lappend new_registers $inst
  dict set neighbour_of $inst $neighbour
}

# base gates that read the new registers
# A pin is found by the cell that drives it, since repair may have swapped
# like pins; a clone made by repair from the same gate is rewired alike.
proc family {inst} {
  regsub {x[0-9p].*$} [[$inst getMaster] getName] {} kind
  return $kind
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  return $nets
}

set released {}
set rewired {}
set rewired_cells {}
foreach {name pin expected source} $patch_rewires {
  set gate [find_inst $name]
  lassign $expected kind what driver_name driver_pin
  set driver [[find_inst $driver_name] findITerm $driver_pin]
  set iterm [$gate findITerm $pin]
  if {[root_of [$iterm getNet]] ne $driver} {
    set iterm NULL
    foreach other [$gate getITerms] {
      if {[$other isInputSignal] && [$other getNet] ne "NULL" && [root_of [$other getNet]] eq $driver} {
        set iterm $other
        break
      }
    }
    if {$iterm eq "NULL"} {
      error "no pin of $name is driven from $driver_name $driver_pin"
    }
  }
  set old [$iterm getNet]
  set targets [list $iterm]
  foreach load [$old getITerms] {
    set clone [$load getInst]
    if {$clone ne $gate && [family $clone] eq [family $gate] && [input_nets $clone] eq [input_nets $gate]
        && [[$load getMTerm] getName] eq [[$iterm getMTerm] getName]} {
      lappend targets $load
    }
  }
  set new [source_net $source]
  foreach target $targets {
    $target disconnect
    $target connect $new
    lappend rewired "[[$target getInst] getName]/[[$target getMTerm] getName]"
    lappend rewired_cells [$target getInst]
  }
  lappend released $old
}

# dead gates
# Cells whose outputs no longer reach anything go, and then their own
# drivers in turn. Registers, clock gates, macros and ties stay.
set removed {}
set work $released
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[llength [$net getBTerms]]} continue
  set driver [driver_of $net]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(SDF|DFF|ICG|TIE|TAP|FILL)} $master]} continue
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
      set loaded 1
    }
  }
  if {$loaded} continue
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set pin_net [$iterm getNet]
    if {$pin_net eq "NULL" || [$pin_net isSpecial]} continue
    if {[$iterm isInputSignal]} {
      lappend inputs $pin_net
    } else {
      lappend outputs $pin_net
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      odb::dbNet_destroy $output
    }
  }
  lappend work {*}$inputs
}
set patch_summary [format "patch: %d gates and %d registers added, %d base pins rewired, %d cells swept" \
  [expr {[llength $patch_cells] / 3}] [llength $new_registers] [llength $rewired] [llength $removed]]
puts $patch_summary

# places of the new cells
# Each new cell is pulled to the mean of the pins that it connects, the other
# new cells counted where they stand after the last round. Clock and scan
# enable pins don't pull, since their nets span the block.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set pulls {}
set all_fixed {}
foreach inst $added {
  set fixed {}
  set movable {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE}} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      if {[$other getInst] in $added} {
        lappend movable [$other getInst]
      } else {
        lappend fixed [pin_center $other]
      }
    }
  }
  dict set pulls $inst [list $fixed $movable]
  lappend all_fixed {*}$fixed
}
set places {}
foreach inst $added {
  dict set places $inst [mean $all_fixed]
}
foreach inst $new_registers {
  dict set places $inst [[dict get $neighbour_of $inst] getLocation]
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $added {
    if {$inst in $new_registers} continue
    lassign [dict get $pulls $inst] fixed movable
    set points $fixed
    foreach other $movable {
      lappend points [dict get $places $other]
    }
    if {[llength $points]} {
      dict set places $inst [mean $points]
    }
  }
}

set rooms {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [$blockage getMaxDensity] > 0} {
    lappend rooms [$blockage getBBox]
  }
}
if {![llength $rooms]} {
  error "no room kept at the index-map interface"
}
# Every other cell goes to the room nearest its place. In a room the cells are
# spread over an even grid, rows by their places' heights and each row by
# their places' widths: moved to the room's edge, they would stand in one
# strip, which global routing could not get through.
set room_cells {}
foreach inst $added {
  lassign [dict get $places $inst] x y

  # A new register stands beside the register whose clock leaf it joins,
  # and so does a cell that only the new registers drive (the inverters
  # for the base's readers): in the room, the register's output would
  # cross 30 um back to the allocator.
  if {$inst in $new_registers} {
    lassign [[dict get $neighbour_of $inst] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    continue
  }
  set outside 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      set driver [driver_of [$iterm getNet]]
      if {$driver eq "NULL" || [$driver getInst] ni $new_registers} {
        set outside 0
      }
    }
  }
  if {$outside} {
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    continue
  }

  set nearest inf
  foreach room $rooms {
    set inside_x [expr {min(max($x, [$room xMin]), [$room xMax])}]
    set inside_y [expr {min(max($y, [$room yMin]), [$room yMax])}]
    set distance [expr {abs($x - $inside_x) + abs($y - $inside_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set chosen $room
    }
  }
  dict lappend room_cells $chosen [list $x $y $inst]
}

set margin [$block getDbUnitsPerMicron]
set room_use {}
dict for {room members} $room_cells {
  set width [expr {[$room xMax] - [$room xMin] - 2 * $margin}]
  set height [expr {[$room yMax] - [$room yMin] - 2 * $margin}]
  set count [llength $members]
  set columns [expr {max(1, int(ceil(sqrt($count * double($width) / $height))))}]
  set rows [expr {int(ceil($count / double($columns)))}]
  set members [lsort -real -index 1 $members]
  for {set row 0} {$row < $rows} {incr row} {
    set line [lsort -real -index 0 [lrange $members [expr {$row * $columns}] [expr {($row + 1) * $columns - 1}]]]
    set column 0
    foreach member $line {
      set inst [lindex $member 2]
      set master [$inst getMaster]
      set x [expr {[$room xMin] + $margin + ($column + 0.5) * $width / $columns}]
      set y [expr {[$room yMin] + $margin + ($row + 0.5) * $height / $rows}]
      $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
      $inst setPlacementStatus PLACED
      incr column
    }
  }
  dict set room_use [format "%.1f %.1f" [expr {[$room xMin] / double($margin)}] [expr {[$room yMin] / double($margin)}]] $count
}
dict for {room count} $room_use {
  puts "room at $room um: $count new cells"
}

# timing of the new paths
proc refresh_nets {insts} {
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        est::estimate_parasitic_net [sta::find_net [$net getName]]
      }
    }
  }
  sta::delays_invalid
}

proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "the timer has no pin $name"
  }
  return $pin
}

proc worst_slack {direction iterm side corner} {
  set ends [find_timing_paths $direction [sta_pin $iterm] -path_delay $side -scenes $corner -group_path_count 1]
  if {![llength $ends]} {
    return inf
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# paths into the new registers, and out of them through the rewired gates
set capture_pins {}
set launch_pins {}
foreach inst $new_registers {
  lappend capture_pins [$inst findITerm D] [$inst findITerm SI]
  lappend launch_pins [$inst findITerm CLK]
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend capture_pins $iterm
    }
  }
}
refresh_nets [concat $added $rewired_cells]

proc report_new_paths {label} {
  set worst {}
  foreach corner {WC BC} {
    foreach side {max min} {
      set slack inf
      foreach iterm $::capture_pins {
        set slack [expr {min($slack, [worst_slack -to $iterm $side $corner])}]
      }
      foreach iterm $::launch_pins {
        set slack [expr {min($slack, [worst_slack -from $iterm $side $corner])}]
      }
      lappend worst [format "%s %s %.1f" $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack]
    }
  }
  set line "$label: [join $worst {, }] ps"
  puts $line
  return $line
}
set placed_timing [report_new_paths "new paths, estimated after placement"]
foreach inst $new_registers {
  report_checks -to [sta_pin [$inst findITerm D]] -path_delay max -scenes WC -fields {fanout cap slew} -digits 1 \
    >> $reports/eco_function_paths.rpt
  report_checks -from [sta_pin [$inst findITerm CLK]] -path_delay max -scenes WC -fields {fanout cap slew} -digits 1 \
    >> $reports/eco_function_paths.rpt
}

# hold on the new paths
# A new register input that misses hold gets a buffer right at the pin, on
# its own branch, while setup there has 40 ps to give, about twice a
# buffer's delay at SS.
set hold_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set hold_added 0
foreach iterm $capture_pins {
  for {set round 0} {$round < 4} {incr round} {
    set hold [expr {min([worst_slack -to $iterm min BC], [worst_slack -to $iterm min WC])}]
    set setup [worst_slack -to $iterm max WC]
    if {$hold >= 0 || $setup < 40.0} break
    set name eco_hold_[incr hold_added]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list [sta_pin $iterm]] \
      -buffer_name $name -net_name ${name}_net
    set buffer [$block findInst $name]
    lassign [pin_center $iterm] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend added $buffer
    refresh_nets [list $buffer [$iterm getInst]]
  }
}
set repaired_timing [report_new_paths "new paths, estimated after hold repair ($hold_added buffers)"]

# placed database
# The new cells are legalised here with every base cell locked, so that the
# database can be kept before routing; the router's round finds nothing
# left to move. ECO_ROUTE=0 ends the stage with this database.
set new_cells {}
foreach inst $added {
  dict set new_cells $inst 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
refresh_nets $added
set legal_timing [report_new_paths "new paths, estimated after legalisation"]
write_stage 5_1_eco_placed.odb
set listing [open $::env(BUILD)/scan_chains.txt.tmp w]
puts $listing [join $chain_list \n]
close $listing
file rename -force $::env(BUILD)/scan_chains.txt.tmp $::env(BUILD)/scan_chains.txt
if {[info exists ::env(ECO_ROUTE)] && $::env(ECO_ROUTE) eq "0"} {
  set summary [open $reports/eco_function.txt w]
  puts $summary $before
  puts $summary $patch_summary
  dict for {room count} $room_use {
    puts $summary "room at $room um: $count new cells"
  }
  puts $summary $placed_timing
  puts $summary $repaired_timing
  puts $summary $legal_timing
  puts $summary "not routed: ECO_ROUTE=0"
  close $summary
  puts [read [open $reports/eco_function.txt]]
  exit
}

# route the changed nets
set routed [eco_route eco_function]
puts $routed
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $::eco_cells $name] && [lrange [dict get $::eco_cells $name] 1 2] ne [$inst getLocation]} {
    incr moved
  }
}

write_stage 5_eco_function.odb

# the flow's timing on the routed change
# Extraction drops the router's patches from the database in memory, so it
# runs only once the database is written.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD)/5_eco_function.spef
foreach corner {WC BC} {
  read_spef -corner $corner $::env(BUILD)/5_eco_function.spef
}
set after [report_corners "after the ECO, extracted"]
set routed_timing [report_new_paths "new paths, extracted"]

set summary [open $reports/eco_function.txt w]
puts $summary $before
puts $summary $patch_summary
puts $summary "cells: [llength $added] added, $moved of $base_cells base cells moved, [llength $removed] removed"
dict for {room count} $room_use {
  puts $summary "room at $room um: $count new cells"
}
puts $summary $placed_timing
puts $summary $repaired_timing
puts $summary $legal_timing
puts $summary $routed
puts $summary $routed_timing
puts $summary $after
close $summary

set except [open $reports/eco_function_except.txt w]
puts $except "removed: $removed"
puts $except "added registers: [lmap inst $new_registers {$inst getName}]"
close $except
puts [read [open $reports/eco_function.txt]]
