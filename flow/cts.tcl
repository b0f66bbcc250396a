source flow/corners.tcl
source flow/level.tcl
read_corner_stage 3_3_scan_stitch.odb

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [[$block findBTerm clk] getNet]

proc center {object} {
  set box [$object getBBox]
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

proc distance {a b} {
  return [expr {(abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])) / double($::dbu)}]
}

# clock gates beside their registers
# A gate further than gate_reach from the middle of its registers moves there,
# so that its own tree stays short and the ungated trunk carries the distance.
set gate_reach 10.0
set gates_moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set sinks {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks [center [$iterm getInst]]
    }
  }
  if {![llength $sinks]} continue
  set middle [list [expr {[tcl::mathop::+ {*}[lmap point $sinks {lindex $point 0}]] / [llength $sinks]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $sinks {lindex $point 1}]] / [llength $sinks]}]]
  if {[distance [center $inst] $middle] > $gate_reach} {
    $inst setLocation [lindex $middle 0] [lindex $middle 1]
    incr gates_moved
  }
}
puts "clock gates moved to their registers: $gates_moved"
detailed_placement

# macro clock pins off the tree
# The tree builder would put the banks on a macro tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off here and joined
# to the register tree once it stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend macro_clocks $iterm
      $iterm disconnect
    }
  }
}

# tree
# Clusters of ten sinks within 20 um gave 110 ps of spread at SS, against
# 118 ps with twenty within 40 um, and kept the port registers closer to
# the mean.
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 20 \
  -apply_ndr none -repair_clock_nets

# nets of the tree by depth
# A trunk drives other tree buffers, a leaf drives registers only. Gated
# branches are walked for their trunks, but only ungated leaves are kept,
# since a bank must see every clock edge.
proc tree_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match INV* $name]}]
}
set trunks {}
set leaves {}
set pending [list $clock_net 0]
while {[llength $pending]} {
  lassign $pending net gated
  set pending [lrange $pending 2 end]
  set kinds {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
    if {$output ne "NULL" && [$output getNet] ne "NULL" && ([tree_buffer $inst] || [string match ICG* $master])} {
      dict set kinds buffer 1
      lappend pending [$output getNet] [expr {$gated || [string match ICG* $master]}]
    } elseif {[string match SDF* $master]} {
      dict set kinds register 1
    } else {
      dict set kinds other 1
    }
  }
  if {[dict exists $kinds buffer]} {
    lappend trunks $net
  } elseif {!$gated && [dict keys $kinds] eq "register"} {
    lappend leaves $net
  }
}

# trunks at double spacing
# The width table of M4 to M7 admits no double width (M4 takes 24 nm, then
# 120 nm), so the trunks keep the default width and only gain spacing.
set widths {}
set spacings {}
foreach name {M4 M5 M6 M7} {
  set layer [[$db getTech] findLayer $name]
  lappend widths $name [expr {[$layer getWidth] / double($dbu)}]
  lappend spacings $name [expr {2 * [$layer getSpacing] / double($dbu)}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunks {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# macro clock pins on the register tree
# Each bank gets a copy of a register leaf buffer, placed at the bank's clock
# pin and fed from one level above that leaf's trunk, so that the bank is
# clocked a buffer ahead of the registers. Its read data starts the allocator
# loop, which a late bank clock shortened by up to 155 ps; its input hold is
# repaired on the register side. The trunk chosen is the one whose driver
# stands nearest the pin, which keeps the added branch short.
set index 0
foreach iterm $macro_clocks {
  set macro [$iterm getInst]
  set pin [center $iterm]
  set leaf_buffer NULL
  set nearest 1e12
  foreach net $leaves {
    foreach candidate [$net getITerms] {
      if {![$candidate isOutputSignal]} continue
      set trunk [[[$candidate getInst] findITerm A] getNet]
      foreach source [$trunk getITerms] {
        if {[$source isOutputSignal] && [distance [center [$source getInst]] $pin] < $nearest} {
          set nearest [distance [center [$source getInst]] $pin]
          set leaf_buffer [$candidate getInst]
        }
      }
    }
  }
  set source_net [[$leaf_buffer findITerm A] getNet]
  set trunk_driver [driver $source_net]
  if {$trunk_driver ne "NULL" && [string match BUF* [[[$trunk_driver getInst] getMaster] getName]]} {
    set source_net [[[$trunk_driver getInst] findITerm A] getNet]
  }
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "bank_clock_buffer_$index"]
  set net [odb::dbNet_create $block "bank_clock_$index"]
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [lindex $pin 0] [lindex $pin 1]
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s on the trunk of %s, %.1f um from its driver" [$macro getName] [[$iterm getMTerm] getName] [$leaf_buffer getName] $nearest]
  incr index
}
detailed_placement

# registers on trunk nets (flow/cts_trunk.tcl)
source flow/cts_trunk.tcl
lassign [trunk_registers] trunk_buffers trunk_moved
puts "registers on trunk nets: $trunk_moved behind $trunk_buffers leaf buffers of their own"

# clock branches about the mean arrival, on a level that sets a window
# (flow/cts_branches.tcl); the released level leaves it empty
set branch_level [expr {[level_setting CTS_BRANCH_WINDOW] ne ""}]
if {$branch_level} {
  source flow/cts_branches.tcl
}

# port registers near the mean arrival
# The port budgets count from the mean arrival, so a port register more than
# port_window from it at either corner is moved in the tree: a late one onto
# the input of its leaf buffer, an early one behind a buffer of its own. Gated
# registers stay where they are, since their leaf is the gate.
set port_window 18.0
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc port_clock_pins {} {
  set inputs {}
  foreach port [get_ports -filter "direction == input" *] {
    if {[get_full_name $port] ni {clk scan_en rst_n}} {
      lappend inputs $port
    }
  }
  set names {}
  foreach cell [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells -trace_arcs timing] \
      [get_fanin -to [all_outputs] -flat -startpoints_only -only_cells -trace_arcs timing]] {
    dict set names "[get_full_name $cell]/CLK" 1
  }
  return [dict keys $names]
}
set port_buffer_master [$db findMaster BUFx4f_ASAP7_75t_L]
set index 0
lassign [::clock_arrival::measure core_clk] clock_name arrivals means
set early {}
set late 0
set late_groups {}
set kept 0
foreach name [port_clock_pins] {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || ![dict exists $arrivals $pin]} continue
  set offsets {}
  dict for {corner time} [dict get $arrivals $pin] {
    lappend offsets [expr {[sta::time_sta_ui $time] - [sta::time_sta_ui [dict get $means $corner]]}]
  }
  set iterm [sta::sta_to_db_pin $pin]
  set driver [driver [$iterm getNet]]
  set leaf_buffer [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  # On a level that moves the branches, a register below a gate stays where
  # it is: its branch has been moved as a whole, and on trial E's placement
  # a late fill register split to its trunk's depth came out 74 ps early.
  if {$leaf_buffer eq "NULL" || ![string match BUF* [[$leaf_buffer getMaster] getName]] ||
      ($branch_level && [gate_above $iterm] ne "")} {
    if {[tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]] > $port_window} {
      incr kept
    }
    continue
  }
  set lowest [tcl::mathfunc::min {*}$offsets]
  set highest [tcl::mathfunc::max {*}$offsets]
  if {$highest > $port_window && $lowest > 0} {
    dict lappend late_groups [[[$leaf_buffer findITerm A] getNet] getName] $iterm
    incr late
  } elseif {$lowest < -$port_window && $highest < 0} {
    dict lappend early [[$iterm getNet] getName] [list $name $iterm]
  }
}
# Late registers gain a level: their leaf buffer's input net is a trunk, and
# hanging them on it directly loaded sixteen trunks with up to 64 pins each,
# whose clock pins then missed the 60 ps clock slew limit at TT by up to
# 154 ps after routing (sign-off run on the clean route). Each trunk's late
# registers go instead to copies of the trunk's driver, fed from that
# driver's input net, at most late_group registers a copy in strips of x:
# the same depth as the trunk, with the trunk's load unchanged. A trunk with
# no buffer driving it (the root net) takes its registers directly.
set late_group 24
set split_index 0
set split_buffers 0
dict for {trunk_name members} $late_groups {
  set trunk [$block findNet $trunk_name]
  set trunk_driver [driver $trunk]
  if {$trunk_driver eq "NULL" || ![string match BUF* [[[$trunk_driver getInst] getMaster] getName]]} {
    foreach iterm $members {
      $iterm disconnect
      $iterm connect $trunk
    }
    continue
  }
  set source_net [[[$trunk_driver getInst] findITerm A] getNet]
  set members [lsort -integer -command {apply {{a b} {
    expr {[lindex [center [$a getInst]] 0] - [lindex [center [$b getInst]] 0]}
  }}} $members]
  set chunks [expr {([llength $members] + $late_group - 1) / $late_group}]
  set size [expr {([llength $members] + $chunks - 1) / $chunks}]
  for {set first 0} {$first < [llength $members]} {incr first $size} {
    set chunk [lrange $members $first [expr {$first + $size - 1}]]
    set buffer [odb::dbInst_create $block [[$trunk_driver getInst] getMaster] "port_split_buffer_$split_index"]
    set net [odb::dbNet_create $block "port_split_$split_index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $net
    foreach iterm $chunk {
      $iterm disconnect
      $iterm connect $net
    }
    set points [lmap iterm $chunk {center [$iterm getInst]}]
    $buffer setLocation [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
      [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    $buffer setPlacementStatus PLACED
    incr split_index
    incr split_buffers
  }
}
dict for {net_name members} $early {
  set points [lmap member $members {center [[lindex $member 1] getInst]}]
  set buffer [odb::dbInst_create $block $port_buffer_master "port_clock_buffer_$index"]
  set net [odb::dbNet_create $block "port_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $net_name]
  [$buffer findITerm Y] connect $net
  foreach member $members {
    set iterm [lindex $member 1]
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
  $buffer setPlacementStatus PLACED
  incr index
}
puts "port registers moved: $late late to the depth of their trunk behind $split_buffers copies of its driver, [tcl::mathop::+ 0 {*}[lmap members [dict values $early] {llength $members}]] early behind [dict size $early] buffers, $kept outside the window on gated leaves"
if {$branch_level} {
  puts "tree buffers without a load removed: [branch_clean]"
}
detailed_placement
estimate_parasitics -placement

# constraints against the built tree
set ::clock_tree_built 1
read_sdc constraints/flow.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners "after the tree"

# timing repair at both corners
# Setup first, on the worst setup_share percent of the failing endpoints (none
# at 0), then hold at both corners with a margin for the routed parasitics.
# The hold buffers are counted by name afterwards.
set setup_share $::env(SETUP_REPAIR_PERCENT)
set hold_margin 10
if {$setup_share > 0} {
  repair_timing -setup -repair_tns $setup_share -skip_last_gasp -verbose
}
report_corners "after setup repair"
repair_timing -hold -hold_margin $hold_margin -verbose
report_corners "after hold repair"

detailed_placement
check_placement
connect_supplies
estimate_parasitics -placement
set final_slack [report_corners "after placement"]

# tree and hold figures
set hold_buffers 0
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
    set hold_area [expr {$hold_area + $area}]
  }
}
source flow/clock_report.tcl
set reports $::env(BUILD)/reports
set summary [open $reports/cts.txt w]
puts $summary [format "hold buffers %d, %.1f um2, %.2f%% of %.1f um2 of cells" \
  $hold_buffers $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
puts $summary [format "tree: %d trunk nets, %d leaf nets, %d clock gates moved, %d registers on trunk nets behind %d leaf buffers of their own" [llength $trunks] [llength $leaves] $gates_moved $trunk_moved $trunk_buffers]
puts $summary $final_slack
puts $summary [clock_figures core_clk]
if {$branch_level} {
  puts $summary $branch_summary
}
close $summary
puts [read [open $reports/cts.txt]]
report_clock_skew -setup -digits 1 > $reports/cts_skew.rpt
report_clock_skew -hold -digits 1 >> $reports/cts_skew.rpt

write_stage 4_1_cts.odb
