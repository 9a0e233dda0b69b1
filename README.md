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

**Status: release 1.0.** Both levels pass the sign-off command's release run
(`--release`) from a clean checkout of commit 9598816: `make signoff
SIGNOFF_ARGS=--release` on a fresh clone with an empty build folder rebuilt
both levels from the frozen RTL to GDS, and gave SIGNOFF PASS at the
partition (30 checks) and the top (31 checks, lock and record included), with
the seven own checks planted as faults and caught, then passed the own checks
at both levels, the IR drop at 1.25 times peak power and the memory BIST on
the final netlists, in 166 minutes (`runs/release_1_0.rst`). The figures below
come from that run unless a row names another record; `runs/signoff.csv`
holds the figures that the release compared. Nothing is pending in
`signoff/pending`. `doc/release_notes.rst` lists what the release contains.

Closed in this release: the top's clock built from the floorplan, with its
register skew on `clk` at 29.8 ps against 40 ps aimed
(`runs/dolphin_psb_clock_tree.rst`); top setup above +60 ps at sign-off
(+72.9 ps), by an ECO stage that gives back hold delay the link inputs did not
need (`runs/dolphin_psb_setup_eco.rst`); scan ports at the nearest spine end
or channel mouth; a clock transition limit in the constraints; the own checks
as release faults; the hand-off views with the top's supply pins on M9.

Open and known weaknesses:

- Two aims of the project are not met after six attempts on the top's clock:
  flat `clk` skew is 173.8 ps at SS against 100 ps (the partition alone spans
  95.5 ps), and the top holds 13,837 hold buffers against fewer than 5,000
  (31,700 on the stock tree). Most of them sit on the ports into the
  partitions, whose clock paths the derates act on from end to end.
- `ring_clk` spreads over 425 ps flat at SS, mostly the top's few ring
  registers clocked late; the ring's trees were built with less care.
- DRC is sampled: three draws of a fifth of the top's windows (about a third
  of the die in all) and one of the partition's, all clean
  (`runs/dolphin_psb_drc_draws.rst`).
- The sign-off counts each SRAM's Liberty power and the specification's
  figure together, which overstates the partition's power; the own IR check
  at 1.25 times uses the figure alone (`runs/ir_peak_1p25.rst`). The SRAM
  views are typical only.
- Five mutants that no test at the ports can catch are argued in the
  specification's verification section.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, partition | 1.25 ns, WNS >= 0 | +98.0 ps at sign-off | `runs/release_1_0.rst` |
| Hold at FF, partition | >= 0 | +10.7 ps at sign-off | `runs/release_1_0.rst` |
| Core clock, setup at SS, top | 1.25 ns, WNS >= 0; above +60 ps aimed | +72.9 ps at sign-off, aim met (+8.2 ps before the setup ECO, +26.3 ps on the stock tree) | `runs/release_1_0.rst`, `runs/dolphin_psb_setup_eco.rst` |
| Hold at FF, top | >= 0 | +11.9 ps at sign-off | `runs/release_1_0.rst` |
| Flat timing across the hierarchy | setup and hold >= 0 | setup +75.3 ps, hold +33.3 ps SS, +12.1 ps FF (functional mode); shift mode setup +514.7 ps, hold +12.1 ps FF | `runs/release_1_0.rst` |
| Sustained throughput, every port and direction | 25.6 GB/s | 25.6 GB/s (`bench_port_gbps`) | bench `test=workload` |
| Latency, empty queue | at most 12 cycles | 11 cycles | bench `test=latency` |
| Bench runs | all pass | 16 of 16 bench items at each level | `runs/release_1_0.rst` |
| Bench on synthesized and final netlists (gatesim) | every run passes | 24 of 24 at both levels | `runs/release_1_0.rst` |
| DRC | no class beyond a stock block's | partition passes (47 of 234 windows; four more draws on its layout before the clock transition limit, `runs/psb_port_tracker_grid.rst`); top passes in three draws of 548 of 2,736 windows | `runs/release_1_0.rst`, `runs/dolphin_psb_drc_draws.rst` |
| Power at the workload | -- | 45.35 mW a partition, 423.73 mW in all | `runs/release_1_0.rst` |
| Mutants, all modules / control | 85% / 70% | partition 93% / 95% (28 of 30, 19 of 20); top 97% / 95% (29 of 30, 19 of 20) | `runs/release_1_0.rst` |
| Coverage, lines / branches | 90% / 90% | top 99.6% / 99.4%, partition 99.4% / 99.3% | `runs/release_1_0.rst` |
| Partition utilization | 52% | 50.8% placed, 54.5% routed | `scripts/check_floorplan.tcl`, `scripts/targets.tcl` |
| Top channels | at most 10 um | at most 8.16 um | `scripts/targets.tcl` |
| SLVT share | at most 32% of cells | 0.5% partition, 4.3% over the whole block (final netlists) | `scripts/targets.tcl` |
| Clock skew and insertion, partition | no limit set | clk: skew 95.5 ps SS, 59.2 ps FF; insertion 273.2 to 368.8 ps SS. ring_clk: skew 19.5 ps SS, 11.9 ps FF | `runs/release_1_0.rst` (`scripts/targets.tcl`) |
| Register skew on `clk`, the top's own registers | at most 40 ps at SS aimed | 29.8 ps SS, 20.4 ps FF (67 ps on the stock tree) | `runs/dolphin_psb_clock_tree.rst` |
| Clock skew and insertion, top (flat, through the partitions) | at most 100 ps at SS aimed for `clk` | clk: skew 173.8 ps SS, 113.5 ps FF, aim missed (the partition alone spans 95.5 ps); insertion 697.4 to 871.2 ps SS. ring_clk: skew 425.3 ps SS, 274.6 ps FF | `runs/release_1_0.rst` (`scripts/targets.tcl`) |
| Clock-tree slew at every tree pin | at most 60 ps at every corner (`set_max_transition -clock_path`) | worst 52.2 ps SS, 40.1 ps FF (partition, 9,150 pins); 53.2 ps SS, 44.5 ps FF (top, 81,134 pins); none over | `runs/release_1_0.rst` (`scripts/targets.tcl`) |
| Layers | partition to M6, top to M7, M8/M9 power | as set in the flow | `scripts/check_floorplan.tcl` |
| Cells, partition | 25,000 planned, 50,000 limit | 24,574 synthesized, 36,229 placed | synthesis, `runs/cell_breakdown.rst` |
| Cells, top | 18,000 planned, 36,000 limit | 23,608 synthesized, 82,236 placed (13,837 hold buffers, 31,700 on the stock tree; fewer than 5,000 aimed, missed) | synthesis, `runs/cell_breakdown.rst`, `runs/dolphin_psb_clock_tree.rst` |
| Placed cells, whole block | about 218,000 | 220,173 of logic, flops and clock gates, which the figure counts; 372,068 placed with the clock trees, repeaters, port and hold buffers; taps, endcaps and fill on top (table in `doc/spec.rst`, "Placed cells") | `runs/cell_breakdown.rst` |
| SRAMs | 80 | 80 (10 a partition) | `scripts/targets.tcl` |
| Static IR drop, partition | 0.5% at workload power | 0.39% | `runs/release_1_0.rst` |
| Static IR drop, top | 1.9% at workload power | 1.50% VDD, 1.51% VSS, fed at the bumps | `runs/release_1_0.rst` |
| Static IR drop at 1.25 times peak power, both levels added | 3% | 0.58% VDD, 0.64% VSS (top's worst at a partition's pins plus the partition's own worst) | `runs/ir_peak_1p25.rst` |
| Memory BIST on the final netlists | all 80 SRAMs pass, a faulty one found | 80 pass; one stuck bit found at `mbist_fail` and in port 5's status register; a start with traffic queued is refused (typical-only SRAM models) | `runs/mbist_final_netlist.rst` |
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
| `make signoff` | every level rebuilt to GDS, the sign-off command on each level, then the own checks, the IR drop at 1.25 times peak power and the memory BIST on the final netlists (`SIGNOFF_ARGS=--release` applies the release bars and plants the own-check faults; `--record`, in a run of its own, writes `runs/signoff.csv`) |
| `make handoff` | hand-off views of both levels with a manifest, each read back once (after `make signoff-build`) |
| `make cells` | placed cells of both levels by kind |

`build/` is not part of the repository; make it a link to a cache folder if
the results should outlive the checkout.

CI (`make ci`) runs the bench, coverage and mutants at both levels, and beside
them the partition's flow through placement, equivalence and the early
sign-off. On a fresh clone with an empty HOME it took 12.4 minutes
(`runs/ci_time.rst`); the mutants at both levels take most of it. The figures in the table name the run that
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
- `doc/release_notes.rst`: what release 1.0 contains, its figures and its
  listed misses
- `runs/`: run records and their table
