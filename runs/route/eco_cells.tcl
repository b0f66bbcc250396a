# writes runs/route/eco_cells.png: the ECO's new cells highlighted over the
# allocator in the ECO's final database
# FLOW_HOME=... ORFS_VARS=... QT_QPA_PLATFORM=offscreen openroad -exit -no_init runs/route/eco_cells.tcl
source flow/common.tcl
read_db build/eco/6_final.odb

gui::show {
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match eco_* [$inst getName]] || [string match "allocator.fl_changed*" [$inst getName]]} {
      gui::highlight_inst [$inst getName] 0
    }
  }
  save_image -area {0 40 120 140} -resolution 0.12 runs/route/eco_cells.png
} false
