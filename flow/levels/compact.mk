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
export FP_CORE :=
export FP_CHANNEL := 12.0
export FP_STRIP := 10.0
# the channels take logic at half density, which takes the band from 75% to 70%
export FP_CHANNEL_DENSITY := 50
export FP_ECO_ROOM := 0
export FP_PIN_BAND := 1
export FP_PLACE_DENSITY := 0.64
export FP_UTIL_MIN := 64
export FP_UTIL_MAX := 78
# Clock branches stay as the tree builder leaves them (CTS_BRANCH_WINDOW
# empty) and the final database comes from the threshold-voltage swaps
# (ROUTED_REPAIR = vt). The branch step at 12 ps and the routed port
# round with the sizing round after it (ROUTED_REPAIR = size) were both
# worse at SS on the clean run at 08b9460 and on trial E's database: see the
# run record "Compact derivative: floorplan trials".
export CTS_BRANCH_WINDOW :=
export ROUTED_REPAIR := vt
