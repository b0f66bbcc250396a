# a copy of the ECO database with one index-map bank a row lower
read_db $::env(MACRO_DB)
set block [ord::get_db_block]
set inst [$block findInst {index_banks.bank\[3\].sram.macro}]
if {$inst eq "NULL"} {
  puts "no index-map bank 3 to move"
  exit 2
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
lassign [$inst getLocation] x y
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y - $row_height}]
$inst setPlacementStatus $status
write_db $::env(BAD_DB)
