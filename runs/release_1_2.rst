Release 1.2: a late change by ECO, and spare cells
==================================================

Release 1.2 takes one real change on the released 1.1 layouts without laying
them out again: the port refuses an enable whose configuration oversteps the
pool or the tracker (CONFIG_REFUSED in CTRL bit 2), and ID gains REVISION in
bits 23:16. Both levels also gain spare cells for changes in metal. The 1.1
RTL, bench and flow stay as they are; the change is ``eco/rtl.patch`` and
``eco/bench.patch``, and the ECO rounds are ``flow/psb_port/eco_release.tcl``
and ``flow/dolphin_psb/eco_release.tcl`` (``doc/spec.rst``, "Late changes and
spare cells"). The bench patch and its mutants are in
``release_1_2_bench.rst``, the spare groups in ``spare_cells.rst``.

The partition ECO
-----------------

The first round copied the cones and routed them with no timing repair. The
copied pool adder then read -124 ps under the configuration's 1,250 ps
maximum delay, with one inverter driving the 101 copy registers::

    Startpoint: u_ring_node.pool_shared[0]$_SDFFE_PP0P_ (ring_clk)
    Endpoint: u_regs.hostmap[40]$_SDFFE_PP0P_ (clk)
     199.1  343.0 v eco_89/SN (FAx1_ASAP7_75t_R)
     217.4 1211.6 ^ eco_248/Y (INVx2_ASAP7_75t_R)
           -124.0   slack (VIOLATED)

Setup repair on the change's nets alone, aimed 85 ps past the bound, mended it
(+69.6 ps in the flow, +87.4 ps at sign-off, where the partition's worst path
lies elsewhere). Four faults of the round itself were found by the checks:

- The unused tie of each REVISION pair drives nothing, so no cone walk reaches
  it. The cone script copies the kept cells by name, and they keep their
  netlist names in the database, with escaped brackets (unescaped, the power
  check could not match the parasitics to the layout).
- Sign-off's parasitics check found 22 open nets. The router had not routed
  nets whose wires were cut outside the global router's incremental window,
  and the second window cut the first round's nets again. The round now opens
  the window before any change and cuts, in the repair's window, only the
  nets of the repair's cells and of cells that the legalizer moved.
- Sign-off's frozen check found one start cell shifted by 108 nm. The repair
  moves cells; setup repair now runs without cell moves, a shifted start cell
  is put back before the new cells are legalized round it, and the round stops
  if any start cell ends elsewhere.
- The floorplan check, run on the ECO'd layout before fill with the 1.1
  placement's SRAM pin channels as reference, found 63 of the change's cells
  in the channels, which are soft blockages that the legalizer ignores. The
  round now gives the legalizer hard copies of the channels, two sites wider,
  since it frees a site that a blockage only partly covers; one cell that the
  repair had widened was still 0.3 um in until the change's cells were left
  free in the repair's legalization too.

=============================================  ==========================
Round figure                                   psb_port
=============================================  ==========================
cells copied (cones, 2 registers, REVISION)    472
gates swept from the old cones                 225
repair cells on the change's nets              7
spare cells (40 groups)                        520
nets routed, first round and repair            809 and 39
fill taken out and placed again                57,541
run time, round, GDS and views, 8 threads      about 4 min
=============================================  ==========================

The frozen check of ``signoff/psb_port_eco.toml``, in its whole ``--record``
run (SIGNOFF PASS, 30 checks)::

    PASS  frozen       6 of 6 items passed
    figures: cells_added=999 cells_removed=225 cells_resized=0 cells_moved=0 nets_rerouted=1370
    PASS  equiv        6 of 6 items passed
    PASS  goals        6 of 6 items passed
    SIGNOFF PASS psb_port_eco: 30 passed; not applicable: antenna, rebuilt, levels, record

Of the 1,370 rerouted nets, about 850 changed pins or are new. The rest are
neighbours that the router ripped up to reach them, which the goal allows for;
routing only the changed nets with every other wire held was not tried.

Views and the top's hold ECO
----------------------------

``make compare-views`` set the ECO'd views beside 1.1's::

    SS: 8048 arc tables, largest move 80.73 ps, 472 over 2.0 ps
        80.73 ps  port_id[0] from ring_clk setup_rising rise_constraint
    FF: 8048 arc tables, largest move 34.09 ps, 367 over 2.0 ps
    register latency clk SS: 313.7 to 338.8 ps, now 313.9 to 338.8 ps, moved 0.2 ps
    register latency ring_clk SS: 108.0 to 114.6 ps, now 111.0 to 117.1 ps, moved 3.0 ps
    compare views: moved over 2.0 ps, a hold ECO on the top follows

The largest moves are on the ring inputs, whose new cones are longer, and on
the clock-to-output of the pass-through outputs, whose wires the router moved
(up to 23 ps of output transition). The top's round therefore repairs hold
with the new views in both modes, with the routing stage's margins. Its first
form padded every narrow end (1,884 buffers, and setup fell to -2.4 ps in the
flow), since the 1.1 setup ECO had taken back padding that hold did not need.
Limited to ends that miss their margin, it found one, ``link7_rx_host[2]``
into ``u_port7``, 0.025 ps under it, and put an HB1 delay cell there, which
took the top's sign-off setup from +73.4 to +56.8 ps on that path. Each new
hold cell now takes, of two buffers and two delay cells, the one that leaves
most setup while its hold at FF keeps the margin::

    hold ECO cell sized: hold107234 BUFx2_ASAP7_75t_L, setup 77.8 ps at SS, hold 13.5 ps at FF

Sign-off then read the top at setup +68.9 ps and hold +10.8 ps (``--only
slack,frozen --record``). The flow read setup +56.1 ps and hold +7.1 ps at FF
(+11.6 ps in 1.1), and 95 spare groups routed with no router marker.

The rehearsal in metal
----------------------

``make eco-psb_port-metal`` steps REVISION from 1 to 2 on the 1.2 partition
by moving the first input of bits 0 and 1 to the other tie of their pairs::

    REVISION bit 0: u_ring_node.g_revision\[0\].u_revision.u_gate/A from eco_net_387 to eco_net_763
    REVISION bit 1: u_ring_node.g_revision\[1\].u_revision.u_gate/A from eco_net_372 to eco_net_756
    nets routed again: 4

``signoff/psb_port_metal.toml`` keeps base layers, placement, pins and outline
from the 1.2 partition, and proves the result against the REVISION 2
netlist::

    PASS  frozen       4 of 4 items passed, 56 s
    PASS  equiv        6 of 6 items passed, 90 s
    PASS  slack        36 of 36 items passed, 229 s
    figures: period_ns=1.25 setup_slack_ns=0.087408 hold_slack_ns=0.012466

The rehearsal is not part of the release, and its other checks were not run.
The bench, which expects REVISION 1 unless given ``+revision=2``, was not run
on it.

The release run
---------------

A fresh clone of ``416400a`` beside the project, with an empty build folder,
ran ``make signoff SIGNOFF_ARGS=--release``. It built both 1.1 levels from
the RTL, the partition's ECO (its ``final.def`` equal, byte for byte, to the
working build's), the views comparison, the top's ECO with its one hold
buffer, then signed off both ECO configurations and ran the own checks, the
IR drop at 1.25 times peak power and the memory BIST on the ECO'd layouts, in
157 minutes (beside a CI run of the same commit for its first 20)::

    SIGNOFF PASS psb_port_eco: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  frozen       6 of 6 items passed, 85 s
    PASS  faults       6 of 6 items passed, 314 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dolphin_psb_eco: 32 passed; not applicable: antenna, rebuilt
    PASS  frozen       5 of 5 items passed, 287 s
    PASS  slack        45 of 45 items passed, 644 s
    PASS  drc          3 of 3 items passed, 6125 s
    figures: ... cell_area_um2=9441.1 ... power_mw=460.71 ... setup_slack_ns=0.068888 hold_slack_ns=0.01077 ...
    scan shift psb_port: pass (8 chains, 6 patterns)
    scan shift dolphin_psb: pass (72 chains, 6 patterns)
    flat func  setup ss  WNS     56.1 ps  TNS        0.0 ps  pass
    flat func  hold  ff  WNS     11.6 ps  TNS        0.0 ps  pass
    sum VDD: 2.97 + 1.43 = 4.40 mV (0.63%), at most 3%
    block VSS: worst anywhere 7.96 mV (1.14%), the top's own worst, at rebuffer79772
    ir-peak: pass
    mbist_final: test fault, 0 errors
    signoff: both ECO'd levels and the own checks passed

The partition's faults are its five own checks on the ECO'd layout (scan
flush, reset from X, flat timing, targets, floorplan) and the swapped REVISION
tie; the top's are the IR drop at 1.25 times and the memory BIST. The figures
that the record check compared were written before it by the runs above
(the partition's whole ``--record`` run, the top's ``--only`` runs).

1.1 against 1.2
---------------

Release 1.1's figures are those of ``release_1_1.rst``; 1.2's come from the
release run, its cell counts from ``make cells`` on its ECO'd layouts and its
clock figures from ``scripts/targets.tcl`` and the layouts' reports.

=============================================  ===================  ===================
Figure                                         1.1                  1.2
=============================================  ===================  ===================
placed cells, partition (each)                 32,266               33,040
  logic, flops, gates                          24,517               24,769
  spare cells                                  0                    520 (40 groups)
  clock tree / repeaters / port buffers        836 / 1,896 / 1,988  836 / 1,895 / 1,988
  hold buffers                                 3,029                3,032
placed cells, top (own)                        80,441               81,677
  spare cells                                  0                    1,235 (95 groups)
  hold buffers                                 12,441               12,442
placed cells, whole block                      338,569              345,997
spares, share of placed cells                  --                   1.57% partition, 1.51% top
spare leakage at TT                            --                   41.0 nW partition, 97.3 nW top
standard-cell area, partition / top (um2)      5,209.7 / 9,330.2    5,278.5 / 9,441.1
power, partition, window (mW)                  46.73                46.75
  clock / sequential / combinational           2.35 / 4.15 / 4.35   2.36 / 4.15 / 4.36
  macro / leakage                              35.88 / 1.32         35.88 / 1.32
power, whole block, window (mW)                460.55               460.71
IR at 1.25 times, sum at the pins VDD / VSS    0.63% / 0.68%        0.63% / 0.68%
IR at 1.25 times, worst anywhere VDD / VSS     1.08% / 1.14%        1.08% / 1.14%
setup / hold at sign-off, partition (ps)       +87.0 / +14.3        +87.4 / +12.5
setup / hold at sign-off, top (ps)             +73.4 / +10.8        +68.9 / +10.8
flat setup SS / hold FF, func and shift (ps)   +56.1 / +11.6        +56.1 / +11.6
partition clk registers, SS (ps)               313.7 to 338.8       313.8 to 338.8
partition register skew SS / FF (ps)           25.1 / 12.6          25.0 / 12.6
partition ring_clk registers, SS (ps)          108.0 to 114.6       111.0 to 117.1
flat clk, registers and SRAMs, SS / FF (ps)    83.9 / 55.4          84.7 / 55.8
clock-tree slew, worst (ps)                    52.2 / 53.8          52.2 / 53.8
frozen, partition: added / removed / resized   --                   999 / 225 / 0 / 0
  / moved
frozen, partition: nets rerouted               --                   1,370
frozen, top                                    --                   5 of 5 kept (logic,
                                                                    placement, pins,
                                                                    outline; 1,235 spare
                                                                    and 1 hold cell added)
sign-off wall time, release run                129.7 min            157 min (with both
                                                                    ECOs)
=============================================  ===================  ===================

The shares of spare cells count them among the level's placed cells. The
top's own register skew and the flat ``ring_clk`` spread were not measured
again on 1.2's layouts beyond the targets above.
