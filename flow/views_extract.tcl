source flow/views_common.tcl
read_stage 6_final.odb

# parasitics
# Extraction drops the router's patches from the database in memory, so this
# session writes the SPEF alone.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $views/fpa_ss.spef
write_spef $spef.tmp

# every signal net by name
# A net with a driver alone and no wire has nothing to extract, and the
# writer leaves it out, so such nets are counted apart.
set names {}
set written {}
set spef_file [open $spef.tmp]
while {[gets $spef_file line] >= 0} {
  if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
    dict set names $index [string map {\\ {}} $name]
  } elseif {[regexp {^\*D_NET \*(\d+) } $line -> index]} {
    dict set written [dict get $names $index] 1
  }
}
close $spef_file
set missing {}
set unwired {}
set signal_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  incr signal_nets
  set name [string map {\\ {}} [$net getName]]
  if {[dict exists $written $name]} continue
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    lappend unwired $name
  } else {
    lappend missing $name
  }
}
if {[llength $missing]} {
  fail "fpa_ss.spef: [llength $missing] of $signal_nets signal nets not written, [lrange $missing 0 9]"
}
puts "PASS fpa_ss.spef: [dict size $written] nets written of $signal_nets signal nets; [llength $unwired] with one pin and no wire left out: $unwired"

# The FF view is the same extraction under the corner's name.
publish $spef
file delete $views/fpa_ff.spef
file link -hard $views/fpa_ff.spef $spef
