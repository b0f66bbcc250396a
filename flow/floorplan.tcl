source flow/common.tcl
source flow/level.tcl
read_stage 1_synth.odb

# synthesis buffers
# ABC drives wide selects through chains of small buffers that repair_design
# leaves alone, so they go now and placement buffers those nets again as trees.
remove_buffers

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site [[$db findMaster TAPCELL_ASAP7_75t_L] getSite]
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

proc snap {value step} {
  return [expr {round(floor($value / $step + 1e-6)) * $step}]
}

# macros by kind and bank
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "fakeram_256x64"} continue
  set name [$inst getName]
  if {[regexp -nocase {index} $name]} {
    set kind index
  } elseif {[regexp -nocase {color} $name]} {
    set kind color
  } else {
    error "macro $name belongs to neither the index-map nor the color banks"
  }
  if {![regexp {(\d+)\D*$} $name -> bank] || $bank > 7} {
    error "macro $name carries no bank number from 0 to 7"
  }
  if {[dict exists $macros $kind $bank]} {
    error "macros [dict get $macros $kind $bank] and $name are both $kind bank $bank"
  }
  dict set macros $kind $bank $name
}
foreach kind {index color} {
  if {![dict exists $macros $kind] || [dict size [dict get $macros $kind]] != 8} {
    error "expected eight $kind banks, found [expr {[dict exists $macros $kind] ? [dict size [dict get $macros $kind]] : 0}]"
  }
}
set macro_master [$db findMaster fakeram_256x64]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]

# outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [level_setting FP_UTILIZATION]
set aspect [level_setting FP_ASPECT]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [snap [expr {sqrt($core_area / $aspect)}] $row_height]
set core_width [snap [expr {$core_area / $core_height}] $site_width]

# A level whose outline is frozen gives its core instead, since a netlist a
# few cells larger would otherwise take one row more.
set core_size [level_setting FP_CORE]
if {$core_size ne ""} {
  lassign $core_size core_width core_height
  set core_width [snap $core_width $site_width]
  set core_height [snap $core_height $row_height]
}

# Each macro row holds four facing pairs around pin channels, with free strips
# at the west and east edges; what the outline leaves over widens the gap
# between the index-map and the color banks.
set channel [level_setting FP_CHANNEL]
set strip [level_setting FP_STRIP]
set row_width [expr {8 * $macro_width + 4 * $channel + 2 * $strip}]
if {$core_width < $row_width} {
  error [format "core width %.2f um is below the %.2f um that a macro row needs" $core_width $row_width]
}
set middle [expr {$core_width - $row_width}]

set margin [expr {4 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
set die_max [level_setting FP_DIE_MAX]
if {$die_max ne "" && $die_width * $die_height > $die_max} {
  error [format "die %.3f x %.3f um is %.1f um2, over the %s um2 of the level's goal" \
    $die_width $die_height [expr {$die_width * $die_height}] $die_max]
}
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

# macro rows
# Slots run west to east, index-map banks in 0 to 3 and color banks in 4 to 7.
# Even slots are mirrored so that each pair's pin edges face their channel.
# Banks 0 to 3 of each kind take the north row, banks 4 to 7 the south row.
set slot_x {}
set x [expr {$margin + $strip}]
foreach slot {0 1 2 3 4 5 6 7} {
  set x [expr {$margin + $site_width * ceil(($x - $margin) / $site_width - 1e-6)}]
  lappend slot_x $x
  set x [expr {$x + $macro_width + ($slot % 2 ? ($slot == 3 ? $middle : 0) : $channel)}]
}
set south_y $margin
set north_y [expr {$margin + [snap [expr {$core_height - $macro_height}] $row_height]}]
foreach kind {index color} first_slot {0 4} {
  foreach bank {0 1 2 3 4 5 6 7} {
    set slot [expr {$first_slot + $bank % 4}]
    set y [expr {$bank < 4 ? $north_y : $south_y}]
    set orientation [expr {$slot % 2 ? "R0" : "MY"}]
    set name [dict get $macros $kind $bank]
    place_macro -macro_name $name -location [list [lindex $slot_x $slot] $y] -orientation $orientation
    [$block findInst $name] setPlacementStatus FIRM
  }
}

# channels and the index-map interface
# Soft blockages keep logic out of the pin channels, so that their mouths stay
# free for routing. In front of each index-map channel mouth, partial ones keep
# room for later changes at the bank interface.
proc add_blockage {x1 y1 x2 y2 {max_density 0}} {
  global block dbu
  set blockage [odb::dbBlockage_create $block \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
  $blockage setSoft
  if {$max_density > 0} {
    $blockage setMaxDensity $max_density
  }
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}] \
      [$inst getOrient] [$inst getName]]
  }
}
set mouth_width 8.0
set mouth_depth 16.0
foreach mirrored [lsearch -all -inline -index 4 $macro_boxes MY] {
  lassign $mirrored x1 y1 x2 y2 orientation name
  foreach upright [lsearch -all -inline -index 4 $macro_boxes R0] {
    set gap [expr {[lindex $upright 0] - $x2}]
    if {[lindex $upright 1] != $y1 || $gap <= 0 || $gap >= 2 * $channel} continue
    add_blockage $x2 $y1 [lindex $upright 0] $y2 [level_setting FP_CHANNEL_DENSITY]
    if {[level_setting FP_ECO_ROOM] && [regexp -nocase {index} $name]} {
      if {$y1 > $margin + $core_height / 2} {
        add_blockage [expr {$x2 - $mouth_width}] [expr {$y1 - $mouth_depth}] \
          [expr {$x2 + $gap + $mouth_width}] $y1 60
      } else {
        add_blockage [expr {$x2 - $mouth_width}] $y2 \
          [expr {$x2 + $gap + $mouth_width}] [expr {$y2 + $mouth_depth}] 60
      }
    }
  }
}

# taps
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 -halo_width_y 2

# pins by edge
constrain_level_pins
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2

puts [format "die %.3f x %.3f um, %.1f um2" $die_width $die_height [expr {$die_width * $die_height}]]
puts [format "core %.2f x %.2f um, cells %.1f um2, macros %.1f um2, utilization %.1f%%, middle gap %.2f um" \
  $core_width $core_height $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] $middle]
write_stage 2_1_floorplan.odb
