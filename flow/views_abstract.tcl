source flow/views_common.tcl
read_stage 6_final.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# abstract
# Every layer that the block uses is obstructed over the whole outline, so the
# parent routes nothing across the block and reaches it only at its pins.
set lef $views/fpa.lef
write_abstract_lef -bloat_occupied_layers $lef.tmp

# every port, and the obstruction on every layer up to the grid's M9
set die [$block getDieArea]
set outline [format "%g %g %g %g" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]]
set pins {}
set covered {}
set pin ""
set layer ""
set lef_file [open $lef.tmp]
while {[gets $lef_file line] >= 0} {
  if {[regexp {^  PIN (\S+)} $line -> name]} {
    set pin [string map {\\ {}} $name]
  } elseif {[regexp {^  OBS} $line]} {
    set pin ""
  } elseif {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
  } elseif {[regexp {^\s+RECT\s+([^;]+);} $line -> box]} {
    if {$pin ne ""} {
      dict set pins $pin 1
    } elseif {[format "%g %g %g %g" {*}$box] eq $outline} {
      lappend covered $layer
    }
  }
}
close $lef_file
set missing {}
foreach bterm [$block getBTerms] {
  if {![dict exists $pins [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer M9] getRoutingLevel]
set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level && [$layer getName] ni $covered} {
    lappend open_layers [$layer getName]
  }
}
if {[llength $missing]} {
  fail "fpa.lef: [llength $missing] ports without a pin shape, [lrange $missing 0 9]"
}
if {[llength $open_layers]} {
  fail "fpa.lef: routing layers not obstructed over the outline ($outline): $open_layers"
}
puts "PASS fpa.lef: [dict size $pins] pins for [llength [$block getBTerms]] ports, outline $outline obstructed on [llength $covered] layers"
publish $lef

# netlists
# The plain netlist matches the flow's own. The physical one adds taps,
# fill and the supply connections for LVS at the parent.
write_verilog -remove_cells {TAPCELL* FILLER*} $views/fpa.v.tmp
publish $views/fpa.v
write_verilog -include_pwr_gnd $views/fpa_physical.v.tmp
publish $views/fpa_physical.v
