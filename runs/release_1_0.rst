Release 1.0: make signoff with the release bars
===============================================

``make signoff SIGNOFF_ARGS=--release`` ran on a fresh clone of commit
9598816, placed beside the project so that the lock check could read the
locked limits, with an empty HOME and an empty build folder. It rebuilt both
levels from the frozen RTL to GDS, ran ``signoff run signoff/NAME.toml
--release`` on the partition (eight cores) and then on the top (four cores),
then the own checks at both levels, the IR drop at 1.25 times peak power and
the memory BIST on the final netlists. At a release the sign-off also plants
the seven own-check faults (``own_check_faults.rst``) and compares its
figures with ``signoff.csv``. The whole run took 9,988 s (166 minutes); the
top's drc ended 7,047 s into that level's run. Its last lines::

    SIGNOFF PASS psb_port: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS dolphin_psb: 31 passed; not applicable: frozen, antenna, rebuilt
    signoff: both levels and the own checks passed

The sign-off refuses ``--record`` together with ``--release``, so the record
was renewed beforehand. After the setup ECO, the top's setup slack was the
only figure more than 2% away from ``signoff.csv``, and ``signoff run
signoff/dolphin_psb.toml --only slack --record`` on the same layout wrote it
(+72.9 ps). The release run's ``record`` check then compared all 20 figures
of each level and passed. The routed DEFs of the release run are byte for byte
those of the working build, on which ``make cells``, ``make handoff`` and the
two extra drc draws ran.

=====================================  ================  ================
Sign-off figure                        psb_port          dolphin_psb
=====================================  ================  ================
setup, worst, SS                       +98.0 ps          +72.9 ps
hold, worst, FF                        +10.7 ps          +11.9 ps
static IR drop VDD / VSS               0.39% / 0.37%     1.50% / 1.51%
power at the workload                  45.35 mW          423.73 mW in all
placed standard cells (make cells)     36,229            82,236
mutants, all / control                 93% / 95%         97% / 95%
lines / branches covered               99.4% / 99.3%     99.6% / 99.4%
gatesim runs                           24 of 24          24 of 24
drc windows sampled                    47 of 234         548 of 2,736
own-check faults caught                5 of 5            2 of 2
figures within the record              20 of 20          20 of 20
lock                                   2 of 2            2 of 2
die area (goal)                        22,262 um2        268,269 um2
                                       (22,300)          (271,000)
=====================================  ================  ================

The faults, as the sign-off printed them::

    faults floorplan_pin_moved | the command exited with 2 and printed 'link_rx_valid on M4, not the west edge'
    faults reset_output_floating | the command exited with 2 and printed 'unknown: link_tx_active'
    faults scan_chain_cut | the command exited with 2 and printed 'scan shift psb_port: FAIL'
    faults flat_slow_parasitics | the command exited with 2 and printed 'flat timing psb_port func: FAIL'
    faults targets_clock_slew | the command exited with 2 and printed 'targets psb_port func: FAIL'
    faults mbist_sram_bit_lost | the command exited with 2 and printed 'mbist_fail 1 after the test, expected 0'
    faults ir_power_scaled | the command exited with 2 and printed '% over 3%'

Own checks, from the run's log::

    scan shift psb_port: pass (8 chains, 6 patterns)
    scan shift dolphin_psb: pass (72 chains, 6 patterns)
    reset psb_port: 14 control outputs over 200 clk cycles from the release, 0 unknown samples
    reset dolphin_psb: 38 control outputs over 200 clk cycles from the release, 0 unknown samples
    flat func  setup ss  WNS     75.3 ps  TNS        0.0 ps  pass
    flat func  hold  ff  WNS     12.1 ps  TNS        0.0 ps  pass
    flat shift setup ss  WNS    514.7 ps  TNS        0.0 ps  pass
    clock tree slew ss func        53.2 ps, 81134 pins, worst u_port1/clkbuf_0_clk/A at most 60 ps (0 over)
    sum VDD: 2.54 + 1.52 = 4.06 mV (0.58%), at most 3%
    sum VSS: 3.20 + 1.29 = 4.49 mV (0.64%), at most 3%
    fault: BIST registers of ports 0 to 7: 2 2 2 2 2 6 2 2

The flat lines are the top's, through all eight partitions. The targets check
read flat ``clk`` skew of 173.8 ps at SS and 113.5 ps at FF (insertion 697.4
to 871.2 ps at SS) and ``ring_clk`` skew of 425.3 ps at SS, as before the ECO,
which touched no clock. The partition alone reads 95.5 ps.

Mutants that survive: at the partition the tracker SRAM's write enable held
on, the ``UNMATCHED`` saturation constant and the ring response flag outside
valid; at the top a store SRAM's write enable held on and ``alloc_open``
without its reset. The specification's verification section argues each.

The picture ``dolphin_psb_final.png`` is the top of this layout
(``build/dolphin_psb/reports/final.png`` of the working build, whose DEF is
the same). The partition's layout is unchanged, so ``psb_port_final.png``
stands.

Not run here: ``make handoff``, which ran on the working build (identical
DEFs) after the LEF change, and the extra drc draws, which are in
``dolphin_psb_drc_draws.rst``.
