# Quabbin-RTR

Quabbin-RTR is a five-port wormhole router for an active interposer, built on ASAP7 for 1.0625 GHz. Sixteen copies form a 4x4 mesh under sixteen compute chiplets. Four hop ports reach the neighbouring routers through interposer PHYs, each with a CRC-16, sequence numbers and go-back-N replay on every 160-bit link word, and a local port reaches the chiplet above on a switched supply (VDD_SW). The hop port is one hardened partition placed four times, and the top holds the allocators, the 5x5 crossbar, the local port and an AHB-Lite register port. The design holds 20 SRAM macros.

![router_top after routing](runs/router_top_route.png)

The picture is the routed top of release 1.0 (run rel-2): the four hop port partitions in a pinwheel in red, each 2.16 um in from its die edge with its link pins in green on the edge and a port buffer for each in the strip between, the fenced VDD_SW region with its four register files in the centre, and the top's cells in blue.

## Status

Release 1.0 is out (`doc/release.rst`). It was built by one `make signoff` from a clean clone with an empty `build/`, at commit `71edc15` (run rel-2), and its sign-off figures were recorded at commit `102238a`. Both partitions give **SIGNOFF PASS**, with `--release` as well. The top is **not signed off**: sign-off gives SIGNOFF FAIL on one slew pin, with setup (-36.1 ps), hold at the slow corner (-1.9 ps), clock slew on the controller's leaf and IR drop open, and 25 checks passing, DRC, LVS, crossings, equivalence, gate simulation, mutants and levels among them. The IR row is a `tool:` row: the grid solver hangs each partition's whole current on one node, and the project's spread-current check (`scripts/ir_spread.tcl`) stands in for it and passes in both power states. Every miss stands in `signoff/pending` with its figure and cause. All figures below come from run rel-2 unless another run is named. The runs are in `runs/runs.csv` and `runs/release_1_0.rst`, and `runs/burndown.csv` tracks each class of miss.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput, lowest of ten port directions | 1000 flits per 1000 cycles | 1000 | bench `test=workload` |
| Zero-load latency, pin to pin | at most 12 cycles | 11 | bench `test=zero_load` |
| Single-VC rate at `NUM_VCS` = 4 | 861, derived in the specification | 860 | bench `test=single_vc` |
| Sign-off, `hop_port_ns` and `hop_port_ew` | SIGNOFF PASS | PASS, both, and PASS with `--release` | rel-2 |
| Sign-off, `router_top` | SIGNOFF PASS | FAIL: one slew pin; open: slack, clocks, ir (a `tool:` row); the rest pass | rel-2 |
| Outline | at most 7,700 um2 a partition, 48,400 um2 the top | 7,619 um2, 46,843 um2 | rel-2 |
| Setup and hold, partitions, every mode and corner | met | setup +2.4 and +7.2 ps, hold +1.0 and +0.8 ps | rel-2 |
| Setup and hold, top, sign-off | met | setup -36.1 ps (func and func_off) at SS; hold -1.9 ps at SS at one register, met at TT and FF | rel-2 |
| Port buffers | one at every switching port | 1,280 of 1,280 hop ports, every loaded net extracted | rel-2 |
| Slew | at most 0.32 ns | 0.3462 ns at one port buffer's input, met elsewhere | rel-2 |
| Insertion delay, skew, flat, slow corner | 595 ps, 100 ps | 634.5 ps, 91.2 ps | `scripts/flat_timing_all.sh`, rel-2 |
| Port register skew, clock slew | 47.05 ps, 60 ps | 25.8 ps, 69.7 ps | rel-2 |
| Partition utilization | 54% | 55.1% and 53.5% | rel-2 |
| VDD_SW region utilization | at most 60% | 59.0% | rel-2 |
| Channels between partitions | at most 12 um | 11.66, 11.66, 10.80, 3.24 um | top-fp-8 |
| SLVT share | at most 28% | partitions 2.7% and 4.2%, flat 6.6% | rel-2 |
| Static IR drop, partition share | 0.5% | VDD 0.35% and 0.37%, VSS 0.33% and 0.37% | rel-2 |
| Static IR drop, top share, region on | 1.9% | current spread over the partition pins: VDD 1.05%, VSS 1.78%, VDD_SW 1.72%; sign-off, with it lumped: VDD 2.28%, VSS 2.32% (estimates) | `scripts/ir_spread.tcl` and sign-off, rel-2 |
| Static IR drop, top share, region off | 1.9% | spread: VDD 1.04%, VSS 0.84%; lumped: VDD 2.14% (estimates) | `scripts/ir_spread.tcl` and `scripts/ir_region_off.tcl`, rel-2 |
| Power at the workload | | 215 mW, the partitions included (estimate) | rel-2 |
| Clamp on every net leaving the region | every net | 273 of 273 | `scripts/check_clamps.tcl`, rel-2 |
| Power intent against the layout | pass | pass at every level | `scripts/check_upf.tcl`, rel-2 |
| Four-state isolation run | no unknown on an always-on pin, traffic intact | pass on the RTL and on the routed netlists (1,590 through flits) | `scripts/xcheck_isolation.sh`, rel-2 |
| No unknown control output after reset | none | pass | `scripts/xcheck_reset.sh`, rel-2 |
| Scan flush, every chain | pass | pass: 2 chains in each partition, 11 chains through the routed top | `scripts/scan_flush.sh`, rel-2 |
| Mutants caught (all logic, control) | 26 of 30, 14 of 20 | partitions 27 and 18, top 28 and 19 | rel-2, CI |
| Coverage, lines and branches | 90% | partitions 100%, 100%; top 99.6%, 99.5% | rel-2, CI |

Figures marked as estimates rest on the register files' typical-only views (5.85 mW each in their power tables).

## RTL freeze

The RTL was frozen at commit `19f61a9`. After the freeze an RTL change needs a reason from a report, a review or a failing test, named in its commit. Three changes have been made, each for a setup miss in the top's timing reports: the restart notice masks the output arbiter's grant and the link event pulses are registered (run top-cts-2, commit `a4f5bf4`), the allocator's credit and skid state and the injection buffer's flags are registered a cycle ahead (top-route-3 and top-route-4, commit `fb6d790`), and each input VC's ready flag and output port are registered a cycle ahead (commit `b738b8c`). None changes the cycle-level behaviour, and the bench, coverage and mutant figures above are those of the current RTL. CI runs coverage at every level.

## What changed in this pass

- `make signoff` runs in three phases: both partitions side by side, then the top beside the partitions' sign-off and checks, then the top's sign-off beside its checks. A whole run takes about 2.5 hours (rel-2: 2 h 33 min).
- Every partition ECO round puts a hold cell in front of each data pin that hold repair leaves short, and a third round repairs what the second round's reroute leaves. The first clean run (rel-1) had failed both partitions' sign-off on hold at FF, by 1.8 and 5.7 ps.
- The top's tree gives each region register file clock pin a buffer of its own, which cleared the clock slew of the register file leaves and brought the port register skew to 25.8 ps.
- The top's ECO delays the early registers on port paths to the mean clock arrival. In rel-2 no register was early enough to need it.
- `scripts/ir_spread.tcl` solves the region-off state too, VDD and VSS, with every cell on VDD_SW drawing nothing.

## What is open

- Setup: -36.1 ps at 21 endpoints in func and 17 in func_off, from partition switch outputs (`sw_credit_valid`, `sw_credit_vc`) through about 16 gates of the allocator into its registered ready flags (-19.1 ps at top-route-7, against partitions whose switch outputs reached their pins sooner). The partitions are built for 8 fF on their switch outputs and see 22 fF at the top.
- Hold at the slow corner: -1.9 ps at `u_local.in_flit_q[7]`, whose clock passes two lag buffers of the tree stage's leaf rounds. Why the ECO's hold repair left it has not been traced.
- Slew: 0.3462 ns at `input716/A`, the port buffer of `loc_in_flit[120]`, which placement left 129 um from its pin.
- Clocks: flat insertion 634.5 ps against 595 ps (skew passes at 91.2 ps). Clock slew 69.7 ps at four controller registers on one wide leaf of the controller's two-leaf tree.
- IR: a `tool:` row. Sign-off reads 2.28% on VDD and 2.32% on VSS at the partitions' own lumped nodes, and the spread model 1.05% and 1.78% with the region on and 1.04% and 0.84% with it off.
- `hop_port_ns` is at 55.1% against 54%, and `hop_port_ew` now passes at 53.5%. A wider rectangle needs a new top floorplan.
- The partitions' and the top's routing stages still count detailed-route violations in code of their own, beside the ECO's shared step.

The reasons, runs and figures are in `runs/release_1_0.rst`, `runs/top_backend.rst`, `runs/hop_port_route2.rst` and `runs/bench_mutants.rst`, and every open item stands in `signoff/pending`.

## Using the repository

The project needs the installed `signoff` command (the project's sign-off), Yosys with `read_slang`, OpenROAD, OpenSTA, KLayout, Verilator, Icarus Verilog, rumur (for `make model` only) and the ASAP7 platform under `$FLOW_HOME`. `build/` may be a link to a cache folder.

| Command | What it does |
|---|---|
| `make ci` | The landing checks: function checks (lock, design, bench, coverage, mutants) at every level, the flow of `hop_port_ns` through placement, early sign-off at every level, and the floorplan check |
| `make route` | Builds both partitions to GDS (synthesis, floorplan, placement, scan, clock tree, routing, three timing ECO rounds, fill with a last Vt swap) |
| `make final-router_top` | Writes the partition views from the routed partitions and builds the top |
| `make handoff` | Writes GDS, LEF, Liberty and SPEF for each corner, netlist, SDC for each mode and UPF of every level to `build/handoff/`, with a manifest |
| `make signoff` | Rebuilds every level, runs the sign-off command at every level and the project's own checks (about 2.5 hours; outside CI) |
| `make model` | Runs the Murphi models of the link protocol and the transmit path |
| `signoff run signoff/NAME.toml` | Runs the sign-off of one level |

The project's own checks are in `scripts/`: `check_layout.tcl` (utilization, region, channels, port strips and pin sides, layers, SLVT), `check_clamps.tcl`, `check_upf.tcl` (the power intent against the layout), `flat_timing_all.sh`, `ir_region_off.tcl` and `ir_spread.tcl` with the activity that `activity_func_off.sh` writes from the bench's workloads, `scan_flush.sh`, `xcheck_reset.sh` and `xcheck_isolation.sh` (on the RTL, and with `--netlist` on the routed netlists). Each ends with a PASS or FAIL line, and `make signoff` runs them all. Each has a case under `tests/cases` on which it fails.

The test command is `make ci`.

## Documents

The releases are listed in `doc/release.rst`. The specification is `doc/spec.rst`, with the pins and registers in `doc/interface.rst` and the floorplans in `doc/plan_partition.rst` and `doc/plan_top.rst`. `doc/models.rst` gives what the protocol models cover and found, `doc/integration.rst` the integration notes, and `doc/design_review.rst` the review table.
