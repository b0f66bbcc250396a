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

Final database of the base in the thirteenth build, 221.994 x 171.180 um
(cells, macros and signal wires; index-map banks west, color banks east, in
facing pairs around their pin channels), written by the final stage
(`flow/final.tcl`). runs/route/eco_cells.png shows the twelfth build's ECO
cells over the allocator.

## Status

**Neither revision is signed off with the current RTL.** Release 1.2 (tag
`v1.2` on commit e3ce6ec, run record "Release 1.2") signed off both
revisions on the RTL before 3d043b1, in which `quad_ready`, `blend_valid`,
`fab_out_valid` and `fab_in_credit` were still high in the first cycle of
the synchronized reset. Since 3d043b1 each of them is its register ANDed
with the inverse of the synchronized reset (run record "Reset outputs in
the first cycle of reset"), and the bench checks them in every cycle of
reset. The base's RTL changed, so both revisions must be laid out and
signed off again.

**Base revision: not signed off.** The thirteenth build made the base at
3d043b1 from an empty build folder, and `signoff run signoff/fpa.toml
--record` on its final database ended in `SIGNOFF FAIL fpa (not signed
off): 25 passed; failed: clocks, electrical, goals` (slack, drc, lvs,
gatesim and mutants passed): 63 pins over the 320 ps slew limit at SS
(worst 352.6 ps), 106.1 ps of clock-pin slew at TT on 4 registers hung on a
trunk net, and a die of 38,000.9 um2 (run record "Reset outputs in the
first cycle of reset"). The fourteenth build carries the three mends (run
record "Fourteenth build: trunk registers, high-fanout nets and the frozen
outline"):

- the floorplan stage takes the frozen core (bc30dbd), 222.048 x 170.910 um;
- registers on a trunk net get a leaf buffer of their own on every level
  (a65f551);
- the final database comes from the sizing round after the
  threshold-voltage stage, which cuts each net with more than 16 loads
  whose extracted slew reaches 290 ps into strips of at most 16 loads with
  a buffer each (b8af0b0). On the thirteenth build's routed base that
  round left no pin over the slew limit at SS or FF on the flow's own
  extraction (63 at SS before), with setup at SS +5.1 ps and hold at FF
  +2.1 ps. That database was not signed off.

The fourteenth build ran the base at 1da0dc2 (its first run, at a65f551,
stopped in the global route stage with GRT-0229; the stage's second setup
pass now only sizes and swaps pins). Its global route ended at -36.5 ps of
setup at SS with no overflow, detailed routing with no violation at -51.7
ps, and the threshold-voltage stage at +5.2 ps of setup at SS and +1.3 ps
of hold at FF, with no pin over the slew limit at SS on the flow's own
report, 16.0% SLVT and 88,495 cells. The sizing round after it then
stopped in its hold repair on RSZ-3009 (3 endpoints 1.2 ps under hold at
FF after its slew repair), so no final database was written and the build
has not been through sign-off. The round's hold repair is the next step;
`make final` then resumes at the sizing round.

**ECO revision: not signed off.** The ECO stage now makes the hold buffer
on a new register's input in the database (aa810a3), where the resizer's
`insert_buffer` had stopped with EST-0104 on the thirteenth build's base.
On that base the new form placed the buffer (hold at FF +1.6 ps on the new
paths, estimated) and legalised the patch; it was stopped by hand in its
detailed route, so its routing and timing on a routed base are not known.
The ECO revision needs a new run on the fourteenth build's base.

**Compact derivative (`fpa_compact`): not signed off.** The ECO revision's
function on a die of 208.062 x 160.110 um (33,312.8 um2, goal 33,400 um2 or
less), synthesized and laid out whole in build/compact from the same stage
scripts with the settings of `flow/levels/compact.mk` (`make
signoff-compact`). Eight floorplan trials were judged at global placement and global
route (run record "Compact derivative: floorplan trials"). Trial E, whose
settings the level holds (12 um channels at half density, 10 um strips), was
routed in its own folder: detailed routing ended with no violation, and the
threshold-voltage stage left setup at SS 9.8 ps short (TNS 15 ps), hold +3.5
ps at SS and +0.9 ps at FF, on the flow's own timing, and its sign-off ended in
`SIGNOFF FAIL fpa_compact` (slack, clocks, electrical). runs/compact/final.png
is that database's picture (written by the final stage, flow/final.tcl).
Two remedies were then tried and are off on the level: a clock tree step
that moves the branches holding port registers to the mean arrival, and a
port round on the routed tree ahead of a sizing round. The first cost the
fabric inputs their hold budget, and the clean run at 08b9460 ended its
global route stage at -85.2 ps and its threshold-voltage stage at -26.5 ps;
the second took trial E's database to -144.0 ps once extracted. That clean
run was stopped before sign-off. No clean run to sign-off, release run or
release 1.3 exists. The bench passes on the derivative's RTL, and its
index-map bank writes on the workload equal the ECO revision's (2,114), in
the CI dry runs at c8df22b, 852abd1, f11cdcc, b9ef4f0 and fad201e. Trial
E's layout predates the reset outputs' gating, which the derivative's RTL
has from 3d043b1 on.

## Targets and results

The base and ECO columns are release 1.2's (RTL before the reset outputs'
gating): base from the frozen RTL of commit 4070049, final database of the
twelfth build (19689af), ECO revision from the twelfth build with its ECO
stages at 4e127c6, figures from `signoff run` on each configuration in that
build. The column "Base, 13th build" is the thirteenth build's base at
3d043b1 (current RTL), from `signoff run signoff/fpa.toml --record` on its
final database, with the checks that had reported when this was written.
Compact derivative: trial E of the run record "Compact derivative:
floorplan trials", routed in its own folder with the stage scripts and
settings of ff014df, with `signoff run signoff/fpa_compact.toml` ending in
`SIGNOFF FAIL fpa_compact: 25 passed; failed: slack, clocks, electrical`;
the bank writes, the hit rate and the bench come from the CI dry runs. The
die area limit of the derivative is its own goal, 33,400 um2. runs/index.rst
lists every run. Setup and hold figures include the fakeram_256x64 delays,
whose view is typical only, and power and IR drop include the macros'
power from that view and the specification's 3 mW, so all four are
estimates.

| Target | Limit | Base, release 1.2 | ECO, release 1.2 | Base, 13th build (3d043b1) | Compact derivative |
|---|---|---|---| --- |---|
| Setup at SS, TT, FF (5% derate, 30 ps uncertainty), estimates | slack >= 0 | +5.6, +118.2, +173.7 ps | +5.2, +117.5, +176.2 ps | +5.4, +137.1, +188.6 ps | -9.8, +105.7, +160.5 ps (trial E, routed; fails at SS) |
| Hold at SS, TT, FF, estimates | slack >= 0 | +10.6, +5.5, +2.9 ps | +10.5, +5.4, +2.9 ps | +20.5, +9.6, +2.1 ps | +3.5, +2.5, +0.9 ps (trial E) |
| Slew at SS | 320 ps | pass | pass (worst 316.5 ps) | fails: 63 pins over at SS, worst 352.6 ps (59 at FF) | pass at SS (worst 317.5 ps); 7 pins over at FF, worst 326.4 ps (trial E) |
| Port skew at port registers | 5% of the period (45.5 ps) | 32.3 ps at SS | 32.3 ps at SS | 37.1 ps | fails: 70.0 ps at SS, 11 port registers over (trial E) |
| Clock-pin slew at TT | 60 ps | 56.7 ps | 56.7 ps | fails: 106.1 ps on 4 pins (`lane_stage.slot_entry[0]`) | fails: 133.3 ps on 27 pins (trial E) |
| Static IR drop, estimate | 3% per rail | VDD 1.84%, VSS 1.21% | VDD 1.84%, VSS 1.21% | VDD 1.61%, VSS 1.28% | VDD 1.30%, VSS 1.14% (trial E) |
| Power at TT on the workload, estimate | | 117.8 mW (macros 98.2 mW) | 115.9 mW (macros 98.2 mW) | 117.6 mW (macros 98.2 mW) | 116.0 mW (trial E) |
| Index-map bank writes on the workload | | 8,260 | 2,114 | 8,260 (RTL, CI dry run at fad201e) | 2,114 (RTL, CI dry runs at c8df22b and 852abd1) |
| DRC, LVS | no violation | pass | pass | pass | pass (trial E) |
| Die area | <= 37,951 um2 (derivative <= 33,400 um2) | 37,950.2 um2 (222.048 x 170.910 um) | the same outline | fails: 38,000.9 um2 (221.994 x 171.180 um); the outline is fixed since bc30dbd | 33,312.8 um2 (208.062 x 160.110 um), goal <= 33,400 um2 |
| Cells | <= 100,000 | 88,711 placed (68,223 logic) | 89,010 placed (68,686 logic) | 85,520 placed (68,830 logic) | 87,334 placed (68,686 logic; trial E) |
| Instances added or moved by the ECO | <= 300 | | 299 added, 0 moved |  | none (laid out whole) |
| SLVT share | <= 35% | 15.5% | 15.8% | 17.1% (flow's count) | 14.7% (trial E) |
| Lane-stage cycles of a quad with more accesses than lanes | ceil(fragments/lanes) | misses: one cycle more for 57,472 of the 2,464,384 access sets with 8 to 12 accesses (`model/issue_cycles.py`) | misses, as the base | misses, as the base | misses, as the base |
| Sustained hit rate (`bench_hit_pixels_per_clock`) | >= 3.96 | 4.00 | 4.00 | 4.00 | 4.00 (RTL bench, CI dry runs) |
| Coverage | 90% of lines and branches | pass | pass | pass | pass (trial E) |
| Scan shift through every chain | passes | 16 chains | 16 chains (chain 7 holds the four new flip-flops, 865) | not run | 16 chains, 13,778 flip-flops, 860 to 862 a chain (trial E) |

The SRAM model's power does not depend on writes, so the ECO's saving in
the banks is not in the power figures. The
bank-write counts come from `tb/checks.sh bank_writes` on the RTL of each
revision.

## Closed and open

Closed:
- Specification, plan, design reviews with each finding's test or run and
  its result, reference model, Murphi models, RTL and the self-checking
  testbench (all twelve runs pass in both revisions), which checks the four
  reset-gated outputs from the first cycle of reset.
- Flow from synthesis to GDS with its own checks; the routed rounds agree
  with sign-off to 0.1 ps on the base.
- Release 1.2's base revision (RTL before 3d043b1): SIGNOFF PASS in the
  twelfth build and with `--release`, the record (`runs/signoff.csv`),
  every own check with its fault, the hand-off views.
- Release 1.2's ECO revision: SIGNOFF PASS in the twelfth build and with `--release`,
  its fourth form after three well-founded attempts that missed setup at SS
  (run records "Functional ECO: dropping unchanged index-map writes",
  "Functional ECO: the change flag beside the plane" and "Functional ECO: a
  flag for each pixel"). The ECO stage never buffers a new register's clock
  or scan enable, and its guard stops on a planted one
  (`make eco-taps-fault`).
- Mutant survivors 100 and 109 (numbered 99 and 107 before the reset
  outputs' gating added mutants ahead of them): each proved equivalent by
  proofs at the level of its own module, every proof's fault task failing as it must
  (run record "Mutant survivors of the frozen RTL").

Open:
- Neither revision is signed off with the reset outputs gated. The
  thirteenth build's base failed sign-off on slew, clock-pin slew and die
  area; the fourteenth build carries the mends of all three (run record "Fourteenth build: trunk registers, high-fanout nets and the
  frozen outline"), and has not been through sign-off: its sizing round
  stopped on RSZ-3009 in its hold repair.
  The ECO revision, `--release` runs and a release for the current RTL are
  not made.
- The lane stage's issue rule (Interface, section "Issue rule and
  throughput") misses the requirements' ceil(fragments/lanes) cycles. Over
  every top and bottom plane set, position and swizzle it takes one cycle
  more for 512 of the 823,680 sets with 8 accesses, 3,712 of 732,160 with 9,
  11,584 of 512,512 with 10, 20,224 of 279,552 with 11 and 21,440 of 116,480
  with 12, and never otherwise (`python3 model/issue_cycles.py`). Such a
  quad takes three cycles where two suffice, and the quads behind it wait
  one cycle more. A rule that first takes one access from each bank that
  still holds two would meet the requirement. It is not built.
- The sign-off's own mutant proof stops after about a minute, so 100 and 109
  still count as its survivors. Survivor 13 is killed by the project's
  bank-write check, which the sign-off bench may not carry because it looks
  inside the design. The three pass the sign-off's bars in both revisions.
- In release 1.2, the fill clock gate's hold buffer, which only a neighbouring register
  needs, costs that gate's enable path 40.8 ps (it passes with +117 ps on the
  tree database; run record "Clock gates behind input ports").
- In release 1.2, the ECO's setup margin at SS is +5.2 ps and it uses 299 of its 300
  instances, so a further change would need room found first.
- The compact derivative is not signed off. Its best routed database, trial
  E's (the level's settings since b9ef4f0), misses setup at SS by 9.8 ps on
  the loop into the change flags, which loses about 140 ps to skew between
  the ungated register tree (behind seven delay buffers) and the FL clock
  gate's branch. Its port registers reach 70 ps from the mean (11 beyond
  45.5 ps, 491 beyond 30 ps), a lane slot's gated clock has 133 ps of
  clock-pin slew at TT on 27 pins, and seven pins read 326 ps of slew at
  FF. Moving port branches in the tree must come with the ports' input and
  output budgets, and a routed port fix needs a setup and hold guard (run
  record "Compact derivative: floorplan trials"). Trial E's scan chains ran 860
  to 862 flip-flops. The stitch now passes flops at the chain joins, which
  gives 14 of 861 and 2 of 862 on its placement with the scan shift passing,
  but no routed database has those chains yet. The clean run, the release
  run and release 1.3 are not made.

## Use

Tools: the machine's `signoff` command, which is the project's sign-off;
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform; Yosys; Verilator;
Icarus Verilog; sby; Python 3; KLayout. Rumur (Debian package `rumur`) runs
the model check.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, four-state reset check and its fault, `signoff run --only lock,design,bench,mutants,coverage`, the bank-write check and the bench faults, the ECO patch fault, and beside them the flow through placement, `signoff run --early` and the floorplan and scan target check with its fault; for the compact derivative, `signoff run --only lock,design,bench`, its bank-write check, its flow through placement, `signoff run --early` on its placed database and the floorplan and scan target check with its fault |
| `make signoff` | Both revisions: the flow to GDS, the ECO stage, `signoff run` on both configurations, every own check with its fault, and the views (tests/signoff.sh); hours |
| `make final` | The flow to the final database, netlist, DEF and GDS: synthesis, floorplan, grid, scan, placement, clock tree, global and detailed routing, the threshold-voltage stage and the sizing round on the routed database, fill |
| `make route`, `make eco-vt`, `make eco-size` | The flow to the routed database; the threshold-voltage stage (`SETUP_TARGET`, `HOLD_TARGET` in ps); the sizing round after it, which cuts the high-fanout nets over the slew limit by place and repairs the rest |
| `make final ROUTED_REPAIR=0`, `=vt`, `=size`, `=1` | The final stage straight from detailed routing, from the threshold-voltage stage, through the port registers' clock round and the sizing round (`LONG_NET_UM`), or through the older repair rounds that move cells (default `vt-size`: the threshold-voltage stage, then the sizing round; the compact level keeps `vt`) |
| `make eco-function` | The functional ECO on the base's final database: the patch, placement, routing, the Vt swaps (`make eco-swap`), fill and streaming (`ECO_ROUTE=0` stops after placement) |
| `make views`, `make views-eco` | Hand-off views of either revision in build/*/views/ |
| `make signoff-compact`, `make views-compact`, `make place-compact` | The compact derivative (`LEVEL=compact`, build/compact): the flow from its RTL to GDS, `signoff run signoff/fpa_compact.toml` and every own check with its fault (tests/signoff_compact.sh); its views; its flow through placement |
| `tb/checks.sh compact` | The derivative's RTL on every bench run with the ECO revision's model, and its index-map bank writes on the workload against the ECO revision's |
| `make port-gates` | Clock gates whose enable starts at an input port, with their clock offset from the mean, setup at SS and hold at FF (`GATES_ODB`, `GATES_SPEF`) |
| `make scan-sim-final`, `make scan-sim-fault`, `make scan-sim-eco` | Scan shift through every chain, and the broken-chain fault |
| `make clocks-final`, `make cells`, `make utilization-final`, `make targets` | Port registers about the mean clock arrival, SLVT share and hold-buffer area, utilization and ECO room, floorplan targets; each has a `-fault` target |
| `make macros-eco`, `make eco-patch-fault`, `make eco-taps-fault` | Every macro of the ECO at its base place; a patch that does not apply cleanly stops the copy; a tap buffer planted on a new register's clock or scan enable stops the ECO stage's guard |
| `tb/checks.sh bank_writes`, `tb/checks.sh faults` | Index-map bank writes of both revisions against the model; the bench's faults |
| `tests/equiv/run.sh`, `tests/equiv/run.sh fault` | Proofs that mutants 100 and 109 change no register, and their faults |
| `make model`, `make vectors` | The Murphi models; the reference model's vector files |

`build/` holds every built file. Each flow stage writes its own database and
runs again only when the content of its inputs changes. `THREADS` (default 8)
sets the thread count; the stages take it from the synthesis run's variables
file, so it is pinned by the `THREADS` of the run that synthesized.
