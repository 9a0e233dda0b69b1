Dolphin-PSB release 1.0
=======================

Release 1.0 is the shared flit buffer of the eight-port CXL 2.0
memory-pooling switch, in ASAP7 at 800 MHz, as one hard block
(``dolphin_psb``) that holds eight copies of the hardened partition
``psb_port``. Both levels pass the sign-off command's release run
(``signoff run ... --release``) from a clean checkout of commit
``9598816``, with every own check registered as a fault and caught
(``runs/release_1_0.rst``). The RTL is frozen at commit ``1604d86``.

Contents
--------

============================  ==========================================================
Item                          Where
============================  ==========================================================
RTL of both levels            ``rtl/`` (frozen at ``1604d86``)
Constraints, both modes       ``constraints/`` (functional and scan shift, each level)
Floorplan, grid, clock, flow  ``flow/``, with the tool commands in ``tools/``
Testbench and models          ``tb/``, ``sim/``, ``model/``
Own checks                    ``scripts/``, ``tools/checks.mk``, ``tools/ir.mk``,
                              ``tools/mbist.mk``, their faults in ``tests/cases/faults``
Sign-off configuration        ``signoff/`` (the locked limits with the outline goals)
Layouts, GDS and views        built by ``make signoff`` and ``make handoff``, not
                              committed (``doc/integration.rst`` lists the views)
Documents                     ``doc/spec.rst``, ``doc/interface.rst``,
                              ``doc/integration.rst``, ``doc/design_review.rst``
Run records                   ``runs/``, with ``runs/signoff.csv``
============================  ==========================================================

Figures
-------

All figures come from the release run unless the row names another record.

==========================================  ==========================  ==========================
Figure                                      psb_port                    dolphin_psb
==========================================  ==========================  ==========================
setup at SS (1.25 ns)                       +98.0 ps                    +72.9 ps
hold at FF                                  +10.7 ps                    +11.9 ps
flat through the partitions, setup / hold   --                          +75.3 ps / +12.1 ps
static IR drop at the workload, VDD / VSS   0.39% / 0.37% (0.5%)        1.50% / 1.51% (1.9%)
IR drop at 1.25 x peak, both levels added   VDD 0.58%, VSS 0.64% (3%)
power at the workload (TT)                  45.35 mW                    423.73 mW in all
die area (goal)                             22,262 um2 (22,300)         268,269 um2 (271,000)
placed standard cells                       36,229                      82,236
clock-tree slew, worst at SS (60 ps)        52.2 ps                     53.2 ps
clk skew at SS                              95.5 ps                     29.8 ps (top's registers)
mutants caught, all / control               93% / 95%                   97% / 95%
lines / branches covered                    99.4% / 99.3%               99.6% / 99.4%
bench and gatesim runs                      16 and 24 of 24             16 and 24 of 24
drc windows, clean                          47 of 234                   3 draws of 548 of 2,736
scan chains flushed                         8 of 8                      72 of 72
memory BIST on the final netlists           --                          80 SRAMs pass, a stuck
                                                                        bit found in port 5
own-check faults caught                     5 of 5                      2 of 2
==========================================  ==========================  ==========================

Throughput is 25.6 GB/s at every port and direction, and the empty-queue
latency 11 cycles, against 12 (bench ``test=workload`` and ``test=latency``).
The top's register skew comes from ``runs/dolphin_psb_clock_tree.rst``, the
cell counts from ``runs/cell_breakdown.rst``, the IR drop at 1.25 times from
the release run's ``make ir-peak`` (``runs/ir_peak_1p25.rst`` describes the
check), and the drc draws from ``runs/dolphin_psb_drc_draws.rst``.

Changes since the last signed-off layout
----------------------------------------

- An ECO stage on the routed top gives back the hold delay that the link
  inputs into the partitions did not need. Top setup went from +8.2 ps to
  +72.9 ps at sign-off with hold unchanged (``runs/dolphin_psb_setup_eco.rst``).
- The seven own checks are registered as release faults, each planting the
  bad input it was seen to fail on (``runs/own_check_faults.rst``).
- The top's hand-off LEF carries its supply pins on M9 where the bumps land.
- Two more draws of the top's DRC windows, both clean
  (``runs/dolphin_psb_drc_draws.rst``).

Misses and weaknesses
---------------------

Aims that the project set itself and did not meet:

- Flat ``clk`` skew through the partitions is 173.8 ps at SS, against 100 ps
  aimed. The partition alone spans 95.5 ps, between its clock gates and its far
  SRAMs (``runs/dolphin_psb_clock_tree.rst``).
- The top holds 13,837 hold buffers, against fewer than 5,000 aimed (31,700 on
  the stock tree). Most sit on the ports into the partitions, which need about
  25 ps each at FF because the derates act on both whole clock paths.

Known weaknesses:

- ``ring_clk`` spreads over 425 ps flat at SS, mostly the top's few ring
  registers clocked late. The ring's period is 10 ns and its hold is met.
- The SRAM views are typical only, and the constraints derate them for SS and
  FF. The SRAM power figures are estimates from the specification.
- The sign-off's power adds each SRAM's figure to its Liberty power, which
  roughly doubles the partition's power. The own IR check at 1.25 times peak
  uses the figure alone (``runs/ir_peak_1p25.rst``).
- Power comes from activity averaged over the whole workload run, including
  the 1.9 us before the sustained phase. Glitch power and current density are
  not judged.
- DRC is sampled: three draws of 548 of the top's 2,736 windows and one of 47
  of the partition's 234, all clean.
- Five mutants survive that no test at the ports can catch (SRAM write enables
  on during a read, ``alloc_open`` without reset, the ring response flag
  outside valid, the saturation of ``UNMATCHED``). Each is argued in the
  specification's verification section.
- The memory BIST on the final netlists runs at zero delay with the typical
  SRAM models.
- Port buffers that hold repair turned into delay cells were resized by the ECO
  but never removed, and paths over +75 ps were left as they were.
