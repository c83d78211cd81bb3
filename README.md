# Quabbin-RTR

Quabbin-RTR is a five-port wormhole router for an active interposer, built on ASAP7 for 1.0625 GHz. Sixteen copies form a 4x4 mesh under sixteen compute chiplets. Four hop ports reach the neighbouring routers through interposer PHYs, each with a CRC-16, sequence numbers and go-back-N replay on every 160-bit link word, and a local port reaches the chiplet above on a switched supply (VDD_SW). The hop port is one hardened partition placed four times, and the top holds the allocators, the 5x5 crossbar, the local port and an AHB-Lite register port. The design holds 20 SRAM macros.

![router_top after routing](runs/router_top_route.png)

The picture is the routed top (run top-route-7): the four hop port partitions in a pinwheel in red, each 2.16 um in from its die edge with its link pins in green on the edge and a port buffer for each in the strip between, the fenced VDD_SW region with its four register files in the centre, and the top's cells in blue.

## Status

The design is **not signed off**. Both partitions give SIGNOFF PASS (run hpr-6, repeated on the current RTL). The top was rebuilt from its clock tree in this pass (runs top-cts-10 and top-route-7), and its whole sign-off (recorded at commit `ae362a4`) gives SIGNOFF OPEN with 26 checks passing: setup (-19.1 ps), port register skew and clock slew in the clocks group, and IR drop remain open, and every other check passes, DRC, LVS, slew, crossings, equivalence, gate simulation and mutants among them. The IR row is a `tool:` row: the grid solver hangs each partition's whole current on one node, and the project's spread-current check (`scripts/ir_spread.tcl`) stands in for it and passes. Each open item stands in `signoff/pending` with its figure and cause. The figures below come from the flow at commit `67c131e` (top-route-7, built by hand from the clock tree with `TOP_BUILD` against the hpr-6 partition views) and `dffeb62` (hpr-6). `make final-router_top` would first rebuild the partitions, whose RTL file `vc_input_buffer.sv` gained a parameter (off for them, so their logic is unchanged). The runs are named in `runs/runs.csv`, and `runs/burndown.csv` tracks each class of miss.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, lowest of ten port directions | 1000 flits per 1000 cycles | 1000 | bench `test=workload` |
| Zero-load latency, pin to pin | at most 12 cycles | 11 | bench `test=zero_load` |
| Single-VC rate at `NUM_VCS` = 4 | 861, derived in the specification | 860 | bench `test=single_vc` |
| Sign-off, `hop_port_ns` and `hop_port_ew` | SIGNOFF PASS | PASS, both | hpr-6 |
| Sign-off, `router_top` | SIGNOFF PASS | OPEN: slack, clocks and ir (a `tool:` row) in `signoff/pending`, the rest pass | top-route-7 |
| Outline | at most 7,700 um2 a partition, 48,400 um2 the top | 7,619 um2, 46,843 um2 | hpr-6, top-fp-8 |
| Setup and hold, partitions, every mode and corner | met | setup +2.9 and +2.0 ps, hold +1.0 and +4.3 ps | hpr-6 |
| Setup and hold, top, sign-off | met | setup -19.1 ps (func and func_off) at SS, hold met | top-route-7 |
| Port buffers | one at every switching port | 1,280 of 1,280 hop ports, every loaded net extracted | top-route-7 |
| Slew | at most 0.32 ns | met at every corner | top-route-7 |
| Insertion delay, skew, flat, slow corner | 595 ps, 100 ps | 628.7 ps, 120.7 ps | `scripts/flat_timing_all.sh`, top-route-7 |
| Port register skew, clock slew | 47.05 ps, 60 ps | 54.6 ps, 85.8 ps | top-route-7 |
| Partition utilization | 54% | 53.9% and 54.4% | hpr-6 |
| VDD_SW region utilization | at most 60% | 59.0% | top-route-7 |
| Channels between partitions | at most 12 um | 11.66, 11.66, 10.80, 3.24 um | top-fp-8 |
| SLVT share | at most 28% | partitions 2.1% and 3.5%, flat 5.9% | hpr-6, top-route-7 |
| Static IR drop, partition share | 0.5% | VDD 0.35% and 0.37%, VSS 0.37% and 0.37% | hpr-6 |
| Static IR drop, top share, region on | 1.9% | partition current spread over its pins: VDD 1.05%, VSS 1.78%, VDD_SW 1.72%; sign-off, with it lumped: VDD 2.27%, VSS 2.31% (estimates) | `scripts/ir_spread.tcl` and sign-off, top-route-7 |
| Static IR drop, top share, region off | 1.9% | VDD 2.13% on the `func_off` workload, current lumped (estimate) | `scripts/ir_region_off.tcl`, top-route-7 |
| Power at the workload | | 215 mW, the partitions included (estimate) | top-route-7 |
| Clamp on every net leaving the region | every net | 273 of 273 | `scripts/check_clamps.tcl`, top-route-7 |
| Power intent against the layout | pass | pass at every level | `scripts/check_upf.tcl`, hpr-6 and top-route-7 |
| Four-state isolation run | no unknown on an always-on pin, traffic intact | pass on the RTL and on the routed netlists (1,590 through flits) | `scripts/xcheck_isolation.sh`, top-route-7 |
| No unknown control output after reset | none | pass | `scripts/xcheck_reset.sh` |
| Scan flush, every chain | pass | pass: 2 chains in each partition, 11 chains through the routed top | `scripts/scan_flush.sh`, hpr-6 and top-route-7 |
| Mutants caught (all logic, control) | 26 of 30, 14 of 20 | partitions 27 and 18, top 28 and 19 | hpr-6, CI |
| Coverage, lines and branches | 90% | partitions 100%, 100%; top 99.6%, 99.5% | hpr-6, CI |

Figures marked as estimates rest on the register files' typical-only views (5.85 mW each in their power tables).

## RTL freeze

The RTL was frozen at commit `19f61a9`. After the freeze an RTL change needs a reason from a report, a review or a failing test, named in its commit. Three changes have been made, each for a setup miss in the top's timing reports: the restart notice masks the output arbiter's grant and the link event pulses are registered (run top-cts-2, commit `a4f5bf4`), the allocator's credit and skid state and the injection buffer's flags are registered a cycle ahead (top-route-3 and top-route-4, commit `fb6d790`), and each input VC's ready flag and output port are registered a cycle ahead (commit `b738b8c`). None changes the cycle-level behaviour, and the bench, coverage and mutant figures above are those of the current RTL. CI runs coverage at every level.

## What changed in this pass

- The ECO on the routed top balances the clock leaves again on the extracted wires, repairs setup with sign-off's functional constraints, and keeps 30% slew margin for the fast corner's larger input capacitances. Setup went from -40.4 to -19.1 ps, and no pin is over the slew limit.
- The tree's leaf delay buffers serve groups of at most 12 early pins within 15 um, and a late pin goes back to its leaf alone.
- Setup from the scan chain inputs is false in the functional modes, where `scan_en` is held at 0, and `scripts/check_scan_inputs.tcl` proves at every level that those inputs reach only scan inputs whose enable is then 0. Sign-off lists them as a static crossing there.
- The four-state isolation run on the routed netlists passes. It had failed because the allocator's ready, head_drop and target flags have no reset and, in the gate netlist, an unknown start never clears. The bench seeds them halfway through reset and fails if one is still unknown when reset ends.
- `scripts/ir_spread.tcl` solves the top's grid with each partition's current on its own pins, beside the lumped model that sign-off uses.
- The partitions' and the top's timing ECOs share their extraction, reroute, legalization and violation-count steps (`flow/lib/eco_steps.tcl`).
- A partition rebuild with a third of the cycle for switch outputs and without the placer's kept virtual repair (hpr-7) was not adopted, and a tree aimed 45 ps early (top-cts-11) was stopped (see `runs/top_backend.rst`).

## What is open

- Setup: -19.1 ps at 19 endpoints in func and 15 in func_off, from a partition's `sw_credit_vc` through about 16 gates of the allocator into a registered ready flag, where the ECO's repair found no further move.
- Clocks: flat insertion 628.7 ps and skew 120.7 ps against 595 and 100. The routed tree reaches the partition pins 24 to 40 ps later than the tree stage's estimate, and the north partition sets the insertion. Port register skew 54.6 ps at five early local port input registers. Clock slew 85.8 ps at `u_local.u_inject.out_flit[23]`, on a leaf that also drives both clock pins of a register file (25 fF each), because the tree stage hangs the region's register file clock pins on the nearest leaf. The partitions give each such pin a buffer of its own, and the top does not yet.
- IR: a `tool:` row. Sign-off reads 2.27% on VDD and 2.31% on VSS at the partitions' own lumped nodes, and the spread model 1.05% and 1.78%. With the region off the project's script, which lumps the current too, reads 2.13% on VDD, and the spread model has not been run there.
- `hop_port_ew` is at 54.4% against 54%. One attempt to recover the area (hpr-7) made `hop_port_ns` worse, and a wider rectangle needs a new top floorplan.
- The partitions' and the top's routing stages still count detailed-route violations in code of their own, beside the ECO's shared step.

The reasons, runs and figures are in `runs/top_backend.rst`, `runs/hop_port_route2.rst` and `runs/bench_mutants.rst`, and every open item stands in `signoff/pending`.

## Using the repository

The project needs the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, rumur (for `make model` only) and the ASAP7 platform under `$FLOW_HOME`. `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: function checks (lock, design, bench, coverage, mutants) at every level, the flow of `hop_port_ns` through placement, early sign-off at every level, and the floorplan check |
| `make route` | Builds both partitions to GDS (synthesis, floorplan, placement, scan, clock tree, routing, two timing ECO rounds, fill with a last Vt swap) |
| `make final-router_top` | Writes the partition views from the routed partitions and builds the top |
| `make handoff` | Writes GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode and UPF of every level to `build/handoff/`, with a manifest |
| `make signoff` | Rebuilds every level, runs the sign-off command at every level and the project's own checks (hours; outside CI) |
| `make model` | Runs the Murphi models of the link protocol and the transmit path |
| `signoff run signoff/NAME.toml` | Runs the sign-off of one level |

The project's own checks are in `scripts/`: `check_layout.tcl` (utilization, region, channels, port strips and pin sides, layers, SLVT), `check_clamps.tcl`, `check_upf.tcl` (the power intent against the layout), `flat_timing_all.sh`, `ir_region_off.tcl` with the activity that `activity_func_off.sh` writes from the bench's `func_off` workload, `scan_flush.sh`, `xcheck_reset.sh` and `xcheck_isolation.sh` (on the RTL, and with `--netlist` on the routed netlists). Each ends with a PASS or FAIL line, and `make signoff` runs them all. Each has a case under `tests/cases` on which it fails.

The test command is `make ci`.

## Documents

The specification is `doc/spec.rst`, with the pins and registers in `doc/interface.rst` and the floorplans in `doc/plan_partition.rst` and `doc/plan_top.rst`. `doc/models.rst` gives what the protocol models cover and found, `doc/integration.rst` the integration notes, and `doc/design_review.rst` the review table.
