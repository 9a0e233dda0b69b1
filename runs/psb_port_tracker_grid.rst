psb_port: tracker SRAM grid with the core's strap width
=======================================================

Cause
-----

The top's whole sign-off (``dolphin_psb_signoff_final.rst``) failed drc on
M4.W.3, "M4 vertical width may not be an even integer multiple of its minimum
width", with 120 markers over the tracker SRAM of ``u_port2``. The M4 shapes
there were the landings of the via array ``via4_5_216_96_2_1_250_58``, which
the power grid generated where its 0.216 um M5 straps cross the SRAM's M4
supply stripes (0.096 um tall, from the SRAM's LEF). That via rule fills the
whole crossing, so each landing was 0.216 by 0.096 um, four times the M4
width. The other SRAMs' stripes are crossed by the core's 0.12 um straps,
and their joints are the kit's two-cut ``VIA45_1_2_58_58``, whose M4 landing
is 0.104 by 0.024 um.

Fix
---

``flow/psb_port/pdn.tcl``: the tracker grid's M5 straps are 0.12 um wide,
as the core's are, at the same 0.9 um pitch. A run of the power-grid stage
alone then gave only ``VIA45_1_2_58_58`` between M4 and M5, and the
partition's final DEF has no generated M4-M5 via left. The partition was laid
out again from the power grid on (``make route-psb_port gds-psb_port
views-psb_port``, 8 threads). Its final GDS, read with KLayout, has 65,190
merged M4 polygons, all 0.024 um tall; none is an even multiple of the M4
width. That probe is a scratch reading of the GDS, not a deck, and is not
kept in the repository.

Whole sign-off
--------------

``signoff run signoff/psb_port.toml --record -j 8`` on the new layout, frozen
RTL, 16 minutes::

    PASS  slack        36 of 36 items passed, 108 s
    PASS  lvs          7 of 7 items passed, 120 s
    PASS  coverage     3 of 3 items passed, 577 s
    PASS  power        4 of 4 items passed, 736 s
    PASS  drc          3 of 3 items passed, 812 s
            note: the deck ran on 47 of the die's 234 windows; --seed draws others
            note: 29525 markers lie in 11 rules that stock blocks break too, and are not judged
    PASS  gatesim      24 of 24 items passed, 832 s
    PASS  ir           2 of 2 items passed, 857 s
            drop/VDD: 0.39471 % (at most 0.5), 2.76 mV at u_tracker.u_sram.u_ram
            drop/VSS: 0.36914 % (at most 0.5), 2.58 mV at u_tracker.u_sram.u_ram
    PASS  mutants      2 of 2 items passed, 977 s
            all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent, 1 set aside)
            control: 95 % (at least 70), 19 of 20 caught
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS psb_port: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

=====================  ============================  ===========================
Figure                 Earlier pass (0.216 straps)   This run (0.12 straps)
=====================  ============================  ===========================
setup at SS            +105.0 ps                     +98.5 ps
hold at FF             +10.8 ps                      +10.7 ps
IR drop VDD / VSS      0.26% / 0.20%                 0.39% / 0.37%
mutants all / control  28 of 30 / 19 of 20           28 of 30 / 19 of 20
coverage               99.4% / 99.3%                 99.4% / 99.3%
power                  45.4 mW                       45.4 mW
cell area              5,579 um2                     5,579 um2
=====================  ============================  ===========================

The narrower straps cost drop at the tracker SRAM, which is still the worst
spot: 2.76 mV against 1.79 mV, within the 0.5% bar. The run wrote the
partition's rows of ``signoff.csv`` (``--record``), so its record check had
nothing to compare.

What the run left out, as its notes say: the SRAMs are typical-only models,
so paths through them, their power and the drop are estimates; drc ran on 47
of 234 windows, a sample that did not include the tracker SRAM in the earlier
pass either, so the top's wider sample is where M4.W.3 is judged again; the
kit has no antenna rules; activity comes from a run without cell delays.
