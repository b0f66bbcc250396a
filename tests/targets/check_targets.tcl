# floorplan and scan targets on a placed database
# usage: openroad -exit -no_init tests/targets/check_targets.tcl  (env TARGET_DB, TARGET_VARS)

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "FAIL $message"
}
proc pass {message} {
  puts "ok   $message"
}

source $::env(TARGET_VARS)
# the level's floorplan settings (flow/levels/LEVEL.mk), which make exports
foreach setting {FP_CHANNEL FP_CHANNEL_DENSITY FP_ECO_ROOM FP_UTIL_MAX} {
  if {![info exists ::env($setting)]} {
    puts "TARGETS FAIL: level setting $setting is not set"
    exit 1
  }
}
read_db $::env(TARGET_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {$value / double($dbu)}]
}

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [expr {[$core xMax] - [$core xMin]}]]
set core_height [um [expr {[$core yMax] - [$core yMin]}]]
set aspect [expr {$core_width / $core_height}]
if {$aspect < 1.25 || $aspect > 1.35} {
  fail [format "core aspect %.3f is not about 1.3:1" $aspect]
} else {
  pass [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]
}

# utilization
set cell_area 0.0
set macro_area 0.0
set macros {}
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set name [$master getName]
  if {[string match TAPCELL* $name] || [string match FILL* $name] || [string match DECAP* $name]} continue
  set cell_area [expr {$cell_area + $area}]
  if {[string match DFF* $name]} {
    incr flops
  } elseif {[string match SDF* $name]} {
    incr scan_flops
  }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set max_utilization [expr {$::env(FP_UTIL_MAX) / 100.0}]
if {$utilization > $max_utilization} {
  fail [format "utilization %.1f%% is over %.0f%%" [expr {100 * $utilization}] [expr {100 * $max_utilization}]]
} else {
  pass [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2)" [expr {100 * $utilization}] $cell_area $macro_area]
}

# macros: sixteen, upright, in facing pairs around channels of the level's
# width, within 2 um
set channel_min [expr {$::env(FP_CHANNEL) - 2.0}]
set channel_max [expr {$::env(FP_CHANNEL) + 2.0}]
if {[llength $macros] != 16} {
  fail "[llength $macros] macros, not 16"
}
set boxes {}
foreach inst $macros {
  set orient [$inst getOrient]
  set box [$inst getBBox]
  set kind [expr {[regexp -nocase {index} [$inst getName]] ? "index" : "color"}]
  if {$orient ni {R0 MY}} {
    fail "macro [$inst getName] is $orient, not upright"
  }
  lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] $orient [$inst getName] $kind]
}
set channels {}
foreach mirrored $boxes {
  lassign $mirrored x1 y1 x2 y2 orient name
  if {$orient ne "MY"} continue
  set partner ""
  foreach upright $boxes {
    if {[lindex $upright 4] ne "R0" || abs([lindex $upright 1] - $y1) > 0.01} continue
    set gap [expr {[lindex $upright 0] - $x2}]
    if {$gap >= $channel_min && $gap <= $channel_max} {
      set partner [lindex $upright 5]
      lappend channels [list $x2 $y1 [lindex $upright 0] $y2]
    }
  }
  if {$partner eq ""} {
    fail [format "macro %s has no upright partner across a %.0f to %.0f um pin channel" $name $channel_min $channel_max]
  }
}
if {[llength $channels] == 8} {
  pass "16 macros in 8 facing pairs"
} else {
  fail "[llength $channels] facing pairs, not 8"
}
set center_x [expr {([um [$core xMin]] + [um [$core xMax]]) / 2}]
foreach box $boxes {
  lassign $box x1 y1 x2 y2 orient name kind
  set middle [expr {($x1 + $x2) / 2}]
  if {$kind eq "index" && $middle > $center_x} {
    fail "index-map bank $name lies east of the core's centre"
  }
  if {$kind eq "color" && $middle < $center_x} {
    fail "color bank $name lies west of the core's centre"
  }
}

# keep-outs
# Each pin channel carries a soft blockage at the level's channel density (0
# keeps logic out); any other partial blockage is room kept for an ECO.
set blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend blockages [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$blockage getMaxDensity]]
}
set channel_density $::env(FP_CHANNEL_DENSITY)
set used {}
foreach channel $channels {
  lassign $channel cx1 cy1 cx2 cy2
  set covered 0
  foreach box $blockages {
    lassign $box bx1 by1 bx2 by2 density
    if {$bx1 <= $cx1 + 0.01 && $bx2 >= $cx2 - 0.01 && $by1 <= $cy1 + 0.01 && $by2 >= $cy2 - 0.01} {
      lappend used $box
      if {abs($density - $channel_density) < 0.01} {
        set covered 1
      }
    }
  }
  if {!$covered} {
    fail [format "pin channel at x %.2f y %.2f has no soft blockage at %s%% density" $cx1 $cy1 $channel_density]
  }
}
set partial 0
foreach box $blockages {
  if {$box ni $used && [lindex $box 4] > 0 && [lindex $box 4] <= 60} {
    incr partial
  }
}
if {!$::env(FP_ECO_ROOM)} {
  if {$partial > 0} {
    fail "$partial partial blockages, where the level keeps no room for an ECO"
  } else {
    pass "channel blockages at $channel_density% density, and no room kept for an ECO"
  }
} elseif {$partial < 1} {
  fail "no partial blockage keeps room beside the index-map bank interface"
} else {
  pass "channel blockages at $channel_density% density and $partial partial blockages"
}

# pin sides
set sides {quad_* left blend_* right fab_* top clk bottom rst_n bottom scan_* bottom}
set misplaced 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set side ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set side $edge
      break
    }
  }
  if {$side eq ""} continue
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    fail "port $name has no pin"
    incr misplaced
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  switch $side {
    left { set ok [expr {[$box xMin] == [$die xMin]}] }
    right { set ok [expr {[$box xMax] == [$die xMax]}] }
    top { set ok [expr {[$box yMax] == [$die yMax]}] }
    bottom { set ok [expr {[$box yMin] == [$die yMin]}] }
  }
  if {!$ok} {
    incr misplaced
    if {$misplaced <= 5} {
      fail "port $name is not on the $side edge"
    }
  }
}
if {$misplaced == 0} {
  pass "every port on its edge"
}

# scan flops
if {$flops > 0} {
  fail "$flops flip-flops without scan"
} else {
  pass "$scan_flops scan flip-flops, none without scan"
}
set chains 0
set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set net [$block findNet "scan_in\[$chain\]"]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
    incr chains
  }
}
if {$chains == 0} {
  puts "note chains are not stitched in this database"
} elseif {$chains != 16} {
  fail "$chains of 16 scan inputs drive a chain"
} else {
  pass "16 scan inputs drive chains"
}

# routing layers
if {$::env(MIN_ROUTING_LAYER) ne "M2" || $::env(MAX_ROUTING_LAYER) ne "M7"} {
  fail "signal layers are $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not M2 to M7"
} else {
  pass "signal layers M2 to M7"
}

if {$failures > 0} {
  puts "TARGETS FAIL: $failures"
  exit 1
}
puts "TARGETS PASS"
