dolphin_psb: whole sign-off on the final layout
===============================================

Two whole runs of ``signoff run signoff/dolphin_psb.toml --record`` followed
the partition's PASS, both on the final layouts of both levels.

First run (RTL at ``f20d535``, ``-j 3``)
----------------------------------------

The assertions now waited for the first reset, and gatesim on the synthesized
netlist passed from every start, all ones included. Slack passed in every mode
and corner (45 of 45), the ECO buffer on ``mbist_start`` having mended the
one shift-mode hold miss of the earlier run. Gatesim on the final netlist
failed from a random start::

    FAIL  gatesim      12 of 24 items passed, 4344 s
            fail final/test=workload: fails from seed1: %Error: psb_egress.sv:263: Assertion
            failed in psb_tb.dut.u_u_port5.u_egress

The top's reset synchronizer and the two flops of each reset pipeline start
at random values. With seed 1, partition 5 saw its reset low for one cycle
and then high for one, before the real reset came through. That one cycle
armed its assertions, which then judged the crossbar's outputs while the
top's own registers were still unreset. The netlist behaves as the RTL does;
the flag that arms the assertions was too easily set. It now waits for four
successive edges of reset, more than the power-up contents of the
synchronizer and pipeline can give (``1604d86``, the RTL freeze). Both
synthesized netlists stayed the same byte for byte, and all 48 runs of the
final-netlist gatesim (12 tests, three random starts and all ones) passed on
the rebuilt bench before the run was stopped during drc and mutants and
repeated.

Second run (RTL at ``1604d86``, ``-j 4``)
-----------------------------------------

The partition's whole run was repeated first on the frozen RTL and said
SIGNOFF PASS again, with the same figures.

Every check but drc passed, levels and the top's figures among them, in
110 minutes::

    PASS  slack        45 of 45 items passed, 859 s
            setup/func/SS: 0.066838 ns, link1_rx_class[1] to u_port1/link_rx_class[1]
    PASS  ir           2 of 2 items passed, 1719 s
            drop/VDD: 1.4996 % (at most 1.9), 10.5 mV at u_port2
            drop/VSS: 1.5106 % (at most 1.9), 10.6 mV at u_port1
    PASS  gatesim      24 of 24 items passed, 2702 s
    PASS  routing      6 of 6 items passed, 3252 s
    PASS  mutants      2 of 2 items passed, 4777 s
    FAIL  drc          3 of 4 items passed, 6563 s
            fail rule/M4.W.3: 120 of 'M4 vertical width may not be an even integer multiple of
            its minimum width' at (85.72, 250.51) in dolphin_psb, (85.93, 250.51) ... and 117 more;
            stock blocks have none
            note: the deck ran on 548 of the die's 2736 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF FAIL dolphin_psb (not signed off): 28 passed; failed: drc

The 120 markers are short M4 edges (96 nm) in ten rows 0.384 um apart,
between x = 85.4 and 99.4 um and y = 249.3 and 252.9 um. That area lies
inside ``u_port2``, over its tracker SRAM (about 77 to 91 um and 54 to 58 um
in the partition's own coordinates), where the partition's power grid has a
macro grid of its own, M5 straps 0.216 um wide joined to the SRAM's M4 pins.
The partition's GDS, read with KLayout over that area, holds 208 M4 shapes of
0.216 by 0.096 um, all in the via array ``VIA_via4_5_216_96_2_1_250_58`` that
pdngen made for that joint. No other via of the partition has such an M4
shape (the others are 0.024 um tall). The partition's whole run passed drc on
47 of its 234 windows, which did not include this spot, so every copy likely
carries the same shapes. The M4 landing is the whole overlap of a 0.216 um strap with
the SRAM's 0.096 um pin. In a scratch run of the power-grid stage alone, the
joint made with the kit's single-cut ``VIA45`` (``-fixed_vias``) got the same
0.216 by 0.096 um M4 shape, so that is not the fix. The next attempt is a
joint whose M4 landing is narrower than the pin, in ``flow/psb_port/pdn.tcl``,
after which both levels are laid out and signed off again.
The miss stands in ``signoff/pending``.

This run wrote the top's figures to ``signoff.csv``. The drc check reported
last, 109 minutes into the run.

=====================  ============================  ===========================
Figure                 Earlier top run (physical)    This run
=====================  ============================  ===========================
setup at SS            +66.8 ps                      +66.8 ps
hold at FF             +12.1 ps                      +12.1 ps
IR drop VDD / VSS      passed (1.9% share)           1.50% / 1.51%
gatesim                0 of 24                       24 of 24
mutants all / control  28 of 30 / 19 of 20 (alone)   28 of 30 / 19 of 20
coverage               99.5% / 99.4% (alone)         99.6% / 99.4%
power                  --                            430.6 mW
cells, both levels     --                            220,094 (``all_levels_cells``)
drc                    not reported                  120 markers of M4.W.3
=====================  ============================  ===========================

What the run left out, as its notes say: timing reads the partition through
its Liberty views, not flat (the flat check in ``dolphin_psb_flat_timing.rst``
covers that); crossings inside the partition are judged in its own run; the
SRAMs are typical-only models, so their paths, power and drop are estimates;
drc ran on a fifth of the windows.
