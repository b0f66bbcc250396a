# a database with the first room at the index-map interface packed with cells
read_db $::env(UTIL_DB)
set block [ord::get_db_block]

foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] && [$blockage getMaxDensity] > 0} {
    set room [$blockage getBBox]
    break
  }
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
