# Aletheia-FPA

Aletheia-FPA is the multisample fragment-pointer surface addresser of a GPU
render backend. It takes 2x2 quads with 8-sample coverage and RGBA8 color on a
valid/ready port, merges each pixel's coverage into its tile's fragment-pointer
map, writes the quad's color as a new fragment and sends every fragment of
every covered pixel to the blender on eight 64-bit bank ports, four pixels per
clock at 1.1 GHz. Index maps and colors are cached in sixteen 256x64 SRAM
macros, and misses and write-backs leave on a credit-based 256-bit fabric
link. The block is Verilog RTL taken to layout in ASAP7 with
OpenROAD-flow-scripts synthesis and the project's own Tcl stages. The
specification, plan and integration notes are in doc/.

<img src="runs/route/final.png" alt="Routed layout" width="420">

Final database of the ninth build, 222.048 x 170.910 um (cells, macros and
signal wires; index-map banks west, color banks east, in facing pairs around
their pin channels). runs/route/eco_room.png shows the ECO's cells in the
rooms in front of the east index-map channel mouths.

## Status

Release 1.0 (tag `v1.0`). Its release runs read the files of commit
4619a92, and the tagged commit adds only records, documents and the script of the ECO picture (run record
"Release 1.0").

**Base revision: signed off.** One `make signoff` from a clean checkout
(ninth build, 288297e) ends in `SIGNOFF PASS fpa: 27 passed`, with every
own check of the base and its fault passing and the views written, and
`signoff run signoff/fpa.toml --release` on that database ends in
`SIGNOFF PASS fpa: 29 passed` at release 1.0.

**ECO revision: not signed off.** The functional ECO (drop index-map bank
writes whose map did not change) is patched, placed and routed on the
base's routed database by `make eco-function`: 285 instances added, none
moved, no DRC or LVS error, equivalent to the patched RTL, frozen items and
macros unchanged, every own check and the views passing (tenth build,
0aaa32d). Its sign-off fails on two listed misses (signoff/pending):
setup at SS by 280.6 ps, and slew on 77 pins (414 ps against 320 ps). The
change flag needs the new plane, which ends the allocator loop, and the
patch's taps load the loop's own nets, so the base's loop paths fail in the
ECO as well (run record "Functional ECO: dropping unchanged index-map
writes"). Closing the flag needs an architecture change.

## Targets and results

Base revision: the frozen RTL (commit 4070049), final database of the ninth
build (288297e); the tenth build (0aaa32d) reuses it and repeats its
sign-off figures. ECO revision: the tenth build. Figures are from
`signoff run` on each configuration; runs/index.rst lists every run.

| Target | Limit | Base revision | ECO revision |
|---|---|---|---|
| Setup at SS, TT, FF (5% derate, 30 ps uncertainty) | slack >= 0 | +5.6, +118.2, +173.7 ps | **-280.6 ps at SS** (306 endpoints, TNS -9.5 ns), +2.7, +120.0 ps |
| Hold at SS, TT, FF | slack >= 0 | +10.6, +5.5, +2.9 ps | +10.5, +5.4, +2.7 ps |
| Slew at SS | 320 ps | pass | **77 pins over, worst 414 ps** |
| Port skew at port registers | 5% of the period (45.5 ps) | 32.3 ps at SS | 32.3 ps at SS |
| Clock-pin slew at TT | 60 ps | 56.7 ps | 56.7 ps |
| Static IR drop | 3% per rail | VDD 1.84%, VSS 1.21% | VDD 1.84%, VSS 1.21% |
| Power at TT on the workload | | 117.8 mW (macros 98.2 mW) | 116.0 mW (macros 98.2 mW) |
| Index-map bank writes on the workload | | 8,260 | 2,114 |
| DRC, LVS | no violation | pass | pass |
| Die area | <= 37,951 um2 | 37,950.2 um2 (222.048 x 170.910 um) | the same outline |
| Cells | <= 100,000 | 88,711 placed (68,223 logic) | 88,996 placed |
| Instances added or moved by the ECO | <= 300 | | 285 added, 0 moved |
| SLVT share | <= 35% | 15.5% | 15.7% |
| Sustained hit rate (`bench_hit_pixels_per_clock`) | >= 3.96 | 4.00 | 4.00 |
| Coverage | 90% of lines and branches | pass | pass |
| Scan shift through every chain | passes | 16 chains | 16 chains (chain 7 holds the two new flip-flops) |

Power figures are estimates on the typical-only SRAM model, whose power does
not depend on writes, so the ECO's saving in the banks is not in them.

## Closed and open

Closed:
- Specification, plan, design review with each finding's test or run and
  its result on the frozen RTL, reference model, Murphi models, RTL and the
  self-checking testbench (all twelve runs pass in both revisions).
- Flow from synthesis to GDS with its own checks; the routed rounds agree
  with sign-off to 0.1 ps.
- The base revision: SIGNOFF PASS from one clean-checkout `make signoff`
  and with `--release`, the record (`runs/signoff.csv`), every own check
  with its fault, the hand-off views.
- The ECO stage on the routed base: incremental routing of the changed nets
  only, fill, netlist, DEF, GDS, its own checks and views (tenth build).

Open, in signoff/pending and the run records:
- The ECO revision's setup (-280.6 ps) and slew (414 ps) misses. Buffers
  at the six tapped base drivers that exceed the slew limit fit in the 15
  instances left and have not been tried; the flag itself needs an
  architecture change with its own design review.
- The ECO revision comes from a `make signoff` that reused the ninth
  build's base by its content stamps, not from an empty build folder.
- Mutant survivors 99 and 107 are proved equivalent by the project's own
  proofs, but the sign-off's short proof leaves them survivors. Survivor 13
  is killed by the project's bank-write check, which the sign-off bench may
  not carry because it looks inside the design (run record "Mutant survivors
  of the frozen RTL"). The three pass the sign-off's bars in both
  revisions.
- The fill clock gate's hold buffer, which only a neighbouring register
  needs, costs that gate's enable path 40.8 ps (it passes with +117 ps on the
  tree database; run record "Clock gates behind input ports").

## Use

Tools: the machine's `signoff` command, which is the project's sign-off;
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform; Yosys; Verilator;
Icarus Verilog; sby; Python 3; KLayout. Rumur (Debian package `rumur`) runs
the model check.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, four-state reset check and its fault, `signoff run --only lock,design,bench,mutants,coverage`, the bank-write check and the bench faults, the ECO patch fault, and beside them the flow through placement, `signoff run --early` and the floorplan and scan target check with its fault |
| `make signoff` | Both revisions: the flow to GDS, the ECO stage, `signoff run` on both configurations, every own check with its fault, and the views (tests/signoff.sh); hours |
| `make final` | The flow to the final database, netlist, DEF and GDS: synthesis, floorplan, grid, scan, placement, clock tree, global and detailed routing, the threshold-voltage stage on the routed database, fill |
| `make route`, `make eco-vt`, `make eco-size` | The flow to the routed database; the threshold-voltage stage (`SETUP_TARGET`, `HOLD_TARGET` in ps); the sizing round after it |
| `make final ROUTED_REPAIR=0`, `=size`, `=1` | The final stage straight from detailed routing, through the sizing round (`LONG_NET_UM`), or through the older repair rounds that move cells (default `vt`, the threshold-voltage stage) |
| `make eco-function` | The functional ECO on the base's final database, routed, filled and streamed (`ECO_ROUTE=0` stops after placement) |
| `make views`, `make views-eco` | Hand-off views of either revision in build/*/views/ |
| `make port-gates` | Clock gates whose enable starts at an input port, with their clock offset from the mean, setup at SS and hold at FF (`GATES_ODB`, `GATES_SPEF`) |
| `make scan-sim-final`, `make scan-sim-fault`, `make scan-sim-eco` | Scan shift through every chain, and the broken-chain fault |
| `make clocks-final`, `make cells`, `make utilization-final`, `make targets` | Port registers about the mean clock arrival, SLVT share and hold-buffer area, utilization and ECO room, floorplan targets; each has a `-fault` target |
| `make macros-eco`, `make eco-patch-fault` | Every macro of the ECO at its base place; a patch that does not apply cleanly stops the copy |
| `tb/checks.sh bank_writes`, `tb/checks.sh faults` | Index-map bank writes of both revisions against the model; the bench's faults |
| `tests/equiv/run.sh`, `tests/equiv/run.sh fault` | Proofs that mutants 99 and 107 change no register, and their faults |
| `make model`, `make vectors` | The Murphi models; the reference model's vector files |

`build/` holds every built file. Each flow stage writes its own database and
runs again only when the content of its inputs changes. `THREADS` (default 8)
sets the thread count; the stages take it from the synthesis run's variables
file, so it is pinned by the `THREADS` of the run that synthesized.
