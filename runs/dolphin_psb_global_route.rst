dolphin_psb: repair on the global routes
========================================

The top was placed again on the views of the routed partition (124.4 x
179.0 um), which shrank the die to 354.7 x 756.3 um with the spine kept at
90 um. Placement, the top's own scan chains and the clock trees came out clean
on the placement estimates. On the global routes the first run fell apart in
the repair.

The repair buffers every net that runs into or over a partition against
switching neighbours, which no limit of the specification asks for. Global
routing put many spine nets on M7 over the partitions, so it treated 30,231
nets that way and added 53,845 buffers in 41,173 nets before setup repair
started. Setup repair then ended at -408 ps, hold repair with ``scan_en`` free
added 16,097 buffers, and the incremental route of the changed nets overflowed
across the spine. We stopped that run. With those cures turned off (a tool
setting, see ``tools/README.rst``) the same repair added 3,579 buffers.

The second run also changed three settings that the first one showed wrong:

- The scan ports of the chains of P0, P1, P4 and P5 moved to the north edge of
  the spine. From the south edge, ``scan_in`` to ``u_port0`` crossed 700 um of
  spine after its 450 ps input delay and was the worst path left after repair
  (-304 ps before repair, -19 ps after).
- Placement and the post-tree repair aim at 50 ps of setup slack. At 0 ps the
  placement repair sized the crossbar's repeaters down to BUFx2, and on the
  global routes a path from P0's input stage to P7's output stage read
  -287 ps, 180 to 220 ps a stage on its long wires.
- The clock trees are built without wider spacing. The global router took it
  off many clock nets in the spine to make room, and the register skew on
  ``clk`` read 113 ps there against 19 ps at the tree.

Repair on the global routes now runs twice, each round followed by the
incremental route, because the new routes of the crossbar differ from those
that the first round saw. The round before the second incremental route
already met setup.

==============================  =========================  =========================
SS setup / FF hold (ps)         First run                  Second run
==============================  =========================  =========================
Placed                          +61.6 / -9.4               +99.9 / -9.5
After the trees                 +11.0 / +10.0              +80.0 / +10.0
Global routes, before repair    -304 / -32                 -438 / -22
Repair, first round             -408, stopped              +26.7
Repair, second round                                       +3.2 before, +60.7 after
Global route stage              not reached                +44.8 / +10.1
Buffers from repair_design      53,845                     3,035 and 302
Hold buffers on global routes   16,097                     17,194
==============================  =========================  =========================

From ``reports/7_global_route.txt`` of the second run::

    setup WNS 44.8 ps  TNS 0.0 ps (ss)
    hold WNS 10.1 ps  TNS 0.0 ps (ff)
    cells without fill and taps  89675
    gcells over capacity         543
    register latency clk         789.0 to 876.4 ps (ss), 428.7 to 480.8 ps (ff)
    register skew clk            87.3 ps (ss), 52.1 ps (ff)
    u_port0  clk 476.0 ps (ss) 263.1 ps (ff)  ring_clk 694.6 ps (ss) 381.8 ps (ff)

The 543 gcells are over the capacity that the flow leaves the router (three
quarters of the tracks from M3 up, 55% of M2), not over the tracks: the
router reported every such edge as having free tracks, and stops with an error
when real overflow is left. The worst setup ends are a northern partition's
``scan_in`` and the crossbar output stages, at +45 to +90 ps.

The clock tree counts the partitions' own latency from their views, so the
partitions' clock pins are clocked 310 to 330 ps before the top's registers at
SS (about 460 against 790 ps), which their internal tree of 312 to 338 ps
makes up. Open: the skew on ``clk`` still grows from 26 ps at the tree to 87 ps
on the global routes, and the hold repair of the shift paths, with ``scan_en``
free and a 10 ps margin, takes about 17,000 buffers there.
