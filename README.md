# Quabbin-RTR

Quabbin-RTR is a five-port wormhole router for an active interposer, built on ASAP7 for 1.0625 GHz. Sixteen copies form a 4x4 mesh under sixteen compute chiplets. Four hop ports reach the neighbouring routers through interposer PHYs, each with a CRC-16, sequence numbers and go-back-N replay on every 160-bit link word, and a local port reaches the chiplet above on a switched supply (VDD_SW). The hop port is one hardened partition placed four times, and the top holds the allocators, the 5x5 crossbar, the local port and an AHB-Lite register port. The design holds 20 SRAM macros (register files).

![router_top after routing](runs/router_top_route.png)

The routed top of release 1.7 (run rel-11, `make runs/router_top_route.png`): the four hop port partitions in a pinwheel in red, each 2.16 um in from its die edge with its link pins in green on the edge and a port buffer for each in the strip between, the fenced VDD_SW region with its four register files in the centre, and the top's cells in blue. The repaired design's routed top, from run rel-13, is `runs/router_top_route_rel13.png`.

## Status

Release 1.7 (`doc/release.rst`, commit `6199f82`, run rel-11) is the last signed-off build. Since then the RTL repairs three faults of that release: a `LOC_CMD` write made while the router side was in reset could be carried out after it, a link restart at five or six VCs could give the far end one credit more than a VC's free space, and a reset of one side of the register crossing cleared fields that the other side was sampling. A new fault bench shows each fault on release 1.7's RTL and passes on the repaired RTL (`runs/crossing_repair.rst`). **The repaired design is not signed off.** Its one full run, rel-13 at commit `bcb2970`, signed off both partitions but not the top: synthesis put a clock gate on the register port's 32 read data flops, which the top's tree does not balance, and they read 0.42 ns of clock slew and 726.9 ps of insertion at SS. The top also misses setup by 8.5 ps at the allocator's ready flags and hold by 0.6 ps at FF on one scan input, and `hop_port_ns` reads 54.2% utilization against 54%. Commit `9281919` keeps clock gates to the switched region, as in release 1.7, but its top build (rel-14) stopped in placement, where one isolation clamp failed the legalizer's region check. The table gives rel-13's figures, the bench's from the sign-off bench at `bcb2970`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, lowest of ten port directions | 1000 flits per 1000 cycles | 1000 | bench `test=workload` |
| Zero-load latency, pin to pin | at most 12 cycles | 11 | bench `test=zero_load` |
| Single-VC rate at `NUM_VCS` = 4 | 861, derived in the specification | 860 | bench `test=single_vc` |
| Fault bench at six VCs | pass | 4 of 4 runs pass (release 1.7's RTL: 4 of 4 fail) | `scripts/fault_bench.sh`, rel-13 |
| Sign-off, `hop_port_ns` and `hop_port_ew` | SIGNOFF PASS | PASS and PASS, both also with `--release` | rel-13 |
| Sign-off, `router_top` | SIGNOFF PASS | **FAIL**: slack, electrical and clocks (the read data clock gate, setup and hold below) | rel-13 |
| Outline | at most 7,700 um2 a partition, 48,400 um2 the top | 7,619 um2, 46,843 um2 | rel-13 |
| Setup and hold, partitions, every mode and corner | met | setup +8.7 and +7.9 ps, hold +5.2 and +7.9 ps | rel-13 |
| Setup and hold, top, sign-off | met | **setup -8.5 ps** at SS (4 endpoints in func, `u_hop_n` credit flags to the allocator's ready flags), **hold -0.6 ps** at FF (1 scan input) | rel-13 |
| Setup and hold, flat, every mode and corner | met | setup +5.6 ps, **hold -0.6 ps** | `scripts/flat_timing_all.sh`, rel-13 |
| Insertion delay and skew, flat, slow corner | 595 ps, 100 ps (tree built to 90 ps) | **726.9 ps, 234.5 ps** (the read data flops) | `scripts/flat_timing_all.sh`, rel-13 |
| Port register skew, clock slew | 47.05 ps, 60 ps | port register skew 30.2 ps; clock slew **276.7 ps** at TT at the read data flops | rel-13 |
| Slew | at most 0.32 ns | **0.42 ns** at 33 pins, the read data flops' clock | rel-13 |
| Partition utilization | 54% | **54.2%** and 53.5% | `scripts/check_layout.tcl`, rel-13 |
| VDD_SW region utilization | at most 60% | 59.2% | rel-13 |
| Channels between partitions | at most 12 um | widest 11.66 um | rel-13 |
| SLVT share | at most 28% | partitions 2.8% and 3.8%, flat 6.4% | rel-13 |
| Static IR drop, partition share | 0.5% | 0.46% and 0.20% (worst rail) | rel-13 |
| Static IR drop, top share, region on | 1.9% | sign-off 0.99% (worst rail); spread model VDD 0.90%, VSS 0.79%, VDD_SW 0.47% (estimates) | sign-off and `scripts/ir_spread.tcl`, rel-13 |
| Static IR drop, top share, region off | 1.9% | VDD 0.93% lumped; spread VDD 0.68%, VSS 0.58% (estimates) | `scripts/ir_region_off.tcl`, `scripts/ir_spread.tcl`, rel-13 |
| Power at the workload | | 99.0 mW, the partitions included (estimate) | rel-13 |
| Clamp on every net leaving the region | every net | 273 of 273 | `scripts/check_clamps.tcl`, rel-13 |
| Power intent against the layout | pass | pass at every level | `scripts/check_upf.tcl`, rel-13 |
| Four-state isolation run; no unknown control output after reset | pass | pass on the RTL and the routed netlists; pass | `scripts/xcheck_isolation.sh`, `scripts/xcheck_reset.sh`, rel-13 |
| Scan flush, every chain | pass | 2 chains in each partition, 11 through the routed top | `scripts/scan_flush.sh`, rel-13 |
| Hand-off manifest | clean commit | 40 files at `bcb2970`, clean tree | `make handoff`, rel-13 |
| Mutants caught (all logic, control) | 26 of 30, 14 of 20 | the mutants group passes at every level | rel-13, CI |
| Coverage, lines and branches | 90% | the coverage group passes at every level; top 99.6%, 99.5% | rel-13, CI |

Figures marked as estimates rest on the register files' typical-only views and on the specification's estimate of their power (2.0 mW for a 128x64, 1.3 mW for a 64x64). The release notes are in `doc/release.rst`, the run record in `runs/release_1_7.rst`, the worst setup paths of rel-9, of the development run top-eco-skew-3 and of rel-11 in `runs/setup_paths/`, every run in `runs/runs.csv`, and each class of miss in `runs/burndown.csv`.

## Open

- The top of the repaired design is not signed off (rel-13, above). The clock gate on the register port's read data came from synthesis: with no reset on `ack_data` its flops became a plain enable group of 32, and `clockgate` gated it in the always-on logic, where the tree balances no gated branch. Commit `9281919` gates clocks only in the switched region, which gives release 1.7's 13 gates again; its layout (rel-14, from rel-13's partitions) stopped in placement twice with the same error: after setup repair, `check_placement` found one clamp, `u_iso_slot.g_bit[2].u_and`, outside its region (DPL-0008, DPL-0033), and the flow's `pull_strays` had moved no cell. The cause is not yet found.
- The top's setup (-8.5 ps at SS) still ends at the allocator's ready flags, from `u_hop_n`'s credit flags; with the read data flops at the latest end of the flat range, no branch move of the timing ECO narrowed it. The partitions' credit budget (credit_delay in `flow/sdc/hop_port.sdc`, 12 to 23 ps spare in release 1.7) is the next step there.
- `hop_port_ns` reads 54.2% utilization against 54% (4,010 of 7,401 um2): its cells grew by 0.3 points against release 1.7 with the restart credit charge and the repairs that followed.
- The partitions' first sign-off in `make signoff` (`presign-*`) fails its `record` check whenever a partition's wire length moves more than 2% from the committed `runs/signoff.csv`, as in rel-13 (140,547 against 132,810 um); the recorded runs after it rewrite that file and pass.
- Each ECO round's reroute of a partition branch's head wire can move the branch by 12 to 15 ps against the round's estimate (rel-11). The clock-only round undoes such a move even when the range then lies within its goal.
- In a development run's full sign-off at a load of about 30 on 15 cores, the sign-off command's `rtl` check once failed with 69 registers unmatched; run again alone it passed. rel-10, rel-11 and rel-13 passed it.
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
