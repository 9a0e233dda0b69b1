Runs
====

One row a run that decided something, newest last in each level. Setup is the
worst slack at SS, hold at FF, both from the flow's own timer unless the stage
says sign-off. Overflow is global-route overflow; DRC is the router's markers.
Area is the standard-cell area without fill. A record of each run is beside
this file. ``signoff.csv`` holds the main figures of each level's last whole
sign-off; it is written by ``signoff run ... --record`` and compared by the
sign-off's ``record`` check.

Pictures: ``psb_port_final.png`` and ``dolphin_psb_final.png`` show the
routed 1.3 layouts that its release run read (``release_1_3.rst``), and
``*_spares.png`` their spare groups. They
are made by ``flow/picture.tcl`` (partition) and ``flow/dolphin_psb/image.tcl``
(top) as
``build/LEVEL/reports/final.png`` by ``make route-LEVEL``, then cut down with
``convert -resize 500x -colors 256`` (ImageMagick). Supply nets are not drawn, nor, in the partition's, signal
nets.
``*_place.png`` and ``dolphin_psb_route.png`` are from earlier layouts.
``*_ir_peak.png`` are the drop maps of ``ir_peak_1p25.rst``, written by
``scripts/ir_peak.py`` (``make ir-peak``). ``*_spares.png`` show where the
spare cells of ``spare_cells.rst`` sit, drawn by ``flow/spares_image.tcl``.

psb_port
--------

==========================  ==============  ========  ======  ======  ========  =====  ========  ============================
Run                         Stage           WNS (ps)  TNS     Hold    Overflow  DRC    Area um2  Record
==========================  ==============  ========  ======  ======  ========  =====  ========  ============================
48 tracker entries          placed          +68.1     0       -9.6    --        --     12,331    (first placement)
32 entries, outline fixed   placed          +67.7     0       -9.8    --        --     5,573     ``psb_port_clock_tree.rst``
first tree                  clock tree      +37.3     0       +10.0   --        --     --        ``psb_port_clock_tree.rst``
hold on extracted wires     routed          +68.8     0       +12.2   0         0      --        ``psb_port_hold_repair.rst``
bank gap                    routed          --        --      --      0         4 → 0  --        ``psb_port_sram_spacing.rst``
port buffers kept           sign-off        +88.3     0       +11.6   0         0      --        ``psb_port_port_buffers.rst``,
                                                                                                 ``psb_port_signoff_physical.rst``
whole sign-off              sign-off        +88.3     0       +11.6   0         0      5,573     ``psb_port_signoff_full.rst``
grid without corridor       sign-off        +105.0    0       +10.8   0         0      --        ``psb_port_ir_drop.rst``
whole sign-off, PASS        sign-off        +105.0    0       +10.8   0         0      5,579     ``psb_port_signoff_pass.rst``
tracker grid 0.12 straps    sign-off        +98.5     0       +10.7   0         0      5,579     ``psb_port_tracker_grid.rst``
make signoff, clean clone   sign-off        +98.5     0       +10.7   0         0      5,579     ``make_signoff_clean.rst``
make signoff, new clock     sign-off        +98.0     0       +10.7   0         0      5,579     ``make_signoff_closure.rst``
release 1.0, --release      sign-off        +98.0     0       +10.7   0         0      5,579     ``release_1_0.rst``
1.0, sustained window       sign-off [6]_   --        --      --      --        --     --        ``power_sustained_window.rst``
designed tree, attempt 3    routed          +57.4     0       +14.0   --        --     11,751    ``psb_port_clock_design.rst``
delay cells in hold repair  routed          +67.8     0       +12.3   --        --     11,574    ``hold_recovery.rst``
chains by leaf              sign-off [7]_   +102.7    0       +14.3   --        --     11,405    ``hold_recovery.rst``
margin 3 ps                 sign-off [7]_   +95.2     0       +9.7    --        --     11,388    ``hold_recovery.rst``
margin 9 ps, --record       sign-off        +87.0     0       +14.3   0         0      5,210     ``hold_recovery.rst``
release 1.1, --release      sign-off        +87.0     0       +14.3   0         0      5,210     ``release_1_1.rst``
designed tree 3, rebuilt    routed          +74.6     0       +13.2   5         0      11,668    ``psb_port_clock_design.rst``
ECO, first round            routed          -124.0    --      +14.6   --        0      --        ``release_1_2.rst``
ECO, setup repair           routed          +69.6     0       +14.6   --        0      --        ``release_1_2.rst``
ECO, opens and a shift      sign-off [13]_  +87.7     0       +14.3   --        --     5,279     ``release_1_2.rst``
ECO off the channels        routed          +70.0     0       +12.7   --        0      --        ``release_1_2.rst``
ECO, --record               sign-off        +87.4     0       +12.5   --        0      5,279     ``release_1_2.rst``
REVISION 2 in metal         sign-off [14]_  +87.4     0       +12.5   --        --     --        ``release_1_2.rst``
release 1.2, 416400a, PASS  sign-off        +87.4     0       +12.5   --        0      5,279     ``release_1_2.rst``
1.3 from the RTL            routed          +56.3     0       +13.3   --        --     --        ``release_1_3.rst``
1.3, --record               sign-off        +79.5     0       +13.1   --        0      5,299     ``release_1_3.rst``
1.3 release run             sign-off        +79.5     0       +13.1   --        0      5,299     ``release_1_3.rst``
==========================  ==============  ========  ======  ======  ========  =====  ========  ============================

dolphin_psb
-----------

==========================  ==============  ========  ======  ======  ========  =====  ========  ============================
Run                         Stage           WNS (ps)  TNS     Hold    Overflow  DRC    Area um2  Record
==========================  ==============  ========  ======  ======  ========  =====  ========  ============================
views of placed partition   placed          -41.0     -81.8   +9.5    --        --     7,162     (first placement)
crosstalk cures on          global route    -408      --      --      yes       --     --        ``dolphin_psb_global_route.rst``
crosstalk cures off         global route    +44.8     0       +10.1   0         --     --        ``dolphin_psb_global_route.rst``
pins clear of straps, ECO   routed          +72.9     0       +12.2   0         0      --        ``dolphin_psb_route.rst``
flat with all copies        flat timing     +95.9     0       +8.0    --        --     --        ``dolphin_psb_flat_timing.rst``
flat on final netlist       flat timing     +67.3     0       +12.1   --        --     --        ``dolphin_psb_flat_timing.rst``
whole sign-off, frozen RTL  sign-off        +66.8     0       +12.1   0         120    11,690    ``dolphin_psb_signoff_final.rst``
partition straps 0.12 um    sign-off        +26.3     0       +10.8   0         0      10,947    ``dolphin_psb_signoff_pass.rst``
make signoff, clean clone   sign-off        +26.3     0       +10.8   0         0      10,947    ``make_signoff_clean.rst``
designed clock tree         global route    +20.0     0       +10.1   486 [2]_  --     --        ``dolphin_psb_clock_tree.rst``
designed clock tree         routed          +2.9      0       +12.0   --        0      --        ``dolphin_psb_clock_tree.rst``
attempt 5 of the clock      sign-off [3]_   +18.5     0       +12.0   --        --     --        ``dolphin_psb_clock_tree.rst``
make signoff, new clock     sign-off        +8.2      0       +11.9   --        0      9,631     ``make_signoff_closure.rst``
setup ECO                   routed          +73.5     0       +12.1   --        0      --        ``dolphin_psb_setup_eco.rst``
setup ECO                   sign-off [4]_   +72.9     0       +11.9   --        --     --        ``dolphin_psb_setup_eco.rst``
release 1.0, --release      sign-off        +72.9     0       +11.9   --        0      9,629     ``release_1_0.rst``
two more drc draws          sign-off [5]_   --        --      --      --        0      --        ``dolphin_psb_drc_draws.rst``
margin 10, boundary 5 ps    sign-off [7]_   +73.5     0       +13.5   --        --     --        ``hold_recovery.rst``
margin 3, pins 8 + 5 ps     sign-off [7]_   +59.7     0       +11.2   --        --     --        ``hold_recovery.rst``
ECO setup aim 95 ps         sign-off [7]_   +78.3     0       +11.2   --        --     --        ``hold_recovery.rst``
1.1 layout, --record        sign-off [8]_   +73.4     0       +10.8   --        --     9,330     ``hold_recovery.rst``
release 1.1, FAIL [10]_     sign-off        +73.4     0       +10.8   --        0      9,330     ``release_1_1.rst``
slew margin 10% on the top  sign-off [11]_  +73.4     0       +10.8   --        --     --        ``release_1_1.rst``
release 1.1, 8dae4d2 [12]_  sign-off        +73.4     0       +10.8   --        0      9,330     ``release_1_1.rst``
release 1.1, 2e9188a, PASS  sign-off        +73.4     0       +10.8   --        0      9,330     ``release_1_1.rst``
drc draws, seeds 1 to 3     sign-off [9]_   --        --      --      --        0      --        ``release_1_1.rst``
release 1.2 spare cells     routed          +56.1     0       +11.6   --        0      --        ``spare_cells.rst``
ECO, hold padding           routed          -2.4      --      +7.1    --        --     --        ``release_1_2.rst``
ECO, HB1 on one miss        sign-off [15]_  +56.8     0       +10.8   --        --     9,441     ``release_1_2.rst``
ECO, BUFx2 there            sign-off [16]_  +68.9     0       +10.8   --        --     --        ``release_1_2.rst``
release 1.2, 416400a, PASS  sign-off        +68.9     0       +10.8   --        0      9,441     ``release_1_2.rst``
1.3, first build            routed          +81.6     0       +11.6   --        --     --        ``release_1_3.rst``
1.3, pin buffers            ECO [17]_       +59.6     0       -1.3    --        --     --        ``release_1_3.rst``
1.3, shift mode gap         routed          +56.7     0       +10.8   --        --     --        ``release_1_3.rst``
1.3, feed at 80 um          routed          +49.6     0       +10.9   --        --     --        ``release_1_3.rst``
1.3, slack and clocks       sign-off [18]_  +57.1     0       +10.8   --        --     --        ``release_1_3.rst``
1.3, --record               sign-off [19]_  +57.1     0       +10.8   --        --     10,153    ``release_1_3.rst``
1.3 release run             sign-off        +57.1     0       +10.8   --        0      10,153    ``release_1_3.rst``
==========================  ==============  ========  ======  ======  ========  =====  ========  ============================

.. [2] gcells over capacity after the global-route repairs (1,416 on the stock
   tree); detailed routing closed with no marker.
.. [3] ``--only slack,electrical,clocks``.
.. [4] ``--only timing``.
.. [5] ``--only drc --seed 2`` and ``--seed 3``.
.. [6] ``--only power,ir`` on the 1.0 layouts.
.. [7] ``--only slack``.
.. [8] ``--only placement,routing,power,slack,constrained,exceptions --record``.
.. [9] ``--only drc --seed 1``, ``2`` and ``3``, each with its own ``--out``.
.. [10] electrical: two pins over the slew limit at SS; every other check passed.
.. [11] ``--only electrical,slack``.
.. [12] faults: the disk filled, and the project could not be copied; every
   other check passed.
.. [13] ``--only`` every check but coverage, mutants, gatesim, drc, lvs,
   levels, faults and record; failed frozen (one start cell moved, the spare
   flops not listed), parasitics (22 open nets) and power and ir (unescaped
   names).
.. [14] ``--only frozen,equiv,slack``.
.. [15] ``--only`` the checks of the top's record rows, ``--record``.
.. [16] ``--only slack,frozen --record``.
.. [17] the setup ECO stage stopped on its own check: hold at FF in the shift
   mode; the functional mode read +3.7 ps.
.. [18] ``--only slack,clocks,electrical``.
.. [19] ``--only design,bench,size,placement,routing,slack,constrained,exceptions,power,ir --record``.
