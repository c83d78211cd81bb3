# Quabbin-RTR

Quabbin-RTR is a five-port wormhole router for an active interposer, built on ASAP7 for 1.0625 GHz. Sixteen copies form a 4x4 mesh under sixteen compute chiplets. Four hop ports reach the neighbouring routers through interposer PHYs, each with a CRC-16, sequence numbers and go-back-N replay on every 160-bit link word, and a local port reaches the chiplet above on a switched supply (VDD_SW). The hop port is one hardened partition placed four times, and the top holds the allocators, the 5x5 crossbar, the local port and an AHB-Lite register port. The design holds 20 SRAM macros (register files).

![router_top after routing](runs/router_top_route.png)

The routed top of release 1.7 (run rel-11, `make runs/router_top_route.png`): the four hop port partitions in a pinwheel in red, each 2.16 um in from its die edge with its link pins in green on the edge and a port buffer for each in the strip between, the fenced VDD_SW region with its four register files in the centre, and the top's cells in blue. The repaired design's routed top, from run rel-19 at commit `e378a0f`, is `runs/router_top_route_rel19.png` (the same drawing from that run's `route.odb`).

## Status

Release 1.7 (`doc/release.rst`, commit `6199f82`, run rel-11) is the last build that meets every target, and the last release. Since then the RTL repairs three faults of that release: a `LOC_CMD` write made while the router side was in reset could be carried out after it, a link restart at five or six VCs could give the far end one credit more than a VC's free space, and a reset of one side of the register crossing cleared fields that the other side was sampling. A fault bench shows each fault on release 1.7's RTL and passes on the repaired RTL (`runs/crossing_repair.rst`).

The repaired design's last finished layout is run rel-19 (one `make signoff` in a clean clone at commit `e378a0f`). Every one of the project's own checks passes in it: flat timing at every corner and mode, with clock skew at SS of 80.0 ps, `hop_port_ns` at 53.6% and the VDD_SW region at 57.3% of its fence. Both partitions give SIGNOFF PASS, also with `--release` (29 passed each). The top's sign-off fails one check: clock slew at the typical corner reads **64.53 ps** against 60 ps at five controller registers, all on one leaf of the controller branch (`SIGNOFF FAIL router_top: 28 passed; failed: clocks`). 34 of the run's 35 steps passed. **The repaired design is therefore not signed off**, and that miss stands in `signoff/pending` with its figure. The table gives rel-19's figures, the bench's from the top's sign-off bench in that run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, lowest of ten port directions | 1000 flits per 1000 cycles | 1000 | bench `test=workload`, rel-19 |
| Zero-load latency, pin to pin | at most 12 cycles | 11 | bench `test=zero_load`, rel-19 |
| Single-VC rate at `NUM_VCS` = 4 | 861, derived in the specification | 860 | bench `test=single_vc`, rel-19 |
| Fault bench at six VCs | pass | 4 of 4 runs pass (release 1.7's RTL: 4 of 4 fail) | `scripts/fault_bench.sh`, rel-19 |
| Sign-off, `hop_port_ns` and `hop_port_ew` | SIGNOFF PASS | PASS and PASS, both also with `--release` (29 passed) | rel-19 |
| Sign-off, `router_top` | SIGNOFF PASS | **FAIL** (28 passed; failed: clocks, on clock slew at TT); with `--release` FAIL (29 passed; failed: clocks) | rel-19 |
| Outline | at most 7,700 um2 a partition, 48,400 um2 the top | 7,683 and 7,619 um2, 47,123 um2 (218.16 x 216.0 um) | rel-19 |
| Setup and hold, partitions, every mode and corner | met | setup +3.8 and +9.1 ps, hold +0.15 and +7.7 ps | rel-19 |
| Setup and hold, top, sign-off | met | setup +17.8 ps at SS, hold +13.9 ps at SS and +6.8 ps at FF | rel-19 |
| Setup and hold, flat, every mode and corner | met | setup +3.8 ps at SS, hold +17.8 ps at SS and +1.3 ps at FF (register file write data inside both `hop_port_ns` copies) | `scripts/flat_timing_all.sh`, rel-19 |
| Insertion delay and skew, flat, slow corner | 595 ps, 100 ps (tree built to 90 ps) | 574.5 ps, 80.0 ps | `scripts/flat_timing_all.sh`, rel-19 |
| Port register skew, clock slew | 47.05 ps, 60 ps | 21.8 ps, **64.53 ps** at TT (five controller registers on one leaf) | rel-19 |
| Slew | at most 0.32 ns | 0.296 ns worst | rel-19 |
| Partition utilization | 54% | 53.6% and 53.5% | `scripts/check_layout.tcl`, rel-19 |
| VDD_SW region utilization | at most 60% | 57.3% | `scripts/check_layout.tcl`, rel-19 |
| Channels between partitions | at most 12 um | widest 11.66 um | rel-19 |
| SLVT share | at most 28% | partitions 2.5% and 4.1%, flat 5.9% | rel-19 |
| Static IR drop, partition share | 0.5% | 0.33% and 0.20% (worst rail) | rel-19 |
| Static IR drop, top share, region on | 1.9% | sign-off 0.96% (worst rail); spread model VDD 0.78%, VSS 0.74%, VDD_SW 0.50% (estimates) | sign-off and `scripts/ir_spread.tcl`, rel-19 |
| Static IR drop, top share, region off | 1.9% | VDD 0.89% lumped; spread VDD 0.63%, VSS 0.62% (estimates) | `scripts/ir_region_off.tcl`, `scripts/ir_spread.tcl`, rel-19 |
| Power at the workload | | 99.2 mW, the partitions included (estimate) | rel-19 |
| Clamp on every net leaving the region | every net | 273 of 273 | `scripts/check_clamps.tcl`, rel-19 |
| Power intent against the layout | pass | pass at every level | `scripts/check_upf.tcl`, rel-19 |
| Four-state isolation run; no unknown control output after reset | pass | pass on the RTL and the routed netlists; pass | `scripts/xcheck_isolation.sh`, `scripts/xcheck_reset.sh`, rel-19 |
| Scan flush, every chain | pass | 2 chains in each partition, 11 through the routed top | `scripts/scan_flush.sh`, rel-19 |
| Hand-off manifest | clean commit | 40 files at `e378a0f`, clean tree | `make handoff`, rel-19 |
| Mutants caught (all logic, control) | 26 of 30, 14 of 20 | the mutants group passes at every level | rel-19, CI |
| Coverage, lines and branches | 90% | the coverage group passes at every level | rel-19, CI |

Figures marked as estimates rest on the register files' typical-only views and on the specification's estimate of their power (2.0 mW for a 128x64, 1.3 mW for a 64x64). The release notes are in `doc/release.rst`, the run record in `runs/release_1_7.rst`, the worst setup paths of rel-9, of the development run top-eco-skew-3 and of rel-11 in `runs/setup_paths/`, the repaired design's runs in `runs/crossing_repair.rst`, every run in `runs/runs.csv`, and each class of miss in `runs/burndown.csv`.

## Open

- The top's clock slew at TT reads 64.53 ps against 60 ps (rel-19) at `u_ctrl.quiet_count[0]` to `[2]`, `u_ctrl.state[2]` and `u_ctrl.drop_local`. All five hang on `clkbuf_1_0__f_clk_control`, a BUFx12f that drives 20 controller clock pins; the slow corner reads 77.0 ps there. The flow reads the slow and fast corners only, and none of its stages checks clock slew against the specification's 60 ps at TT. This is the sign-off miss that keeps the repaired design from being signed off (`signoff/pending`).
- Flat hold at FF is +1.3 ps (rel-19), at the write data inputs of `u_port.u_replay_buffer.u_flit_low` in both `hop_port_ns` copies; `hop_port_ns` alone keeps +0.15 ps at FF in sign-off. The ECO rounds' reroute takes back most of each round's 8 ps hold mend. A 14 ps mend in the last round added 956 and 704 hold cells and took both partitions over 54% (rel-18).
- At the top's tree stage (rel-19), 15 of its 1,062 tree buffers stand more than 25 um from the centre of their loads, most of them on the gated branches inside the region. The partitions move such buffers (`flow/lib/cts.tcl`), but the top does not. Flat skew passes at 80.0 ps.
- rel-17's VDD_SW region held 74 um2 more than rel-19's from the same synthesized region (2,977 against 2,903 um2), and its stage databases are gone, so it is not known which stage added the difference. rel-19's growth is traced stage by stage in `runs/crossing_repair.rst`.
- Each ECO round's reroute of a partition branch's head wire can move the branch by 12 to 15 ps against the round's estimate (rel-11). The clock-only round undoes such a move even when the range then lies within its goal.
- In a development run's full sign-off at a load of about 30 on 15 cores, the sign-off command's `rtl` check once failed with 69 registers unmatched; run again alone it passed. rel-10, rel-11, rel-13, rel-15 to rel-17 and rel-19 passed it.
- The partitions' first sign-off in `make signoff` (`presign-*`) fails its `record` check whenever a partition's wire length moves more than 2% from the committed `runs/signoff.csv` (rel-13); rel-17's and rel-19's passed it.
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
