# Quabbin-RTR

Quabbin-RTR is a five-port wormhole router for an active interposer, built on ASAP7 for 1.0625 GHz. Sixteen copies form a 4x4 mesh under sixteen compute chiplets. Four hop ports reach the neighbouring routers through interposer PHYs, each with a CRC-16, sequence numbers and go-back-N replay on every 160-bit link word, and a local port reaches the chiplet above on a switched supply (VDD_SW). The hop port is one hardened partition placed four times, and the top holds the allocators, the 5x5 crossbar, the local port and an AHB-Lite register port. The design holds 20 SRAM macros.

![router_top after routing](runs/router_top_route.png)

The picture is the routed top (run top-route-3): the four hop port partitions in a pinwheel in red with their link pins in green, the fenced VDD_SW region with its four register files in the centre, and the top's cells in blue. The pin strip along the south edge and the W-S channel above it are kept clear of logic.

## Status

The design is **not signed off**. Both partitions give SIGNOFF PASS (run hpr-6). The top is built by `make final-router_top` from synthesis to GDS, repaired for slew and hold after routing, and its whole sign-off run (top-route-3, recorded) gives SIGNOFF OPEN: DRC, LVS, routing, grid, IR on every rail, power, macros, crossings, structure, equivalence, the RTL comparison, gate simulation and the function checks pass, while setup, hold, slew, port buffers, port register skew and clock slew stay open in `signoff/pending`. The RTL is frozen (see below). The partition figures come from the flow at commit `dffeb62` (run hpr-6) and the top's from the flow at commit `103cf67` (run top-route-3). Since then the top's flow lost an unused setting and, at commit `0c94653`, its repair stage gained setup repair, which no signed-off routed top has yet. The runs are named in `runs/runs.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, lowest of ten port directions | 1000 flits per 1000 cycles | 1000 | bench `test=workload` |
| Zero-load latency, pin to pin | at most 12 cycles | 11 | bench `test=zero_load` |
| Single-VC rate at `NUM_VCS` = 4 | 861, derived in the specification | 860 | bench `test=single_vc` |
| Sign-off, `hop_port_ns` and `hop_port_ew` | SIGNOFF PASS | PASS, both | hpr-6 |
| Sign-off, `router_top` | SIGNOFF PASS | OPEN: slack, electrical, parasitics and clocks in `signoff/pending`, the rest pass | top-route-3 |
| Setup and hold, partitions, every mode and corner | met | setup +2.9 and +2.0 ps, hold +1.0 and +4.3 ps | hpr-6 |
| Setup and hold, top | met | setup -195.5 ps, hold -6.1 ps (sign-off) | top-route-3 |
| Partition utilization | 54% | 53.9% and 54.4% | hpr-6 |
| VDD_SW region utilization | at most 60% | 59.7% | top-route-3 |
| Channels between partitions | at most 12 um | 11.66, 11.66, 10.80, 3.24 um | top-fp-6 |
| SLVT share | at most 28% | partitions 2.1% and 3.5%, flat 6.9% | hpr-6, top-route-3 |
| Insertion delay, skew, flat | 595 ps, 100 ps | 674.3 ps, 174.0 ps at the slow corner | `scripts/flat_timing_all.sh`, top-route-3 |
| Static IR drop, partition share | 0.5% | 0.37% and 0.37% | hpr-6 |
| Static IR drop, top share | 1.9% | fed at the bump sites: VDD 0.89%, VSS 1.75%, VDD_SW 1.74% | top-route-3 |
| Static IR drop with the region off | 1.9% | VDD 3.24% on the `func_off` workload | `scripts/ir_region_off.tcl`, top-route-3 |
| Clamp on every net leaving the region | every net | 273 of 273 region outputs clamped | `scripts/check_clamps.tcl`, top-route-3 |
| Four-state isolation run | no unknown on an always-on pin, traffic intact | pass, 1,590 through flits | `scripts/xcheck_isolation.sh` |
| No unknown control output after reset | none | pass | `scripts/xcheck_reset.sh` |
| Scan flush, every chain | pass | pass: 2 chains in each partition, 11 chains through the routed top | `scripts/scan_flush.sh`, hpr-6 and top-route-3 |
| Mutants caught (all logic, control) | 26 of 30, 14 of 20 | partitions 27 and 18, top 29 and 18 | hpr-6, CI |
| Coverage, lines and branches | 90% | partitions 100%, 100%; top 99.6%, 99.4% | hpr-6, CI |

## RTL freeze

The RTL was frozen at commit `19f61a9`. One change has been made since, for a reason from the top's timing report after its tree (run top-cts-2, commit `a4f5bf4`): the restart notice from a hop port now masks the output arbiter's grant instead of the requests, and the link event pulses are registered before the counters. No grant falls in a restart pulse, as before, and the bench, coverage and mutant figures above are those of the changed RTL. After the freeze an RTL change needs a reason from a report, a review or a failing test, named in its commit. CI runs coverage at every level.

## What is open

- Top setup. Sign-off reads -195.5 ps, worst from the injection buffer's grant register into a region clock gate's enable, with the allocator's credit loop about 150 ps short (some 24 gates from one credit flag through both arbiters to the next), -147.3 ps from the clamp enables to `loc_out_flit` and -169.9 ps in func_off. Placement's repair stops at -76 ps on the credit loop with ideal clocks, so the loop needs an RTL change. Top-route-3 had no setup repair after placement, because that repair only seemed to stall (it prints nothing for thousands of moves without `-verbose`). The repair stage repairs setup again from commit `0c94653`. On top-route-3's tree it took the functional WNS from -148.8 to -40.1 ps at placement parasitics (run top-cts-6), and the routed top built from it (top-route-4) reads -75.6 ps of setup and no hold miss in a partial sign-off run, with the allocator's credit loop as the worst path. That top is not yet adopted: its whole sign-off and the project's scripts have not run on it. Hold misses by 6.1 ps at one scan input in top-route-3.
- Slew and port buffers. After the top's ECO 114 pins remain over the 0.32 ns slew limit, worst 0.391 ns. The 1,280 hop ports run straight onto their partition pins, so sign-off finds no buffer at them and no wire to extract on their nets. A buffer strip between the die edge and each partition would need the partitions to move off the edge.
- Clocks. The clamp enable copies and `loc_stop_req` reach their clock about 100 ps after the mean (port register limit 47 ps), and the clock slew at `loc_stop_req` is 211 ps against 60 ps. Flat insertion is 674.3 ps and flat skew 174.0 ps against 595 and 100: the top's own tree spreads over about 100 ps, and each partition's over 48 to 68 ps.
- `hop_port_ew` is at 54.4% against the 54% its rectangle was sized for.
- IR with the region off. On the bench's `func_off` workload VDD drops 3.24% against 1.9%, nearly all of it the partitions' own current on its way through the top's M7 straps to their M6 pins.
- Flat timing fails in every corner and mode (setup and hold as above, insertion and skew). In shift, OpenSTA passes no rising edge through a clock gate whose SE is held at 1, so the script cannot time 12,103 registers there and fails on that; sign-off times them.
- Hand-off views of the top (GDS, LEF, Liberty at three corners, netlist, SPEF and SDC) were written from top-route-3 by `make handoff-router_top`.

The reasons, runs and figures are in `runs/hop_port_route2.rst`, `runs/top_backend.rst` and `runs/bench_mutants.rst`, and every open item stands in `signoff/pending`.

## Using the repository

The project needs the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, rumur (for `make model` only) and the ASAP7 platform under `$FLOW_HOME`. `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: function checks (lock, design, bench, coverage, mutants) at every level, the flow of `hop_port_ns` through placement, early sign-off at every level, and the floorplan check |
| `make route` | Builds both partitions to GDS (synthesis, floorplan, placement, scan, clock tree, routing, two timing ECO rounds, fill with a last Vt swap) |
| `make final-router_top` | Writes the partition views from the routed partitions and builds the top |
| `make handoff` | Writes GDS, LEF, Liberty for each corner, netlist, SPEF and SDC of every level to `build/handoff/` |
| `make signoff` | Rebuilds every level, runs the sign-off command at every level and the project's own checks (hours; outside CI) |
| `make model` | Runs the Murphi models of the link protocol and the transmit path |
| `signoff run signoff/NAME.toml` | Runs the sign-off of one level |

The project's own checks are in `scripts/`: `check_layout.tcl` (utilization, region, channels, pin sides, layers, SLVT), `check_clamps.tcl`, `flat_timing_all.sh`, `ir_region_off.tcl` with the activity that `activity_func_off.sh` writes from the bench's `func_off` workload, `scan_flush.sh`, `xcheck_reset.sh` and `xcheck_isolation.sh`. Each ends with a PASS or FAIL line, and `make signoff` runs them all.

The test command is `make ci`.

## Documents

The specification is `doc/spec.rst`, with the pins and registers in `doc/interface.rst` and the floorplans in `doc/plan_partition.rst` and `doc/plan_top.rst`. `doc/models.rst` gives what the protocol models cover and found, `doc/integration.rst` the integration notes, and `doc/design_review.rst` the review table.
