# Dolphin-PSB

Dolphin-PSB is the shared flit buffer of an eight-port CXL 2.0 memory-pooling
switch, in ASAP7 at 800 MHz. Each port stores the CXL.mem flits that arrive on
its x4 link in two banks of SRAM, queues them by destination and class (REQ,
RWD, NDR, DRS), and sends them through an 8x8 crossbar of 320-bit paths when
the egress allocator grants them against the destination's transmit credits.
A tracker in each port holds a request behind an earlier write of its host to
the same line. Each port is one hardened partition, `psb_port`, placed eight
times; the top level, `dolphin_psb`, holds the crossbar, the allocator, the
register ring master, the reset synchronizers and test access.

<img src="runs/dolphin_psb_final.png" width="150" alt="routed top level: eight partitions in two columns beside the crossbar spine">

The routed top level (`make route-dolphin_psb`): partitions in two columns of
four, the right column mirrored, the crossbar stages and allocator in the
spine.

**Status: both levels say SIGNOFF PASS, from a clean checkout.** `make
signoff` on a fresh clone with an empty build folder rebuilt both levels from
the frozen RTL to GDS, ran the sign-off command on each (SIGNOFF PASS, 27
checks at the partition and 29 at the top) and the own checks at both levels,
all passing, in 186 minutes (`runs/make_signoff_clean.rst`). Its layouts are
byte for byte those of the recorded whole sign-offs
(`runs/psb_port_tracker_grid.rst`, `runs/dolphin_psb_signoff_pass.rst`).
Nothing is pending in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, partition | 1.25 ns, WNS >= 0 | +67.7 ps placed; +98.5 ps at sign-off | `runs/psb_port_tracker_grid.rst` |
| Hold at FF, partition | >= 0 | +10.7 ps at sign-off | `runs/psb_port_tracker_grid.rst` |
| Core clock, setup at SS, top | 1.25 ns, WNS >= 0 | -41.0 ps first placement; +26.3 ps at sign-off | `runs/dolphin_psb_signoff_pass.rst` |
| Hold at FF, top | >= 0 | +10.8 ps at sign-off | `runs/dolphin_psb_signoff_pass.rst` |
| Flat timing across the hierarchy | setup and hold >= 0 | setup +36.2 ps, hold +33.3 ps SS, +12.1 ps FF (functional mode); shift mode setup +514.7 ps, hold +12.1 ps FF | `runs/dolphin_psb_signoff_pass.rst` |
| Sustained throughput, every port and direction | 25.6 GB/s | 25.6 GB/s (`bench_port_gbps`) | bench `test=workload` |
| Latency, empty queue | at most 12 cycles | 11 cycles | bench `test=latency` |
| Bench runs | all pass | 12 of 12 | `signoff run ... --only bench` |
| Bench on synthesized and final netlists (gatesim) | every run passes | 24 of 24 at both levels | `runs/psb_port_signoff_pass.rst`, `runs/dolphin_psb_signoff_final.rst` |
| DRC | no class beyond a stock block's | partition passes (47 of 234 windows, and four more draws); top passes (548 of 2,736 windows) | `runs/psb_port_tracker_grid.rst`, `runs/dolphin_psb_signoff_pass.rst` |
| Power at the workload | -- | 45.35 mW a partition, 427.27 mW in all | `runs/make_signoff_clean.rst` |
| Mutants, all modules / control | 85% / 70% | 93% / 95% at both levels (28 of 30, 19 of 20) | `runs/psb_port_signoff_pass.rst`, `runs/dolphin_psb_signoff_final.rst` |
| Coverage, lines / branches | 90% / 90% | top 99.6% / 99.4%, partition 99.4% / 99.3% | `runs/psb_port_signoff_pass.rst`, `runs/dolphin_psb_signoff_final.rst` |
| Partition utilization | 52% | 50.8% placed, 54.5% routed | `scripts/check_floorplan.tcl`, `scripts/targets.tcl` |
| Top channels | at most 10 um | at most 8.16 um | `scripts/targets.tcl` |
| SLVT share | at most 32% of cells | 0.5% partition, 3.7% top (final netlists) | `scripts/targets.tcl` |
| Clock skew and insertion, partition | no limit set | clk: skew 95.8 ps SS, 59.4 ps FF; insertion 273.2 to 369.0 ps SS. ring_clk: skew 19.5 ps SS, 11.9 ps FF | `runs/make_signoff_clean.rst` (`scripts/targets.tcl`) |
| Clock skew and insertion, top (flat, through the partitions) | no limit set | clk: skew 171.9 ps SS, 105.5 ps FF; insertion 634.5 to 806.4 ps SS. ring_clk: skew 112.9 ps SS, 72.5 ps FF | `runs/make_signoff_clean.rst` (`scripts/targets.tcl`) |
| Clock-tree slew at every tree pin | limited only where the SDC sets `set_max_transition -clock_path`; it sets none | worst 52.7 ps SS, 40.3 ps FF (partition, 9,150 pins); 52.7 ps SS, 41.9 ps FF (top, 80,918 pins); nothing judged | `runs/make_signoff_clean.rst` (`scripts/targets.tcl`) |
| Layers | partition to M6, top to M7, M8/M9 power | as set in the flow | `scripts/check_floorplan.tcl` |
| Cells, partition | 25,000 planned, 50,000 limit | 24,584 synthesized, 36,229 routed | synthesis, `runs/make_signoff_clean.rst` |
| Cells, top | 18,000 planned, 36,000 limit | 23,608 synthesized, 99,740 routed (about 31,700 hold buffers) | synthesis, `runs/dolphin_psb_route.rst` |
| Placed cells, whole block | about 218,000 | 220,094 synthesized over both levels (`all_levels_cells`); 385,485 placed with the clock trees, repeaters, hold buffers and taps | `runs/dolphin_psb_signoff_final.rst`, `runs/make_signoff_clean.rst` |
| SRAMs | 80 | 80 (10 a partition) | `scripts/targets.tcl` |
| Static IR drop, partition | 0.5% at workload power | 0.39% VDD, 0.37% VSS | `runs/psb_port_tracker_grid.rst` |
| Static IR drop, top | 1.9% at workload power | 1.50% VDD, 1.51% VSS, fed at the bumps | `runs/dolphin_psb_signoff_pass.rst` |
| Scan shift through every chain | all chains flush | 8 of 8 partition, 72 of 72 top | `scripts/scan_flush.py` |
| Control outputs known after reset (four states) | none unknown | 14 of 14 partition, 38 of 38 top | `scripts/reset_bench.py` |

`TRACKER_ENTRIES` is 32: at 48 entries the partition synthesized to 29,267
cells, at 32 to 24,584, nearest the planned 25,000 (see `doc/spec.rst`).

## Building

The project needs the installed `signoff` command (the project's sign-off),
the ASAP7 kit and OpenROAD flow scripts under `$FLOW_HOME`, Verilator,
OpenROAD and KLayout, and the synthesis, layout, simulation and equivalence
tools listed in `tools/README.rst`, which says which tool runs each step.
`rumur` (Debian package) is needed only for `make model`.

| Command | What it does |
|---|---|
| `make ci` | the test command: what CI runs (`.ci/run`) |
| `make place-psb_port` | partition: synthesis, floorplan, power grid, placement, scan, checks |
| `make route-psb_port gds-psb_port views-psb_port` | partition: clock tree, routing, fill, GDS, views |
| `make place-dolphin_psb` | top: synthesis, floorplan, grid, placement |
| `make equiv-psb_port` | equivalence of the CI netlist with the RTL |
| `make model` | the Murphi protocol models (outside CI) |
| `make signoff` | every level rebuilt to GDS, the sign-off command on each level, then the own checks |

`build/` is not part of the repository; make it a link to a cache folder if
the results should outlive the checkout.

CI (`make ci`) runs the bench, coverage and mutants at both levels, then the
partition's flow through placement, equivalence and the early sign-off. It
takes close to or over the 20 minutes aimed at: the mutants at both levels
take most of it. The figures in the table name the run that
made them; the partition figures come from its layout after the power-grid
change, the top's from its final layout.

## RTL freeze

The RTL is frozen at commit `1604d86` (assertions wait for a reset held over
four edges), the last change that the first full pass called for. Both levels' layouts and
sign-off runs are built from it. A later RTL change needs a reason from a
report, a review or a failing test, given in its commit message.

## Documents

- `doc/spec.rst`: the plan, with the pipeline, units, floorplan, clocking and
  budgets
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: review findings and what covers each
- `runs/`: run records and their table
