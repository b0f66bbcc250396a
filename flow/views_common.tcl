source flow/common.tcl

set views $::env(BUILD)/views
file mkdir $views

# libraries of the named corners, the final database and its parasitics
proc read_views {corners sdc} {
  define_corners {*}$corners
  foreach corner $corners {
    set libs [dict get {ss WC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
    foreach lib [concat $::env($libs) $::env(ADDITIONAL_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(BUILD)/6_final.odb
  foreach corner $corners {
    read_spef -corner $corner $::views/fpa_$corner.spef
  }
  report_parasitic_annotation
  read_sdc $sdc
}

proc publish {path} {
  file rename -force $path.tmp $path
}

proc fail {message} {
  puts "FAIL $message"
  error $message
}

# Every input bit but clk must carry a setup check against clk, and every
# output bit a delay from it.
proc check_liberty {path} {
  set arcs {}
  set liberty_file [open $path]
  while {[gets $liberty_file line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      dict set arcs $pin {}
      set related ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
      set related ""
    } elseif {[regexp {related_pin : "(\S+)";} $line -> related]} {
    } elseif {[regexp {timing_type : (\w+);} $line -> type] && $related eq "clk"} {
      dict lappend arcs $pin $type
    }
  }
  close $liberty_file
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name eq "clk"} continue
    if {![dict exists $arcs $name]} {
      lappend missing "$name absent"
      continue
    }
    set kinds [dict get $arcs $name]
    if {[$bterm getIoType] eq "OUTPUT"} {
      if {"rising_edge" ni $kinds} {
        lappend missing "$name without a delay from clk"
      }
    } elseif {"setup_rising" ni $kinds} {
      lappend missing "$name without a setup check to clk"
    }
  }
  if {[llength $missing]} {
    fail "[file rootname [file tail $path]]: [llength $missing] ports, [lrange $missing 0 9]"
  }
  puts "PASS [file rootname [file tail $path]]: [dict size $arcs] pins, every signal port timed against clk"
}

# A mode's SDC as read: the project's own sourced files are written in
# place, the port budgets name the register that the reading chose at the
# mean clock arrival, and the clocks are propagated, which the sign-off
# helper did on reading. write_sdc would drop the reference pin and move
# every budget back by the clock latency.
proc flatten_sdc {path} {
  set sdc_file [open $path]
  set lines {}
  foreach line [split [string trimright [read $sdc_file] \n] \n] {
    if {[regexp {^source (constraints/\S+)$} $line -> inner]} {
      lappend lines [flatten_sdc $inner]
    } elseif {![string match "source *" $line]} {
      lappend lines $line
    }
  }
  close $sdc_file
  return [string trim [join $lines \n]]
}

proc write_mode_sdc {mode clock} {
  set pin [get_full_name [lindex [at_mean_arrival $clock] end]]
  if {[llength [get_pins -quiet $pin]] != 1} {
    fail "fpa_$mode.sdc: reference pin $pin does not name exactly one pin"
  }
  set reference "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
  set text [string map [list "\[at_mean_arrival $clock\]" $reference] [flatten_sdc constraints/$mode.sdc]]
  append text "\n\n# routed clock tree\nset_propagated_clock \[all_clocks\]"
  if {[regexp {at_mean_arrival|\nsource } $text]} {
    fail "fpa_$mode.sdc: a helper call or a sourced file is left"
  }
  set path $::views/fpa_$mode.sdc
  set sdc_file [open $path.tmp w]
  puts $sdc_file $text
  close $sdc_file
  puts "PASS fpa_$mode.sdc: port budgets of $clock from $pin"
  publish $path
}
