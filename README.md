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
their pin channels); the eleventh build's base is the same database.
runs/route/eco_cells.png shows the ECO's new cells over the allocator.

## Status

Release 1.1 (tag `v1.1`, run record "Release 1.1"). One `make signoff` from
an empty build folder (eleventh build) built the base and then the ECO
revision on it.

**Base revision: signed off.** The eleventh build repeats release 1.0's base
to the last figure and ends in `SIGNOFF PASS fpa: 27 passed`, with every own
check of the base and its fault passing and the views written;
`signoff run signoff/fpa.toml --release` on that database ends in
`SIGNOFF PASS fpa: 29 passed`, lock and record included.

**ECO revision: not signed off.** The functional ECO (drop the index-map
bank write of a row whose pointers did not change) is patched, placed and
routed on the routed base by `make eco-function`: 298 instances added, none
moved, 77 base cells swapped to SLVT in place, no DRC or LVS error,
equivalent to the patched RTL, frozen items and macros unchanged, no pin
over a slew or load limit, every own check and the views passing. Its
sign-off misses setup at SS by 46.9 ps on 30 endpoints (TNS -0.397 ns),
the one row left in signoff/pending. The change flag compares each pixel's
old pointers with its new plane, and the plane ends the allocator loop, so
its last three levels follow the loop's end; the form that takes the flag
off the loop needs at least 306 instances against the limit of 300. This
was the third well-founded attempt (run record "Functional ECO: the change
flag beside the plane").

## Targets and results

Base revision: the frozen RTL (commit 4070049), final database of the
eleventh build (23d5ed9, identical in every figure to the ninth build's).
ECO revision: the eleventh build, its ECO stages at 9ace5e1. Figures are
from `signoff run` on each configuration in that build; runs/index.rst lists
every run.

| Target | Limit | Base revision | ECO revision |
|---|---|---|---|
| Setup at SS, TT, FF (5% derate, 30 ps uncertainty) | slack >= 0 | +5.6, +118.2, +173.7 ps | **-46.9 ps at SS** (30 endpoints, TNS -0.40 ns), +117.3, +174.7 ps |
| Hold at SS, TT, FF | slack >= 0 | +10.6, +5.5, +2.9 ps | +10.6, +5.5, +2.9 ps |
| Slew at SS | 320 ps | pass | pass (worst 316.5 ps) |
| Port skew at port registers | 5% of the period (45.5 ps) | 32.3 ps at SS | 32.3 ps at SS |
| Clock-pin slew at TT | 60 ps | 56.7 ps | 56.7 ps |
| Static IR drop | 3% per rail | VDD 1.84%, VSS 1.21% | VDD 1.84%, VSS 1.21% |
| Power at TT on the workload | | 117.8 mW (macros 98.2 mW) | 115.9 mW (macros 98.2 mW) |
| Index-map bank writes on the workload | | 8,260 | 2,114 |
| DRC, LVS | no violation | pass | pass |
| Die area | <= 37,951 um2 | 37,950.2 um2 (222.048 x 170.910 um) | the same outline |
| Cells | <= 100,000 | 88,711 placed (68,223 logic) | 89,009 placed (68,696 logic) |
| Instances added or moved by the ECO | <= 300 | | 298 added, 0 moved |
| SLVT share | <= 35% | 15.5% | 15.8% |
| Sustained hit rate (`bench_hit_pixels_per_clock`) | >= 3.96 | 4.00 | 4.00 |
| Coverage | 90% of lines and branches | pass | pass |
| Scan shift through every chain | passes | 16 chains | 16 chains (chain 7 holds the two new flip-flops) |

Power figures are estimates on the typical-only SRAM model, whose power does
not depend on writes, so the ECO's saving in the banks is not in them. The
bank-write counts come from `tb/checks.sh bank_writes` on the RTL of each
revision.

## Closed and open

Closed:
- Specification, plan, design reviews with each finding's test or run and
  its result, reference model, Murphi models, RTL and the self-checking
  testbench (all twelve runs pass in both revisions).
- Flow from synthesis to GDS with its own checks; the routed rounds agree
  with sign-off to 0.1 ps.
- The base revision: SIGNOFF PASS from one `make signoff` in an empty build
  folder, the record (`runs/signoff.csv`), every own check with its fault,
  the hand-off views.
- Both revisions from one `make signoff` in an empty build folder (eleventh
  build), the ECO on that run's base.
- The ECO's slew and load: no pin over a limit (77 pins and 414 ps in
  release 1.0).
- Mutant survivors 99 and 107: each proved equivalent by proofs at the
  level of its own module, every proof's fault task failing as it must
  (run record "Mutant survivors of the frozen RTL").

Open, in signoff/pending and the run records:
- The ECO revision's setup at SS (-46.9 ps, 30 endpoints). Three
  well-founded attempts have missed it: two placements in release 1.0, and
  the flag's third form with its placement, tap buffers, clock leaf and Vt
  swaps. What is left is listed in the run record "Functional ECO: the
  change flag beside the plane".
- The sign-off's own mutant proof stops after about a minute, so 99 and 107
  still count as its survivors. Survivor 13 is killed by the project's
  bank-write check, which the sign-off bench may not carry because it looks
  inside the design. The three pass the sign-off's bars in both revisions.
- The fill clock gate's hold buffer, which only a neighbouring register
  needs, costs that gate's enable path 40.8 ps (it passes with +117 ps on the
  tree database; run record "Clock gates behind input ports").
- The ECO stage treats every input of a new cell as a tap, so a clock or
  scan-enable net of a new flip-flop could take a tap buffer if it were
  among the longest; in the eleventh build it was not.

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
| `make eco-function` | The functional ECO on the base's final database: the patch, placement, routing, the Vt swaps (`make eco-swap`), fill and streaming (`ECO_ROUTE=0` stops after placement) |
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
