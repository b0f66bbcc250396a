# a database with the first room at the index-map interface packed with cells,
# or, on a level that keeps no room, with cells added over a fifth of the core;
# a partial blockage from one macro's edge to another's is a pin channel's
read_db $::env(UTIL_DB)
set block [ord::get_db_block]

set macro_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
  }
}
set room ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMin] in $macro_edges && [$box xMax] in $macro_edges} continue
  if {[$blockage isSoft] && [$blockage getMaxDensity] > 0} {
    set room $box
    break
  }
}
if {$room eq ""} {
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
  set core [$block getCoreArea]
  set extra [expr {0.2 * [$core dx] * double([$core dy])}]
  set added 0
  while {$added * [$master getWidth] * double([$master getHeight]) < $extra} {
    set inst [odb::dbInst_create $block $master planted_fill_$added]
    $inst setLocation [$core xMin] [$core yMin]
    $inst setPlacementStatus PLACED
    incr added
  }
  puts "$added cells added over a fifth of the core"
  write_db $::env(BAD_DB)
  exit 0
}

set x [$room xMin]
set y [$room yMin]
set moved 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
  if {$x + [$master getWidth] > [$room xMax]} {
    set x [$room xMin]
    incr y [$master getHeight]
  }
  if {$y + [$master getHeight] > [$room yMax]} break
  $inst setLocation $x $y
  incr x [$master getWidth]
  incr moved
}
puts "$moved cells moved into the room at [$room xMin] [$room yMin]"

write_db $::env(BAD_DB)
