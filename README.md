# Quabbin-RTR

Quabbin-RTR is a five-port wormhole router for an active interposer, built on ASAP7 for 1.0625 GHz. Sixteen copies form a 4x4 mesh under sixteen compute chiplets. Four hop ports reach the neighbouring routers through interposer PHYs, each with a CRC-16, sequence numbers and go-back-N replay on every 160-bit link word, and a local port reaches the chiplet above on a switched supply (VDD_SW). The hop port is one hardened partition placed four times, and the top holds the allocators, the 5x5 crossbar, the local port and an AHB-Lite register port. The design holds 20 SRAM macros.

![router_top after routing](runs/router_top_route.png)

The picture is the routed top of release 1.3 (run rel-5, `make runs/router_top_route.png`): the four hop port partitions in a pinwheel in red, each 2.16 um in from its die edge with its link pins in green on the edge and a port buffer for each in the strip between, the fenced VDD_SW region with its four register files in the centre, and the top's cells in blue.

## Status

Release 1.3 is out (`doc/release.rst`). It was built by one `make signoff` from a clean clone with an empty `build/`, at commit `413381a` (run rel-5, 2 h 56 min, 28 of 30 steps passed). Both partitions give **SIGNOFF PASS**, with `--release` as well (at commit `22828ee`): `hop_port_ns` with 8.9 ps of setup to spare and `hop_port_ew` with 0.4 ps. The top is **not signed off**: setup is 4.3 ps short at two endpoints, from `u_hop_w`'s credit flag into one allocator ready flag, and IR drop is open as a `tool:` row (the grid solver hangs each partition's whole current on one node; the project's spread-current check, `scripts/ir_spread.tcl`, stands in for it and passes in both power states). Hold passes at every corner, and the electrical, clocks and levels groups pass. Flat timing now passes in every corner and mode: insertion 577.7 ps and skew 88.2 ps at SS (release 1.2: 596.0 and 102.0). `scripts/ir_region_off.tcl`, which lumps the partitions' current as sign-off does, fails at 2.13%. Commit `3662af5`, after the release run, adds a Vt swap on the top's last routed database; development run top-final-1 ran it on rel-5's database and sign-off's slack and electrical groups passed (setup +5.5 ps), but no clean run has used it yet. Every miss stands in `signoff/pending` with its figure and cause. All figures below come from run rel-5 unless another run is named. The runs are in `runs/runs.csv`, `runs/release_1_3.rst` and the earlier release records, and `runs/burndown.csv` tracks each class of miss.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, lowest of ten port directions | 1000 flits per 1000 cycles | 1000 | bench `test=workload` |
| Zero-load latency, pin to pin | at most 12 cycles | 11 | bench `test=zero_load` |
| Single-VC rate at `NUM_VCS` = 4 | 861, derived in the specification | 860 | bench `test=single_vc` |
| Sign-off, `hop_port_ns` and `hop_port_ew` | SIGNOFF PASS | PASS and PASS, both also with `--release` | rel-5 |
| Sign-off, `router_top` | SIGNOFF PASS | FAIL on setup (-4.3 ps at two endpoints); open: ir (a `tool:` row); the rest pass | rel-5 |
| Outline | at most 7,700 um2 a partition, 48,400 um2 the top | 7,619 um2, 46,843 um2 | rel-5 |
| Setup and hold, partitions, every mode and corner | met | setup +8.9 and +0.4 ps, hold +7.7 and +6.4 ps | rel-5 |
| Setup and hold, top, sign-off | met | setup -4.3 ps at SS in func and func_off (two endpoints); hold met at every corner (+7.8 ps); setup +5.5 ps with the final Vt swap in development run top-final-1 | rel-5 |
| Port buffers | one at every switching port | 1,280 of 1,280 hop ports, every loaded net extracted | rel-5 |
| Slew | at most 0.32 ns | met | rel-5 |
| Insertion delay, skew, flat, slow corner | 595 ps, 100 ps | 577.7 ps, 88.2 ps | `scripts/flat_timing_all.sh`, rel-5 |
| Port register skew, clock slew | 47.05 ps, 60 ps | 25.6 ps, 40.7 ps | rel-5 |
| Partition utilization | 54% | 53.8% and 53.9% | rel-5 |
| VDD_SW region utilization | at most 60% | 59.0% | rel-5 |
| Channels between partitions | at most 12 um | widest 11.66 um | rel-5 |
| SLVT share | at most 28% | partitions 3.1% and 3.5%, flat 6.2% | rel-5 |
| Static IR drop, partition share | 0.5% | 0.36% and 0.37% (worst rail) | rel-5 |
| Static IR drop, top share, region on | 1.9% | current spread over the partition pins: VDD 1.05%, VSS 1.78%, VDD_SW 1.72%; sign-off, with it lumped: VDD 2.27%, VSS 2.31% (estimates) | `scripts/ir_spread.tcl` and sign-off, rel-5 |
| Static IR drop, top share, region off | 1.9% | spread: VDD 1.04%, VSS 0.84%; lumped: VDD 2.13% (estimates) | `scripts/ir_spread.tcl` and `scripts/ir_region_off.tcl`, rel-5 |
| Power at the workload | | 215 mW, the partitions included (estimate) | rel-5 |
| Clamp on every net leaving the region | every net | 273 of 273 | `scripts/check_clamps.tcl`, rel-5 |
| Power intent against the layout | pass | pass at every level | `scripts/check_upf.tcl`, rel-5 |
| Four-state isolation run | no unknown on an always-on pin, traffic intact | pass on the RTL and on the routed netlists (1,590 through flits) | `scripts/xcheck_isolation.sh`, rel-5 |
| No unknown control output after reset | none | pass | `scripts/xcheck_reset.sh`, rel-5 |
| Scan flush, every chain | pass | pass: 2 chains in each partition, 11 chains through the routed top | `scripts/scan_flush.sh`, rel-5 |
| Mutants caught (all logic, control) | 26 of 30, 14 of 20 | partitions 27 and 18, top 28 and 19 | rel-5, CI |
| Coverage, lines and branches | 90% | partitions 100%, 100%; top 99.6%, 99.5% | rel-4, CI |

Figures marked as estimates rest on the register files' typical-only views (5.85 mW each in their power tables).

## RTL freeze

The RTL was frozen at commit `19f61a9`. After the freeze an RTL change needs a reason from a report, a review or a failing test, named in its commit. Three changes have been made, each for a setup miss in the top's timing reports: the restart notice masks the output arbiter's grant and the link event pulses are registered (run top-cts-2, commit `a4f5bf4`), the allocator's credit and skid state and the injection buffer's flags are registered a cycle ahead (top-route-3 and top-route-4, commit `fb6d790`), and each input VC's ready flag and output port are registered a cycle ahead (commit `b738b8c`). None changes the cycle-level behaviour, and the bench, coverage and mutant figures above are those of the current RTL. CI runs coverage at every level.

## What changed in this pass

- The top's clock tree keeps the heads of the registers' and the controller's branches at the trunk's mouth. The tree builder had moved them to their trees, 135 um away, so the mouth buffer drove that wire on every partition's branch (63 ps at SS in rel-4). Their nets now get a repeater every 75 um (`flow/router_top/cts.tcl`).
- The top routes its clock nets on M4 to M7, where the tree is estimated; in rel-4 the router had put the trunk's first stage and `u_hop_e`'s last repeater net largely on M2 and M3.
- The tree stage trims each partition branch with the size of its pin buffer, and the target is 505 ps, where both `hop_port_ew` branches arrive undelayed (`doc/plan_top.rst`). The top ECO's setup repair keeps 10 ps.
- Together these took flat insertion from 596.0 to 577.7 ps and skew from 102.0 to 88.2 ps (rel-4 to rel-5), and the top's repair-stage setup from -25.8 to +9.4 ps.
- The partitions' ECO rounds with the kept guides and the SLVT swap (commit `bb4ee84`) passed sign-off in a clean run for the first time: `hop_port_ew` +0.4 ps, `hop_port_ns` +8.9 ps.
- After the release run, the top's final stage swaps cells on paths under 5 ps of setup to a faster Vt flavour on the routed wires, judged in sign-off's func mode, with hold kept in the flow's own mode (commit `3662af5`). The partitions' own final swap moves into the same procedure.

## What is open

- Setup at the top: 4.3 ps short at SS at two endpoints in func and func_off, `u_hop_w/sw_credit_vc[2]` into `u_alloc.g_input[3].u_input.ready[3]`. The second ECO round's repair and swap read +12.3 ps in the session, and its reroute took 16.6 ps. The final Vt swap of commit `3662af5` took rel-5's second-round database to +5.5 ps at sign-off (development run top-final-1); a clean run with it is next.
- IR: a `tool:` row, tried again with signoff 1.6d in rel-5. Sign-off reads 2.27% on VDD and 2.31% on VSS at the partitions' own lumped nodes, and the spread model 1.05% and 1.78% with the region on and 1.04% and 0.84% with it off. `scripts/ir_region_off.tcl`, which lumps the current as sign-off does, reads 2.13% and fails; it stays in as a listed miss.
- A weakness, fixed after release run rel-6 was started: when the ECO's partition balance took a delay buffer off a branch by hand in the database, the next timing step stopped on EST-0104 (development run top-route-18). The balance now takes it off through the resizer (`remove_buffers`), and development run top-final-2 went through that path to a routed round with sign-off slack passing. No clean run has used the fix. See `runs/release_1_3.rst`.
- The reroute still moves clock branches: in top-route-17 `u_hop_w`'s head net kept its route and read 6.8 ps more from new neighbours. Double spacing on the top's trunk and branch nets has not been tried.

The reasons, runs and figures are in `runs/release_1_3.rst`, `runs/release_1_2.rst`, `runs/release_1_1.rst`, `runs/release_1_0.rst`, `runs/top_backend.rst`, `runs/hop_port_route2.rst` and `runs/bench_mutants.rst`, and every open item stands in `signoff/pending`.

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
