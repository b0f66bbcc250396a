source flow/views_common.tcl
set ::clock_tree_built 1
read_views {ss ff} constraints/shift.sdc
write_mode_sdc shift scan_clk
