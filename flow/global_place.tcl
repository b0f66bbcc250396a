source flow/common.tcl
source flow/level.tcl
read_stage 2_3_scan.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set_dont_use $::env(DONT_USE_CELLS)

# port buffers
buffer_ports

# placement without pins, then pins by connectivity, then again with pins
# The second pass is timing driven, so that the long nets of the allocator
# loop and the head select are pulled short before repair sees them.
set density [level_setting FP_PLACE_DENSITY]
global_placement -skip_io -density $density
constrain_level_pins
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2
global_placement -density $density -routability_driven -timing_driven

# electrical and setup repair
# Slew repair alone strings a high-fanout net into a chain of buffers along
# its route, so setup repair follows at once, with the ideal clock.
estimate_parasitics -placement
repair_design
report_worst_slack -max
repair_timing -setup -verbose
report_worst_slack -max
report_tns
connect_supplies

write_stage 3_1_global_place.odb
