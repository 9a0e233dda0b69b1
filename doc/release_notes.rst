Dolphin-PSB releases
====================

Release 1.3
-----------

Release 1.3 mends four faults of release 1.2 in the RTL and lays both levels
out again from it. The 1.2 change (the configuration check, CONFIG_REFUSED
and REVISION) is part of the RTL, REVISION reads 2, and the spare cells are
placed by each level's routing stage. Its release run on the committed tree
of ``5a5d5e5`` gave SIGNOFF PASS at both levels (30 and
31 checks, lock, faults and record among them), with the own
checks, the IR drop at 1.25 times peak power and the memory BIST on the final
layouts passing (``runs/release_1_3.rst``). The RTL is frozen at
``2d18bf4``. Release 1.2 is commit ``416400a``; its ECO scripts and patches
stay in the tree outside the build and CI, and run at that commit.

Changes
~~~~~~~

- The egress allocator keeps a class pointer for each (destination, source)
  pair, so a pair that stays eligible is granted within 32 grants of its
  destination. One pointer a destination, moved with the grant pointer, had
  starved a source in its other classes.
- An enable whose NDR reservation is 0 is refused with CONFIG_REFUSED, since
  held requests could fill the shared pool and keep their write's NDR out.
  The REQ, RWD and DRS reservations may be 0.
- The ring node loads a read's data only while the core is out of reset, so a
  read that meets a core reset returns the value read before it or an error.
  The crossing's reason in the constraints, the flat timing script and the
  sign-off configuration says so.
- Every module's assertions are disarmed while ``test_mode`` is high.
- Four bench tests, each seen to fail on the 1.2 RTL, are added to existing
  runs through ``bench/psb_tb.patch`` (``runs/release_1_3_bench.rst``).
- The top's clock tree puts a second buffer beside each partition's clock
  pin, and its port feed chains keep their buffers at most 80 um apart. The
  setup ECO keeps each link input's hold in the shift mode too. Flat timing
  in the shift mode bounds the partitions' crossings to the shift period.

Figures
~~~~~~~

The table of ``runs/release_1_3.rst`` sets every figure of 1.2 beside 1.3's.
In short: sign-off setup +79.5 ps and hold +13.1 ps at the partition, +57.1 ps
and +10.8 ps at the top; flat setup +53.9 ps (functional mode) and +3,309.5 ps (shift) at SS and hold +10.9 ps at FF in both modes;
347,413 placed standard cells, 4,953 of them spares and 39,281 hold buffers;
46.81 mW a partition and 466.27 mW in all on the sustained window; IR at
1.25 times 0.63% on VDD and 0.72% on VSS summed, 1.06% and 1.17% at the worst point anywhere.

Misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~

- The top's sign-off setup is +57.1 ps, under the +60 ps aimed, on
  ``link1_rx_class[1]``. The setup ECO stepped no delay cell down on that
  input, since a smaller cell would take its hold at FF under the ECO's
  floor, which now adds each link input's shift-mode gap (up to 6.9 ps) to
  the repair margin.
- The partition's stock clock tree came out worse than 1.1's: register skew
  32.5 ps at SS (26.1 ps aimed), its latest SRAM 48.7 ps after the latest
  register (40 ps aimed), insertion up to 358.0 ps (230 ps aimed). With it
  came 3,451 hold buffers a partition (3,000 aimed), 39,281 in the whole block
  (38,000 aimed), and a flat ``clk`` spread of 108.2 ps at SS over registers
  and SRAM pins (100 ps aimed).
- The top's own register skew is 41.0 ps at SS, 1 ps over the 40 ps aimed,
  and its 11,673 hold buffers stay over the 5,000 aimed.
- The top's spares are placed before its routing stage's repair on the global
  routes, which adds about 16,000 cells, so they are 1.24% of its final cells
  against about 1.5% aimed. Its farthest logic row point lies 93.5 um from a
  spare group.
- Standard-cell area at the top rose from 9,441.1 to 10,152.7 um2.
- The scan chains are uneven: 985 to 1,019 flops in the partition, 792 to
  1,083 at the top.
- The allocator's bench check sits exactly at its bound (a longest wait of 31
  other grants), so it has no headroom.
- The weaknesses of 1.2 that concern the sign-off stand: sampled DRC, the
  SRAM power counted twice by the sign-off, typical-only SRAM views, and the
  partition's shift-mode clock gate that the sign-off leaves unclocked.

Release 1.2
-----------

Release 1.2 takes one late change on the released 1.1 layouts by ECO,
without laying them out again, and adds spare cells at both levels. The port
refuses an enable whose reserved and shared lines exceed 256, or whose
reserved tracker entries reach 32, with the sticky CONFIG_REFUSED in CTRL
bit 2, and ID reads REVISION 1 in bits 23:16 ("Dolphin-PSB interface").
The 1.1 RTL, bench and flow are unchanged: the change is ``eco/rtl.patch``
and ``eco/bench.patch``, applied to a copy, and the ECO rounds run on copies
of the 1.1 routed databases in folders of their own. Its release run
from a clean checkout of commit ``416400a`` built 1.1 from the RTL, applied
both ECOs and gave SIGNOFF PASS on both ECO configurations (31 and 32 checks,
frozen, faults and record among them), with the own checks, the IR drop at
1.25 times peak power and the memory BIST on the ECO'd layouts passing, in
157 minutes (``runs/release_1_2.rst``).
Release 1.1 is commit ``2e9188a`` and release 1.0 commit ``4dc5837``; both
stay buildable (``make signoff-1.1`` signs off 1.1's layouts).

Changes
~~~~~~~

- The configuration check and REVISION, specified in the interface and the
  specification first, in the RTL patch, and tested by new bench checks run
  after the ring test (``runs/release_1_2_bench.rst``). Mutants at both
  levels, and a second draw over the changed modules, pass; a copy with one
  REVISION tie swapped fails the bench.
- The partition's ECO (``make eco-psb_port``): the synthesized cones of 111
  changed and two new registers copied into the routed 1.1 partition, 225
  dead gates swept, the two new flops scanned, 40 spare groups added, and
  slew, setup and hold repaired on the change's nets alone, with every start
  cell kept in place. Its configuration ``signoff/psb_port_eco.toml`` has a
  frozen table and goals on the frozen figures, and equivalence against the
  resynthesized netlist.
- ``make compare-views`` sets the ECO'd partition's views beside 1.1's. Arcs
  moved past 2 ps, so the top's ECO (``make eco-dolphin_psb``) repairs hold
  with the new views at the ends that miss their margin (one buffer), and
  adds 95 spare groups. Its configuration keeps the top's logic, placement,
  pins and outline.
- Spare groups of 13 cells (``spare_*``), placed by script from the
  floorplan, never on an SRAM, its halo or a channel; the scan and floorplan
  checks list spare flops apart (``runs/spare_cells.rst``,
  ``doc/integration.rst``).
- A change in metal alone, REVISION 1 to 2, rehearsed on the 1.2 partition
  (``make eco-psb_port-metal``): frozen with its base layers, equivalent to the
  REVISION 2 netlist, and timed (``runs/release_1_2.rst``).
- ``make signoff`` now builds 1.1 from RTL, applies both ECOs and signs off
  the ECO configurations; CI adds the patched partition's function checks.
- The reduced case of the partition's shift-mode clock gate that sign-off
  leaves unclocked is in ``tests/cases/shift_icg`` (``runs/shift_mode_untimed.rst``).

Figures
~~~~~~~

The table of ``runs/release_1_2.rst`` sets every figure of 1.1 beside 1.2's.
In short: sign-off setup +87.4 ps and hold +12.5 ps at the partition, +68.9 ps
and +10.8 ps at the top; flat setup +56.1 ps and hold +11.6 ps at FF in both
modes; 345,997 placed standard cells, 5,395 of them spares and 36,698 hold
buffers; 46.75 mW a partition and 460.71 mW in all on the sustained window;
IR at 1.25 times 0.63% and 0.68% summed, 1.08% and 1.14% at the worst point
anywhere. The partition's frozen figures are 999 cells added, 225 removed,
none resized or moved, and 1,370 nets rerouted.

Misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~

- Of the 1,370 nets that the partition's ECO rerouted, about 520 are
  neighbours that the router ripped up, so the ECO does not reroute only the
  changed nets. Holding every other wire was not tried.
- The change's cells moved the ECO'd partition's boundary arcs by up to
  80.7 ps at SS (ring inputs' setup) and the pass-through outputs by up to
  23 ps, and ``ring_clk``'s register latency by 3.0 ps, so the top needed a
  hold ECO.
- The top's farthest logic row point lies 93.5 um from a spare group, in the
  outer edge channel beside ``u_port4``; the partition's, 32.2 um, just over
  the 30 um aimed.
- The bench cannot show that a refused enable takes no copy, since the next
  allowed enable copies again; it checks that traffic follows the new copy.
  Nine mutants of the changed modules survive; each is argued in
  ``runs/release_1_2_bench.rst``.
- The rehearsal in metal ran only its frozen, equivalence and slack checks.
- The misses of 1.1 below stand: the stock partition clock tree, the hold
  buffer aims, the top's own register skew and the partition's shift-mode
  clock gate that sign-off leaves unclocked.

Release 1.1
-----------

Release 1.1 is release 1.0's design, RTL (frozen at ``1604d86``), floorplans
and clock trees with its hold repair fitted to its causes and its power taken
on the bench's sustained window. Its release run from a clean checkout of
commit ``2e9188a`` gave SIGNOFF PASS at both levels, with the own checks, the
IR drop at 1.25 times peak power and the memory BIST passing, in 129.7
minutes (``runs/release_1_1.rst``). The first release run, of ``337749a``,
had failed the top's electrical check on two pins of a ring net at 332 ps of
slew against 320 ps, which the top's routing now repairs with a 10% margin.
Release 1.0 is commit ``4dc5837`` and stays buildable from it.

Changes
~~~~~~~

- Power at both levels is taken over the sustained window that the bench
  prints (1918.2 to 4418.2 ns), not the whole workload run
  (``runs/power_sustained_window.rst``).
- The partition's scan chains are stitched again leaf by leaf once its clock
  tree stands, and its hold repair uses the kit's delay cells: 6,935 hold
  buffers a partition became 3,029.
- Hold margins come from a per-endpoint comparison of the flow's hold with
  sign-off's (``runs/hold_margin.rst``): 3 ps at the top, with the partition
  pins' own difference (to 11 ps) and 5 ps for flat timing added on the paths
  through a partition pin, and 9 ps in the partition, which its boundary paths
  need so that the top does not pay for them. The flow's extraction now sets
  the cut resistances that sign-off sets.
- The top's routing stage repairs slew on the extracted wires with a margin
  of 10%.
- The ECO stage aims the link inputs' setup at +95 ps in the flow, since
  sign-off read them up to 20 ps lower, keeps their hold at the repair's
  margin, and removes the hold cells left behind the port buffers it resized.
- ``scripts/targets.tcl`` reports each clock's spread over the registers and
  SRAM pins beside the span with the clock gates' pins; the IR check at 1.25
  times reports the worst drop anywhere in the block beside the sum at the
  partition pins.
- Three clock trees designed from the partition's floorplan were routed and
  none adopted (``runs/psb_port_clock_design.rst``).
- The flat ``clk`` skew aim of at most 100 ps is measured over the registers
  and SRAM pins: 83.9 ps at SS in 1.1, and 75.8 ps on the 1.0 layouts, which
  1.0 listed as missed at 173.8 ps, a span that counts the clock gates' pins.

Figures
~~~~~~~

The table of ``runs/release_1_1.rst`` sets every figure of 1.0 beside 1.1's.
In short: 36,673 hold buffers in the whole block against 69,317, 338,569
placed standard cells against 372,068, standard-cell area 5,209.7 um2 a
partition and 9,330.2 um2 at the top against 5,578.9 and 9,631.0, power on the
sustained window 46.73 mW a partition and 460.55 mW in all, sign-off setup
+87.0 ps (partition) and +73.4 ps (top), hold +14.3 ps and +10.8 ps.

Misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~

- The partition's clock is the stock tree: three designed trees missed the
  aims of 230 ps of insertion (best 249.2 ps) and 26.1 ps of register skew
  (best 39.9 ps), and cost area. The third, rebuilt from the stock placement
  as an opt-in variant (``make route-psb_port-designed``), breaks the 60 ps
  clock slew limit. The SRAM column and the widest clock gates
  limit them (``runs/psb_port_clock_design.rst``).
- The partition holds 3,029 hold buffers, over the 3,000 aimed; the top's
  fewer than 5,000 stays missed at 12,441.
- The top's own register skew is 49.5 ps at SS, over the 40 ps aimed and met
  in 1.0 (29.8 ps).
- Flat setup through the partitions fell from +75.3 to +56.1 ps, and the
  partition's sign-off setup from +98.0 to +87.0 ps.
- ``make hold-compare`` fails in the partition's shift mode: sign-off leaves
  the 66 registers behind the ingress header's clock gate unclocked there
  (87.3% of the endpoints match, under the 95% required), so their shift hold
  is checked by the flow alone (``runs/hold_margin.rst``).
- The weaknesses of 1.0 below stand, except that power now comes from the
  sustained window and the ECO now removes the hold cells behind the port
  buffers it resized.

Release 1.0
-----------

Release 1.0 is the shared flit buffer of the eight-port CXL 2.0
memory-pooling switch, in ASAP7 at 800 MHz, as one hard block
(``dolphin_psb``) that holds eight copies of the hardened partition
``psb_port``. Both levels pass the sign-off command's release run
(``signoff run ... --release``) from a clean checkout of commit
``9598816``, with every own check registered as a fault and caught
(``runs/release_1_0.rst``). The RTL is frozen at commit ``1604d86``.

Contents
~~~~~~~~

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
~~~~~~~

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
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- An ECO stage on the routed top gives back the hold delay that the link
  inputs into the partitions did not need. Top setup went from +8.2 ps to
  +72.9 ps at sign-off with hold unchanged (``runs/dolphin_psb_setup_eco.rst``).
- The seven own checks are registered as release faults, each planting the
  bad input it was seen to fail on (``runs/own_check_faults.rst``).
- The top's hand-off LEF carries its supply pins on M9 where the bumps land.
- Two more draws of the top's DRC windows, both clean
  (``runs/dolphin_psb_drc_draws.rst``).

Misses and weaknesses
~~~~~~~~~~~~~~~~~~~~~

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
