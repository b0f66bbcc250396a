source flow/common.tcl
# FINAL_INPUT: the repaired database, or the routed one when the repair rounds are skipped
read_stage $::env(FINAL_INPUT).odb

# fill
# Only plain fillers go in after routing: the decap cells carry metal that
# can break spacing to wires already routed beside them.
set fillers [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
filler_placement $fillers
check_placement
connect_supplies

set final $::env(BUILD)/6_final
write_stage 6_final.odb

# routed layout picture
gui::show {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  save_image -resolution 0.2 $::env(BUILD)/final.png
} false
write_def $final.def
write_verilog -remove_cells {TAPCELL* FILLER*} $final.v

# stream
# KLayout resolves the LEF paths of its technology file from the DEF's
# folder, so the file is written beside the DEF. A LEF that it can't find
# costs the layout its vias with no more than a warning.
set platform $::env(PLATFORM_DIR)
exec python3 $::env(UTILS_DIR)/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $::env(BUILD)/klayout.lyt \
  --lef-files $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS) \
  --reference-dir $::env(BUILD)
exec klayout -zz -rd design_name=$::env(DESIGN_NAME) -rd in_def=$final.def \
  -rd in_files=[join $::env(GDS_FILES)] -rd seal_file= -rd out_file=$final.tmp.gds \
  -rd tech_file=$::env(BUILD)/klayout.lyt -rd layer_map= \
  -r $::env(UTILS_DIR)/def2stream.py >& $::env(BUILD)/logs/stream.log
file rename -force $final.tmp.gds $final.gds
