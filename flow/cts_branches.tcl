# Clock branches about the mean arrival. Sourced by the tree stage after the
# banks are on the register tree, on levels that set CTS_BRANCH_WINDOW (ps).
#
# The tree builder balances gated branches against the ungated register tree
# coarsely. On the compact derivative's trial E, after the tree, the branch
# means at SS ran from -32.8 to +57.4 ps of the mean (178 branches); on its
# final database the 1,732 ungated registers sat +19 ps behind seven delay
# buffers, and 491 port registers ended more than 30 ps from the mean. Here
# each branch, that is the registers below one clock gate or the ungated
# ones, is moved as a whole until its mean lies within the window of the
# mean at SS:
#
#   early gate       delay buffers go in front of the gate's clock pin;
#   late gate        a buffer that this script put in front of it goes out
#                    (a first version also moved a late gate's clock pin up
#                    to its driver's input net: after 279 such moves on
#                    trial E's placement the latest branch mean had gone
#                    from +57.4 to +58.6 ps, so that move is gone);
#   late branches    a delay buffer of the tree builder's (delaybuf_*) with a
#                    single load, below which every branch is late, leaves
#                    its chain: one a chain and round. This serves the
#                    ungated registers too, behind their chain of seven.
#
# One delay buffer is taken as branch_step ps at SS. The means are measured
# again after each round, since every move shifts the mean as well.
#
# Tree buffers left without a load are removed (branch_clean, after the port
# registers move). Registers on trunk nets are mended on every level, before
# this step (flow/cts_trunk.tcl).

set branch_window [level_setting CTS_BRANCH_WINDOW]
set branch_step 18.0
set branch_rounds 4
set branch_most 6
set branch_master [$db findMaster BUFx12f_ASAP7_75t_L]

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}


proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# the clock gate above a register's clock pin, through buffers only, or ""
proc gate_above {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 40} {incr depth} {
    set source [clock_driver $net]
    if {$source eq "NULL"} {
      return ""
    }
    set inst [$source getInst]
    if {[is_gate $inst]} {
      return [$inst getName]
    }
    if {![is_buffer $inst]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# branch -> {registers, mean offset at SS in ps}; "" is the ungated branch
proc branch_offsets {} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure core_clk] name pins means
  set mean [sta::time_sta_ui [dict get $means WC]]
  set sums {}
  dict for {pin corners} $pins {
    if {![dict exists $corners WC]} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set key [gate_above $iterm]
    set offset [expr {[sta::time_sta_ui [dict get $corners WC]] - $mean}]
    if {[dict exists $sums $key]} {
      lassign [dict get $sums $key] count total
      dict set sums $key [list [expr {$count + 1}] [expr {$total + $offset}]]
    } else {
      dict set sums $key [list 1 $offset]
    }
  }
  set branches {}
  dict for {key sum} $sums {
    lassign $sum count total
    dict set branches $key [list $count [expr {$total / $count}]]
  }
  return $branches
}

proc branch_span {branches} {
  set offsets [lmap {key value} $branches {lindex $value 1}]
  return [format "%d branches, means %+.1f to %+.1f ps of the mean at SS" [dict size $branches] \
    [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
}

# the earliest and latest branches that hold port registers, for the log
proc branch_worst {branches} {
  set rows {}
  dict for {key value} $branches {
    if {[dict exists $::port_keys $key]} {
      lappend rows [list [expr {$key eq "" ? "ungated" : $key}] {*}$value]
    }
  }
  set rows [lsort -real -index 2 $rows]
  foreach row [concat [lrange $rows 0 4] [lrange $rows end-4 end]] {
    puts [format "  %-50s %5d registers %+6.1f ps" {*}$row]
  }
}

# a buffer in front of a gate's clock pin
proc delay_gate {gate index} {
  set block [ord::get_db_block]
  set clock_pin [$gate findITerm CLK]
  set net [$clock_pin getNet]
  set buffer [odb::dbInst_create $block $::branch_master "branch_delay_buffer_$index"]
  set output [odb::dbNet_create $block "branch_delay_$index"]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $clock_pin disconnect
  $clock_pin connect $output
  lassign [$gate getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# takes a single-load buffer out: its load moves to the buffer's input net
proc bypass {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
}


# no clock gate anywhere below a net
proc ungated_below {net} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[is_gate $inst]} {
        return 0
      }
      if {[is_buffer $inst]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return 1
}

# the branches below a net: the gates reached through buffers, and "" for
# registers reached without a gate
proc branches_below {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[is_gate $inst]} {
        dict set found [$inst getName] 1
      } elseif {[is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match SDF* [[$inst getMaster] getName]]} {
        dict set found "" 1
      }
    }
  }
  return [dict keys $found]
}

# The tree builder's single-load delay buffers (delaybuf_*) above branches
# that are all later than the window, at most one above any branch.
proc late_chains {branches} {
  set block [ord::get_db_block]
  set chosen {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]] || ![is_buffer $inst]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [loads $output]] != 1} continue
    set below [branches_below $output]
    # inside a gated branch, registers reached without a further gate are
    # that gate's
    set above [gate_above [$inst findITerm A]]
    if {$above ne ""} {
      set below [lsort -unique [lmap key $below {expr {$key eq "" ? $above : $key}}]]
    }
    if {![llength $below]} continue
    set late 1
    foreach key $below {
      if {![dict exists $branches $key] || [lindex [dict get $branches $key] 1] <= $::branch_window} {
        set late 0
        break
      }
    }
    if {$late} {
      lappend chosen [list $inst [llength $below] $below]
    }
  }
  # A branch moves by one buffer a round: of the buffers above the same
  # branches, only the one over the most goes.
  set result {}
  set taken {}
  foreach item [lsort -integer -decreasing -index 1 $chosen] {
    lassign $item inst count keys
    set free 1
    foreach key $keys {
      if {[dict exists $taken "branch $key"]} {
        set free 0
        break
      }
    }
    if {!$free} continue
    foreach key $keys {
      dict set taken "branch $key" 1
    }
    lappend result $inst
  }
  return $result
}


# tree buffers that drive nothing
proc branch_clean {} {
  set block [ord::get_db_block]
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_buffer $inst]} continue
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK" || [llength [loads $output]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  return $removed
}

# the branches that hold port registers
proc port_branches {} {
  set inputs {}
  foreach port [get_ports -filter "direction == input" *] {
    if {[get_full_name $port] ni {clk scan_en rst_n}} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [get_ports -filter "direction == output" *] {
    if {![string match scan_* [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set keys {}
  foreach cell [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells -trace_arcs timing] \
      [get_fanin -to $outputs -flat -startpoints_only -only_cells -trace_arcs timing]] {
    set pin [sta::find_pin "[get_full_name $cell]/CLK"]
    if {$pin eq "NULL" || $pin eq ""} continue
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set keys [gate_above $iterm] 1
    }
  }
  return $keys
}

set_propagated_clock [all_clocks]
set port_keys [port_branches]
set branches [branch_offsets]
set branch_before [branch_span $branches]
puts "clock branches before: $branch_before"
branch_worst $branches
set branch_index 0
set branch_inserted {}
set branch_moves {delayed 0 undelayed 0 bypassed 0}
for {set round 0} {$round < $branch_rounds} {incr round} {
  set changed 0
  # late branches first: a delay buffer that this script put in front of a
  # gate goes out, else a tree builder's delay buffer above late branches only
  dict for {key value} $branches {
    lassign $value count offset
    if {$offset <= $branch_window || $key eq "" || ![dict exists $port_keys $key]} continue
    if {[dict exists $branch_inserted $key] && [llength [dict get $branch_inserted $key]]} {
      set names [dict get $branch_inserted $key]
      bypass [$block findInst [lindex $names end]]
      dict set branch_inserted $key [lrange $names 0 end-1]
      dict set branches $key [list $count [expr {$offset - $branch_step}]]
      dict incr branch_moves undelayed
      set changed 1
    }
  }
  foreach buffer [late_chains [dict filter $branches script {key value} {dict exists $port_keys $key}]] {
    bypass $buffer
    dict incr branch_moves bypassed
    set changed 1
  }
  # early gates
  dict for {key value} $branches {
    lassign $value count offset
    if {$offset >= -$branch_window || $key eq "" || ![dict exists $port_keys $key]} continue
    set steps [expr {min($branch_most, max(1, int(round(-$offset / $branch_step))))}]
    set gate [$block findInst $key]
    for {set step 0} {$step < $steps} {incr step} {
      delay_gate $gate $branch_index
      dict lappend branch_inserted $key "branch_delay_buffer_$branch_index"
      incr branch_index
      dict incr branch_moves delayed
    }
    set changed 1
  }
  if {!$changed} break
  set branches [branch_offsets]
  puts "clock branches after round [expr {$round + 1}]: [branch_span $branches]"
  branch_worst $branches
}
set late_left 0
dict for {key value} $branches {
  if {[dict exists $port_keys $key] && abs([lindex $value 1]) > $branch_window} {
    incr late_left
  }
}
dict set branch_moves "port branches outside" $late_left
set branch_after [branch_span $branches]
set branch_summary "clock branches: $branch_before before, $branch_after after; [join [lmap {kind count} $branch_moves {format {%s %d} $kind $count}] {, }]"
puts $branch_summary
detailed_placement
