dolphin_psb: detailed routing, edge ports and the ECO on extracted wires
=========================================================================

The first detailed route of the top (the second run of
``dolphin_psb_global_route.rst``) ended with 24 router markers, and
extraction refused the layout for seven shorts. Every marker touched a port
on the north or south edge of the spine: ``scan_in[5]``, ``scan_in[49]``,
``ring_req_wdata[7]`` and others against VDD or VSS on M5. The ports had
been placed on M5 before the power grid, and the grid's M5 straps run through
the spine to both edges, so some pins lay on a strap.

Moving those ports to M3 left 13 markers, all shorts and end-of-line faults
between an M3 pin and a supply net at the die edge, at x = 135.32, 140.66,
146.12, 210.92 and 216.26 um, which is every 5.4 um from 0.3 um: each M5
strap stands on a via stack at every rail, the edge rows' rails too, and its
M3 pad reached the pin. The pin placement now keeps each M3 port 0.15 um clear
of every strap pair, and the detailed route closed with no marker.

The physical sign-off items then showed two misses on that layout:

- ``slew/func/SS``: ``rebuffer27311/Y`` at 347 ps against 320 ps. The BUFx2
  drives ``scan_out[54]`` from the middle of the spine, 267 um from its port.
  It had met the limit on the global routes.
- ``hold/shift/FF``: -0.8 ps from ``mbist_start`` into the first stage of its
  synchronizer. The functional constraints except the asynchronous inputs from
  hold, so the flow never repaired it; the shift constraints clock them.

The ECO on extracted wires in ``flow/dolphin_psb/route.tcl`` now also repairs
slew and load, and repairs hold a second time under the shift constraints
before the incremental route. The slew repair added one buffer and cleared the
electrical items. The shift pass first added 2,513 hold buffers but still
missed ``mbist_start`` by 0.7 ps at sign-off: reading the shift constraints
on top of the functional ones kept the functional mode's hold exception on
that port, so the flow never saw the path. The exceptions on the three
asynchronous inputs are now taken off before the shift constraints are read;
the shift pass then saw the path at +1.2 ps and left it under its 10 ps margin.
Sign-off read the same path at -0.7 ps (the synchronizer's clock 2.5 ps later
than in the flow's timer), so the script now puts a BUFx2 of its own in front
of that flop after the shift pass.

===========================================  =================  =================
Routed top, flow's own timer                 Pins on M5/M3      Pins clear, ECO
===========================================  =================  =================
Router markers                               24, then 13        0
Setup WNS at SS                              (not extracted)    +81.0 ps
Hold WNS at FF                                                  +12.2 ps
Cells without fill and taps                                     99,740
Hold buffers (tree, global routes, ECO)                         4,663, 18,410,
                                                                8,637
Register skew on ``clk``, SS / FF                               67.2 / 32.4 ps
Worst clock pin slew at SS                                      42.6 ps
===========================================  =================  =================

From ``reports/final.txt``::

    setup WNS 81.0 ps  TNS 0.0 ps (ss)
    hold WNS 12.2 ps  TNS 0.0 ps (ff)
    cells 423285  LVT 181428  RVT 185887  SLVT 55970 (13.2%)
    router markers after fill    0
    register latency clk         773.8 to 841.0 ps (ss), 420.6 to 453.0 ps (ff)
    u_port0  clk 455.9 ps (ss) 248.7 ps (ff)  ring_clk 659.9 ps (ss) 363.8 ps (ff)
    u_port7  clk 446.9 ps (ss) 244.1 ps (ff)  ring_clk 668.4 ps (ss) 369.0 ps (ff)

With the partitions' own 312 to 338 ps (SS) behind their pins, their
registers are clocked at about 760 to 795 ps, beside the top's 774 to 841 ps.

Sign-off of the physical items (``--only slack,electrical,clocks,placement,
routing,macros,grid``) passed placement, grid, macros, routing and clocks on
the layout before the last buffer. On the final layout slack and electrical
were run again: setup +66.8 ps, hold +12.1 ps, every slack item met, and
13 of 13 electrical items. Routing and clocks were not run again after that
one buffer.

The routes use M2 to M7 only (M3 729 mm, M5 779 mm, M7 541 mm of the signal
wire); M8 and M9 hold the power mesh alone.

Open: about 31,700 hold buffers, most on the shift paths, because the tree's
skew on ``clk`` grows from 37 ps as built to 75 ps on the global routes and
67 ps routed. The tree is 23
levels deep, since it delays the top's registers by the partitions' internal
latency of 310 to 340 ps, and its branches drift apart on the real routes.
