source flow/common.tcl

# Both corners in one session: WC for setup, WC and BC for hold. The macro
# has only its typical view, which serves both.
proc read_corner_stage {odb {sdc constraints/flow.sdc}} {
  define_corners WC BC
  foreach corner {WC BC} {
    foreach lib [concat $::env(${corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(BUILD)/$odb
  if {$sdc ne ""} {
    read_sdc $sdc
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_dont_use $::env(DONT_USE_CELLS)
}

# slack at each corner, in ps, for the run's log
proc report_corners {label} {
  set line $label
  foreach corner {WC BC} {
    foreach side {max min} name {setup hold} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
      append line [format ", %s %s WNS %.1f TNS %.0f" $corner $name $worst $total]
    }
  }
  puts $line
  return $line
}
