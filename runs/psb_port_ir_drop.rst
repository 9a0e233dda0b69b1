psb_port: static IR drop of the partition grid
==============================================

The whole sign-off run of the routed partition failed only the IR drop among
its layout checks, with the partition's limit at 0.5% (3.5 mV at 0.7 V)::

    FAIL  ir           0 of 2 items passed, 941 s
            fail drop/VDD: 5.6991 % (at most 0.5), 39.9 mV at _24853_ (23.355, 123.39)
            fail drop/VSS: 4.8531 % (at most 0.5), 34 mV at u_passthrough.out_data[222]$_DFF_P_ (22.815, 123.12)

A map of the drop in 10 x 15 um bins showed two causes. The west rows
(x = 1 to 30 um) dropped 10 to 40 mV. The grid kept M5 straps out of the
pass-through corridor there, so those rows ended at bank 0's halo with one
strap at the core's west edge, and each rail carried its cells' current over
up to 28 um of M2. With straps every 5.4 um the bus still has most of the M5
tracks between them, so the corridor bought little. We removed it.

The second spot, 7.7 mV, was the tracker SRAM itself (``fakeram7_64x28``,
2.8 mW in the power report, 0.5 mW of it from the macro figure). Its supply
is eight M4 stripes a net, each 14.4 um long, and the sign-off solver draws
the SRAM's current from the middle of every stripe. Only two core M5 straps
of each net crossed them, the nearer 2 um from the middle, and only one M6 strap
of each net crosses the 6 um tall SRAM, so the current crowded into a few vias and
short lengths of thin M4 and M5. Rows beside the SRAMs and under the top end of
bank 1 also reached 2 to 2.9 mV, since they were up to 4.5 um of rail from the
next strap.

We tried each change at the signed-off placement, rebuilding only the grid and
solving with OpenROAD's ``analyze_power_grid`` on the instance power of the
sign-off run (the same 45.3 mW, fed at the same 33 M6 pins). That reproduced
the failing figure exactly (5.70%).

==============================================  ============  ============
Grid (VDD, sign-off placement and power)        Worst         Tracker SRAM
==============================================  ============  ============
As built (corridor, M5 at 5.4 um)               39.9 mV       7.7 mV
No corridor                                     7.7 mV        7.7 mV
No corridor, M5 at 2.7 um                       4.2 mV        4.2 mV
Same, tracker M5 0.12 um at 0.9 um              2.8 mV        2.8 mV
Same, tracker M5 0.216 um at 0.9 um             1.8 mV        1.8 mV
==============================================  ============  ============

``flow/psb_port/pdn.tcl`` now has no corridor, core M5 straps at 2.7 um, and
a macro grid of its own for the tracker SRAM with 0.216 um M5 straps at 0.9 um
that connect its M4 stripes to the M6 strap above. The M6 straps, which are the
partition's supply pins, are unchanged, and so is the abstract. Written with
the same writer from the old and the new routed partition, the two LEF files
are identical.

================================  ===========  ===============
Routed partition                  Before       After
================================  ===========  ===============
IR drop VDD (sign-off)            5.70%        0.26% (1.79 mV)
IR drop VSS (sign-off)            4.85%        0.20% (1.38 mV)
Worst point                       west rows    tracker SRAM
Power (sign-off)                  45.29 mW     45.40 mW
Global-route overflow             0            0
Router markers                    0            0
M5 signal wire                    84,180 um    83,796 um
Setup WNS at SS, routed           68.8 ps      71.2 ps
Hold WNS at FF, routed            12.2 ps      12.1 ps
Sign-off setup slack              88.3 ps      105.0 ps
Sign-off hold slack               11.6 ps      10.8 ps
Cells without fill, routed        36,067       36,244
================================  ===========  ===============

The stages from the grid to global routing took 47 s, and detailed routing,
fill, GDS and views 59 s more. The sign-off items power, ir, routing, slack,
electrical and grid took 10 minutes::

    PASS  routing      6 of 6 items passed, 311 s
    PASS  power        4 of 4 items passed, 534 s
    figures: wire_length_um=3.6057e+05 power_mw=45.399 period_ns=1.25 setup_slack_ns=0.10497 hold_slack_ns=0.01077

Both drop items passed there. The ir group still failed, because the pending
list holds a row for this drop. Outside the SRAMs the worst cell now reads
1.0 mV (a clock buffer in the west rows), and the tracker SRAM stays the worst
point of both nets. DRC, LVS, clocks and the other sign-off items were not run
on this layout. The drop rests on the SRAM power figures, which are estimates.
