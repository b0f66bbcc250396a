# taps of the functional ECO on base nets

# worst setup slack at SS of the paths through a pin
proc through_slack {pin_name} {
  set pin [sta::find_pin $pin_name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "the timer has no pin $pin_name"
  }
  set ends [find_timing_paths -through $pin -path_delay max -scenes WC -group_path_count 1]
  if {![llength $ends]} {
    return inf
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# the plane's nets: the driver of each plane register's input, ahead of its
# buffers, and ahead of its last inverter too
proc plane_nets {block} {
  set nets {}
  foreach inst [$block getInsts] {
    if {[string first "allocator.fl_planes" [$inst getName]] != 0} continue
    set root [root_of [[$inst findITerm D] getNet]]
    if {$root eq "NULL"} {
      error "no driver of [$inst getName]/D"
    }
    lappend nets [$root getNet]
    if {[string match INV* [[[$root getInst] getMaster] getName]]} {
      set inner [root_of [[[$root getInst] findITerm A] getNet]]
      if {$inner ne "NULL"} {
        lappend nets [$inner getNet]
      }
    }
  }
  if {[llength $nets] < 12} {
    error "found [llength $nets] plane nets, fewer than the 12 plane bits"
  }
  return $nets
}

# A tap buffer on a clock or scan enable net of a new register would change
# the frozen clock tree or the scan enable's timing, so the stage stops.
proc tap_guard {buffers registers} {
  foreach buffer $buffers {
    foreach pin {A Y} {
      set net [[$buffer findITerm $pin] getNet]
      if {$net eq "NULL"} continue
      if {[$net getSigType] eq "CLOCK"} {
        error "tap buffer [$buffer getName] stands on the clock net [$net getName]"
      }
      foreach iterm [$net getITerms] {
        if {[$iterm getInst] in $registers && [[$iterm getMTerm] getName] in {CLK SE}} {
          error "tap buffer [$buffer getName] drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
}

# the SLVT twin of a base cell, with its outline and pins, or NULL for a
# register, a clock gate, a cell on a clock net or a cell already SLVT
proc slvt_twin {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName] -> base]} {
    return NULL
  }
  if {[regexp {^(ICG|DFF|SDF)} [$master getName]]} {
    return NULL
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return NULL
    }
  }
  set twin [[ord::get_db] findMaster ${base}SL]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return NULL
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern [$twin getName]]} {
      return NULL
    }
  }
  return $twin
}
