make signoff on a clean checkout: the designed top clock
=========================================================

``make signoff SIGNOFF_ARGS=--record`` ran on a fresh clone of commit c7277ac
with an empty build folder, eight threads for the layouts, eight cores for the
partition's sign-off and four for the top's. It rebuilt both levels from the
frozen RTL to GDS, ran the sign-off command on each with ``--record``, the own
checks at both levels, the IR drop at 1.25 times peak power and the memory
BIST on the final netlists. It took 9,877 s (165 minutes), of which the top's
sign-off took 6,800 s, most of it in drc. Its last lines::

    SIGNOFF PASS psb_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dolphin_psb: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    signoff: both levels and the own checks passed

``lock`` was not applicable because the clone stood outside the project's
tree; ``signoff lock`` in the working checkout says LOCK PASS. ``record`` wrote
the figures to ``runs/signoff.csv``, which is committed from that run. The
top's routed DEF is byte for byte the one of attempt 6 in
``dolphin_psb_clock_tree.rst``, and the partition's that of the working build.

=====================================  ================  ================
Sign-off figure                        psb_port          dolphin_psb
=====================================  ================  ================
setup, worst, SS                       +98.0 ps          +8.2 ps
hold, worst, FF                        +10.7 ps          +11.9 ps
static IR drop VDD / VSS               0.39% / 0.37%     1.50% / 1.51%
power at the workload                  45.35 mW          423.73 mW in all
placed cells                           36,229            82,265
mutants, all / control                 93% / 95%         97% / 95%
lines / branches covered               99.4% / 99.3%     99.6% / 99.4%
gatesim runs                           24 of 24          24 of 24
drc windows sampled                    47 of 234         548 of 2,736
die area (goal)                        22,262 um2        268,269 um2
                                       (22,300)          (271,000)
=====================================  ================  ================

The top's worst setup path is ``link0_rx_class[1]`` into ``u_port0``; the
aim of +60 ps is not met (``dolphin_psb_clock_tree.rst`` gives the cause).

Own checks, from the run's log::

    scan shift psb_port: pass (8 chains, 6 patterns)
    scan shift dolphin_psb: pass (72 chains, 6 patterns)
    flat func  setup ss  WNS      9.5 ps  TNS        0.0 ps  pass
    flat func  hold  ff  WNS     12.1 ps  TNS        0.0 ps  pass
    flat shift setup ss  WNS    514.7 ps  TNS        0.0 ps  pass
    clock tree slew ss func        53.2 ps, 81134 pins, worst u_port1/clkbuf_0_clk/A at most 60 ps (0 over)           pass
    clock tree slew ff func        44.5 ps, 81134 pins, worst u_port1/clkbuf_0_clk/A at most 60 ps (0 over)           pass
    sum VDD: 2.54 + 1.52 = 4.06 mV (0.58%), at most 3%
    sum VSS: 3.20 + 1.29 = 4.49 mV (0.64%), at most 3%
    fault: BIST registers of ports 0 to 7: 2 2 2 2 2 6 2 2

The reset check found no unknown control output at either level (14 and 38
outputs). The targets check read, flat through the partitions, ``clk`` skew of
173.8 ps at SS and 113.5 ps at FF (insertion 697.4 to 871.2 ps at SS) and
``ring_clk`` skew of 425.3 ps at SS; no limit applies to these, and the aim of
100 ps on ``clk`` is not met. The partition alone reads 95.5 ps.

The picture ``dolphin_psb_final.png`` is this run's routed top
(``build/dolphin_psb/reports/final.png``, cut down as ``README.rst`` says).
The partition's layout is unchanged, so ``psb_port_final.png`` stands.

Not run here: the release run (``--release``), further drc draws with
``--seed``, and ``make handoff``, which was run on the identical working
build.
