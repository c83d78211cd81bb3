# Quabbin-RTR

Quabbin-RTR is a five-port wormhole router for an active interposer, built on ASAP7 for 1.0625 GHz. Sixteen copies form a 4x4 mesh under sixteen compute chiplets. Four hop ports reach the neighbouring routers through interposer PHYs, each with a CRC-16, sequence numbers and go-back-N replay on every 160-bit link word, and a local port reaches the chiplet above on a switched supply (VDD_SW). The hop port is one hardened partition placed four times, and the top holds the allocators, the 5x5 crossbar, the local port and an AHB-Lite register port. The design holds 20 SRAM macros (register files).

![router_top after routing](runs/router_top_route.png)

The routed top of release 1.7 (run rel-11, `make runs/router_top_route.png`): the four hop port partitions in a pinwheel in red, each 2.16 um in from its die edge with its link pins in green on the edge and a port buffer for each in the strip between, the fenced VDD_SW region with its four register files in the centre, and the top's cells in blue.

## Status

Release 1.7 is out (`doc/release.rst`), from one `make signoff` in a clean clone with an empty `build/` at commit `6199f82` (run rel-11), with `--release` at every level in the same clone. **The design is signed off at commit `6199f82`, run rel-11**: all 34 steps of the run passed, every level gives SIGNOFF PASS, with `--release` as well, and flat timing across the hierarchy passes at every corner and mode. The top now keeps +10.9 ps of setup at SS in sign-off after 2 final Vt swaps (release 1.6: +0.3 ps after 35), and flat clock skew at SS reads 72.5 ps (91.8 ps). Release 1.6's own `make signoff`, rebuilt at commit `e041cf0` (run rel-10), passed all 34 steps and gave every figure of rel-9 again. All figures below come from rel-11 (`runs/release_1_7.rst`) unless another run is named. The commits after `6199f82` add the records and path tables, fix `scripts/top_setup_paths.tcl` (a report that the build does not run) and correct one comment in `flow/router_top/setup.tcl`; none changes a result.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, lowest of ten port directions | 1000 flits per 1000 cycles | 1000 | bench `test=workload` |
| Zero-load latency, pin to pin | at most 12 cycles | 11 | bench `test=zero_load` |
| Single-VC rate at `NUM_VCS` = 4 | 861, derived in the specification | 860 | bench `test=single_vc` |
| Sign-off, `hop_port_ns` and `hop_port_ew` | SIGNOFF PASS | PASS and PASS, both also with `--release` | rel-11 |
| Sign-off, `router_top` | SIGNOFF PASS | PASS, also with `--release` | rel-11 |
| Outline | at most 7,700 um2 a partition, 48,400 um2 the top | 7,619 um2, 46,843 um2 | rel-11 |
| Setup and hold, partitions, every mode and corner | met | setup +3.6 and +6.7 ps, hold +7.7 and +4.3 ps | rel-11 (as rel-9) |
| Setup and hold, top, sign-off | met | setup +10.9 ps at SS (func and func_off), hold +7.6 ps | rel-11 |
| Setup and hold, flat, every mode and corner | met | setup +7.9 ps, hold +5.2 ps | `scripts/flat_timing_all.sh`, rel-11 |
| Insertion delay and skew, flat, slow corner | 595 ps, 100 ps (tree built to 90 ps) | 560.4 ps, 72.5 ps | `scripts/flat_timing_all.sh`, rel-11 |
| Port register skew, clock slew | 47.05 ps, 60 ps | 34.5 ps, 42.8 ps | rel-11 |
| Slew | at most 0.32 ns | met | rel-11 |
| Partition utilization | 54% | 53.9% and 54.0% | rel-11 |
| VDD_SW region utilization | at most 60% | 59.0% | rel-11 |
| Channels between partitions | at most 12 um | widest 11.66 um | rel-11 |
| SLVT share | at most 28% | partitions 3.0% and 3.2%, flat 6.3% | rel-11 |
| Static IR drop, partition share | 0.5% | 0.36% and 0.20% (worst rail) | rel-11 |
| Static IR drop, top share, region on | 1.9% | sign-off VDD 0.97%, VSS 0.98%, VDD_SW 0.51%; spread model VDD 0.85%, VSS 0.75%, VDD_SW 0.49% (estimates) | sign-off and `scripts/ir_spread.tcl`, rel-11 |
| Static IR drop, top share, region off | 1.9% | VDD 0.91% lumped; spread VDD 0.57%, VSS 0.52% (estimates) | `scripts/ir_region_off.tcl`, `scripts/ir_spread.tcl`, rel-11 |
| Power at the workload | | 99.3 mW, the partitions included (estimate) | rel-11 |
| Clamp on every net leaving the region | every net | 273 of 273 | `scripts/check_clamps.tcl`, rel-11 |
| Power intent against the layout | pass | pass at every level | `scripts/check_upf.tcl`, rel-11 |
| Four-state isolation run; no unknown control output after reset | pass | pass on the RTL and the routed netlists; pass | `scripts/xcheck_isolation.sh`, `scripts/xcheck_reset.sh`, rel-11 |
| Scan flush, every chain | pass | 2 chains in each partition, 11 through the routed top | `scripts/scan_flush.sh`, rel-11 |
| Hand-off manifest | clean commit | 40 files at `6199f82`, clean tree | `make handoff`, rel-11 |
| Mutants caught (all logic, control) | 26 of 30, 14 of 20 | partitions 27 and 18, top 28 and 19 | rel-5, CI (the mutants group passes in rel-11) |
| Coverage, lines and branches | 90% | partitions 100%, 100%; top 99.6%, 99.5% | rel-4, CI |

Figures marked as estimates rest on the register files' typical-only views and on the specification's estimate of their power (2.0 mW for a 128x64, 1.3 mW for a 64x64). The release notes are in `doc/release.rst`, the run record in `runs/release_1_7.rst`, the worst setup paths of rel-9, of the development run top-eco-skew-3 and of rel-11 in `runs/setup_paths/`, every run in `runs/runs.csv`, and each class of miss in `runs/burndown.csv`.

## Open

- Each ECO round's reroute of a partition branch's head wire can move the branch by 12 to 15 ps against the round's estimate (rel-11: +15.1 ps in the first round, -12.3 ps in the second); the estimate itself now comes within 3 ps of a routed move on the same wires. The clock-only round measures the last round's moves and undoes those that land off; it does so even when the range then lies within its goal, as in rel-11, which cost an 18-minute round.
- The allocator's ready flags and credit counters still set the top's worst setup paths. The partitions' credit flags leave through a BUFx2 port buffer (72.9 ps into 20 fF in `hop_port_ns`) with 12 to 23 ps to spare in their own budget; a tighter budget there is the next step and needs both partitions built again.
- In the development run's full sign-off, at a load of about 30 on 15 cores, the sign-off command's `rtl` check failed with 69 registers unmatched; run again alone on the same files it passed (141 s). rel-10's and rel-11's recorded runs passed it.
- The top's placement stage gives one of three databases from one input; rel-10 took another outcome than rel-9 and ended in the same final DEF and netlist. `final.gds` differs between builds in its header dates only.

## Building

The project needs the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, rumur (for `make model` only) and the ASAP7 platform under `$FLOW_HOME`. `build/` may be a link to a cache folder. The test command is `make ci`.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: function checks at every level, the flow of `hop_port_ns` through placement, early sign-off at every level, and the floorplan check |
| `make route` | Both partitions to GDS |
| `make final-router_top` | The partition views from the routed partitions, and the top to GDS |
| `make top-setup-paths` | The 20 worst setup endpoints of the top's second ECO round and final database at SS, in func and func_off, path by path (`scripts/top_setup_paths.tcl`) |
| `make handoff` | GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode and UPF of every level in `build/handoff/`, with a manifest |
| `make signoff` | Every level rebuilt, the hand-off, the sign-off command at every level and the project's own checks (outside CI) |
| `signoff run signoff/NAME.toml` | The sign-off of one level |

The project's own checks are in `scripts/` (layout, clamps, power intent, flat timing, IR, scan flush, reset and isolation runs, register file views); each ends with a PASS or FAIL line, has a case under `tests/cases` on which it fails, and runs in `make signoff`. The specification is `doc/spec.rst`, the interface `doc/interface.rst`, the floorplans `doc/plan_partition.rst` and `doc/plan_top.rst`, the integration notes `doc/integration.rst` and the review table `doc/design_review.rst`.
