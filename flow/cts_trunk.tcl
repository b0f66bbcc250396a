# Registers hung on a trunk. Sourced by the tree stage on every level, after
# the banks are on the register tree and before the branch and port-register
# steps.
#
# The tree builder can leave a register on a net that also drives tree
# buffers, so that its clock pin sits on a trunk with a dozen leaf buffers
# and the trunk's long wire. On the thirteenth build's final database four
# lane-slot registers hung so on a gated branch's level-2 net
# (clknet_2_3_0_lane_stage.slot_entry[0].entry_clk, twelve leaf buffers)
# and saw 106.1 ps of clock slew at TT, against the 60 ps limit (sign-off
# run on that database); one such register on the compact derivative's
# trial E saw 133 ps. Each such net's registers go to a copy of one of its
# tree buffers, placed at their middle: the same depth as their neighbours,
# off the trunk.

proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# registers on a net that drives tree buffers as well
proc trunk_registers {} {
  set block [ord::get_db_block]
  set moved 0
  set index 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set buffers {}
    set registers {}
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      # the tree builder's delay buffers delay a sub-branch against the
      # registers beside them, so they mark no trunk
      if {[is_buffer $inst] && ![string match delaybuf_* [$inst getName]]} {
        lappend buffers $inst
      } elseif {[string match SDF* [[$inst getMaster] getName]]} {
        lappend registers $iterm
      }
    }
    if {![llength $buffers] || ![llength $registers]} continue
    set buffer [odb::dbInst_create $block [[lindex $buffers 0] getMaster] "branch_leaf_buffer_$index"]
    set output [odb::dbNet_create $block "branch_leaf_$index"]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    set xs {}
    set ys {}
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $output
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    incr moved [llength $registers]
    incr index
  }
  return [list $index $moved]
}
