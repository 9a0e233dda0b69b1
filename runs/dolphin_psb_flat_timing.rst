Flat timing of the routed top
=============================

The first flat run of ``dolphin_psb`` (the top's final netlist with the eight
copies of the partition's final netlist, each with its own SPEF read under its
instance) met setup in both modes but missed hold at SS and FF. Every failing
path is one of the partition's own clock-domain crossings into the first stage
of a ``psb_sync`` synchronizer (``u_ring_node.u_req_sync``, ``u_ack_sync``,
``u_reset_sync``), in every copy::

    ring_clk -55.6 u_port7/u_ring_node.ack$_SDFF_PP0_ -> u_port7/u_ring_node.u_ack_sync.meta$_DFF_P_
    ring_clk -52.1 u_port7/u_ring_node.core_in_reset$_DFF_P_ -> u_port7/u_ring_node.u_reset_sync.meta$_DFF_P_
    clk      -29.5 u_port2/u_ring_node.req$_SDFFE_PP0P_ -> u_port2/u_ring_node.u_req_sync.meta$_DFF_P_

The partition's constraints bound these crossings to one core period and take
them out of hold, with their reasons. The top's constraints don't reach inside
the partitions, so the flat run times them as ordinary paths. The crossings
themselves are unchanged; what is missing is the same exception under each
``u_port`` instance in the flat run. Until that is added, the flat check stays
failed.

=====  ===============  =================  =================  ===================
Mode   Setup SS (ps)    Hold SS (ps)       Hold FF (ps)       Unannotated drivers
=====  ===============  =================  =================  ===================
func   +95.9            -55.6              -46.8              32
shift  +3674.8          -55.6              -46.8              32
=====  ===============  =================  =================  ===================

The 32 drivers without parasitics were not looked at yet. The other checks of
the top passed on the same layout: scan shift through all 72 chains, every
control output known after both resets, channels at most 8.16 um, and SLVT at
4.5% of 387,088 cells (80 SRAMs), against the 218,000 planned.

Final layout
------------

With the partition's crossing exceptions applied under each copy, the flat run
met setup and hold, but its annotation check still failed on 43 drivers
without parasitics and 49 with only part of them. The top's netlist for the
check had been written before the last ECO, so the hold buffers that the ECO
added or renamed were missing from its SPEF. Written again from the final
database, only 32 drivers lack parasitics, and each is the unused carry output
(``CON``) of a full adder, which has no load and so no wire to extract. The
check now passes drivers without a load, counts them, and fails on any other.

The shift mode then missed hold at FF by 8.4 ps on ``mbist_start`` into its
synchronizer, a path that the top's own sign-off reads positive after the last
ECO. The port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``). In the top's sign-off the partitions are macros, so only
the top's registers count. Linked flat, the 57,552 partition registers joined
them and moved that reference about 70 ps earlier at FF. The flat script now
reads the constraints with a reference chosen the same way among the level's
own registers, so that both runs time the ports against one budget::

    flat func: clk ports count from g_xbar[4].u_dest.out_data[146]$_DFF_P_/CLK
    flat func: ring_clk ports count from u_ring_reset_sync.synced$_DFF_PN0_/CLK

At the partition level, where every register is the level's own, the old and
the new script give the same figures on the same layout (setup +95.9 ps, hold
+32.4 ps SS and +12.1 ps FF in the functional mode).

=====  ===============  =================  =================  ===================
Mode   Setup SS (ps)    Hold SS (ps)       Hold FF (ps)       Drivers without
                                                              parasitics
=====  ===============  =================  =================  ===================
func   +67.3            +32.4              +12.1              32, none loaded
shift  +513.7           +32.4              +12.1              32, none loaded
=====  ===============  =================  =================  ===================

The check was seen to fail on a bad input: with the partition's SS parasitics
cut to their first half, it listed 36,324 loaded drivers without parasitics
and exited 1.
