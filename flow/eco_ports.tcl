# Port registers near the mean arrival. Sourced by the repair round on the
# routed database, before its timing repair, with the parasitics loaded.
#
# The port budgets count from the mean arrival of the clock at its registers.
# The tree stage placed the port registers against estimated clock wires; the
# routed clock nets move them again, and the registers that the tree stage
# hung on trunk nets load those trunks. Each port register more than
# port_window from the mean at either corner names one fix:
#
#   split  late registers on a trunk net (its driver also drives tree
#          buffers): they move to a new buffer like the trunk's driver, fed
#          from that driver's input net, which also unloads the trunk;
#   climb  late registers on a leaf net: they move up to the leaf buffer's
#          input net;
#   delay  early registers on a net: they go behind a buffer of their own;
#   gate   a register below a clock gate (through buffers only): the gate's
#          clock pin moves up to its driver's input net when late, or goes
#          behind a buffer of its own when early.
#
# The fixes on the register's own net come first, then the gate's.
#
# A fix changes the tree's loads as well as its own registers, so each fix is
# applied, the clock is timed again, and the fix is kept only if it lowers
# the count of port registers beyond port_limit (the specification's 30 ps),
# or keeps that count and lowers the worst offset, or keeps both and lowers
# the count beyond the window. Otherwise it is undone. The fixes are tried
# worst first, in up to port_rounds rounds. A fix that would clock a bank
# more than 2 ps later than macro_guard after the mean, or than the latest
# bank at the start, is undone too: a bank's read data starts the allocator
# loop.

set port_window 22.0
set port_limit 30.0
set macro_guard 20.0
# rounds: 2, unless the sourcing stage sets port_rounds first
if {![info exists port_rounds]} {
  set port_rounds 2
}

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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc master_of {iterm} {
  return [[[$iterm getInst] getMaster] getName]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# port register clock pins outside the window: a list of {worst name
# {offsets at each corner}}, worst first
proc ports_outside {} {
  lassign [::clock_arrival::measure core_clk] clock_name arrivals means
  set outside {}
  foreach name $::port_pins {
    set pin [sta::find_pin $name]
    if {![dict exists $arrivals $pin]} continue
    set offsets {}
    dict for {corner time} [dict get $arrivals $pin] {
      lappend offsets [expr {[sta::time_sta_ui $time] - [sta::time_sta_ui [dict get $means $corner]]}]
    }
    set worst [tcl::mathfunc::max {*}[lmap offset $offsets {expr {abs($offset)}}]]
    if {$worst > $::port_window} {
      lappend outside [list $worst $name $offsets]
    }
  }
  # the latest bank clock against the mean, kept for the guard below
  set ::macro_late -1e9
  foreach name $::macro_clock_pins {
    set times [::clock_arrival::at_vertex [lindex [[sta::find_pin $name] vertices] 0] rise]
    dict for {corner time} [dict get $times core_clk] {
      set ::macro_late [expr {max($::macro_late, [sta::time_sta_ui $time] - [sta::time_sta_ui [dict get $means $corner]])}]
    }
  }
  return [lsort -real -decreasing -index 0 $outside]
}

# registers beyond the limit, the worst offset, registers beyond the window
proc score {outside} {
  set beyond 0
  foreach item $outside {
    if {[lindex $item 0] > $::port_limit} {
      incr beyond
    }
  }
  return [list $beyond [format %.1f [expr {[llength $outside] ? [lindex $outside 0 0] : 0.0}]] [llength $outside]]
}

proc better {new old} {
  foreach a $new b $old {
    if {$a < $b} {
      return 1
    }
    if {$a > $b} {
      return 0
    }
  }
  return 0
}

# the fixes that a port register names, nearest first: a list of
# {kind key late}
proc fixes_for {name offsets} {
  set sink [sta::sta_to_db_pin [sta::find_pin $name]]
  set late [expr {[tcl::mathfunc::min {*}$offsets] > 0}]
  set early [expr {[tcl::mathfunc::max {*}$offsets] < 0}]
  if {!$late && !$early} {
    return {}
  }
  set fixes {}
  set net [$sink getNet]
  set source [driver_of $net]
  if {$source ne "NULL" && [string match BUF* [master_of $source]]} {
    if {$early} {
      lappend fixes [list delay [$net getName] 0]
    } else {
      set kind climb
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match {BUF*} [master_of $iterm]]} {
          set kind split
        }
      }
      lappend fixes [list $kind [$net getName] 1]
    }
  }
  # a clock gate above, through buffers only
  for {set depth 0} {$depth < 4} {incr depth} {
    set source [driver_of $net]
    if {$source eq "NULL"} break
    if {[string match ICG* [master_of $source]]} {
      lappend fixes [list gate [[$source getInst] getName] $late]
      break
    }
    if {![string match BUF* [master_of $source]]} break
    set net [[[$source getInst] findITerm A] getNet]
  }
  return $fixes
}

# port registers of a fix that lie outside the window
proc fix_sinks {outside kind key} {
  set sinks {}
  foreach item $outside {
    lassign $item worst name offsets
    foreach fix [fixes_for $name $offsets] {
      if {[lrange $fix 0 1] eq [list $kind $key]} {
        lappend sinks [sta::sta_to_db_pin [sta::find_pin $name]]
        break
      }
    }
  }
  return $sinks
}

# A pin moves to another net; both nets are kept for refresh_parasitics.
proc move_pin {pin net} {
  set old [$pin getNet]
  if {$old ne "NULL"} {
    lappend ::port_touched [$old getName]
  }
  $pin disconnect
  $pin connect $net
  lappend ::port_touched [$net getName]
}

# The nets that a fix or its undo touched get new estimated parasitics; every
# other net keeps the parasitics that were read. The delays are then computed
# afresh: without that, an undone fix was timed up to 7 ps away from the
# state before it.
proc refresh_parasitics {} {
  foreach name [lsort -unique $::port_touched] {
    set net [sta::find_net $name]
    if {$net ne "NULL" && $net ne ""} {
      est::estimate_parasitic_net $net
    }
  }
  set ::port_touched {}
  sta::delays_invalid
}

proc middle {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc new_buffer {master input sinks} {
  set block [ord::get_db_block]
  while {[$block findInst "eco_clock_buffer_$::port_index"] ne "NULL"} {
    incr ::port_index
  }
  set buffer [odb::dbInst_create $block $master "eco_clock_buffer_$::port_index"]
  set net [odb::dbNet_create $block "eco_clock_$::port_index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  lappend ::port_touched [$input getName]
  foreach sink $sinks {
    move_pin $sink $net
  }
  $buffer setLocation {*}[middle $sinks]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# apply a fix; returns a script that undoes it
proc apply_fix {kind key late outside} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  switch $kind {
    gate {
      set clock_pin [[$block findInst $key] findITerm CLK]
      set net [$clock_pin getNet]
      if {$late} {
        set source [driver_of $net]
        if {$source eq "NULL" || ![string match BUF* [master_of $source]]} {
          return {}
        }
        move_pin $clock_pin [[[$source getInst] findITerm A] getNet]
        return [list apply {{pin net} {move_pin $pin $net}} $clock_pin $net]
      }
      set buffer [new_buffer [$db findMaster BUFx4f_ASAP7_75t_L] $net [list $clock_pin]]
      return [list apply {{pins net buffer} {remove_buffer_fix $pins $net $buffer}} [list $clock_pin] $net $buffer]
    }
    split - climb - delay {
      set net [$block findNet $key]
      set sinks [fix_sinks $outside $kind $key]
      if {![llength $sinks]} {
        return {}
      }
      set source [driver_of $net]
      if {$kind eq "delay"} {
        set buffer [new_buffer [$db findMaster BUFx4f_ASAP7_75t_L] $net $sinks]
      } elseif {$kind eq "split"} {
        set buffer [new_buffer [[$source getInst] getMaster] [[[$source getInst] findITerm A] getNet] $sinks]
      } else {
        set above [[[$source getInst] findITerm A] getNet]
        foreach sink $sinks {
          move_pin $sink $above
        }
        return [list apply {{pins net} {foreach pin $pins {move_pin $pin $net}}} $sinks $net]
      }
      return [list apply {{pins net buffer} {remove_buffer_fix $pins $net $buffer}} $sinks $net $buffer]
    }
  }
  return {}
}

proc remove_buffer_fix {pins net buffer} {
  foreach pin $pins {
    move_pin $pin $net
  }
  set input [[$buffer findITerm A] getNet]
  set buffer_net [[$buffer findITerm Y] getNet]
  set gone [$buffer_net getName]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $buffer_net
  lappend ::port_touched [$input getName]
  set ::port_touched [lsearch -all -inline -not -exact $::port_touched $gone]
}

set ::port_index 0
set ::port_touched {}
set ::port_pins [port_clock_pins]
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend ::macro_clock_pins "[$inst getName]/clk"
  }
}
set outside [ports_outside]
set current $outside
set macro_start $::macro_late
set port_start [score $outside]
set kept {}
set undone 0
for {set round 0} {$round < $port_rounds && [llength $outside]} {incr round} {
  set tried {}
  set changed 0
  foreach item $outside {
    lassign $item worst name offsets
    foreach fix [fixes_for $name $offsets] {
      if {[dict exists $tried [lrange $fix 0 1]]} continue
      dict set tried [lrange $fix 0 1] 1
      lassign $fix kind key late
      set ::port_touched {}
      set undo [apply_fix $kind $key $late $current]
      if {![llength $undo]} continue
      refresh_parasitics
      set after [ports_outside]
      if {[better [score $after] [score $current]] && $::macro_late <= max($macro_start, $::macro_guard) + 2.0} {
        lappend kept [format "%s %s: %s -> %s, latest bank %+.1f ps" $kind $key [join [score $current] { }] [join [score $after] { }] $::macro_late]
        set current $after
        set changed 1
        break
      }
      {*}$undo
      refresh_parasitics
      incr undone
      set tried_score [score $after]
      set current [ports_outside]
      puts [format "  undone %s %s: %s, back to %s" $kind $key [join $tried_score { }] [join [score $current] { }]]
    }
  }
  set outside [ports_outside]
  set current $outside
  if {!$changed} break
}
set port_summary [format "port registers (beyond %.0f ps, worst ps, beyond %.0f ps): %s before, %s after; %d fixes kept, %d undone; latest bank %+.1f ps after the mean" \
  $port_limit $port_window [join $port_start { }] [join [score $outside] { }] [llength $kept] $undone $::macro_late]
puts $port_summary
foreach line $kept {
  puts "  kept $line"
}
foreach item [lrange $outside 0 19] {
  lassign $item worst name offsets
  set sink [sta::sta_to_db_pin [sta::find_pin $name]]
  set source [driver_of [$sink getNet]]
  puts [format "  left %s %s, fix %s, on %s driven by %s" $name \
    [join [lmap offset $offsets {format %+.1f $offset}] /] [lmap fix [fixes_for $name $offsets] {lrange $fix 0 1}] \
    [[$sink getNet] getName] [expr {$source eq "NULL" ? "nothing" : [iterm_name $source]}]]
}
