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

<img src="runs/dolphin_psb_place.png" width="150" alt="placed top level: eight partitions in two columns beside the crossbar spine">

The top level as placed (`make place-dolphin_psb`): partitions in two columns
of four, the right column mirrored, the crossbar stages and allocator in the
spine.

**Status: not signed off.** Both levels are placed at full size from the
scripts in this repository, and the partition is also routed. The whole
sign-off has not yet passed at either level; the misses are listed in
`signoff/pending` and `tb/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS, partition | 1.25 ns, WNS >= 0 | +67.7 ps placed; +72.3 ps routed (flow's own timer) | `make place-psb_port`, `make route-psb_port` |
| Core clock, setup at SS, top | 1.25 ns, WNS >= 0 | -41.0 ps placed (views of the placed partition) | `make place-dolphin_psb` |
| Hold at FF, partition | >= 0 | +11.9 ps routed | `make route-psb_port` |
| Sustained throughput, every port and direction | 25.6 GB/s | 25.6 GB/s (`bench_port_gbps`) | bench `test=workload` |
| Latency, empty queue | at most 12 cycles | 11 cycles | bench `test=latency` |
| Bench runs | all pass | 12 of 12 | `signoff run ... --only bench` |
| Mutants, all modules / control | 85% / 70% | 73% / 80% (top level) | `signoff run ... --only mutants` |
| Partition utilization | 52% | 50.8% placed, 54% routed | `scripts/check_floorplan.tcl` |
| Top channels | at most 10 um | 8.0 to 8.2 um | top floorplan |
| SLVT share | at most 32% of cells | 1.1% partition (placed), 0.6% routed | stage reports |
| Layers | partition to M6, top to M7, M8/M9 power | as set in the flow | `scripts/check_floorplan.tcl` |
| Cells, partition | 25,000 planned, 50,000 limit | 24,584 synthesized, 32,337 placed | synthesis, placement |
| Cells, top | 18,000 planned, 36,000 limit | 23,605 synthesized, 58,014 placed | synthesis, placement |
| SRAMs | 80 | 80 (10 a partition) | floorplan |
| Static IR drop at 1.25 x peak | 3% (0.5% partition, 1.9% top at workload power) | not yet measured | sign-off `ir` |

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

`build/` is not part of the repository; make it a link to a cache folder if
the results should outlive the checkout.

## Documents

- `doc/spec.rst`: the plan, with the pipeline, units, floorplan, clocking and
  budgets
- `doc/interface.rst`: ports, registers and the outcome wherever requests meet
- `doc/integration.rst`: notes for chip integration
- `doc/design_review.rst`: review findings and what covers each
- `runs/`: run records and their table
