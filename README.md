# Quabbin-RTR

Quabbin-RTR is a five-port wormhole router for an active interposer, built on ASAP7 for 1.0625 GHz. Sixteen copies form a 4x4 mesh under sixteen compute chiplets. Four hop ports reach the neighbouring routers through interposer PHYs, each with a CRC-16, sequence numbers and go-back-N replay on every 160-bit link word, and a local port reaches the chiplet above on a switched supply (VDD_SW). The hop port is one hardened partition placed four times, and the top holds the allocators, the 5x5 crossbar, the local port and an AHB-Lite register port. The design holds 20 SRAM macros.

![router_top after routing](runs/router_top_route.png)

The picture is the routed top of release 1.2 (run rel-4, `make runs/router_top_route.png`): the four hop port partitions in a pinwheel in red, each 2.16 um in from its die edge with its link pins in green on the edge and a port buffer for each in the strip between, the fenced VDD_SW region with its four register files in the centre, and the top's cells in blue.

## Status

Release 1.2 is out (`doc/release.rst`). It was built by one `make signoff` from a clean clone with an empty `build/`, at commit `12f2f5a` (run rel-4). `hop_port_ns` gives **SIGNOFF PASS**, with `--release` as well (at commit `0285fc6`), and passes every project check. `hop_port_ew` is **not signed off**: sign-off fails on setup alone, 1.4 ps short at one endpoint, where release 1.1 had passed; its ECO rounds came out unlike rel-3's from the same routed database. The top is **not signed off**: setup is 0.03 ps short at one endpoint (it was -19.0 ps at 36), hold passes at every corner (it was -15.3 ps at FF), electrical and clocks pass, and IR drop is open as a `tool:` row: the grid solver hangs each partition's whole current on one node, and the project's spread-current check (`scripts/ir_spread.tcl`) stands in for it and passes in both power states. Flat timing fails at the slow corner on insertion (596.0 ps against 595) and skew (102.0 ps against 100) alone; its setup and hold pass in every corner and mode. `make signoff` passed 26 of its 30 steps. Commit `bb4ee84`, after the release, gives the partitions' ECO rounds the top's kept guides and SLVT swap; development run part-12 ran it on rel-4's routed `hop_port_ew` and sign-off's slack, electrical and clocks groups passed, but no clean run has used it yet. Every miss stands in `signoff/pending` with its figure and cause. All figures below come from run rel-4 unless another run is named. The runs are in `runs/runs.csv`, `runs/release_1_2.rst`, `runs/release_1_1.rst` and `runs/release_1_0.rst`, and `runs/burndown.csv` tracks each class of miss.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, lowest of ten port directions | 1000 flits per 1000 cycles | 1000 | bench `test=workload` |
| Zero-load latency, pin to pin | at most 12 cycles | 11 | bench `test=zero_load` |
| Single-VC rate at `NUM_VCS` = 4 | 861, derived in the specification | 860 | bench `test=single_vc` |
| Sign-off, `hop_port_ns` and `hop_port_ew` | SIGNOFF PASS | `hop_port_ns` PASS, and PASS with `--release`; `hop_port_ew` FAIL on setup (-1.4 ps at one endpoint) | rel-4 |
| Sign-off, `router_top` | SIGNOFF PASS | FAIL on setup (-0.03 ps at one endpoint); open: ir (a `tool:` row); the rest pass | rel-4 |
| Outline | at most 7,700 um2 a partition, 48,400 um2 the top | 7,619 um2, 46,843 um2 | rel-4 |
| Setup and hold, partitions, every mode and corner | met | setup +1.5 and -1.4 ps, hold +3.8 and +7.4 ps | rel-4 |
| Setup and hold, top, sign-off | met | setup -0.03 ps at SS in func and func_off (one endpoint); hold met at every corner (+5.8 ps at FF) | rel-4 |
| Port buffers | one at every switching port | 1,280 of 1,280 hop ports, every loaded net extracted | rel-4 |
| Slew | at most 0.32 ns | met | rel-4 |
| Insertion delay, skew, flat, slow corner | 595 ps, 100 ps | 596.0 ps, 102.0 ps (594.3 ps and 90.0 ps in development run top-route-16) | `scripts/flat_timing_all.sh`, rel-4 |
| Port register skew, clock slew | 47.05 ps, 60 ps | 22.4 ps, 45.6 ps | rel-4 |
| Partition utilization | 54% | 53.8% and 53.9% | rel-4 |
| VDD_SW region utilization | at most 60% | 59.2% | rel-4 |
| Channels between partitions | at most 12 um | 11.66, 11.66, 10.80, 3.24 um | rel-4 |
| SLVT share | at most 28% | partitions 2.5% and 3.5%, flat 6.0% | rel-4 |
| Static IR drop, partition share | 0.5% | VDD 0.35% and 0.37%, VSS 0.36% and 0.37% | rel-4 |
| Static IR drop, top share, region on | 1.9% | current spread over the partition pins: VDD 1.05%, VSS 1.78%, VDD_SW 1.72%; sign-off, with it lumped: VDD 2.27%, VSS 2.31% (estimates) | `scripts/ir_spread.tcl` and sign-off, rel-4 |
| Static IR drop, top share, region off | 1.9% | spread: VDD 1.04%, VSS 0.84%; lumped: VDD 2.13% (estimates) | `scripts/ir_spread.tcl` and `scripts/ir_region_off.tcl`, rel-4 |
| Power at the workload | | 216 mW, the partitions included (estimate) | rel-4 |
| Clamp on every net leaving the region | every net | 273 of 273 | `scripts/check_clamps.tcl`, rel-4 |
| Power intent against the layout | pass | pass at every level | `scripts/check_upf.tcl`, rel-4 |
| Four-state isolation run | no unknown on an always-on pin, traffic intact | pass on the RTL and on the routed netlists (1,590 through flits) | `scripts/xcheck_isolation.sh`, rel-4 |
| No unknown control output after reset | none | pass | `scripts/xcheck_reset.sh`, rel-4 |
| Scan flush, every chain | pass | pass: 2 chains in each partition, 11 chains through the routed top | `scripts/scan_flush.sh`, rel-3 |
| Mutants caught (all logic, control) | 26 of 30, 14 of 20 | partitions 27 and 18, top 28 and 19 | rel-4, CI |
| Coverage, lines and branches | 90% | partitions 100%, 100%; top 99.6%, 99.5% | rel-4, CI |

Figures marked as estimates rest on the register files' typical-only views (5.85 mW each in their power tables).

## RTL freeze

The RTL was frozen at commit `19f61a9`. After the freeze an RTL change needs a reason from a report, a review or a failing test, named in its commit. Three changes have been made, each for a setup miss in the top's timing reports: the restart notice masks the output arbiter's grant and the link event pulses are registered (run top-cts-2, commit `a4f5bf4`), the allocator's credit and skid state and the injection buffer's flags are registered a cycle ahead (top-route-3 and top-route-4, commit `fb6d790`), and each input VC's ready flag and output port are registered a cycle ahead (commit `b738b8c`). None changes the cycle-level behaviour, and the bench, coverage and mutant figures above are those of the current RTL. CI runs coverage at every level.

## What changed in this pass

- The top's clock tree ends each partition branch in a buffer beside the partition's clock pin. In rel-3 the last repeater drove the 22 fF pin from the far end of about 61 um of M2 and M3, so the branches to `u_hop_e` and `u_hop_n` came about 48 ps late routed and `u_hop_e`'s pin saw 145 ps of slew. The target arrival is 515 ps, where the two `hop_port_ew` branches arrive undelayed (`doc/plan_top.rst`).
- Each full ECO round at the top balances the partition branches again on the extracted parasitics against the mean arrival of the top's registers (`flow/router_top/partition_clock.tcl`).
- Every ECO round at the top, and from commit `bb4ee84` (after the release run) every round in the partitions, gives the nets that it leaves unchanged their old route guides before the detailed route, so that the reroute lays them out as before. In rel-3 the second round's reroute had made the region's clock gate 15 ps slower and taken hold at FF from 8.0 ps to -15.3 ps at sign-off. Keeping the wires themselves was tried and dropped (development run top-route-14).
- After setup repair, each RVT scan register within 15 ps of a setup miss takes its SLVT flavour where hold leaves room (`swap_setup_registers` in `flow/lib/eco_steps.tcl`). At the top it took the first round's setup in sign-off's func mode from +0.4 to +7.6 ps in rel-4. The partitions' rounds take it from commit `bb4ee84`, and their hold repair keeps 5 ps of setup.

## What is open

- Setup at the top: 0.03 ps short at SS at one endpoint in func and func_off, `u_hop_s/sw_credit_vc[1]` into the allocator's ready flag `u_alloc.g_input[3].u_input.ready[3]`. The second ECO round's setup repair and SLVT swap read +5.5 ps in the session, and its reroute took it off, even with the old guides on every unchanged net.
- Setup in `hop_port_ew`: 1.4 ps short at SS at `rst_n` into `link_tx_word[4]_reg`. Its ECO rounds came out unlike rel-3's from a routed database whose stage figures matched, since the detailed routes differ from run to run. Commit `bb4ee84` gives the partition rounds the kept guides and the SLVT swap, and keeps 5 ps of setup in hold repair; on rel-4's routed `hop_port_ew` (development run part-12) sign-off's slack, electrical and clocks groups then passed, with setup at +0.4 ps.
- Clocks in flat timing: insertion 596.0 ps against 595 ps and skew 102.0 ps against 100 ps at SS, both at `u_hop_e`'s registers. Its branch is the latest of the undelayed ones, reached its pin at 311 ps against 303 ps in development run top-route-16 (whose flat timing passed at 594.3 ps and 90.0 ps), and the ECO's balance has no delay to take off it. The trunk's first stage drives 100 um from the root to the mouth, where top-route-13's extracted tree reads 40.7 ps of wire and 124 ps of slew at SS; a faster trunk would give every branch that margin. Setup and hold in flat timing pass in every corner and mode, and sign-off's clocks group passes (clock slew 45.6 ps, port register skew 22.4 ps).
- IR: a `tool:` row, tried again with signoff 1.6d in rel-4. Sign-off reads 2.27% on VDD and 2.31% on VSS at the partitions' own lumped nodes, and the spread model 1.05% and 1.78% with the region on and 1.04% and 0.84% with it off. `scripts/ir_region_off.tcl`, which lumps the current as sign-off does, reads 2.13% and fails.

The reasons, runs and figures are in `runs/release_1_2.rst`, `runs/release_1_1.rst`, `runs/release_1_0.rst`, `runs/top_backend.rst`, `runs/hop_port_route2.rst` and `runs/bench_mutants.rst`, and every open item stands in `signoff/pending`.

## Using the repository

The project needs the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, rumur (for `make model` only) and the ASAP7 platform under `$FLOW_HOME`. `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: function checks (lock, design, bench, coverage, mutants) at every level, the flow of `hop_port_ns` through placement, early sign-off at every level, and the floorplan check |
| `make route` | Builds both partitions to GDS (synthesis, floorplan, placement, scan, clock tree, routing, three timing ECO rounds, fill with a last Vt swap) |
| `make final-router_top` | Writes the partition views from the routed partitions and builds the top (floorplan, placement, scan, clock tree, repair, routing, two timing ECO rounds, fill) |
| `make handoff` | Writes GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode and UPF of every level to `build/handoff/`, with a manifest |
| `make signoff` | Rebuilds every level, runs the sign-off command at every level and the project's own checks (about 3 hours; outside CI) |
| `make model` | Runs the Murphi models of the link protocol and the transmit path |
| `signoff run signoff/NAME.toml` | Runs the sign-off of one level |

The project's own checks are in `scripts/`: `check_layout.tcl` (utilization, region, channels, port strips and pin sides, layers, SLVT), `check_clamps.tcl`, `check_upf.tcl` (the power intent against the layout), `flat_timing_all.sh`, `ir_region_off.tcl` and `ir_spread.tcl` with the activity that `activity_func_off.sh` writes from the bench's workloads, `scan_flush.sh`, `xcheck_reset.sh` and `xcheck_isolation.sh` (on the RTL, and with `--netlist` on the routed netlists). Each ends with a PASS or FAIL line, and `make signoff` runs them all. Each has a case under `tests/cases` on which it fails.

The test command is `make ci`.

## Documents

The releases are listed in `doc/release.rst`. The specification is `doc/spec.rst`, with the pins and registers in `doc/interface.rst` and the floorplans in `doc/plan_partition.rst` and `doc/plan_top.rst`. `doc/models.rst` gives what the protocol models cover and found, `doc/integration.rst` the integration notes, and `doc/design_review.rst` the review table.
