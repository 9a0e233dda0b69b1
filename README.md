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

**Status: release 1.2.** Both ECO'd levels are signed off. The release run
(`make signoff SIGNOFF_ARGS=--release` on a fresh clone of commit 416400a
beside the project, with an empty build folder) built both levels from the
1.1 RTL to GDS, applied both ECOs and gave SIGNOFF PASS on the partition's
ECO configuration (31 checks) and the top's (32 checks), with lock, frozen,
equivalence, faults and record among them, and the own checks, the IR drop
at 1.25 times peak power and the memory BIST on the ECO'd layouts passing, in
157 minutes (`runs/release_1_2.rst`). The figures below come from that run
unless a row names another record; `runs/signoff.csv` holds the figures that
it compared. Nothing is pending in `signoff/pending`.

Release 1.2 takes one late change on the released 1.1 layouts by ECO, without
laying them out again: the port refuses an enable whose configuration
oversteps the pool or the tracker (CONFIG_REFUSED in CTRL bit 2), and ID reads
REVISION 1 in bits 23:16. The 1.1 RTL, bench and flow stay as they are; the
change is a patch in `eco/` applied to a copy, the partition's ECO copies the
resynthesized cones of the changed registers into its routed database with
every start cell in place, and the top's ECO repairs hold with the new
partition views. Both levels gain spare cells (40 groups of 13 in each
partition, 95 at the top), and a change of REVISION in metal alone was
rehearsed (`runs/release_1_2.rst`, `doc/spec.rst`, "Late changes and spare
cells"). Release 1.1 is commit 2e9188a (signed off by `make signoff-1.1`) and
release 1.0 commit 4dc5837; both stay buildable, and `doc/release_notes.rst`
lists what each release contains.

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

- The partition's ECO reroutes 1,370 nets, about 520 of them neighbours that
  the router ripped up to reach the changed ones; holding every other wire was
  not tried. The change moved the partition's boundary arcs past 2 ps (up to
  80.7 ps on the ring inputs' setup at SS), so the top needed a hold ECO (one
  buffer on `link7_rx_host[2]`).
- The farthest logic row point of the top lies 93.5 um from a spare group,
  in the outer edge channel beside `u_port4`; the partition's is 32.2 um, just
  over the 30 um aimed.
- Nine mutants of the changed modules survive, each argued in
  `runs/release_1_2_bench.rst`, and the bench cannot show that a refused
  enable takes no configuration copy.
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
| Core clock, setup at SS, partition | 1.25 ns, WNS >= 0; above +60 ps aimed | +87.4 ps at sign-off (+87.0 ps in 1.1, +98.0 ps in 1.0) | `runs/release_1_2.rst` |
| Hold at FF, partition | >= 0 | +12.5 ps at sign-off (+14.3 ps in 1.1) | `runs/release_1_2.rst` |
| Core clock, setup at SS, top | 1.25 ns, WNS >= 0; above +60 ps aimed | +68.9 ps at sign-off, aim met (+73.4 ps in 1.1; the hold ECO's buffer on `link7_rx_host[2]`) | `runs/release_1_2.rst` |
| Hold at FF, top | >= 0 | +10.8 ps at sign-off | `runs/release_1_2.rst` |
| Flat timing across the hierarchy | setup and hold >= 0 | setup +56.1 ps, hold +34.2 ps SS, +11.6 ps FF (functional mode); shift mode setup +77.1 ps, hold +11.6 ps FF | `runs/release_1_2.rst` |
| Sustained throughput, every port and direction | 25.6 GB/s | 25.6 GB/s (`bench_port_gbps`) | bench `test=workload` |
| Latency, empty queue | at most 12 cycles | 11 cycles | bench `test=latency` |
| Bench runs | all pass | 16 of 16 bench items at each level | `runs/release_1_1.rst` |
| Bench on synthesized and final netlists (gatesim) | every run passes | 24 of 24 at both levels | `runs/release_1_1.rst` |
| DRC | no class beyond a stock block's | passes in the release run's draw at both levels and in three more draws of each (seeds 1 to 3): 47 of the partition's 234 windows a draw (about 81 distinct in the three), 548 of the top's 2,736 (about 897) | `runs/release_1_1.rst` |
| Power at the workload, sustained window | -- | 46.75 mW a partition, 460.71 mW in all (1.1: 46.73 and 460.55 mW) | `runs/release_1_2.rst`, `runs/power_sustained_window.rst` |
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
| Cells, partition | 25,000 planned, 50,000 limit; at most 3,000 hold buffers aimed | 24,574 synthesized (1.1), 33,040 placed with 520 spares (3,032 hold buffers, aim missed; 3,029 in 1.1, 6,935 in 1.0) | synthesis, `runs/release_1_2.rst`, `runs/hold_recovery.rst` |
| Cells, top | 18,000 planned, 36,000 limit | 23,608 synthesized, 81,677 placed with 1,235 spares (12,442 hold buffers, 12,441 in 1.1, 13,837 in 1.0; fewer than 5,000 aimed, missed) | synthesis, `runs/release_1_2.rst`, `runs/hold_recovery.rst` |
| Placed cells, whole block | about 218,000; at most 38,000 hold buffers aimed | 221,772 of logic, flops and clock gates in 1.2 (219,756 in 1.1), which the figure counts; 345,997 placed with the clock trees, repeaters, port and hold buffers and 5,395 spares (338,569 in 1.1, 372,068 in 1.0), 36,698 of them hold buffers (36,673 in 1.1, 69,317 in 1.0); taps, endcaps and fill on top (table in `doc/spec.rst`, "Placed cells", for 1.1) | `runs/cell_breakdown.rst`, `runs/release_1_2.rst` |
| SRAMs | 80 | 80 (10 a partition) | `scripts/targets.tcl` |
| Spare cells (release 1.2) | about 40 groups a partition, 100 at the top, about 1.5% of placed cells | 40 groups of 13 a partition (520 cells, 1.57%), 95 at the top (1,235, 1.51%); farthest logic row 32.2 um (partition), 93.5 um (top); 41.0 nW and 97.3 nW of leakage at TT | `runs/spare_cells.rst`, `runs/release_1_2.rst` |
| ECO kept frozen (release 1.2) | partition: placement, clock tree, pins, pin order, outline; top: logic, placement, pins, outline | both pass; partition 999 cells added, 225 removed, 0 resized, 0 moved, 1,370 nets rerouted | `runs/release_1_2.rst` |
| REVISION stepped in metal (rehearsal) | base layers, placement, pins, outline kept; equivalent to REVISION 2 | frozen, equiv and slack pass (+87.4 / +12.5 ps), 4 nets rerouted | `runs/release_1_2.rst` |
| Static IR drop, partition | 0.5% at workload power | 0.40% VDD, 0.37% VSS | `runs/release_1_1.rst` |
| Static IR drop, top | 1.9% at workload power | 1.55% VDD, 1.56% VSS, fed at the bumps | `runs/release_1_1.rst` |
| Static IR drop at 1.25 times peak power, both levels added | 3% | 0.63% VDD, 0.68% VSS (top's worst at a partition's pins plus the partition's own worst); worst anywhere in the block 1.08% VDD, 1.14% VSS, the top's own (the same as 1.1) | `runs/release_1_2.rst`, `runs/ir_peak_1p25.rst` |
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
| `make eco-src` | release 1.2's sources: the 1.1 RTL, bench and constraints copied into `build/eco_src` with the patches of `eco/` |
| `make eco-psb_port` | the partition's release 1.2 ECO on a copy of its routed 1.1 database, with GDS and views, in `build/psb_port_eco` |
| `make compare-views` | the ECO'd partition's arcs and register latency against 1.1's at SS and FF |
| `make eco-dolphin_psb` | the top's release 1.2 ECO (spares and the hold ECO) on a copy of its routed 1.1 database, in `build/dolphin_psb_eco` |
| `make eco-psb_port-metal` | the rehearsed change in metal, REVISION 1 to 2, on the 1.2 partition |
| `make signoff` | release 1.2: both levels rebuilt to GDS from the 1.1 RTL, both ECOs, the sign-off command on each ECO configuration, then the own checks, the IR drop at 1.25 times peak power and the memory BIST on the ECO'd layouts (`SIGNOFF_ARGS=--release` applies the release bars and plants the own-check faults; `--record`, in a run of its own, writes `runs/signoff.csv`); `make signoff-1.1` does the same for release 1.1's layouts |
| `make handoff` | hand-off views of both levels with a manifest, each read back once (after `make signoff-build`); `make BUILD=build/release_1_2 handoff` for release 1.2's |
| `make cells` | placed cells of both levels by kind |

`build/` is not part of the repository; make it a link to a cache folder if
the results should outlive the checkout.

CI (`make ci`) runs the bench, coverage and mutants at both levels and on
release 1.2's patched partition (with a second mutant draw over the changed
modules), and beside them the partition's flow through placement,
equivalence and the early sign-off. On a fresh clone of 416400a with an empty
HOME it took 19.7 minutes, niced beside the release run (`runs/ci_time.rst`);
the mutants take most of it. The figures in the table name the run that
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
