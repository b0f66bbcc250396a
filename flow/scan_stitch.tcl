source flow/common.tcl
read_stage 3_2_detail_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count 16

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc output_net {inst term} {
  global block
  set iterm [$inst findITerm $term]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$term"]
    $iterm connect $net
  }
  return $net
}

# scan flops and their enable
# Placement buffered scan_en, so an enable may arrive through buffers but
# through nothing else.
set flops {}
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  lappend flops $inst
  set net [[$inst findITerm SE] getNet]
  while {$net ne "NULL" && $net ne $scan_enable} {
    set source [driver $net]
    if {$source eq "NULL" || ![string match BUF* [[[$source getInst] getMaster] getName]]} {
      error "[$inst getName]/SE is not driven from scan_en"
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  if {$net eq "NULL"} {
    error "[$inst getName]/SE is not driven from scan_en"
  }
}

# flops by clock net
# Before the tree a flop's clock net is the root net or a clock gate's output.
# Neighbours in a chain on different nets see the skew between gated and free
# branches on their shift path, and each such step tends to need hold buffers,
# so the flops of one net are kept together.
set groups {}
foreach inst $flops {
  dict lappend groups [[$inst findITerm CLK] getNet] [list {*}[center $inst] $inst]
}

# groups in sequence
# From the south-west corner, the next group is entered at its flop nearest
# the end of the last one, and its flops follow nearest first.
proc nearest {members x y} {
  set best 0
  set shortest inf
  set index 0
  foreach member $members {
    set distance [expr {abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y)}]
    if {$distance < $shortest} {
      set shortest $distance
      set best $index
    }
    incr index
  }
  return [list $best $shortest]
}

set clock_nets [dict size $groups]
set core [$block getCoreArea]
set x [$core xMin]
set y [$core yMin]
set sequence {}
while {[dict size $groups]} {
  set shortest inf
  dict for {net members} $groups {
    lassign [nearest $members $x $y] index distance
    if {$distance < $shortest} {
      set shortest $distance
      set entry $net
    }
  }
  set members [dict get $groups $entry]
  dict unset groups $entry
  while {[llength $members]} {
    set index [lindex [nearest $members $x $y] 0]
    set member [lindex $members $index]
    set members [lreplace $members $index $index]
    lappend sequence [lindex $member 2]
    lassign $member x y
  }
}

# chains of equal length, within one flop
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * [llength $sequence] / $chain_count}]
  set next [expr {($chain + 1) * [llength $sequence] / $chain_count}]
  lappend chains [lrange $sequence $first $next-1]
}

# synchronizer first stages
# A first stage is moved to sit just ahead of its second stage, so that its
# output reaches nothing but the second stage and never ends a chain.
foreach inst $flops {
  set name [$inst getName]
  if {![string match *sync1_q* $name]} continue
  set second [$block findInst [string map {sync1_q sync2_q} $name]]
  if {$second eq "NULL"} {
    error "synchronizer stage $name has no second stage"
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set position [lsearch -exact [lindex $chains $chain] $inst]
    if {$position >= 0} {
      lset chains $chain [lreplace [lindex $chains $chain] $position $position]
    }
  }
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set position [lsearch -exact [lindex $chains $chain] $second]
    if {$position >= 0} {
      lset chains $chain [linsert [lindex $chains $chain] $position $inst]
    }
  }
}

# lengths within one again
# Moving the first stages can leave a chain two longer than another. One
# flop then passes from chain to chain at their joins, from the longest
# toward the shortest, and never so that a chain ends on a first stage.
proc first_stage {inst} {
  return [string match *sync1_q* [$inst getName]]
}
while {1} {
  set lengths [lmap order $chains {llength $order}]
  set longest [lsearch -exact $lengths [tcl::mathfunc::max {*}$lengths]]
  set shortest [lsearch -exact $lengths [tcl::mathfunc::min {*}$lengths]]
  if {[lindex $lengths $longest] - [lindex $lengths $shortest] <= 1} break
  set step [expr {$shortest > $longest ? 1 : -1}]
  for {set chain $longest} {$chain != $shortest} {incr chain $step} {
    set from [lindex $chains $chain]
    set to [lindex $chains [expr {$chain + $step}]]
    if {$step == 1} {
      set flop [lindex $from end]
      set from [lrange $from 0 end-1]
      set to [linsert $to 0 $flop]
    } else {
      set flop [lindex $from 0]
      set from [lrange $from 1 end]
      lappend to $flop
    }
    if {[first_stage [lindex $from end]] || [first_stage [lindex $to end]]} {
      error "scan chains [expr {min($chain, $chain + $step)}] and [expr {max($chain, $chain + $step)}] cannot pass [$flop getName] without ending on a synchronizer's first stage"
    }
    lset chains $chain $from
    lset chains [expr {$chain + $step}] $to
  }
}

# clock-net changes and wire along the chains
set changes 0
set chain_wire 0.0
foreach order $chains {
  set previous [lindex $order 0]
  foreach inst [lrange $order 1 end] {
    if {[[$inst findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
      incr changes
    }
    lassign [center $inst] x1 y1
    lassign [center $previous] x2 y2
    set chain_wire [expr {$chain_wire + (abs($x1 - $x2) + abs($y1 - $y2)) / double($dbu)}]
    set previous $inst
  }
}
puts [format "scan chains: %d clock nets, %d clock-net changes along the chains, %.0f um between flops" \
  $clock_nets $changes $chain_wire]

# scan ports
# The ports move along the south edge to the ends of their chains. Each
# scan input gets a buffer next to its first flop, and each scan output
# keeps its port buffer, moved next to its last flop.
set port_layer M7
set port_size {0.032 0.069}
set port_gap 0.5
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set taken {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} continue
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    if {[$box yMin] == [[$block getDieArea] yMin]} {
      lappend taken [expr {[$box xMin] / double($dbu)}]
    }
  }
}
proc free_x {x} {
  global taken port_gap
  set moved 1
  while {$moved} {
    set moved 0
    foreach other $taken {
      if {abs($x - $other) < $port_gap} {
        set x [expr {$other + $port_gap}]
        set moved 1
      }
    }
  }
  lappend taken $x
  return $x
}

set tie_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set first [lindex $order 0]
  set last [lindex $order end]

  set port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  if {[llength [$port_net getITerms]]} {
    error "scan_in\[$chain\] already drives [llength [$port_net getITerms]] pins"
  }
  lassign [center $first] x y
  place_pin -pin_name [$port getName] -layer $port_layer -pin_size $port_size \
    -location [list [free_x [expr {$x / double($dbu)}]] 0] -force_to_die_boundary
  set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect $port_net
  set chain_net [odb::dbNet_create $block "scan_in_buffered\[$chain\]"]
  [$buffer findITerm Y] connect $chain_net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set previous $chain_net
  foreach inst $order {
    set iterm [$inst findITerm SI]
    $iterm disconnect
    $iterm connect $previous
    set previous [output_net $inst QN]
  }

  # the chain end replaces the tie that held the port low
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  lassign [center $last] x y
  place_pin -pin_name [$port getName] -layer $port_layer -pin_size $port_size \
    -location [list [free_x [expr {$x / double($dbu)}]] 0] -force_to_die_boundary
  set source [driver $port_net]
  if {$source eq "NULL"} {
    error "scan_out\[$chain\] has no driver"
  }
  set source_inst [$source getInst]
  set source_master [[$source_inst getMaster] getName]
  if {[string match TIE* $source_master]} {
    $port disconnect
    # Synthesis may have given the tie's other constant loads to this net. It
    # loses the port's name, which the written netlist would otherwise join
    # to the port, giving the port two drivers.
    $port_net rename "scan_out_tie_$chain"
    set port_net [odb::dbNet_create $block "scan_out_port\[$chain\]"]
    $port connect $port_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm Y] connect $port_net
  } elseif {[string match BUF* $source_master]} {
    set buffer $source_inst
    set tie_net [[$buffer findITerm A] getNet]
    if {$tie_net ne "NULL"} {
      set tie [driver $tie_net]
      if {$tie eq "NULL" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} {
        error "scan_out\[$chain\] is driven by [$source_inst getName] from something other than a tie"
      }
      [$buffer findITerm A] disconnect
      lappend tie_nets $tie_net
    }
  } else {
    error "scan_out\[$chain\] is driven by [$source_inst getName], a $source_master"
  }
  [$buffer findITerm A] connect $previous
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# ties left without loads
foreach net [lsort -unique $tie_nets] {
  if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} continue
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $net
}

# every flop in exactly one chain
set stitched 0
foreach order $chains {
  incr stitched [llength $order]
}
if {$stitched != [llength $flops] || [llength [lsort -unique [concat {*}$chains]]] != [llength $flops]} {
  error "chains hold $stitched flops, the block [llength $flops]"
}
foreach inst $flops {
  if {[[$inst findITerm SI] getNet] eq [[$inst findITerm QN] getNet]} {
    error "[$inst getName] still shifts into itself"
  }
}

# scan enable tree
# Placement buffered scan_en as one string of about 60 buffers across the
# core, over 2 ns long. The string is taken out, and the enable is spread
# again by a tree over recursive halves of the loads' locations: leaves of
# up to leaf_fanout loads, and up to upper_fanout buffers a level above.
set removed 1
while {$removed} {
  set removed 0
  foreach iterm [$scan_enable getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    foreach load [$net getITerms] {
      $load disconnect
      $load connect $scan_enable
    }
    odb::dbNet_destroy $net
    incr removed
  }
}

proc halves {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set tall [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$wide >= $tall ? 0 : 1}] $items]
  set middle [expr {[llength $sorted] / 2}]
  return [concat [halves [lrange $sorted 0 $middle-1] $limit] [halves [lrange $sorted $middle end] $limit]]
}

set leaf_fanout 48
set upper_fanout 16
set leaf_master [$db findMaster BUFx4f_ASAP7_75t_L]
set upper_master [$db findMaster BUFx12f_ASAP7_75t_L]
set items {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend items [list {*}[center [$iterm getInst]] $iterm]
  }
}
set level 0
while {[llength $items] > 1} {
  set next {}
  set index 0
  foreach group [halves $items [expr {$level ? $upper_fanout : $leaf_fanout}]] {
    set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
    set buffer [odb::dbInst_create $block [expr {$level ? $upper_master : $leaf_master}] "scan_enable_buffer_${level}_$index"]
    set net [odb::dbNet_create $block "scan_enable_${level}_$index"]
    foreach item $group {
      [lindex $item 2] disconnect
      [lindex $item 2] connect $net
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_enable
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
  }
  puts "scan enable level $level: $index buffers"
  set items $next
  incr level
}

set listing [open $::env(BUILD)/scan_chains.txt.tmp w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  puts $listing "chain $chain scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
  foreach inst $order {
    puts $listing "  [$inst getName]"
  }
}
close $listing
file rename -force $::env(BUILD)/scan_chains.txt.tmp $::env(BUILD)/scan_chains.txt

estimate_parasitics -placement
repair_design
detailed_placement
check_placement
connect_supplies

puts "scan chains: $chain_count, flops [llength $flops], longest [tcl::mathfunc::max {*}[lmap order $chains {llength $order}]]"
write_stage 3_3_scan_stitch.odb
