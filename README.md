# Quabbin-RTR

Quabbin-RTR is a five-port wormhole router for an active interposer, built on ASAP7 for 1.0625 GHz. Sixteen copies form a 4x4 mesh under sixteen compute chiplets. Four hop ports reach the neighbouring routers through interposer PHYs, each with a CRC-16, sequence numbers and go-back-N replay on every 160-bit link word, and a local port reaches the chiplet above on a switched supply (VDD_SW). The hop port is one hardened partition placed four times, and the top holds the allocators, the 5x5 crossbar, the local port and an AHB-Lite register port. The design holds 20 SRAM macros.

![hop_port_ns placed](runs/hop_port_ns_place.png)

The picture is the north-south partition after placement (run hp-5): the VC buffer and replay buffer macros in red, link pins on the north edge in green, switch-side pins on the inner edge.

## Status

The design is **not signed off**. The RTL, the bench, the protocol models and the constraints are complete at full size, and every level is placed on its designed floorplan. Closing the partitions' first sign-off runs and taking the top to GDS are the next work. The figures below come from commit `dd7838f` and the runs named in `runs/runs.csv`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, lowest of ten port directions | 1000 flits per 1000 cycles | 1000 | bench `test=workload` |
| Zero-load latency, pin to pin | at most 12 cycles | 11 | bench `test=zero_load` |
| Single-VC rate at `NUM_VCS` = 4 | 861, derived in the specification | 860 | bench `test=single_vc` |
| Cells, `hop_port` | 22,000 planned, 44,000 locked setting | 14,754 synthesized, 15,849 placed | hp-5 |
| Cells, `router_top` without partitions | 16,000 planned, 32,000 locked setting | 34,609 synthesized, 35,599 placed | top-place-7 |
| Slow-corner setup WNS after placement, `func` | no worse than -47 ps | ns +13.2 ps, ew +11.4 ps, top -2.6 ps | hp-5, top-place-7 |
| Partition utilization | 54% on the final layout | 50.0% and 50.1% at placement | hp-5 |
| SLVT share | at most 28% | partitions 2.2%, top 13.5% | hp-5, top-place-7 |
| Channels between partitions | at most 12 um | 11.99, 11.99, 11.88, 5.40 um | top-fp-1 |
| VDD_SW region utilization | at most 60% | 59.6% | top-fp-1 |
| Mutants caught (all logic, control) | 26 of 30, 14 of 20 | top 29 of 30 and 18 of 20 (11 runs); partitions 23 of 30, open | bench2 mutants; CI |
| Coverage, lines and branches | 90% | 99.6%, 99.4% (top, 11 runs) | bench2 coverage |
| Insertion delay, skew | 595 ps, 100 ps | not measured (no clock tree yet) | |
| Static IR drop | 3% at 1.25 x peak | not measured | |
| Hold, setup at FF and every mode | met | not measured after a clock tree | |

Mutant and coverage figures were taken before the single-VC run was brought to the 36-cycle derivation, so they rest on the other eleven runs. CI runs mutants on every level.

## What is open

- Both partitions are scan-stitched, clock-treed, routed with no overflow and no router violations, and streamed to GDS (run hpr-1, `runs/hop_port_clock_tree.rst`). Their first full sign-off runs end in SIGNOFF FAIL on setup (-11.4 and -109.2 ps), hold at the register file inputs (-12 ps), clock slew (98 ps against 60), IR drop (1.59% against 0.5%), gate simulation and mutants, while layout, DRC, LVS, equivalence and crossings pass (`runs/hop_port_signoff.rst`). Their final utilization is 55.2% and 55.7% against 54%, raised by about 2,700 hold buffers a partition. Most of the setup miss comes from `sw_out_valid`, a partition input that reaches the clock-gate enables through logic with no register in between; registering it is the next RTL change. The top has no clock tree, scan stitching or routing yet, and no hand-off views are written.
- The full `signoff run` at every level and mode, and the project's own scripts for flat timing, insertion delay and skew, IR with the region off, the four-state run with the region forced unknown, the clamp search and the scan flush.
- The top is about twice its planned size. The allocator's record of the tail bit and route of every buffered flit takes about 15,000 cells, which the estimate did not foresee (`runs/vc_count.rst`).
- Both partition mutant draws catch 23 of 30 against 26 (listed in `signoff/pending`). The survivors need better tests.
- Known weaknesses of the bench are listed in the project's records: the short-reset sweep cannot fail on a two-cycle RESET (the pin-window check covers that), one control mutant in the allocator's drop logic survives, and two survivors cannot be seen at the pins.

## Using the repository

The project needs the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, Verilator, rumur (for `make model` only) and the ASAP7 platform under `$FLOW_HOME`. `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: function checks (lock, design, bench, mutants) at every level, the flow of `hop_port_ns` through placement, early sign-off at every level, and the floorplan check |
| `make place` | Synthesizes and places both partitions |
| `make place-router_top` | Writes the partition views and places the top |
| `make model` | Runs the Murphi models of the link protocol and the transmit path |
| `signoff run signoff/NAME.toml` | Runs the sign-off of one level |

The test command is `make ci`.

## Documents

The specification is `doc/spec.rst`, with the pins and registers in `doc/interface.rst` and the floorplans in `doc/plan_partition.rst` and `doc/plan_top.rst`. `doc/models.rst` gives what the protocol models cover and found, `doc/integration.rst` the integration notes, and `doc/design_review.rst` the review table.
