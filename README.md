# Quabbin-RTR

Quabbin-RTR is a five-port wormhole router for an active interposer, built on ASAP7 for 1.0625 GHz. Sixteen copies form a 4x4 mesh under sixteen compute chiplets. Four hop ports reach the neighbouring routers through interposer PHYs, each with a CRC-16, sequence numbers and go-back-N replay on every 160-bit link word, and a local port reaches the chiplet above on a switched supply (VDD_SW). The hop port is one hardened partition placed four times, and the top holds the allocators, the 5x5 crossbar, the local port and an AHB-Lite register port. The design holds 20 SRAM macros (register files).

![router_top after routing](runs/router_top_route.png)

The routed top of release 1.7 (run rel-11, `make runs/router_top_route.png`): the four hop port partitions in a pinwheel in red, each 2.16 um in from its die edge with its link pins in green on the edge and a port buffer for each in the strip between, the fenced VDD_SW region with its four register files in the centre, and the top's cells in blue. The repaired design's routed top, from run rel-17 at commit `65e3847`, is `runs/router_top_route_rel17.png` (the same drawing from that run's `route.odb`).

## Status

Release 1.7 (`doc/release.rst`, commit `6199f82`, run rel-11) is the last build that meets every target. Since then the RTL repairs three faults of that release: a `LOC_CMD` write made while the router side was in reset could be carried out after it, a link restart at five or six VCs could give the far end one credit more than a VC's free space, and a reset of one side of the register crossing cleared fields that the other side was sampling. A fault bench shows each fault on release 1.7's RTL and passes on the repaired RTL (`runs/crossing_repair.rst`).

The repaired design's run rel-17 (one `make signoff` in a clean clone at commit `65e3847`) gives **SIGNOFF PASS at every level**, also with `--release` at every level (29, 29 and 30 passed). It is not a release, because three of the project's own floorplan and clock checks fail: flat clock skew at SS reads **124.0 ps** against 100 ps, since `hop_port_ns`'s own tree spreads its flops over 114.9 ps; `hop_port_ns` stands at **54.2%** utilization against 54%; and the VDD_SW region at **60.4%** against 60%. 32 of the run's 35 steps passed. The repaired design is therefore not signed off, and each of the three misses has a row in `signoff/pending` (`flat-timing`, `layout-hop_port_ns`, `layout-router_top`) with its figure, until its script passes. Commit `fc0c09b` moves the partition tree's stray buffers back to their loads; on `hop_port_ns` alone (development run exp17-cts) it gave a spread of 79.3 ps and 53.6% with SIGNOFF PASS, but no top has been built on it. The table gives rel-17's figures, the bench's from the sign-off bench at `65e3847`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, lowest of ten port directions | 1000 flits per 1000 cycles | 1000 | bench `test=workload`, rel-17 |
| Zero-load latency, pin to pin | at most 12 cycles | 11 | bench `test=zero_load`, rel-17 |
| Single-VC rate at `NUM_VCS` = 4 | 861, derived in the specification | 860 | bench `test=single_vc`, rel-17 |
| Fault bench at six VCs | pass | 4 of 4 runs pass (release 1.7's RTL: 4 of 4 fail) | `scripts/fault_bench.sh`, rel-17 |
| Sign-off, `hop_port_ns` and `hop_port_ew` | SIGNOFF PASS | PASS and PASS, both also with `--release` | rel-17 |
| Sign-off, `router_top` | SIGNOFF PASS | PASS (29 passed); also with `--release` (30 passed) | rel-17 |
| Outline | at most 7,700 um2 a partition, 48,400 um2 the top | 7,683 and 7,619 um2, 47,123 um2 (218.16 x 216.0 um) | rel-17 |
| Setup and hold, partitions, every mode and corner | met | setup +1.9 and +9.1 ps, hold +5.1 and +7.7 ps | rel-17 |
| Setup and hold, top, sign-off | met | setup +14.1 ps at SS (`u_local.u_eject.landing` to an allocator ready flag), hold +4.5 ps at SS and +6.8 ps at FF (local port inputs) | rel-17 |
| Setup and hold, flat, every mode and corner | met | setup +1.9 ps at SS, hold +3.2 ps at SS and +7.1 ps at FF | `scripts/flat_timing_all.sh`, rel-17 |
| Insertion delay and skew, flat, slow corner | 595 ps, 100 ps (tree built to 90 ps) | 588.2 ps, **124.0 ps** (`hop_port_ns`'s flops spread over 114.9 ps) | `scripts/flat_timing_all.sh`, rel-17 |
| Port register skew, clock slew | 47.05 ps, 60 ps | 29.0 ps, 46.8 ps at TT | rel-17 |
| Slew | at most 0.32 ns | 0.268 ns worst | rel-17 |
| Partition utilization | 54% | **54.2%** and 53.5% | `scripts/check_layout.tcl`, rel-17 |
| VDD_SW region utilization | at most 60% | **60.4%** | `scripts/check_layout.tcl`, rel-17 |
| Channels between partitions | at most 12 um | widest 11.66 um | rel-17 |
| SLVT share | at most 28% | partitions 2.6% and 4.1%, flat 5.9% | rel-17 |
| Static IR drop, partition share | 0.5% | 0.36% and 0.20% (worst rail) | rel-17 |
| Static IR drop, top share, region on | 1.9% | sign-off 0.95% (worst rail); spread model VDD 0.89%, VSS 0.86%, VDD_SW 0.48% (estimates) | sign-off and `scripts/ir_spread.tcl`, rel-17 |
| Static IR drop, top share, region off | 1.9% | VDD 0.88% lumped; spread VDD 0.64%, VSS 0.54% (estimates) | `scripts/ir_region_off.tcl`, `scripts/ir_spread.tcl`, rel-17 |
| Power at the workload | | 99.7 mW, the partitions included (estimate) | rel-17 |
| Clamp on every net leaving the region | every net | 273 of 273 | `scripts/check_clamps.tcl`, rel-17 |
| Power intent against the layout | pass | pass at every level | `scripts/check_upf.tcl`, rel-17 |
| Four-state isolation run; no unknown control output after reset | pass | pass on the RTL and the routed netlists; pass | `scripts/xcheck_isolation.sh`, `scripts/xcheck_reset.sh`, rel-17 |
| Scan flush, every chain | pass | 2 chains in each partition, 11 through the routed top | `scripts/scan_flush.sh`, rel-17 |
| Hand-off manifest | clean commit | 40 files at `65e3847`, clean tree | `make handoff`, rel-17 |
| Mutants caught (all logic, control) | 26 of 30, 14 of 20 | the mutants group passes at every level | rel-17, CI |
| Coverage, lines and branches | 90% | the coverage group passes at every level | rel-17, CI |

Figures marked as estimates rest on the register files' typical-only views and on the specification's estimate of their power (2.0 mW for a 128x64, 1.3 mW for a 64x64). The release notes are in `doc/release.rst`, the run record in `runs/release_1_7.rst`, the worst setup paths of rel-9, of the development run top-eco-skew-3 and of rel-11 in `runs/setup_paths/`, the repaired design's runs in `runs/crossing_repair.rst`, every run in `runs/runs.csv`, and each class of miss in `runs/burndown.csv`.

## Open

- Flat clock skew at SS is 124.0 ps against 100 ps (rel-17). `hop_port_ns`'s tree left two of its third-level buffers east of the register files, up to 38 um from their loads, and its flops spread over 114.9 ps, so no top tree can meet the limit. Commit `fc0c09b` moves such buffers to their loads; on `hop_port_ns` alone (exp17-cts) the spread fell to 79.3 ps, but neither the top nor the other partition has been built with it.
- `hop_port_ns` reads 54.2% utilization against 54% (rel-17, 4,042 of 7,464 um2; the die cannot grow, since 154.656 x 49.68 um is 7,683 of the 7,700 um2 that the specification allows). exp17-cts ended at 53.6% from the same placement.
- The VDD_SW region reads 60.4% against the flow's 60% (rel-17; rel-16: 59.4%). Its growth has not been traced.
- exp17-cts's `hop_port_ns` keeps only +0.15 ps of hold in sign-off: each of its ECO rounds ended under its 8 ps repair margin after the reroute, and flat timing has read hold inside a partition 4 to 6 ps worse than the partition alone.
- Each ECO round's reroute of a partition branch's head wire can move the branch by 12 to 15 ps against the round's estimate (rel-11). The clock-only round undoes such a move even when the range then lies within its goal.
- In a development run's full sign-off at a load of about 30 on 15 cores, the sign-off command's `rtl` check once failed with 69 registers unmatched; run again alone it passed. rel-10, rel-11, rel-13 and rel-15 to rel-17 passed it.
- The partitions' first sign-off in `make signoff` (`presign-*`) fails its `record` check whenever a partition's wire length moves more than 2% from the committed `runs/signoff.csv` (rel-13); rel-17's passed it.
- The tool's `check_placement` failed one clamp, `u_iso_slot.g_bit[2].u_and`, against its region in rel-14 and in rel-15's sign-off, while the flow's exact region check accepted it (the flow's top stages call the tool's command through that check; `tests/cases/check_placement_regions.tcl` is its failing case). Sign-off's placement check passed in rel-16 and rel-17.
- The top's placement stage gives one of three databases from one input. `final.gds` differs between builds in its header dates only.

## Building

The project needs the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, rumur (for `make model` only) and the ASAP7 platform under `$FLOW_HOME`. `build/` may be a link to a cache folder. The test command is `make ci`.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: function checks at every level, the fault bench at six VCs, the flow of `hop_port_ns` through placement, early sign-off at every level, and the floorplan check |
| `make route` | Both partitions to GDS |
| `make final-router_top` | The partition views from the routed partitions, and the top to GDS |
| `make top-setup-paths` | The 20 worst setup endpoints of the top's second ECO round and final database at SS, in func and func_off, path by path (`scripts/top_setup_paths.tcl`) |
| `make handoff` | GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode and UPF of every level in `build/handoff/`, with a manifest |
| `make signoff` | Every level rebuilt, the hand-off, the sign-off command at every level and the project's own checks (outside CI) |
| `scripts/fault_bench.sh` | The top's fault bench built at the VC counts in `VCS` (default 6); `RTL=DIR` builds another tree's RTL with this bench |
| `signoff run signoff/NAME.toml` | The sign-off of one level |

The project's own checks are in `scripts/` (layout, clamps, power intent, flat timing, IR, scan flush, reset and isolation runs, register file views, the fault bench at six VCs); each ends with a PASS or FAIL line, has a case under `tests/cases` on which it fails (for the fault bench, a patch that builds release 1.7's RTL with the new assertions), and runs in `make signoff`. The specification is `doc/spec.rst`, the interface `doc/interface.rst`, the floorplans `doc/plan_partition.rst` and `doc/plan_top.rst`, the integration notes `doc/integration.rst` and the review table `doc/design_review.rst`.
