# Cells only grow after the floorplan, so a placed or later database below
# the level's starting utilization has slack area. The ceiling is the
# floorplan check's. Both are the level's (flow/levels/LEVEL.mk), which make
# exports.
foreach setting {FP_UTIL_MIN FP_UTIL_MAX FP_ECO_ROOM} {
  if {![info exists ::env($setting)]} {
    puts "UTILIZATION FAIL: level setting $setting is not set"
    exit 1
  }
}
set least $::env(FP_UTIL_MIN)
set most $::env(FP_UTIL_MAX)

read_db $::env(UTIL_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area {box} {
  global dbu
  return [expr {([$box xMax] - [$box xMin]) * double([$box yMax] - [$box yMin]) / ($dbu * $dbu)}]
}

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}

# core
set cell_area 0.0
set macro_area 0.0
set macro_edges {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(FILLER|DECAP)} $name]} continue
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area $box]}]
    lappend macro_edges [$box xMin] [$box xMax]
    continue
  }
  lappend cells $box
  if {![string match TAPCELL* $name]} {
    set cell_area [expr {$cell_area + [area $box]}]
  }
}
set core_area [area [$block getCoreArea]]
if {$core_area <= 0 || ![llength $cells]} {
  puts "UTILIZATION FAIL: no core or no cells in $::env(UTIL_DB)"
  exit 1
}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "core %.1f um2, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $core_area $cell_area $macro_area $utilization]
if {$utilization < $least} {
  fail [format "utilization %.1f%% is below the starting %.0f%%" $utilization $least]
}
if {$utilization > $most} {
  fail [format "utilization %.1f%% is over %.0f%%" $utilization $most]
}

# room for the ECO
# The partial blockages in front of the index-map channel mouths keep room
# for the ECO's cells. Taps count here, since they take sites too. A partial
# blockage from one macro's edge to another's is a pin channel's, not room.
set room_limit 60.0
set rooms 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] || [$blockage getMaxDensity] <= 0} continue
  set room [$blockage getBBox]
  if {[$room xMin] in $macro_edges && [$room xMax] in $macro_edges} continue
  set used 0.0
  foreach box $cells {
    set width [expr {min([$box xMax], [$room xMax]) - max([$box xMin], [$room xMin])}]
    set height [expr {min([$box yMax], [$room yMax]) - max([$box yMin], [$room yMin])}]
    if {$width > 0 && $height > 0} {
      set used [expr {$used + $width * double($height) / ($dbu * $dbu)}]
    }
  }
  set density [expr {100 * $used / [area $room]}]
  set place [format "%.1f %.1f to %.1f %.1f um" [expr {[$room xMin] / double($dbu)}] [expr {[$room yMin] / double($dbu)}] \
    [expr {[$room xMax] / double($dbu)}] [expr {[$room yMax] / double($dbu)}]]
  puts [format "room at %s: %.1f%% taken" $place $density]
  if {$density >= $room_limit} {
    fail [format "room at %s is %.1f%% taken, limit %.0f%%" $place $density $room_limit]
  }
  incr rooms
}
if {$::env(FP_ECO_ROOM) && !$rooms} {
  fail "no partial blockage keeps room at the index-map interface"
}
if {!$::env(FP_ECO_ROOM) && $rooms} {
  fail "$rooms partial blockages, where the level keeps no room for an ECO"
}

if {$failures} {
  puts "UTILIZATION FAIL"
  exit 1
}
puts "UTILIZATION PASS"
