dolphin_psb: whole sign-off, SIGNOFF PASS
=========================================

``signoff run signoff/dolphin_psb.toml --record -j 4`` on the top laid out
again against the partition whose tracker SRAM straps are 0.12 um wide
(``psb_port_tracker_grid.rst``), frozen RTL. The partition's own whole run
on the same layout said SIGNOFF PASS. The top's placement, tree and routing
were redone from global placement on, since the partition's timing views
changed. Lines of the log (cut at 160 characters)::

    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 38 s
    PASS  structure    6 of 6 items passed, 45 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 81 s
    PASS  placement    4 of 4 items passed, 83 s
    PASS  crossings    4 of 4 items passed, 125 s
    PASS  rtl          6 of 6 items passed, 352 s
    PASS  equiv        6 of 6 items passed, 355 s
    PASS  grid         7 of 7 items passed, 488 s
    PASS  electrical   13 of 13 items passed, 700 s
    PASS  parasitics   3 of 3 items passed, 700 s
    PASS  slack        45 of 45 items passed, 706 s
    PASS  corners      11 of 11 items passed, 707 s
    PASS  coverage     3 of 3 items passed, 715 s
    PASS  lvs          7 of 7 items passed, 843 s
    PASS  macros       7 of 7 items passed, 907 s
    PASS  bench        16 of 16 items passed, 939 s
    PASS  power        4 of 4 items passed, 947 s
    PASS  ir           2 of 2 items passed, 1685 s
    PASS  exceptions   3 of 3 items passed, 2558 s
    PASS  clocks       16 of 16 items passed, 2558 s
    PASS  constrained  19 of 19 items passed, 2560 s
    PASS  sdc          21 of 21 items passed, 2569 s
    PASS  gatesim      24 of 24 items passed, 2726 s
    PASS  routing      6 of 6 items passed, 3962 s
    PASS  mutants      2 of 2 items passed, 5560 s
    PASS  drc          3 of 3 items passed, 7611 s
            note: the deck ran on 548 of the die's 2736 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dolphin_psb: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

drc: the deck ran on 548 of the die's 2736 windows; no marker outside the stock classes, M4.W.3 included. The
partition's drc also passed with four further draws of windows (--seed 1 to
4, 47 windows each, drc alone). IR drop: 1.50% VDD, 1.51% VSS against 1.9%,
fed at the bumps. Setup +26.3 ps at SS and hold +10.8 ps at FF (the earlier
top run had +66.8 / +12.1 ps); the layout changed from global placement on,
and the cause of the lower setup margin was not traced in this run.

The run wrote the top's rows of ``signoff.csv`` (--record), so its record
check had nothing to compare. The own checks on this layout passed at both
levels: scan flush (8 and 72 chains), four-state reset (14 and 38 outputs),
flat timing (functional setup +36.2 ps, hold +33.3 ps SS and +12.1 ps FF;
shift setup +514.7 ps, hold +12.1 ps FF) and targets (channels 8.16 um,
SLVT 3.7% at the top and 0.5% in the partition, 385,485 placed cells and 80
SRAMs). A copy of the repository at this commit, built from an empty build
folder with ``make signoff-build``, gave the same flow figures (top setup
+45.6 ps, hold +13.0 ps, 424,920 cells at its final stage); its sign-off part
of ``make signoff`` was not run.
