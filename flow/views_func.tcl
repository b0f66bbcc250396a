source flow/views_common.tcl
set ::clock_tree_built 1
read_views {ss ff} constraints/func.sdc
write_mode_sdc func core_clk
