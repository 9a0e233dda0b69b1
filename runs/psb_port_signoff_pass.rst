psb_port: whole sign-off on the final layout
============================================

The partition's whole ``signoff run signoff/psb_port.toml -j 12`` ran on the
final layout (power grid without the corridor), the frozen RTL and the final
bench, and said PASS in 13 minutes::

    PASS  slack        36 of 36 items passed, 139 s
    PASS  gatesim      24 of 24 items passed, 645 s
    PASS  drc          3 of 3 items passed, 627 s
            note: the deck ran on 47 of the die's 234 windows; --seed draws others
            note: 29161 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 770 s
            all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
            control: 95 % (at least 70), 19 of 20 caught
    PASS  ir           2 of 2 items passed, 773 s
            drop/VDD: 0.25614 % (at most 0.5), 1.79 mV at u_tracker.u_sram.u_ram
            drop/VSS: 0.19743 % (at most 0.5), 1.38 mV at u_tracker.u_sram.u_ram
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS psb_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The run before it, with ``--record``, wrote ``signoff.csv`` and passed every
other check, but failed ``record`` on the pending row that still named the
missing figures. The row was removed and the run repeated without
``--record``, so that it compared its figures with the committed ones.

=====================  ============================  ===========================
Figure                 First whole run               This run
=====================  ============================  ===========================
setup at SS            +88.3 ps                      +105.0 ps
hold at FF             +11.6 ps                      +10.8 ps
IR drop VDD / VSS      5.70% / 4.85%                 0.26% / 0.20%
mutants all / control  22 of 30 / --                 28 of 30 / 19 of 20
coverage               --                            99.4% lines, 99.3% branches
power                  45.3 mW                       45.4 mW
=====================  ============================  ===========================

What the run left out, as its notes say: the SRAMs are typical-only models,
so paths through them, their power and the drop are estimates; DRC ran on a
sample of windows; the kit has no antenna rules; activity comes from a run
without cell delays, so glitch power is not counted.

The three surviving mutants are the SRAM write enable of the tracker's
memory held on, a bit of the ``UNMATCHED`` saturation constant, and the ring
node's response flag held low outside a valid response. None shows at the
ports within the bench's runs.
