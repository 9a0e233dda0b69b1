Both levels: static IR drop at 1.25 times peak power
====================================================

The specification limits the static drop to 3% on VDD and on VSS at 1.25 times
the power of the peak workload. The drops of the two levels add, so the check
takes the top's worst drop at a partition's supply pins, adds the partition's
own worst drop, and holds that sum to 3% on each net. Each level's worst drop
on its own is held to 3% too, and the report gives the worst drop anywhere in
the block beside the sum: where the top's own worst lies away from the
partitions, it is above the sum. ``make ir-peak`` runs it, and ``make
signoff`` runs it after the sign-off command. Since release 1.1 the power
tables come from the bench's sustained window (``power_sustained_window.rst``,
``release_1_1.rst``).

The power is the sign-off's own instance power table of each level
(``power/instances.tsv``), which comes from the testbench's workload run on the
final netlist, at the typical corner. The SRAMs take the specification's
figures in place of their Liberty power (1.4, 0.9 and 0.5 mW, from the
partition's limits file), and each of the eight partitions at the top takes the
partition's own total. Every instance is then scaled by 1.25.
``scripts/ir_peak.py`` writes these inputs and judges the result.
``scripts/ir_peak.tcl`` solves each net with ``analyze_power_grid`` on the
level's final database, with 0.7 V on VDD. The partition is fed over its 33 M6
pins of each net. The top is fed at the bump points of
``flow/dolphin_psb/bumps.toml`` (nine a bump, each taking the M9 nodes within
1.5 um), and each partition draws its current evenly over its M6 pin shapes
(12,573 nodes a net).

M8 and M9 have no resistance in the database, because the platform's RC table
stops at M7. The script gives them 0.338 and 0.356 ohm a square, which are the
kit's extraction rules at minimum width. It fails on a layer of the grid
without resistance, a power row that matches no instance, an instance without
a power row, a feed point that misses the net's top straps (the solver would
leave it unconnected and say nothing), an open grid, and a missing or
unparsed input.

Result
------

The run in ``make signoff`` of ``make_signoff_closure.rst`` read the routed
databases of the designed top clock, with that run's power tables::

    psb_port VDD: worst 1.52 mV (0.22%) at clkbuf_leaf_6__07903_ (21.55, 123.39)
    psb_port VSS: worst 1.29 mV (0.18%) at clkbuf_leaf_6__07903_ (21.55, 123.12)
    dolphin_psb VDD: worst 4.94 mV (0.71%) at rebuffer66270 (203.18, 262.17)
    dolphin_psb VDD: worst at psb_port pins 2.54 mV (0.36%) at u_port2
    dolphin_psb VSS: worst 4.85 mV (0.69%) at u_allocator.depth_q\[208\]$_DFF_P_ (154.57, 369.36)
    dolphin_psb VSS: worst at psb_port pins 3.20 mV (0.46%) at u_port7
    sum VDD: 2.54 + 1.52 = 4.06 mV (0.58%), at most 3%
    sum VSS: 3.20 + 1.29 = 4.49 mV (0.64%), at most 3%
    ir-peak: pass

==========================================  ===========  ===========
At 1.25 times peak power                    VDD          VSS
==========================================  ===========  ===========
Partition, worst                            0.22%        0.18%
Top, worst                                  0.71%        0.69%
Top, worst at a partition's pins            0.36%        0.46%
Sum (partition and its pins)                0.58%        0.64%
Limit                                       3%           3%
==========================================  ===========  ===========

The pictures ``psb_port_ir_peak.png`` and ``dolphin_psb_ir_peak.png`` are the
maps that this run drew (``scripts/ir_peak.py``). An earlier run on the
layouts of ``make_signoff_clean.rst`` (stock top clock) read sums of 0.58% and
0.70%, with the top's worst VSS point on a hold buffer at its south edge; the
remarks below on the power figures come from that run.

At the workload's own power the partition draws 22.23 mW (cells 9.63 mW,
SRAMs 12.60 mW) and the top 242.29 mW (its own cells 64.47 mW). The top's worst
VSS point is a hold buffer on the south edge of the east column, where the
nearest bumps are VDD. ``psb_port_ir_peak.png`` and ``dolphin_psb_ir_peak.png``
beside this file are the drop maps (VDD left, VSS right) written by
``scripts/ir_peak.py``, from blue at no drop to red at the level's worst (1.52
mV for the partition, 9.46 mV for the top). A macro or partition is drawn in
the colour of its worst pin.

The partition's solve took 2.1 s and 0.25 GB, and the top's 9.7 s and 1.36 GB,
on two threads, from reading the database to the last voltage file. The judge
adds a few seconds.

Checks of the check
-------------------

With ``IR_SCALE=6`` the same run failed as it should (exit 1)::

    sum VSS: 17.27 + 6.18 = 23.45 mV (3.35%), at most 3%
    ir-peak: FAIL, dolphin_psb VDD alone over 3%, VSS 3.35% over 3%, dolphin_psb VSS alone over 3%

A missing power table, an extra or a missing power row, a partition fed on the
wrong layer and a feed point off the grid each stopped the run with an error.

The top's VDD network, written by the solver as a SPICE deck (2.09 million
resistors), was solved again with ngspice (KLU, 45 s, 4.6 GB). Its worst cell
pin (5.953 mV) and the worst node of each partition's pins agree with the
solver's voltage file to the microvolt, which also shows that the file gives a
partition's worst pin node.

Against the sign-off's figures
------------------------------

The sign-off adds each SRAM figure to the SRAM's Liberty power (2.3 mW an
SRAM), which doubles the partition's power (45.35 mW). With that power at 1.25
times, this check gives 0.31% and 0.33% for the partition, 0.65% and 0.94% at
the top's partition pins, and sums of 0.96% (VDD) and 1.27% (VSS).

At the same power, the sign-off's own solve is two to three times more
pessimistic at the partition pins (10.48 mV on VDD and 10.56 mV on VSS at 1.0
times, within a few microvolts for every partition), and about 1.6 times at the
tracker SRAM. The sign-off's solver draws a macro's current from a few points
(the partition's IR drop record found it drawing the tracker SRAM's current
from the middle of each stripe), while this one spreads it over every node of
the pin shapes, which is closer to a partition fed through about 400 via
arrays. The sign-off's worst figures scaled by 1.25 still sum to 2.38%, inside
the limit.

Not checked
-----------

The activity behind the power spans the whole workload run (4,482 ns),
including about 1.9 us before the sustained phase starts (1,918 ns to
4,418 ns), so the cell power is an average over that run and the sustained
phase alone draws more. The SRAM figures, which are estimates, are fixed. If
the cells drew 1.5 times as much in that phase, the larger sum would stay
below 1.1%. Current density is not judged, and the SS corner's 0.63 V supply is
not used, since the power is the typical corner's.
