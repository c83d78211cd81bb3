# Quabbin-RTR

Quabbin-RTR is a five-port wormhole router for an active interposer, built on ASAP7 for 1.0625 GHz. Sixteen copies form a 4x4 mesh under sixteen compute chiplets. Four hop ports reach the neighbouring routers through interposer PHYs, each with a CRC-16, sequence numbers and go-back-N replay on every 160-bit link word, and a local port reaches the chiplet above on a switched supply (VDD_SW). The hop port is one hardened partition placed four times, and the top holds the allocators, the 5x5 crossbar, the local port and an AHB-Lite register port. The design holds 20 SRAM macros.

![router_top after routing](runs/router_top_route.png)

The picture is the routed top of release 1.4 (run rel-7, `make runs/router_top_route.png`): the four hop port partitions in a pinwheel in red, each 2.16 um in from its die edge with its link pins in green on the edge and a port buffer for each in the strip between, the fenced VDD_SW region with its four register files in the centre, and the top's cells in blue.

## Status

Release 1.4 is out (`doc/release.rst`). It was built by one `make signoff` from a clean clone with an empty `build/`, at commit `daf6002` (run rel-7, 3 h 37 min, 29 of 30 steps passed). Both partitions give **SIGNOFF PASS**, with `--release` as well (at the same commit): `hop_port_ns` with 8.9 ps of setup to spare and `hop_port_ew` with 0.4 ps. The top gives **SIGNOFF OPEN**: every check passes except IR drop, which is open as a `tool:` row (the grid solver hangs each partition's whole current on one node; the project's spread-current check, `scripts/ir_spread.tcl`, stands in for it and passes in both power states). Only SIGNOFF PASS is signed off, so the top is not signed off. Its setup is met with 5.5 ps to spare after the final stage's Vt swap on the routed wires (release 1.3: -4.3 ps), and hold with 7.8 ps. Flat timing passes in every corner and mode: insertion 577.7 ps and skew 88.2 ps at SS. `scripts/ir_region_off.tcl`, which lumps the partitions' current as sign-off does, fails at 2.13% and stays in as a listed miss. The first release run, rel-6 at commit `fa47074`, stopped in the top's second ECO round (EST-0104) when the round took a delay buffer off a partition branch; commit `daf6002` fixed that. Every miss stands in `signoff/pending` with its figure and cause. All figures below come from run rel-7 unless another run is named. The runs are in `runs/runs.csv`, `runs/release_1_4.rst` and the earlier release records, and `runs/burndown.csv` tracks each class of miss.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, lowest of ten port directions | 1000 flits per 1000 cycles | 1000 | bench `test=workload` |
| Zero-load latency, pin to pin | at most 12 cycles | 11 | bench `test=zero_load` |
| Single-VC rate at `NUM_VCS` = 4 | 861, derived in the specification | 860 | bench `test=single_vc` |
| Sign-off, `hop_port_ns` and `hop_port_ew` | SIGNOFF PASS | PASS and PASS, both also with `--release` | rel-7 |
| Sign-off, `router_top` | SIGNOFF PASS | OPEN: ir (a `tool:` row); every other check passes | rel-7 |
| Outline | at most 7,700 um2 a partition, 48,400 um2 the top | 7,619 um2, 46,843 um2 | rel-7 |
| Setup and hold, partitions, every mode and corner | met | setup +8.9 and +0.4 ps, hold +7.7 and +6.4 ps | rel-7 |
| Setup and hold, top, sign-off | met | setup +5.5 ps at SS; hold +7.8 ps | rel-7 |
| Port buffers | one at every switching port | 1,280 of 1,280 hop ports, every loaded net extracted | rel-7 |
| Slew | at most 0.32 ns | met | rel-7 |
| Insertion delay, skew, flat, slow corner | 595 ps, 100 ps | 577.7 ps, 88.2 ps | `scripts/flat_timing_all.sh`, rel-7 |
| Port register skew, clock slew | 47.05 ps, 60 ps | 25.6 ps, 40.7 ps | rel-7 |
| Partition utilization | 54% | 53.8% and 53.9% | rel-7 |
| VDD_SW region utilization | at most 60% | 59.0% | rel-7 |
| Channels between partitions | at most 12 um | widest 11.66 um | rel-7 |
| SLVT share | at most 28% | partitions 3.1% and 3.5%, flat 6.2% | rel-7 |
| Static IR drop, partition share | 0.5% | 0.36% and 0.37% (worst rail) | rel-7 |
| Static IR drop, top share, region on | 1.9% | current spread over the partition pins: VDD 1.05%, VSS 1.78%, VDD_SW 1.72%; sign-off, with it lumped: VDD 2.27%, VSS 2.31% (estimates) | `scripts/ir_spread.tcl` and sign-off, rel-7 |
| Static IR drop, top share, region off | 1.9% | spread: VDD 1.04%, VSS 0.84%; lumped: VDD 2.13% (estimates) | `scripts/ir_spread.tcl` and `scripts/ir_region_off.tcl`, rel-7 |
| Power at the workload | | 215 mW, the partitions included (estimate) | rel-7 |
| Clamp on every net leaving the region | every net | 273 of 273 | `scripts/check_clamps.tcl`, rel-7 |
| Power intent against the layout | pass | pass at every level | `scripts/check_upf.tcl`, rel-7 |
| Four-state isolation run | no unknown on an always-on pin, traffic intact | pass on the RTL and on the routed netlists (1,590 through flits) | `scripts/xcheck_isolation.sh`, rel-7 |
| No unknown control output after reset | none | pass | `scripts/xcheck_reset.sh`, rel-7 |
| Scan flush, every chain | pass | pass: 2 chains in each partition, 11 chains through the routed top | `scripts/scan_flush.sh`, rel-7 |
| Mutants caught (all logic, control) | 26 of 30, 14 of 20 | partitions 27 and 18, top 28 and 19 | rel-5, CI (the mutants group passes in rel-7) |
| Coverage, lines and branches | 90% | partitions 100%, 100%; top 99.6%, 99.5% | rel-4, CI |

Figures marked as estimates rest on the register files' typical-only views (5.85 mW each in their power tables).

## RTL freeze

The RTL was frozen at commit `19f61a9`. After the freeze an RTL change needs a reason from a report, a review or a failing test, named in its commit. Three changes have been made, each for a setup miss in the top's timing reports: the restart notice masks the output arbiter's grant and the link event pulses are registered (run top-cts-2, commit `a4f5bf4`), the allocator's credit and skid state and the injection buffer's flags are registered a cycle ahead (top-route-3 and top-route-4, commit `fb6d790`), and each input VC's ready flag and output port are registered a cycle ahead (commit `b738b8c`). None changes the cycle-level behaviour, and the bench, coverage and mutant figures above are those of the current RTL. CI runs coverage at every level.

## What changed in this pass

- The top's final stage swaps cells on paths under 5 ps of setup to a faster Vt flavour on the routed wires, judged in sign-off's func mode, with hold kept in the flow's own mode (commit `3662af5`). In rel-7 it swapped 45 cells, none on the clock, and took setup from the second round's -4.3 ps at sign-off (rel-5) to +5.5 ps. The partitions' final swap uses the same procedure.
- The ECO's partition balance takes a delay buffer off through the resizer's `remove_buffers` (commit `daf6002`). Taken off by hand in the database, it left the estimator with stale nets, and the next repair stopped on EST-0104: that ended the top of release run rel-6 and development run top-route-18. Development runs top-final-2 and top-route-19 went through that path to routed rounds whose sign-off slack passes (+12.2 and +6.2 ps).
- The balance picks the buffer to take off by name, not by the order of the cells' handles in memory (commit `770134d`, after rel-7 was started).

## What is open

- IR: a `tool:` row, tried again with signoff 1.6d in rel-7. Sign-off reads 2.27% on VDD and 2.31% on VSS at the partitions' own lumped nodes, and the spread model 1.05% and 1.78% with the region on and 1.04% and 0.84% with it off. `scripts/ir_region_off.tcl`, which lumps the current as sign-off does, reads 2.13% and fails; it stays in as a listed miss.
- The top's tree stage is not repeatable: from byte-identical inputs at 8 threads it gave one tree in rel-5 and rel-7 and another in rel-6 and development run top-cts-19, the first difference in the detailed placement's last mirroring pass. The cause was not found. A release run can therefore come out unlike the development run that it follows.
- The reroute still moves clock branches: in top-route-17 `u_hop_w`'s head net kept its route and read 6.8 ps more from new neighbours. Double spacing on the top's trunk and branch nets has not been tried.
- The top's `--release` run was not run for release 1.4; with the IR row open it cannot pass.

The reasons, runs and figures are in `runs/release_1_4.rst`, `runs/release_1_3.rst`, `runs/release_1_2.rst`, `runs/release_1_1.rst`, `runs/release_1_0.rst`, `runs/top_backend.rst`, `runs/hop_port_route2.rst` and `runs/bench_mutants.rst`, and every open item stands in `signoff/pending`.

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
