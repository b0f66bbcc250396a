# Outline and floorplan settings by level (flow/levels/LEVEL.mk), for the
# floorplan and global placement stages. Every setting must be set: a level
# that leaves one out stops the stage.

proc level_setting {name} {
  if {![info exists ::env($name)]} {
    error "level setting $name is not set; flow/levels/*.mk sets it for each level"
  }
  return $::env($name)
}

# Ports by edge, as constrain_pins places them, with the quad and blender pins
# kept to the band between the macro rows when FP_PIN_BAND is 1: beside the
# macros, the edge strip alone would carry their wires into the band.
proc constrain_level_pins {} {
  if {![level_setting FP_PIN_BAND]} {
    constrain_pins
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set band_low [$core yMin]
  set band_high [$core yMax]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
      set band_low [expr {max($band_low, [$box yMax])}]
    } elseif {[$box yMin] > $middle} {
      set band_high [expr {min($band_high, [$box yMin])}]
    }
  }
  if {$band_high <= $band_low} {
    error "no band between the macro rows for the quad and blender pins"
  }
  set range [format "%.3f-%.3f" [expr {$band_low / double($dbu)}] [expr {$band_high / double($dbu)}]]
  set_io_pin_constraint -region left:$range -pin_names [ports_matching quad_*]
  set_io_pin_constraint -region right:$range -pin_names [ports_matching blend_*]
  set_io_pin_constraint -region top:* -pin_names [ports_matching fab_*]
  set_io_pin_constraint -region bottom:* -pin_names [concat clk rst_n [ports_matching scan_*]]
  puts "quad and blender pins on y $range um"
}
