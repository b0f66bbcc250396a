# a database from after the tree, with the register behind quad_ready clocked
# through a string of extra buffers
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$net getName] has no driver"
}

# quad_ready is its register ANDed with the reset synchronizer's second stage
set register ""
set sources [list [driver [[$block findBTerm quad_ready] getNet]]]
while {[llength $sources]} {
  set source [lindex $sources 0]
  set sources [lrange $sources 1 end]
  set inst [$source getInst]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    if {![string match *reset_sync* [$inst getName]]} {
      set register $inst
      break
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend sources [driver [$iterm getNet]]
    }
  }
}
if {$register eq ""} {
  error "no register behind quad_ready"
}

# A routed database gets the new nets routed too, so that the check still
# reads it with routed parasitics.
set routed [grt::have_routes]
if {$routed} {
  set_routing_layers -signal M2-M7 -clock M4-M7
  global_route -start_incremental
}

set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set clock_pin [$register findITerm CLK]
set net [$clock_pin getNet]
$clock_pin disconnect
for {set i 0} {$i < 8} {incr i} {
  set buffer [odb::dbInst_create $block $master "late_clock_buffer_$i"]
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block "late_clock_$i"]
  [$buffer findITerm Y] connect $net
  $buffer setLocation [[$register getBBox] xMin] [[$register getBBox] yMin]
  $buffer setPlacementStatus PLACED
}
$clock_pin connect $net
if {$routed} {
  global_route -end_incremental
}
puts "[$register getName] clocked through 8 more buffers"

write_db $::env(BAD_DB)
