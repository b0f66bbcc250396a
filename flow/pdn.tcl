source flow/common.tcl
read_stage 2_1_floorplan.odb

# supplies
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M9 straps feed the rails through via stacks at every crossing. The cut pitch
# keeps the stacked V6 and V8 cuts at the spacing that the layout rules ask
# for, which is wider than the one in the technology LEF. Two columns of cuts
# keep each stack narrow: stacks as wide as the strap walled off a third of the
# vertical tracks on M3 to M7 under every strap.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2

# macro grid
# The banks take power on their M4 pins, crossed by M5 straps. M8 straps over
# each bank join those to the M9 straps and close the mesh over the rows of
# banks; in the core grid, M8 straps would block the stacks to the rails.
define_pdn_grid -name banks -macro -cells fakeram_256x64 -voltage_domains CORE -halo {2 2 2 2}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid banks -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid banks -layers {M4 M5}
# The via stacks from M5 to the 1.6 um M8 straps would make M6 pads as tall
# as the strap, beyond the 640 nm that M6 allows across its direction.
add_pdn_connect -grid banks -layers {M5 M8} -cut_pitch 0.114 -max_rows 2
add_pdn_connect -grid banks -layers {M8 M9} -cut_pitch 0.114

pdngen

write_stage 2_2_pdn.odb
