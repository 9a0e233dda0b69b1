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

**Status: release 1.1.** Both levels are signed off. The release run
(`make signoff SIGNOFF_ARGS=--release` on a fresh clone of commit 2e9188a
beside the project, with an empty build folder) rebuilt both levels from the
frozen RTL to GDS in 129.7 minutes and gave SIGNOFF PASS at the partition
(30 checks) and at the top (31 checks), with lock, faults and record
among them at each level, and the own checks, the IR drop at 1.25 times peak
power and the memory BIST on the final netlists passing
(`runs/release_1_1.rst`). Two earlier release runs did not pass. The run of
commit 337749a failed the top's electrical check on two pins of a ring net
into `u_port6` (332 ps of slew at SS against 320 ps), which the top's routing
now repairs with a 10% slew margin. The run of commit 8dae4d2 stopped at the
top's faults check when the disk filled, after every other sign-off check of
both levels had passed. The figures below come from the release run unless a row
names another record; `runs/signoff.csv` holds the figures that it compared.
Nothing is pending in `signoff/pending`. Release 1.0 is commit 4dc5837 and
stays buildable from it; `doc/release_notes.rst` lists what each release
contains.

Release 1.1 recovers hold buffers and area without giving back a target or a
margin: 36,673 hold buffers in the whole block against 69,317 in 1.0 (3,029 a
partition, 12,441 at the top), 338,569 placed standard cells against 372,068,
and power taken on the bench's sustained window (`runs/release_1_1.rst`,
`runs/hold_recovery.rst`). Closed in it: power from the sustained phase of the
workload; the partition's scan chains stitched by leaf; the kit's delay cells
in the partition's hold repair; hold margins fitted per endpoint against
sign-off, with the partition pins' own difference and the flat-timing loss
added at the top; the hold cells behind resized port buffers removed by the
ECO stage.

Open and known weaknesses:

- The partition's clock is still the stock tree. Three trees designed from
  the floorplan were routed and none met the aims of at most 230 ps of
  insertion and 26.1 ps of register skew (best 249.2 ps and 39.9 ps), each
  costing area (`runs/psb_port_clock_design.rst`). The third is kept as an
  opt-in variant (`make route-psb_port-designed`); rebuilt from the stock
  placement it breaks the 60 ps clock slew limit. With the stock tree the
  registers sit 313.7 to 338.8 ps behind the partition's `clk` pin at SS.
- The partition holds 3,029 hold buffers against at most 3,000 aimed; a
  smaller margin inside it moved more hold delay to the top than it saved
  (`runs/hold_recovery.rst`). The top's own aim of fewer than 5,000 hold
  buffers stays missed (12,441): most sit on the ports into the partitions.
- The top's own register skew on `clk` is 49.5 ps at SS, over the 40 ps aimed
  and met in 1.0 (29.8 ps): one row's branches stayed 27 ps apart after the
  balance on the global routes. Flat `clk` skew over registers and SRAM pins
  is 83.9 ps at SS (75.8 ps in 1.0, both under the 100 ps aimed; 180.8 ps
  with the clock gates' pins).
- Flat setup through the partitions is +56.1 ps (+75.3 ps in 1.0); sign-off
  setup is +87.0 ps at the partition (+98.0 ps in 1.0) and +73.4 ps at the
  top.
- DRC is sampled (`runs/release_1_1.rst`). The sign-off counts each SRAM's
  Liberty power and the specification's figure together, which overstates the
  partition's power; the SRAM views are typical only.
- Five mutants that no test at the ports can catch are argued in the
  specification's verification section.
- In the partition's shift mode, sign-off leaves the 66 registers behind the
  ingress header's clock gate unclocked, with the 2,061 hold endpoints that
  they launch. `test_mode` holds that gate's enable at 0 while `scan_en` opens
  it, and the sign-off's timer takes a gate's output for 0 whenever its enable
  is 0 and never reads the test pin (case `tests/cases/shift_icg`, record
  `runs/shift_mode_untimed.rst`). Nothing fails there, so no pending row
  stands. Their shift hold is checked by the flow's own shift timing (worst
  +17.2 ps at FF on the 1.1 layout) and by the flat timing check (+13.4 ps),
  and `make hold-compare` fails its 95% match in that mode (87.3%).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, partition | 1.25 ns, WNS >= 0; above +60 ps aimed | +87.0 ps at sign-off (+98.0 ps in 1.0) | `runs/release_1_1.rst` |
| Hold at FF, partition | >= 0 | +14.3 ps at sign-off | `runs/release_1_1.rst` |
| Core clock, setup at SS, top | 1.25 ns, WNS >= 0; above +60 ps aimed | +73.4 ps at sign-off, aim met (+72.9 ps in 1.0) | `runs/release_1_1.rst`, `runs/hold_recovery.rst` |
| Hold at FF, top | >= 0 | +10.8 ps at sign-off | `runs/release_1_1.rst` |
| Flat timing across the hierarchy | setup and hold >= 0 | setup +56.1 ps, hold +34.2 ps SS, +11.6 ps FF (functional mode); shift mode setup +512.1 ps, hold +11.6 ps FF | `runs/release_1_1.rst` |
| Sustained throughput, every port and direction | 25.6 GB/s | 25.6 GB/s (`bench_port_gbps`) | bench `test=workload` |
| Latency, empty queue | at most 12 cycles | 11 cycles | bench `test=latency` |
| Bench runs | all pass | 16 of 16 bench items at each level | `runs/release_1_1.rst` |
| Bench on synthesized and final netlists (gatesim) | every run passes | 24 of 24 at both levels | `runs/release_1_1.rst` |
| DRC | no class beyond a stock block's | passes in the release run's draw at both levels and in three more draws of each (seeds 1 to 3): 47 of the partition's 234 windows a draw (about 81 distinct in the three), 548 of the top's 2,736 (about 897) | `runs/release_1_1.rst` |
| Power at the workload, sustained window | -- | 46.73 mW a partition, 460.55 mW in all (1.0 layouts on the same window: 47.51 mW a partition) | `runs/release_1_1.rst`, `runs/power_sustained_window.rst` |
| Mutants, all modules / control | 85% / 70% | partition 93% / 95% (28 of 30, 19 of 20); top 97% / 95% (29 of 30, 19 of 20) | `runs/release_1_1.rst` |
| Coverage, lines / branches | 90% / 90% | top 99.6% / 99.4%, partition 99.4% / 99.3% | `runs/release_1_1.rst` |
| Partition utilization | 52% | 52.8% routed | `scripts/targets.tcl` |
| Top channels | at most 10 um | at most 8.16 um | `scripts/targets.tcl` |
| SLVT share | at most 32% of cells | 0.8% partition, 4.6% over the whole block (final netlists) | `scripts/targets.tcl` |
| Clock skew and insertion, partition | register skew at most 26.1 ps, SRAM pins within 40 ps, insertion at most 230 ps aimed (SS) | clk registers 313.7 to 338.8 ps SS, skew 25.1 ps SS, 12.6 ps FF; latest SRAM 371.5 ps; over registers and SRAM pins 57.8 ps SS, with the clock gates 97.7 ps SS, 60.5 ps FF; insertion aim missed (stock tree). ring_clk: 19.3 ps SS, 11.8 ps FF | `runs/release_1_1.rst` (`scripts/targets.tcl`), `runs/psb_port_clock_design.rst` |
| Register skew on `clk`, the top's own registers | at most 40 ps at SS aimed | 49.5 ps SS, 33.6 ps FF, aim missed (29.8 ps SS in 1.0) | `runs/release_1_1.rst` |
| Clock skew and insertion, top (flat, through the partitions) | at most 100 ps at SS aimed for `clk` over registers and SRAM pins | clk: 83.9 ps SS, 55.4 ps FF over registers and SRAM pins, aim met (75.8 ps in 1.0); with the clock gates' pins 180.8 ps SS, 122.7 ps FF; insertion 690.8 to 871.5 ps SS. ring_clk: 178.3 ps SS over registers, 263.7 ps with the gates (425.3 ps in 1.0) | `runs/release_1_1.rst` (`scripts/targets.tcl`) |
| Clock-tree slew at every tree pin | at most 60 ps at every corner (`set_max_transition -clock_path`) | worst 52.2 ps SS, 40.1 ps FF (partition, 9,150 pins); 53.8 ps SS, 43.3 ps FF (top, 81,126 pins); none over | `runs/release_1_1.rst` (`scripts/targets.tcl`) |
| Layers | partition to M6, top to M7, M8/M9 power | as set in the flow | `scripts/check_floorplan.tcl` |
| Cells, partition | 25,000 planned, 50,000 limit; at most 3,000 hold buffers aimed | 24,574 synthesized, 32,266 placed (3,029 hold buffers, aim missed; 6,935 in 1.0) | synthesis, `runs/cell_breakdown.rst`, `runs/hold_recovery.rst` |
| Cells, top | 18,000 planned, 36,000 limit | 23,608 synthesized, 80,441 placed (12,441 hold buffers, 13,837 in 1.0; fewer than 5,000 aimed, missed) | synthesis, `runs/cell_breakdown.rst`, `runs/hold_recovery.rst` |
| Placed cells, whole block | about 218,000; at most 38,000 hold buffers aimed | 219,756 of logic, flops and clock gates, which the figure counts; 338,569 placed with the clock trees, repeaters, port and hold buffers (372,068 in 1.0), 36,673 of them hold buffers (69,317 in 1.0); taps, endcaps and fill on top (table in `doc/spec.rst`, "Placed cells") | `runs/cell_breakdown.rst` |
| SRAMs | 80 | 80 (10 a partition) | `scripts/targets.tcl` |
| Static IR drop, partition | 0.5% at workload power | 0.40% VDD, 0.37% VSS | `runs/release_1_1.rst` |
| Static IR drop, top | 1.9% at workload power | 1.55% VDD, 1.56% VSS, fed at the bumps | `runs/release_1_1.rst` |
| Static IR drop at 1.25 times peak power, both levels added | 3% | 0.63% VDD, 0.68% VSS (top's worst at a partition's pins plus the partition's own worst); worst anywhere in the block 1.08% VDD, 1.14% VSS, the top's own | `runs/release_1_1.rst`, `runs/ir_peak_1p25.rst` |
| Memory BIST on the final netlists | all 80 SRAMs pass, a faulty one found | 80 pass; one stuck bit found at `mbist_fail` and in port 5's status register; a start with traffic queued is refused (typical-only SRAM models) | `runs/release_1_1.rst`, `runs/mbist_final_netlist.rst` |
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
- `doc/release_notes.rst`: what releases 1.0 and 1.1 contain, their figures
  and their listed misses
- `runs/`: run records and their table
