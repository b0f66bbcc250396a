# The compact derivative: the ECO revision's function (the frozen RTL with the
# change in eco/ applied), synthesized and laid out whole on a smaller outline
# (flow/levels/compact.mk), at the same clocks, modes, corners, port budgets,
# edges, layers and electrical targets. make signoff-compact builds it in
# build/compact from its RTL.
include = "signoff/fpa_compact.limits.toml"
name = "fpa_compact"
design = "signoff/fpa_compact.design.json"
patience = 4

[files]
synth = "build/compact/1_synth.v"
odb = "build/compact/6_final.odb"
gds = "build/compact/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan chains are stitched after placement
# scan ports in functional mode, and every port while the chains shift
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name = ["quad_*", "blend_*", "fab_*", "scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, synchronized by the two-flop reset synchronizer"

[power]
workload = "test=workload"
