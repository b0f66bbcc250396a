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

**The design is not signed off.** The frozen RTL (commit 4070049) has been
built from scratch through global routing with no overflow, closed hold and
setup at -36.6 ps (TNS -0.85 ns) at the slow corner, and through detailed
routing, fill and GDS with the router capped at two iterations: detailed
routing does not converge (59,353, 16,822 and 15,300 router markers after
iterations 0, 1 and 2; run record "Detailed routing of the frozen RTL"). A
fifth of the markers come from the clock trunks' non-default rule, the rest
from M2 and M3 in the logic band. The first whole sign-off run was started
on that capped route at commit 85406d4; signoff/pending gives the state of
each check.

![Routed layout, capped route](runs/route/final.png)

Final database of the capped route of the frozen RTL, commit 85406d4 (cells
and macros; index-map banks west, color banks east, in facing pairs around
their pin channels). The placed layout is runs/place/place.png.

![Placed layout](runs/place/place.png)

Placed layout of the frozen RTL, commit 4070049 (macros green, index-map
banks west, color banks east, in facing pairs around their pin channels).
The congestion map after global routing is runs/route/global_route_congestion.png.

## Targets and results

Figures are from the runs named in the last column; the run table in runs/
lists them with their commits. The layout figures come from the build of the
frozen RTL (commit 4070049, flow and constraints of that commit).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV and 30 ps uncertainty | 0.909 ns, slack >= 0 | placed (ideal clocks): WNS +0.1 ps, TNS 0; after the tree and repair: -63.6 ps, -16.7 ns; after global route: -141.4 ps, -90.8 ns | frozen build, 4070049 |
| Same, sign-off timing with extracted parasitics | slack >= 0 | capped route: setup -79.0 ps at SS, TNS -8.78 ns, 634 of 28,905 endpoints; hold met at every corner in both modes | whole sign-off run, capped route, 85406d4 |
| Same, with the flow of fa2f5c3 | slack >= 0 | after the tree and repair: -18.6 ps, -0.17 ns; after global route: -36.6 ps, -0.85 ns | second build of 4070049 |
| Hold at SS and FF | slack >= 0 | after global route: +25.4 ps at SS, +8.5 ps at FF | frozen build, 4070049 |
| Port registers about the mean clock arrival | within 30 ps | after global route: -33 to +120 ps at SS (second and third builds: -35.4 to +70.7 ps at SS, -22.5 to +78.0 ps at FF; 142 and 173 registers beyond 30 ps) | frozen build; `make clocks` on the third build, 96f4214 |
| Same, after the port-register round | within 30 ps | not yet run on a routed database; on the tree database (placement parasitics): 52 beyond 30 ps (worst 48.3 ps) before, none (worst 29.7 ps) after | trial of flow/eco_ports.tcl, 6e9f1dd |
| Clock spread at SS | | 179 ps after global route (second build 161 ps) | frozen build and second build |
| Sustained hit rate (`bench_hit_pixels_per_clock`) | >= 3.96 | 4.00 | bench `test=workload`, 4070049 |
| Hit latency, acceptance to beat | <= 11 cycles | 11 | bench `test=workload`, 4070049 |
| Coverage over all runs | 90% of lines and branches | 100% (661 of 661 lines, 295 of 295 branches) | `signoff run --only coverage`, 4070049 |
| Mutants | 85% of 30, 70% of 20 in control logic | check passes; survivors listed below | CI dry run, 1cf9b13 (RTL of 4070049) |
| Cells | planned 50,000, bar 100,000 | 75,924 synthesized and 16 macros, 77,328 placed, 94,194 after global route | frozen build, 4070049 |
| Starting utilization and aspect | 56%, 1.3:1 | 56.0%, core 219.888 x 168.750 um, die 37,950.2 um2 | floorplan, 4070049 |
| Utilization after placement | | 61.0% | placement check, 4070049 |
| Utilization of the final database | | 64.5% (cells 12,698.0 um2 beside 11,235.8 um2 of macros in a core of 37,106.1 um2); the ECO room at the index-map interface 36.5 to 44.1% taken | `make utilization-final`, capped route, 85406d4 |
| SLVT share of cells | <= 35% | 13.9% of 89,417 cells on the final database of the capped route (frozen build after global route: 11.4%) | `make cells`, capped route, 85406d4 |
| Hold buffers | under 10% of cell area | 5.26% (9,168 buffers, 668.3 of 12,698.0 um2) on the final database of the capped route (frozen build after global route: 7.94%) | `make cells`, capped route, 85406d4 |
| Signal layers | M1 to M7, power M8 and M9 | routing limited to M2 to M7, grid on M1, M2, M5, M8, M9 | flow settings |
| Global route overflow | 0 | 0 (usage 34.7%) | frozen build, 4070049 |
| Antenna violations after global route | 0 | 0; the kit has no antenna rules, so the check has nothing to judge | frozen build, 4070049 |
| Detailed routing | no violation | does not converge: 59,353 / 16,822 / 15,300 router markers after iterations 0 / 1 / 2; the capped route keeps 16,822 (3,211 Rect Only on the clock trunks' NDR, about 12,000 on M2 and M3) | third build, 96f4214, and capped route, 85406d4 |
| GDS | streamed | 6_final.gds of the capped route (fill, DEF, netlist written) | capped route, 85406d4 |
| Whole sign-off run | SIGNOFF PASS | started on the capped route at 85406d4; by this commit it had passed lock, size, design, bench and coverage, and found gatesim (the bench on the final netlist), placement, grid, macros, antenna, crossings, parasitics, corners, power and ir (VDD 1.45%, VSS 1.28%) clean (their pending rows removed); it fails setup at SS by 79.0 ps (634 endpoints, TNS -8.78 ns; hold met everywhere), slew at 62 pins, LVS on 490 shorts from the router, and structure and equiv on the scan_out[0] name collision (fixed in scan stitching for the next build); the rest had not reported | `signoff run signoff/fpa.toml`, capped route |
| Static IR drop | 3% per rail | VDD 1.45%, VSS 1.28% at the workload's power, fed from the supply pins on M9 (ir check passes) | whole sign-off run, capped route, 85406d4 |
| Scan | 16 chains, shift simulation | 16 chains of 861 or 860, ordered by clock net; shift simulation of the final netlist passes (13,774 flops, 4,096 bits checked); the cut-chain fault was last run on an earlier stitched database | `make scan-sim-final`, capped route, 85406d4 |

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
  checks; on the frozen RTL it has run from a clean build directory to GDS,
  with detailed routing capped (commit 85406d4).
- Placed timing at SS with scan, clock gates, 5% OCV and 30 ps uncertainty:
  WNS +0.1 ps, TNS 0 on the frozen RTL (run record "Placement timing").

Open, with the reasons in signoff/pending:
- Setup timing after the tree. The allocator loop starts at the index-map
  banks, and in the frozen build their clock pins arrived up to 125 ps after
  the mean (run records "Clock tree" and "Routing of the frozen RTL"). Commit
  fa2f5c3 clocks the banks a level higher in the tree, keeps one pass of the
  port-register step and repairs setup again at global route; a second build
  of the frozen RTL reached -36.6 ps after global route with it, and the
  third build repeated it exactly. The rest is for the setup and hold round
  on the routed database (flow/eco.tcl), which waits for a clean route.
- Port registers within 30 ps of the mean: the tree puts some 70 ps late
  after global route. The own clock check (`make clocks`) fails on every
  database so far. The port-register round on the routed database
  (flow/eco_ports.tcl) brought them within 30 ps on the tree database in a
  trial, but has not run on a routed database.
- Detailed routing does not converge (run record "Detailed routing of the
  frozen RTL"). The 3,211 Rect Only markers all lie on the clock trunks'
  double-width rule, and about 12,000 markers lie on M2 and M3 in the logic
  band. The next build changes the trunk rule and judges higher M2 and M3
  global-route adjustments and placement padding at global routing.
- The whole sign-off run (`make signoff`): run on the capped route of commit
  85406d4; each check that it fails stands in signoff/pending with its
  figure. The repair rounds on the routed database (`make eco-clock`,
  `make eco`) have not run on a routed database.
- The reset synchronizer's length bound failed by 0.6 ps after global route
  in the frozen build, because the input delay was taken at the mean clock
  arrival; fa2f5c3 takes it at the clock source.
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
