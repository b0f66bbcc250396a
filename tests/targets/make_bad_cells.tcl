# a database with two in five standard cells moved to SLVT and every buffer named as a hold buffer
read_db $::env(TARGET_DB)
set db [ord::get_db]
set block [ord::get_db_block]

set count 0
set swapped 0
set renamed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_[LR]$} $name -> base]} continue
  incr count
  if {[string match BUF* $name] && ![string match hold* [$inst getName]]} {
    $inst rename "hold_fault_$renamed"
    incr renamed
  }
  if {$count % 5 < 2} {
    set slvt [$db findMaster ${base}_ASAP7_75t_SL]
    if {$slvt ne "NULL" && [$slvt getWidth] == [$master getWidth]} {
      $inst swapMaster $slvt
      incr swapped
    }
  }
}
puts "$swapped cells moved to SLVT, $renamed buffers renamed"

write_db $::env(BAD_DB)
