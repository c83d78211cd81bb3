# Quabbin-RTR

Quabbin-RTR is a five-port wormhole router for an active interposer, built on ASAP7 for 1.0625 GHz. Sixteen copies form a 4x4 mesh under sixteen compute chiplets. Four hop ports reach the neighbouring routers through interposer PHYs, each with a CRC-16, sequence numbers and go-back-N replay on every 160-bit link word, and a local port reaches the chiplet above on a switched supply (VDD_SW). The hop port is one hardened partition placed four times, and the top holds the allocators, the 5x5 crossbar, the local port and an AHB-Lite register port. The design holds 20 SRAM macros.

![router_top after routing](runs/router_top_route.png)

The picture is the routed top of release 1.1 (run rel-3): the four hop port partitions in a pinwheel in red, each 2.16 um in from its die edge with its link pins in green on the edge and a port buffer for each in the strip between, the fenced VDD_SW region with its four register files in the centre, and the top's cells in blue.

## Status

Release 1.1 is out (`doc/release.rst`). It was built by one `make signoff` from a clean clone with an empty `build/`, at commit `d18b186` (run rel-3), and the partitions' sign-off figures were recorded at commit `3c9bad3`. Both partitions give **SIGNOFF PASS**, with `--release` as well, and pass every project check. The top is **not signed off**: sign-off gives SIGNOFF FAIL on one pending row that no longer matched (the clocks group itself passes), with setup (-19.0 ps), hold (-15.3 ps at FF, -4.8 ps at TT) and IR drop open, and 26 checks passing, electrical, DRC, LVS, crossings, equivalence, gate simulation, mutants and levels among them. The IR row is a `tool:` row: the grid solver hangs each partition's whole current on one node, and the project's spread-current check (`scripts/ir_spread.tcl`) stands in for it and passes in both power states. Every miss stands in `signoff/pending` with its figure and cause. All figures below come from run rel-3 unless another run is named. The runs are in `runs/runs.csv`, `runs/release_1_1.rst` and `runs/release_1_0.rst`, and `runs/burndown.csv` tracks each class of miss. Commit `aba513b`, after the release, adds a mend-only mode to the top's ECO, which only a development run has used (see below).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, lowest of ten port directions | 1000 flits per 1000 cycles | 1000 | bench `test=workload` |
| Zero-load latency, pin to pin | at most 12 cycles | 11 | bench `test=zero_load` |
| Single-VC rate at `NUM_VCS` = 4 | 861, derived in the specification | 860 | bench `test=single_vc` |
| Sign-off, `hop_port_ns` and `hop_port_ew` | SIGNOFF PASS | PASS, both, and PASS with `--release` | rel-3 |
| Sign-off, `router_top` | SIGNOFF PASS | FAIL on a stale pending row; open: slack, ir (a `tool:` row); the rest pass | rel-3 |
| Outline | at most 7,700 um2 a partition, 48,400 um2 the top | 7,619 um2, 46,843 um2 | rel-3 |
| Setup and hold, partitions, every mode and corner | met | setup +1.5 and +5.2 ps, hold +3.8 and +8.1 ps | rel-3 |
| Setup and hold, top, sign-off | met | setup -19.0 ps (func) and -15.4 ps (func_off) at SS; hold -15.3 ps at FF, -4.8 ps at TT, met at SS | rel-3 |
| Port buffers | one at every switching port | 1,280 of 1,280 hop ports, every loaded net extracted | rel-3 |
| Slew | at most 0.32 ns | met | rel-3 |
| Insertion delay, skew, flat, slow corner | 595 ps, 100 ps | 600.1 ps, 116.0 ps | `scripts/flat_timing_all.sh`, rel-3 |
| Port register skew, clock slew | 47.05 ps, 60 ps | 34.1 ps, 41.4 ps | rel-3 |
| Partition utilization | 54% | 53.8% and 53.8% | rel-3 |
| VDD_SW region utilization | at most 60% | 59.2% | rel-3 |
| Channels between partitions | at most 12 um | 11.66, 11.66, 10.80, 3.24 um | rel-3 |
| SLVT share | at most 28% | partitions 2.5% and 3.4%, flat 5.9% | rel-3 |
| Static IR drop, partition share | 0.5% | VDD 0.35% and 0.37%, VSS 0.36% and 0.37% | rel-3 |
| Static IR drop, top share, region on | 1.9% | current spread over the partition pins: VDD 1.05%, VSS 1.78%, VDD_SW 1.72%; sign-off, with it lumped: VDD 2.27%, VSS 2.31% (estimates) | `scripts/ir_spread.tcl` and sign-off, rel-3 |
| Static IR drop, top share, region off | 1.9% | spread: VDD 1.04%, VSS 0.84%; lumped: VDD 2.13% (estimates) | `scripts/ir_spread.tcl` and `scripts/ir_region_off.tcl`, rel-3 |
| Power at the workload | | 215 mW, the partitions included (estimate) | rel-3 |
| Clamp on every net leaving the region | every net | 273 of 273 | `scripts/check_clamps.tcl`, rel-3 |
| Power intent against the layout | pass | pass at every level | `scripts/check_upf.tcl`, rel-3 |
| Four-state isolation run | no unknown on an always-on pin, traffic intact | pass on the RTL and on the routed netlists (1,590 through flits) | `scripts/xcheck_isolation.sh`, rel-3 |
| No unknown control output after reset | none | pass | `scripts/xcheck_reset.sh`, rel-3 |
| Scan flush, every chain | pass | pass: 2 chains in each partition, 11 chains through the routed top | `scripts/scan_flush.sh`, rel-3 |
| Mutants caught (all logic, control) | 26 of 30, 14 of 20 | partitions 27 and 18, top 28 and 19 | rel-3, CI |
| Coverage, lines and branches | 90% | partitions 100%, 100%; top 99.6%, 99.5% | rel-3, CI |

Figures marked as estimates rest on the register files' typical-only views (5.85 mW each in their power tables).

## RTL freeze

The RTL was frozen at commit `19f61a9`. After the freeze an RTL change needs a reason from a report, a review or a failing test, named in its commit. Three changes have been made, each for a setup miss in the top's timing reports: the restart notice masks the output arbiter's grant and the link event pulses are registered (run top-cts-2, commit `a4f5bf4`), the allocator's credit and skid state and the injection buffer's flags are registered a cycle ahead (top-route-3 and top-route-4, commit `fb6d790`), and each input VC's ready flag and output port are registered a cycle ahead (commit `b738b8c`). None changes the cycle-level behaviour, and the bench, coverage and mutant figures above are those of the current RTL. CI runs coverage at every level.

## What changed in this pass

- The partitions keep 35% of the period for their credit flags (`sw_credit_valid`, `sw_credit_vc`), at the 20 fF that they see at the top, in place of 40% at 8 fF. Every failing setup path of the top in rel-2 started at one of them, while the partition met its budget there with 26.6 ps to spare.
- The partitions' tree stage recovers area on paths with slack to spare (`repair_timing -recover_power`) before hold repair, and each ECO round mends hold up to 8 ps where it had mended up to 3 ps.
- The top's tree: the region's clock gate is an ICGx4 (it was an ICGx1 with 181 ps of slew on its output), each controller register hangs on the nearer of its branch's two leaves, and the target arrival is 500 ps in place of 540 ps, since the routed tree reads up to 63 ps later than the tree stage's estimate.
- The top's ECO buffers each input whose farthest load stands more than 60 um from its pin, mends hold at both corners, keeps 5 ps of setup in hold repair, and runs a second round that repairs what the first round's reroute leaves.
- The routing steps (global route overflow, detailed route violation count) are shared in `flow/lib/route_steps.tcl` by the partitions' and the top's route and ECO stages, with a failing case in `tests/cases/route_log_faults.tcl`. The top's tree and ECO stage stamps now include `leaf_delay.tcl`, which both stages source.

## What is open

- Setup at the top: -19.0 ps at 36 endpoints in func and 32 in func_off, from the partitions' credit flags through about 16 gates of the allocator into its registered ready flags (-36.1 ps in rel-2). The ECO's setup repair in sign-off's func mode ended at -8.1 ps before the second round's reroute.
- Hold at the top: -15.3 ps at FF at 58 register file inputs of the eject buffer, left by the second ECO round (its setup repair upsized their drivers, and its reroute made the region's clock gate 15 ps slower after the hold mend had read 8.0 ps), and -4.8 ps at TT at five local port input registers. Commit `aba513b` adds a mend-only ECO round for this, which `make` does not run yet. Development run top-route-12 ran it on rel-3's database: hold came to -0.4 ps at one FF endpoint and setup to -8.9 ps, but 11 local port outputs then missed setup by up to 13.4 ps (in `runs/runs.csv`).
- Clocks in flat timing: insertion 600.1 ps against 595 ps and skew 116.0 ps against 100 ps at SS. The routed branches to `u_hop_e` and `u_hop_n` (133 and 142 um) reach their partitions about 48 ps later than those to `u_hop_s` and `u_hop_w`, which the tree stage balanced on estimated wires, and the ECO rebalances only the top's own leaves. Sign-off's clocks group passes (clock slew 41.4 ps, port register skew 34.1 ps).
- IR: a `tool:` row. Sign-off reads 2.27% on VDD and 2.31% on VSS at the partitions' own lumped nodes, and the spread model 1.05% and 1.78% with the region on and 1.04% and 0.84% with it off. `scripts/ir_region_off.tcl`, which lumps the current as sign-off does, reads 2.13% and fails.

The reasons, runs and figures are in `runs/release_1_1.rst`, `runs/release_1_0.rst`, `runs/top_backend.rst`, `runs/hop_port_route2.rst` and `runs/bench_mutants.rst`, and every open item stands in `signoff/pending`.

## Using the repository

The project needs the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, rumur (for `make model` only) and the ASAP7 platform under `$FLOW_HOME`. `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: function checks (lock, design, bench, coverage, mutants) at every level, the flow of `hop_port_ns` through placement, early sign-off at every level, and the floorplan check |
| `make route` | Builds both partitions to GDS (synthesis, floorplan, placement, scan, clock tree, routing, three timing ECO rounds, fill with a last Vt swap) |
| `make final-router_top` | Writes the partition views from the routed partitions and builds the top (floorplan, placement, scan, clock tree, repair, routing, two timing ECO rounds, fill) |
| `make handoff` | Writes GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode and UPF of every level to `build/handoff/`, with a manifest |
| `make signoff` | Rebuilds every level, runs the sign-off command at every level and the project's own checks (about 2.5 hours; outside CI) |
| `make model` | Runs the Murphi models of the link protocol and the transmit path |
| `signoff run signoff/NAME.toml` | Runs the sign-off of one level |

The project's own checks are in `scripts/`: `check_layout.tcl` (utilization, region, channels, port strips and pin sides, layers, SLVT), `check_clamps.tcl`, `check_upf.tcl` (the power intent against the layout), `flat_timing_all.sh`, `ir_region_off.tcl` and `ir_spread.tcl` with the activity that `activity_func_off.sh` writes from the bench's workloads, `scan_flush.sh`, `xcheck_reset.sh` and `xcheck_isolation.sh` (on the RTL, and with `--netlist` on the routed netlists). Each ends with a PASS or FAIL line, and `make signoff` runs them all. Each has a case under `tests/cases` on which it fails.

The test command is `make ci`.

## Documents

The releases are listed in `doc/release.rst`. The specification is `doc/spec.rst`, with the pins and registers in `doc/interface.rst` and the floorplans in `doc/plan_partition.rst` and `doc/plan_top.rst`. `doc/models.rst` gives what the protocol models cover and found, `doc/integration.rst` the integration notes, and `doc/design_review.rst` the review table.
