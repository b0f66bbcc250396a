# Outline and floorplan settings of the released revisions (base and ECO).
# The floorplan, global placement and the own floorplan checks read them;
# flow/levels/compact.mk holds the compact derivative's.

BUILD := build/fpa

# starting utilization of the core and its aspect; the die has no cap of its own
export FP_UTILIZATION := 0.56
export FP_ASPECT := 1.3
export FP_DIE_MAX :=
# core of the frozen outline (width and height, um), 222.048 x 170.910 um with
# its margins; empty derives it from the synthesized area
export FP_CORE := 219.888 168.750
# pin channel between facing banks, free strips at the west and east edges (um)
export FP_CHANNEL := 12.0
export FP_STRIP := 10.0
# placement density allowed in the pin channels (percent); 0 keeps logic out
export FP_CHANNEL_DENSITY := 0
# partial blockages in front of the index-map channel mouths: room for the ECO
export FP_ECO_ROOM := 1
# quad and blender pins anywhere on their edge (0), or along the band between
# the macro rows (1)
export FP_PIN_BAND := 0
# global placement's target density
export FP_PLACE_DENSITY := 0.60
# utilization that a placed or later database may show (percent)
export FP_UTIL_MIN := 56
export FP_UTIL_MAX := 70
# clock branches about the mean arrival after the tree (ps at SS; empty: the
# tree builder's balance stands)
export CTS_BRANCH_WINDOW :=
