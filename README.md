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

**Status: release 1.3.** Both levels are signed off. The release run
(`make signoff SIGNOFF_ARGS=--release` on commit 5a5d5e5, its layouts built
from the RTL by `make signoff-build`) gave SIGNOFF PASS on the partition
(30 checks) and the top (31 checks), with lock, equivalence, faults
and record among them, and the own checks, the IR drop at 1.25 times peak
power and the memory BIST on the final layouts passing
(`runs/release_1_3.rst`). The figures below come from that run and its
layouts unless a row names another record; `runs/signoff.csv` holds the
figures that it compared. Nothing is pending in `signoff/pending`.

Release 1.3 mends four faults of release 1.2 and lays both levels out again
from the RTL. The egress allocator keeps a class pointer for each
(destination, source) pair, so a pair that stays eligible is granted within
32 grants of its destination. An enable whose NDR reservation is 0 is
refused, as it could deadlock a port. A ring read that meets a core reset
returns the value read before the reset or an error. The assertions are
disarmed in test mode. The 1.2 change (the configuration check,
CONFIG_REFUSED and REVISION, which now reads 2) is part of the RTL, and the
spare cells are placed by each level's routing stage. Release 1.2 is commit
416400a, release 1.1 commit 2e9188a and release 1.0 commit 4dc5837;
`doc/release_notes.rst` lists what each release contains. Release 1.2's ECO
scripts and patches (`eco/`, `eco.mk`, `tools/eco.mk`, `tools/eco_top.mk`,
`tools/eco_synth.patch`, `flow/*/eco_release.tcl`,
`flow/psb_port/eco_metal.tcl`, `scripts/eco_cones.py`,
`scripts/compare_views.py`, the `*_eco*` and `psb_port_metal` sign-off
configurations and designs) stay in the tree outside the build and CI, and
run at commit 416400a.

Open and known weaknesses:

- The top's sign-off setup is +57.1 ps, under the +60 ps aimed (+68.9 ps in
  1.2), on one link input (`link1_rx_class[1]`). The setup ECO stepped no
  delay cell down on that input, since a smaller cell would take its hold at
  FF under the ECO's floor, which now adds each link input's shift-mode gap
  (up to 6.9 ps) to the repair margin
  (`runs/release_1_3.rst`).
- The partition's clock is the stock tree, and this layout's tree is worse
  than 1.1's: register skew 32.5 ps at SS against the 26.1 ps aimed (25.1 ps
  in 1.1), one SRAM 48.7 ps after the latest register against 40 ps aimed,
  and insertion 325.5 to 358.0 ps against 230 ps aimed. It brings more hold
  buffers: 3,451 a partition (at most 3,000 aimed) and 39,281 in the whole
  block (at most 38,000 aimed, 36,698 in 1.2), and a flat `clk` spread over
  registers and SRAM pins of 108.2 ps at SS against the 100 ps aimed. Three
  designed trees were tried for release 1.1 and none met the aims
  (`runs/psb_port_clock_design.rst`).
- The top's own aim of fewer than 5,000 hold buffers stays missed (11,673):
  most sit on the ports into the partitions.
- The farthest logic row point of the top lies 93.5 um from a spare group, in
  the outer edge channel beside `u_port4`; the partition's is 32.0 um.
- DRC is sampled: the sign-off draws a share of each level's windows. The
  sign-off counts each SRAM's Liberty power and the specification's figure
  together, which overstates the partition's power; the SRAM views are
  typical only.
- Mutants that no test at the ports can catch are argued in the
  specification's verification section and in `runs/release_1_3_bench.rst`.
- In the partition's shift mode, sign-off leaves the 66 registers behind the
  ingress header's clock gate unclocked, with the hold endpoints that they
  launch. `test_mode` holds that gate's enable at 0 while `scan_en` opens
  it, and the sign-off's timer takes a gate's output for 0 whenever its enable
  is 0 and never reads the test pin (case `tests/cases/shift_icg`, record
  `runs/shift_mode_untimed.rst`). Nothing fails there, so no pending row
  stands. Their shift hold is checked by the flat timing check. On the 1.1
  layout `make hold-compare` failed its 95% match in that mode (87.3%); it
  was not run on the 1.3 layouts.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, partition | 1.25 ns, WNS >= 0; above +60 ps aimed | +79.5 ps at sign-off (+87.4 ps in 1.2) | `runs/release_1_3.rst` |
| Hold at FF, partition | >= 0 | +13.1 ps at sign-off (+12.5 ps in 1.2) | `runs/release_1_3.rst` |
| Core clock, setup at SS, top | 1.25 ns, WNS >= 0; above +60 ps aimed | +57.1 ps at sign-off on `link1_rx_class[1]`, aim missed (+68.9 ps in 1.2) | `runs/release_1_3.rst` |
| Hold at FF, top | >= 0 | +10.8 ps at sign-off | `runs/release_1_3.rst` |
| Flat timing across the hierarchy | setup and hold >= 0 | functional mode: setup +53.9 ps SS, hold +32.1 ps SS, +10.9 ps FF; shift mode: setup +3,309.5 ps SS, hold +32.1 ps SS, +10.9 ps FF | `runs/release_1_3.rst` |
| Sustained throughput, every port and direction | 25.6 GB/s | 25.6 GB/s (`bench_port_gbps`) | bench `test=workload` |
| Latency, empty queue | at most 12 cycles | 11 cycles | bench `test=latency` |
| Allocator service bound | a (source, class) pair that stays eligible is granted within 32 grants of its destination | longest wait 31 other grants (eight sources, four classes queued) | bench `+alloc_fair`, `runs/release_1_3_bench.rst` |
| Bench runs | all pass | 12 of 12 runs at each level | `runs/release_1_3.rst` |
| Bench on synthesized and final netlists (gatesim) | every run passes | 24 of 24 at each level (the 12 runs on the synthesized and on the final netlist) | `runs/release_1_3.rst` |
| DRC | no class beyond a stock block's | no judged violation on the windows drawn: 47 of 234 (partition), 548 of 2,736 (top) | `runs/release_1_3.rst` |
| Power at the workload, sustained window | -- | 46.81 mW a partition, 466.27 mW in all (460.71 mW in 1.2) | `runs/release_1_3.rst` |
| Mutants, all modules / control | 85% / 70% | partition 93.3% (28 of 30, one set aside) / 95.0% (19 of 20); top 96.7% (29 of 30, one proved equivalent) / 95.0% (19 of 20) | `runs/release_1_3.rst` |
| Coverage, lines / branches | 90% / 90% | partition 99.46% / 99.33%; top 99.58% / 99.43% | `runs/release_1_3.rst` |
| Partition utilization | 52% | 53.1% routed | `scripts/targets.tcl` |
| Top channels | at most 10 um | at most 8.16 um | `scripts/targets.tcl` |
| SLVT share | at most 32% of cells | 0.6% partition, 4.8% over the whole block (final netlists) | `scripts/targets.tcl` |
| Clock skew and insertion, partition | register skew at most 26.1 ps, SRAM pins within 40 ps, insertion at most 230 ps aimed (SS) | clk registers 325.5 to 358.0 ps SS, skew 32.5 ps SS, 17.0 ps FF; latest SRAM 406.7 ps; over registers and SRAM pins 81.2 ps SS, 45.0 ps FF, with the clock gates 121.4 ps SS, 73.9 ps FF; all three aims missed (stock tree). ring_clk registers 1.8 ps SS, 1.4 ps FF | `runs/release_1_3.rst` (`scripts/targets.tcl`, the flow's final report), `runs/psb_port_clock_design.rst` |
| Register skew on `clk`, the top's own registers | at most 40 ps at SS aimed | 41.0 ps SS, 30.1 ps FF, aim missed by 1 ps (49.5 ps in 1.1 and 1.2) | `runs/release_1_3.rst` (the flow's final report) |
| Clock skew and insertion, top (flat, through the partitions) | at most 100 ps at SS aimed for `clk` over registers and SRAM pins | clk: 108.2 ps SS, 59.3 ps FF over registers and SRAM pins, aim missed (84.7 ps in 1.2); with the clock gates' pins 204.4 ps SS, 127.4 ps FF; insertion 682.7 to 887.0 ps SS. ring_clk: 116.4 ps SS over registers, 211.0 ps with the gates | `runs/release_1_3.rst` (`scripts/targets.tcl`) |
| Clock-tree slew at every tree pin | at most 60 ps at every corner (`set_max_transition -clock_path`) | worst 53.5 ps SS, 36.5 ps FF (partition, 9,150 pins); 57.1 ps SS, 46.2 ps FF (top, flat, 81,344 pins); none over | `runs/release_1_3.rst` (`scripts/targets.tcl`) |
| Layers | partition to M6, top to M7, M8/M9 power | as set in the flow | `scripts/check_floorplan.tcl` |
| Cells, partition | 25,000 planned, 50,000 limit; at most 3,000 hold buffers aimed | 24,766 synthesized, 33,305 placed with 494 spares (3,451 hold buffers, aim missed; 3,032 in 1.2) | synthesis, `runs/release_1_3.rst` (`make cells`) |
| Cells, top | 18,000 planned, 36,000 limit | 23,954 synthesized, 80,973 placed with 1,001 spares (11,673 hold buffers; fewer than 5,000 aimed, missed) | synthesis, `runs/release_1_3.rst` (`make cells`) |
| Placed cells, whole block | about 218,000; at most 38,000 hold buffers aimed | 221,608 of logic, flops and clock gates, which the figure counts; 347,413 placed with the clock trees, repeaters, port and hold buffers and 4,953 spares, 39,281 of them hold buffers (aim missed; 36,698 in 1.2); taps, endcaps and fill on top | `runs/release_1_3.rst` (`make cells`) |
| SRAMs | 80 | 80 (10 a partition) | `scripts/targets.tcl` |
| Spare cells | about 40 groups a partition, 100 at the top, about 1.5% of placed cells | 38 groups of 13 a partition (494 cells, 1.58% of the cells placed before them, 1.48% of the final 33,305), 77 at the top (1,001 cells, 1.54% before, 1.24% of the final 80,973, since the top's routing stage adds its repeaters after them); farthest logic row 32.0 um (partition), 93.5 um (top); 38.9 nW and 78.9 nW of leakage at TT | `runs/release_1_3.rst` |
| Static IR drop, partition | 0.5% at workload power | VDD 0.40%, VSS 0.37% (2.77 mV at the tracker SRAM) | `runs/release_1_3.rst` |
| Static IR drop, top | 1.9% at workload power | VDD 1.56%, VSS 1.57% (11.0 mV at `u_port1`) | `runs/release_1_3.rst` |
| Static IR drop at 1.25 times peak power, both levels added | 3% | VDD 0.63%, VSS 0.72% summed at the partition pins; worst point anywhere 1.06% VDD, 1.17% VSS | `runs/release_1_3.rst`, `runs/ir_peak_1p25.rst` |
| Memory BIST on the final netlists | all 80 SRAMs pass, a faulty one found | all 80 pass; the stuck bit planted in port 5 is found | `runs/release_1_3.rst`, `runs/mbist_final_netlist.rst` |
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
| `make bench-src` | the project's bench: the locked bench of `tb/` with `bench/psb_tb.patch` applied, in `build/bench` |
| `make signoff` | both levels built to GDS from the RTL, the sign-off command on each level, then the own checks, the IR drop at 1.25 times peak power and the memory BIST on the final layouts (`SIGNOFF_ARGS=--release` applies the release bars and plants the own-check faults; `--record`, in a run of its own, writes `runs/signoff.csv`) |
| `make handoff` | hand-off views of both levels with a manifest, each read back once (after `make signoff-build`) |
| `make cells` | placed cells of both levels by kind |

`build/` is not part of the repository; make it a link to a cache folder if
the results should outlive the checkout.

CI (`make ci`) runs the bench, coverage and mutants at both levels, and
beside them the partition's flow through placement, equivalence and the
early sign-off (`runs/ci_time.rst` for its time). The figures in the table
name the run that made them.

## RTL freeze

The RTL of release 1.3 is frozen at commit `2d18bf4`, which holds the
release 1.2 change and the four mends. Both levels' layouts and sign-off runs
are built from it. A later RTL change needs a reason from a report, a review
or a failing test, given in its commit message.

## Documents

- `doc/spec.rst`: the plan, with the pipeline, units, floorplan, clocking and
  budgets
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: review findings and what covers each
- `doc/release_notes.rst`: what each release contains, its figures and its
  listed misses
- `runs/`: run records and their table
