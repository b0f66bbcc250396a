# plants a tap buffer on the clock net and on the scan enable net of a new
# register of the placed ECO, in memory; the tap guard must stop on each
source flow/eco_taps.tcl
read_db $::env(ECO_PLACED_DB)
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_SL]

set registers {}
foreach inst [$block getInsts] {
  if {[string first "allocator.fl_changed" [$inst getName]] == 0} {
    lappend registers $inst
  }
}
if {![llength $registers]} {
  puts "FAIL no new register in $::env(ECO_PLACED_DB)"
  exit 2
}

set stopped 0
foreach pin {CLK SE} {
  set register [lindex $registers 0]
  set iterm [$register findITerm $pin]
  set net [$iterm getNet]
  set buffer [odb::dbInst_create $block $buffer_master planted_tap_$pin]
  set output [odb::dbNet_create $block planted_tap_${pin}_net]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $iterm disconnect
  $iterm connect $output
  if {[catch {tap_guard [list $buffer] $registers} message]} {
    puts "guard stopped on the planted $pin tap: $message"
    incr stopped
  } else {
    puts "FAIL guard passed a tap buffer on [$register getName]/$pin"
  }
}
exit [expr {$stopped == 2 ? 1 : 0}]
