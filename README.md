# Aletheia-FPA

Aletheia-FPA is the multisample fragment-pointer surface addresser of a GPU
render backend. It takes 2x2 quads with 8-sample coverage and RGBA8 color on a
valid/ready port, merges each pixel's coverage into its tile's fragment-pointer
map, writes the quad's color as a new fragment and sends every fragment of
every covered pixel to the blender on eight 64-bit bank ports, four pixels per
clock at 1.1 GHz. Index maps and colors are cached in sixteen 256x64 SRAM
macros, and misses and write-backs leave on a credit-based 256-bit fabric
link. The block is Verilog RTL taken to layout in ASAP7 with
OpenROAD-flow-scripts synthesis and the project's own Tcl stages.

**The design is not signed off.** The frozen RTL (commit 4070049) now
routes clean: the fourth build (flow of commit 01cb8c2, run record "Detailed
routing with the trunk spacing rule and higher layer adjustments") ended
detailed routing with no router violation after nine iterations, and a
whole sign-off run on its final database, without the repair rounds, passes
every check but four: drc (one rule at the macro grid), slack (setup -51.1
ps at SS, hold -7.8 ps at FF), clocks (port skew and clock-pin slew at the
intake) and electrical (slew at 62 pins). signoff/pending gives each with
its cause.

![Routed layout](runs/route/final.png)

Final database of the fourth build's clean route, without the repair rounds
(flow of commit 01cb8c2; cells, macros and signal wires, M6 and M7 on top;
index-map banks west, color banks east, in facing pairs around their pin
channels). The placed layout is runs/place/place.png.

![Placed layout](runs/place/place.png)

Placed layout of the frozen RTL, commit 4070049 (macros green, index-map
banks west, color banks east, in facing pairs around their pin channels).
The congestion map after global routing is runs/route/global_route_congestion.png.

## Targets and results

Figures are from the runs named in the last column; the run table in runs/
lists them with their commits. Every layout figure comes from a build of the
frozen RTL (commit 4070049); the last column names the flow's commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 30 ps uncertainty | 0.909 ns, slack >= 0 | placed (ideal clocks): WNS +0.1 ps, TNS 0; after the tree and repair: -63.6 ps, -16.7 ns; after global route: -141.4 ps, -90.8 ns | frozen build, 4070049 |
| Same, sign-off timing with extracted parasitics | slack >= 0 | clean route of the fourth build, without the repair rounds: setup -51.1 ps at SS, 290 of 28,905 endpoints, TNS -3.18 ns; hold -7.8 ps at FF at 2 endpoints, met elsewhere (capped route of the third build: setup -79.0 ps) | whole sign-off run, fourth build, flow of 01cb8c2 |
| Same, with the flow of fa2f5c3 | slack >= 0 | after the tree and repair: -18.6 ps, -0.17 ns; after global route: -36.6 ps, -0.85 ns | second build of 4070049 |
| Hold at SS and FF | slack >= 0 | after global route: +25.4 ps at SS, +8.5 ps at FF | frozen build, 4070049 |
| Port registers about the mean clock arrival | within 30 ps | own check: 151 beyond 30 ps at FF after global route (worst +65.9 ps), 132 on the clean route with its own extracted parasitics (worst +54.4 ps, intake head registers); third build after global route: 142 at SS and 173 at FF | `make clocks`, `make clocks-final`, fourth build, 01cb8c2 |
| Same, after the port-register round | within 30 ps | on the clean route of the fourth build, estimated for the changed nets: 132 beyond 30 ps (worst 60.4 ps) before, none (worst 29.4 ps) after four fixes; its routing step had not completed at this commit. Sign-off on the route without the round: 23 / 30 / 45 port registers beyond 45.5 ps at SS / TT / FF, worst +60.4 ps | `make eco`, fourth build, 659b83b; whole sign-off run, 01cb8c2 |
| Clock spread at SS | | 179 ps after global route (second build 161 ps) | frozen build and second build |
| Sustained hit rate (`bench_hit_pixels_per_clock`) | >= 3.96 | 4.00 | bench `test=workload`, 4070049 |
| Hit latency, acceptance to beat | <= 11 cycles | 11 | bench `test=workload`, 4070049 |
| Coverage over all runs | 90% of lines and branches | 100% (661 of 661 lines, 295 of 295 branches) | `signoff run --only coverage`, 4070049 |
| Mutants | 85% of 30, 70% of 20 in control logic | check passes; survivors listed below | CI dry run, 1cf9b13 (RTL of 4070049) |
| Cells | planned 50,000, bar 100,000 | 75,924 synthesized and 16 macros, 77,328 placed, 94,194 after global route | frozen build, 4070049 |
| Starting utilization and aspect | 56%, 1.3:1 | 56.0%, core 219.888 x 168.750 um, die 37,950.2 um2 | floorplan, 4070049 |
| Utilization after placement | | 61.0% | placement check, 4070049 |
| Utilization of the final database | | 64.5% (cells 12,713.4 um2 beside 11,235.8 um2 of macros in a core of 37,106.1 um2); the ECO room at the index-map interface 30.3 to 43.7% taken | `make utilization-final`, clean route of the fourth build, 01cb8c2 |
| SLVT share of cells | <= 35% | 13.8% of 89,643 cells on the final database of the clean route (capped route of the third build: 13.9%) | `make cells`, fourth build, 01cb8c2 |
| Hold buffers | under 10% of cell area | 5.39% (9,405 buffers, 685.6 of 12,713.4 um2) on the final database of the clean route | `make cells`, fourth build, 01cb8c2 |
| Signal layers | M1 to M7, power M8 and M9 | routing limited to M2 to M7, grid on M1, M2, M5, M8, M9 | flow settings |
| Global route overflow | 0 | 0 (usage 39.6% with M2 0.55, M3 0.45, M4 0.30 and M5 to M7 0.15 held back) | fourth build, 01cb8c2 |
| Antenna violations after global route | 0 | 0; the kit has no antenna rules, so the check has nothing to judge | frozen build, 4070049 |
| Detailed routing | no violation | none: 36,650 / 6,331 / 5,002 / 226 / 16 router markers after iterations 0 to 4, 0 after iteration 8 (7,730 s at 14 threads); the third build did not converge (59,353 / 16,822 / 15,300, stopped in iteration 3) | fourth build, 01cb8c2 |
| GDS | streamed | 6_final.gds of the clean route without the repair rounds (fill, DEF, netlist written) | fourth build, 01cb8c2, `make final ROUTED_REPAIR=0` |
| Whole sign-off run | SIGNOFF PASS | not passed. On the clean route of the fourth build without the repair rounds: size, design, placement, coverage, bench, crossings, grid, power, parasitics, corners, macros, ir, gatesim, exceptions, constrained and sdc pass, and structure, equiv, lvs, routing and rtl pass their items; open are drc (M6.W.2 at 29 places in 83 of 414 windows, at the macro grid's via stacks), slack, clocks (port skew, and clock-pin slew up to 214 ps at TT against 60 ps at 256 registers that the tree stage moved onto trunks) and electrical (slew at 62 pins). mutants and goals pass; the verdict is SIGNOFF FAIL, the failures being the pending rows of checks that now pass (removed) | `signoff run signoff/fpa.toml -j 6`, fourth build, flow of 01cb8c2 |
| Static IR drop | 3% per rail | VDD 1.79% (12.5 mV), VSS 1.33% at the workload's power (117.9 mW, 98.2 mW of it in the macros), fed from the supply pins on M9 (ir check passes); capped route of the third build: 1.45% and 1.28% | whole sign-off run, clean route of the fourth build, 01cb8c2 |
| Scan | 16 chains, shift simulation | 16 chains of 861 or 860, ordered by clock net; shift simulation of the final netlist of the clean route passes (13,774 flops, 4,096 bits checked); the cut-chain fault was last run on an earlier stitched database | `make scan-sim-final`, fourth build, 01cb8c2 |

## Closed and open

Closed:
- The interface specification, the plan and the design-review table (doc/),
  including the four cases of the second plan review, each with a directed
  test that passes in both revisions and fails on a faulty copy of the RTL.
- The Python reference model with its unit tests and generated vectors (model/, tests/cases/).
- Two Murphi models of the forwarding pipeline and the color-miss replay (model/murphi/, run by `make model`, outside CI).
- The full RTL at LANES = 6 and the self-checking testbench: all twelve runs
  pass, coverage 100% of lines and branches.
- RTL freeze at commit 4070049 (plan, section "RTL freeze"): synthesized area
  21,118.6 um2 with 11,235.8 um2 of macros, 9,547.1 um2 of cells without
  synthesis buffers, and at 56% starting utilization and 1.3:1 a core of
  219.888 x 168.750 um in a die of 222.048 x 170.910 um (37,950.2 um2). Later
  RTL changes need a reason recorded in runs/.
- Constraints for both modes, and the flow from synthesis to GDS with its own
  checks; on the frozen RTL it has run from a clean build directory to GDS
  (third build), and from scan stitching to a clean route and GDS (fourth
  build, flow of 01cb8c2).
- Detailed routing: no router violation on the fourth build, after the
  trunks' rule became double spacing at default width and global routing
  held back more of M2 and M3 (run record "Detailed routing with the trunk
  spacing rule and higher layer adjustments"). Routing and LVS pass in the
  sign-off run, and so do structure, equiv and rtl now that the scan-out
  name fix takes effect.
- Placed timing at SS with scan, clock gates, 5% OCV and 30 ps uncertainty:
  WNS +0.1 ps, TNS 0 on the frozen RTL (run record "Placement timing").

Open, with the reasons in signoff/pending:
- Setup and hold on the routed database: -51.1 ps at SS (290 endpoints) and
  -7.8 ps at FF (2 endpoints) in the sign-off run on the clean route without
  the repair rounds. The setup and hold round (flow/eco.tcl, now with slew
  repair first) has not completed on a routed database.
- Port registers and clock-pin slew. Sign-off finds 23 to 45 port registers
  beyond 5% of the period from the mean, and 256 clock pins over the 60 ps
  slew limit at TT, up to 214 ps. All 256 sit on trunk nets that the tree stage's
  port-register step loaded with registers (64 on clknet_4_2_0_clk_regs, 56
  on a level-2 net of intake slot 1's gated tree, 48 and 46 on
  clknet_4_0_0 and 4_1_0), which the round's split fixes address. The own check holds
  port registers to 30 ps. The port-register round kept four fixes on the
  clean route (132 beyond 30 ps to none, estimated), but its routing step
  stopped on a pin without an access point and fell back to a full route;
  it now reroutes only that pin's net first (commit 659b83b). Run again
  with that change, the round kept the same four fixes, stopped at the same
  pin, routed its net (scan_enable_0_78) again and went past it: 512 router
  markers after the first iteration of the retry, still routing at this
  commit, so the round has no extracted figures yet.
- DRC: M6.W.2 at the macro grid's M5 to M8 via stacks, whose M6 pads are
  as tall as the 1.6 um M8 straps. Commit 2f8f09b limits those stacks to two
  rows; on a power-grid database built with it no M6 pad is taller than
  640 nm (880 before), but no build has run with it yet, so every layout
  figure here still comes from the flow of 01cb8c2.
- Slew at 62 pins at SS, most on long scan hops.
- The whole sign-off run (`make signoff`) has not passed; the run on the
  clean route is recorded in "Sign-off run on the clean route".
- The reset synchronizer's length bound failed by 0.6 ps after global route
  in the frozen build, because the input delay was taken at the mean clock
  arrival; fa2f5c3 takes it at the clock source. In the sign-off run on the
  clean route the path from rst_n to the first stage has +422 ps at SS.
- The functional ECO's physical script. Its RTL patch, design description and
  sign-off configuration exist, and the testbench passes on the patched RTL,
  the second review's cases included.
- Mutant survivors on the frozen RTL: `packet_waiting` stuck at 1 in the
  configuration decoder reads as equivalent (the packet stays waiting for
  the cycle in which it is taken) but is not proved; `group_least[10]` stuck
  at 0 in the write-back room count still survives, because the bench has not
  driven the buffer to the overflow that it would cause; `service_write`
  stuck at 1 in an index-map bank turns each eviction read into a write of
  stale data, which the macro model hides (it returns the old word) and which
  the fill or the flush overwrites or invalidates before any read, so it
  also reads as equivalent, not proved.

## Use

Tools: the machine's `signoff` command, which is the project's sign-off;
OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform; Yosys; Verilator;
Icarus Verilog; Python 3; KLayout. Rumur (Debian package `rumur`) runs the model check.

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, four-state reset check and its fault, `signoff run --only lock,design,bench,mutants,coverage`, the flow through placement, `signoff run --early` on the placed database, and the floorplan and scan target check and its fault |
| `make signoff` | The whole flow to GDS, `signoff run` on every check, and the project's own checks with their faults (tests/signoff.sh); hours |
| `make bench` | `signoff run --only lock,design,bench` |
| `make place` | Synthesis, floorplan, power grid, scan swap, global and detailed placement, placement check |
| `make final` | Scan stitching, clock tree, global and detailed routing, the two repair rounds on the routed database (port registers, then setup and hold, each on extracted parasitics), fill, final database, netlist, DEF and GDS |
| `make final DRT_END_ITER=N ROUTED_REPAIR=0` | The same with detailed routing capped at N + 1 iterations and without the repair rounds, for a route that does not converge |
| `make eco-clock`, `make eco` | The repair rounds alone, up to 5_3_eco_clock.odb and 5_4_eco.odb |
| `make scan-sim-final`, `make scan-sim-fault` | Scan shift through every chain of the final netlist, and the broken-chain fault |
| `make clocks`, `make clocks-fault` | Port registers within 30 ps of the mean clock arrival, after global route |
| `make clocks-final` | The same on the final database with its own extracted parasitics |
| `make cells`, `make cells-fault` | SLVT share and hold-buffer area on the final database |
| `make utilization-final`, `make utilization-fault` | Utilization and the ECO room at the index-map interface |
| `make model` | The Murphi models |
| `make vectors` | Regenerates the reference model's vector files in tests/cases/ |
| `eco/apply.sh` | Copies the RTL to build/eco/rtl and applies the ECO patch |

`build/` holds every built file. Each flow stage writes its own database and
runs again only when the content of its inputs changes. `THREADS` (default 8)
pins the thread count.
