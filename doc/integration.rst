Integration notes
=================

These notes are for the team that places ``dolphin_psb`` in the switch. The
ports and registers are in ``interface.rst``; the floorplan, clocking and
budgets are in ``spec.rst``.

Clocks and resets
-----------------

``clk`` (800 MHz) enters at the south edge of the spine and ``ring_clk``
(100 MHz) at the south edge too; the two are asynchronous and every path
between them inside the block is synchronized. Both clocks must run while
either reset is asserted. ``rst_n`` and ``ring_rst_n`` may be driven by any
source, asynchronously; the block synchronizes them. Hold ``rst_n`` low for at
least 16 ``clk`` cycles and 4 ``ring_clk`` cycles, and ``ring_rst_n`` for at
least 4 ``ring_clk`` cycles. In ``test_mode`` the synchronizers are bypassed
and the tester drives the resets directly.

Bring-up sequence
-----------------

1. Release ``ring_rst_n`` and ``rst_n``.
2. Program each port's configuration over the ring (pools, tracker
   reservations, host map) while the port is disabled. The reset values give
   every class 16 reserved lines, 192 shared lines, 8 reserved tracker entries
   for each request class and the host map host ``k`` to port ``k mod 8``.
3. Write CTRL.ENABLE = 1 in each port. ``tx_active`` rises, and the link layer
   must then advertise its receive buffers by returning credits.
4. After a core reset, STATUS.CORE_RESET_SEEN is set. Clear it, and enable the
   ports again; the configuration is still there.

To change a port's configuration, disable it, wait for ``tx_active`` to fall,
write the registers and enable it again.

Memory BIST
-----------

Disable the ports and let them drain (LINES reads 0), then pulse
``mbist_start`` or write CTRL.BIST_START. ``mbist_done`` rises when every port
has finished or refused; ``mbist_fail`` shows a fault. The test destroys the
SRAM contents, which is harmless because an empty port holds nothing. Per-port
results are in the BIST register.

Link layer
----------

The receive side takes a first beat only in the first cycle of the block's
two-cycle slot, and the second beat must follow in the next cycle. The
transmit side is credit based per class, with no ready; the link layer
restarts its credit initialization whenever ``tx_active`` rises and may return
up to 255 credits per class. Completions are routed by the host map, so each
host number must be mapped to the port behind which that host sits. Tags must
be unique per host among the host's outstanding requests at one port.

Pass-through bus
----------------

The CXL.io bus of each column enters at the north edge above its column and
leaves at the south edge below it, four ``clk`` cycles later. The stage has no
reset and is not affected by ``rst_n``.

Views and layers
----------------

The block routes signals up to M7 and uses M8 and M9 for power only, with VDD
and VSS bumps alternating on a 50 um pitch over the die. Hand-off views (GDS,
LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC) are built by ``make
views``. Port timing budgets are those of the specification's limits: 450 ps
on the link interface, 600 ps on the pass-through bus and 5 ns on the ring,
each counted from the mean clock arrival at the block's registers.
