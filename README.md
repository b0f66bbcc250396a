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
their pin channels).

## Status

**Base revision: signed off.** One `make signoff` from a clean checkout
(ninth build, run record "Ninth build: one make signoff from a clean
checkout") ends in `SIGNOFF PASS fpa: 27 passed` for the base, with every
own check of the base and its fault passing and the base's views written.
The clone was started at 610b1ee and fast-forwarded to 288297e during
global routing, before any stage that the new commit changes; every
stage's inputs were those of a clean checkout of 288297e. It took 3 h 31 min
to the final database at 12 threads and 46 min for the base's sign-off,
with the own checks and views beside it. runs/signoff.csv holds the base's
figures from that run (`signoff run --record`), and the release run on
the same database, `signoff run signoff/fpa.toml --release`, ends in
`SIGNOFF PASS fpa: 29 passed` with the lock and record checks (run record
"Release run of the base revision").

**ECO revision: not signed off.** The functional ECO (drop index-map bank
writes whose map did not change) is patched, synthesized and placed on the
routed base by `make eco-function`, but not routed. Its change flag misses
setup at SS by about 240 ps in the flow's estimate: it needs the new plane,
which the base captures at the end of the allocator loop, and its output
drives the forwarding match at the start of the same loop. Closing it needs
an architecture change beyond the ECO's two flops (run record "Functional
ECO: dropping unchanged index-map writes"). Its incremental routing works on
nets across the whole block in its first iteration (22,951 markers at 80%
on the ninth build's base) and was stopped; in that build's `make
signoff` the ECO's scan-shift step rebuilt the ECO stage with routing, and
the command was stopped there, after the base had signed off. The ECO's RTL passes the sign-off's design, bench, coverage,
mutants and size checks; every check that needs its layout is open. No ECO
views and no release yet.

## Targets and results

Base revision: the frozen RTL (commit 4070049). Sign-off figures are from
`signoff run signoff/fpa.toml` in the ninth build's `make signoff`
(288297e); runs/index.rst lists every run.

| Target | Limit | Base revision | Run |
|---|---|---|---|
| Setup at SS, TT, FF (5% derate, 30 ps uncertainty) | slack >= 0 | +5.6, +118.2, +173.7 ps | sign-off, ninth build, 288297e |
| Hold at SS, TT, FF | slack >= 0 | +10.6, +5.5, +2.9 ps | sign-off, ninth build, 288297e |
| Port skew at port registers | 5% of the period (45.5 ps) | 32.3 ps at SS | sign-off, ninth build, 288297e |
| Clock-pin slew at TT | 60 ps | 56.7 ps | sign-off, ninth build, 288297e |
| Static IR drop | 3% per rail | VDD 1.84%, VSS 1.21% | sign-off, ninth build, 288297e |
| Power at TT on the workload | | 117.8 mW (macros 98.2 mW), an estimate on the typical-only SRAM model | sign-off, ninth build, 288297e |
| DRC, LVS | no violation | pass | sign-off, ninth build, 288297e |
| Die area | <= 37,951 um2 | 37,950.2 um2 (222.048 x 170.910 um) | sign-off, ninth build, 288297e |
| Cells | <= 100,000 | 88,711 placed (68,223 logic) | sign-off, ninth build, 288297e |
| SLVT share | <= 35% | 15.5% | threshold-voltage stage, ninth build, 288297e |
| Sustained hit rate (`bench_hit_pixels_per_clock`) | >= 3.96 | 4.00 | sign-off bench, ninth build, 288297e |
| Coverage | 90% of lines and branches | pass | sign-off, ninth build, 288297e |
| Scan shift through every chain | passes | 16 chains, passes on the final netlist | `make scan-sim-final`, ninth build, 288297e |

ECO revision: signoff/fpa_eco.toml has the same limits, a [frozen] table
against the base and the goal of at most 300 cells added or moved. Measured
so far, on placement only: 283 gates and 2 flops added, no base cell moved;
the patched RTL passes every bench run and the sign-off's design, bench,
coverage, mutants and size checks in the ninth build, and its workload
writes the index-map banks 2,114 times against the base's 8,260 (`tb/checks.sh bank_writes`, a0eba02). Timing,
power and every layout check of the ECO need its routed database and are
not measured.

## Closed and open

Closed:
- Specification, plan, design review with each finding's test or run and
  its result on the frozen RTL, reference model, Murphi models, RTL and the
  self-checking testbench (all twelve runs pass in both revisions).
- Flow from synthesis to GDS with its own checks; the routed rounds read the
  constraints after the parasitics and agree with sign-off to 0.3 ps (run
  record "Flow and sign-off timing side by side"), to 0.1 ps on the eighth
  build's final database.
- Setup and hold with margins at sign-off (5 ps aimed at SS, 2 ps at FF),
  by threshold-voltage swaps of the data path and of the buffers on the
  failing paths' clocks on the routed database (run record "Useful skew
  along the whole clock path").
- The base revision: SIGNOFF PASS from one clean-checkout `make signoff`,
  the record (`runs/signoff.csv`), every own check with its fault.
- Index-map bank writes checked against the model in both revisions, in CI
  with the bench faults.

Open, in signoff/pending and the run records:
- The ECO revision: setup into its change flag, routing, sign-off, views and
  its power figures; its own checks that need its layout.
- Release 1.0 and its tag: the release is of both revisions, and the ECO
  revision is not built to layout.
- Mutant survivors 99 and 107: equivalent by argument, their proofs
  undecided after two hours each; survivor 13 is killed by the project's
  bank-write check but not by the sign-off's bench runs (run record "Mutant
  survivors of the frozen RTL"). The three pass the sign-off's bars in both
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
| `make eco-function` | The functional ECO on the base's final database (`ECO_ROUTE=0` stops after placement) |
| `make views`, `make views-eco` | Hand-off views of either revision in build/*/views/ |
| `make port-gates` | Clock gates whose enable starts at an input port, with their clock offset from the mean, setup at SS and hold at FF (`GATES_ODB`, `GATES_SPEF`) |
| `make scan-sim-final`, `make scan-sim-fault`, `make scan-sim-eco` | Scan shift through every chain, and the broken-chain fault |
| `make clocks-final`, `make cells`, `make utilization-final`, `make targets` | Port registers about the mean clock arrival, SLVT share and hold-buffer area, utilization and ECO room, floorplan targets; each has a `-fault` target |
| `make macros-eco`, `make eco-patch-fault` | Every macro of the ECO at its base place; a patch that does not apply cleanly stops the copy |
| `tb/checks.sh bank_writes`, `tb/checks.sh faults` | Index-map bank writes of both revisions against the model; the bench's faults |
| `tests/equiv/run.sh` | Equivalence proofs of two mutant survivors |
| `make model`, `make vectors` | The Murphi models; the reference model's vector files |

`build/` holds every built file. Each flow stage writes its own database and
runs again only when the content of its inputs changes. `THREADS` (default 8)
sets the thread count; the stages take it from the synthesis run's variables
file, so it is pinned by the `THREADS` of the run that synthesized.
