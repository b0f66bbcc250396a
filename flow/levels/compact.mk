# Outline and floorplan settings of the compact derivative (fpa_compact): the
# ECO revision's function, synthesized and laid out whole on a smaller outline.

BUILD := build/compact

# the frozen RTL with the change in eco/ applied, as the ECO revision's
# sign-off reads it, copied into the derivative's own build folder
RTL := $(patsubst rtl/%,$(BUILD)/rtl/%,$(sort $(wildcard rtl/*.v)))
LEVEL_RTL_INPUTS := $(sort $(wildcard rtl/*.v)) $(sort $(wildcard eco/*.patch)) eco/apply.sh

export FP_UTILIZATION := 0.64
export FP_ASPECT := 1.3
export FP_DIE_MAX := 33400
export FP_CHANNEL := 12.0
export FP_STRIP := 10.0
# the channels take logic at half density, which takes the band from 75% to 70%
export FP_CHANNEL_DENSITY := 50
export FP_ECO_ROOM := 0
export FP_PIN_BAND := 1
export FP_PLACE_DENSITY := 0.64
export FP_UTIL_MIN := 64
export FP_UTIL_MAX := 78
# the tree builder left branch means from -37 to +41 ps of the mean at SS on
# trial E: each branch moves to within 12 ps of it (flow/cts_branches.tcl)
export CTS_BRANCH_WINDOW := 12
# The final database comes from the sizing round after the Vt swaps
# (flow/eco_size.tcl): on trial E the Vt swaps alone left setup at -9.8 ps,
# port registers up to 70 ps early and a slew of 326 ps at FF, which only
# moving port registers in the routed tree, buffering and sizing mend.
export ROUTED_REPAIR := size
