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
