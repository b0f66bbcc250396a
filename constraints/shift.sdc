source /opt/signoff/sdc.tcl

# scan clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# shift mode
# scan_en is held high, so every scan flop captures its SI input and every clock gate is open
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the macros have only a typical view, so their delays take 10% either way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival scan_clk]

# scan ports
# the tester reaches scan_in and scan_out through the chip's pads and top-level routes, so half of the shift period goes to each side of the block
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max 5000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 5000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# functional ports
# the neighbouring blocks shift at the same time and take no transfer, so the functional ports get the same half-period budget as the scan ports
set functional_inputs [get_ports -filter "direction == input" {quad_* fab_*}]
set functional_outputs [get_ports -filter "direction == output" {quad_* blend_* fab_*}]
set_input_delay {*}$outside -max 5000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 5000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs

# reset
# The clock edge gives the bound below a start point, which an unclocked input
# lacks. It is taken at the clock's source, not at the mean arrival, because
# the bound is a wire length and must not carry the tree's latency.
set_input_delay -clock [lindex $outside 1] 0 [get_ports rst_n]
# rst_n is asynchronous at the pin and feeds only the first stage of the reset synchronizer, so its route is bounded in length instead of timed to the clock
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 500
# the synchronizer resolves an edge of rst_n that lands at any time, so the pin has no hold requirement
set_false_path -hold -from [get_ports rst_n]
