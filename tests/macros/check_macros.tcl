# every macro of the ECO database where the base has it
# MACRO_BASE_DB: the routed base; MACRO_DB: the database to judge
# Exit 1 on a moved, turned, added or missing macro; 2 when a database
# can't be read.
proc load {path} {
  if {![file readable $path]} {
    puts "MACROS ERROR: no database $path"
    exit 2
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    puts "MACROS ERROR: $path holds no block"
    exit 2
  }
  return [$chip getBlock]
}

proc macros {block} {
  set places {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus]]
    }
  }
  return $places
}

set base [macros [load $::env(MACRO_BASE_DB)]]
set eco [macros [load $::env(MACRO_DB)]]
if {![dict size $base]} {
  puts "MACROS ERROR: the base has no macro"
  exit 2
}

set failures 0
dict for {name place} $base {
  if {![dict exists $eco $name]} {
    puts "FAIL macro $name is missing"
    incr failures
  } elseif {[dict get $eco $name] ne $place} {
    puts "FAIL macro $name is at [dict get $eco $name], was $place"
    incr failures
  }
}
dict for {name place} $eco {
  if {![dict exists $base $name]} {
    puts "FAIL macro $name is new"
    incr failures
  }
}

puts "[dict size $base] macros in the base, [dict size $eco] in [file tail $::env(MACRO_DB)]"
if {$failures} {
  puts "MACROS FAIL: $failures"
  exit 1
}
puts "MACROS PASS"
