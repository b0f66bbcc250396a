# Clock arrival at the registers, in ps at each corner. The arrivals are the
# ones that the SDC's port budgets count from. Port registers are those on the
# quad, blender and fabric ports; the scan ports are timed in shift only, and
# rst_n has a length bound instead of a budget.
proc span {values} {
  if {![llength $values]} {
    return "none"
  }
  return [format "%+.1f to %+.1f ps" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc average {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# corner -> mean, registers and macros as lists of arrivals in ps, and ports
# as a dictionary of clock pins and arrivals
proc clock_arrivals {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    error "$clock has no propagated arrival at any register"
  }
  set arrival {}
  dict for {pin corners} $pins {
    dict set arrival [sta::get_full_name $pin] $corners
  }

  set inputs {}
  foreach port [get_ports -filter "direction == input" *] {
    if {![regexp {^(clk|rst_n|scan_.*)$} [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set outputs {}
  foreach port [get_ports -filter "direction == output" *] {
    if {![regexp {^scan_} [get_full_name $port]]} {
      lappend outputs $port
    }
  }
  set port_registers {}
  foreach cell [concat [get_fanout -from $inputs -flat -endpoints_only -only_cells -trace_arcs timing] \
      [get_fanin -to $outputs -flat -startpoints_only -only_cells -trace_arcs timing]] {
    set pin "[get_full_name $cell]/CLK"
    if {[dict exists $arrival $pin]} {
      dict set port_registers $pin 1
    }
  }
  if {![dict size $port_registers]} {
    error "no register of $clock lies on a port path"
  }

  set macro_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [sta::find_pin "[$inst getName]/clk"]
    if {$pin eq "NULL" || $pin eq ""} continue
    dict set macro_pins [$inst getName] [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  }

  set found {}
  dict for {corner corner_mean} $means {
    set registers {}
    set port_times {}
    dict for {pin corners} $arrival {
      if {![dict exists $corners $corner]} continue
      set time [sta::time_sta_ui [dict get $corners $corner]]
      lappend registers $time
      if {[dict exists $port_registers $pin]} {
        dict set port_times $pin $time
      }
    }
    set macro_times {}
    dict for {macro clocks} $macro_pins {
      if {[dict exists $clocks $name $corner]} {
        lappend macro_times [sta::time_sta_ui [dict get $clocks $name $corner]]
      }
    }
    dict set found $corner [dict create mean [sta::time_sta_ui $corner_mean] \
      registers $registers ports $port_times macros $macro_times]
  }
  return $found
}

proc clock_figures {clock} {
  set lines {}
  dict for {corner figures} [clock_arrivals $clock] {
    dict with figures {
      set ports [dict values $ports]
      set offsets [lmap time $ports {expr {$time - $mean}}]
      set port_mean [average $ports]
      set port_offsets [lmap time $ports {expr {$time - $port_mean}}]
      set macro_offsets [lmap time $macros {expr {$time - $mean}}]
      lappend lines [format "%s %s: %d registers, insertion %.1f to %.1f ps, mean %.1f, spread %.1f ps; %d port registers %s of the mean, %s of their own mean; %d macros %s of the mean" \
        $clock $corner [llength $registers] [tcl::mathfunc::min {*}$registers] [tcl::mathfunc::max {*}$registers] \
        $mean [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}] \
        [llength $ports] [span $offsets] [span $port_offsets] [llength $macros] [span $macro_offsets]]
    }
  }
  return [join $lines \n]
}
