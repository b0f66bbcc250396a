# core clock
# scan_en stays free, unlike in the mode files, so that scan_in and scan_en
# get checks against clk in the timing model too
create_clock -name core_clk -period 909 [get_ports clk]
set_propagated_clock [get_clocks core_clk]

# drive
# clk gets no driving cell: the timing model adds the driver's delay to the
# clock latency of every arc, and the parent's own tree drives the pin.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [delete_from_list [all_inputs] [get_ports clk]]

# reset
# the synchronizer resolves an edge of rst_n that lands at any time, so the pin has no hold requirement
set_false_path -hold -from [get_ports rst_n]
