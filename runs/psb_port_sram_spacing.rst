psb_port: router markers between the two store banks
====================================================

The first detailed route ended with four markers that no iteration cleared::

    Violations left: 4 Metal Spacing on M4.
      1 at ( 48.36 4.32 ) - ( 48.38 46.32 ): pins or wires hemmed in by obstructions or supply wires
    violation type: Metal Spacing
        srcs: inst:u_store.g_bank\[0\].g_slice\[0\].u_sram.u_ram inst:u_store.g_bank\[1\].g_slice\[0\].u_sram.u_ram

Each lies between the two SRAMs of one slice, which stand back to back. The
SRAM is 16.72 um wide, and bank 1 was placed on the next site after it, 0.02
um away. Both SRAMs block M4 over their whole area, and M4 wider than 0.025 um
needs 0.072 um of spacing.

``flow/psb_port/macros.tcl`` now places bank 1 two sites further, 0.128 um from
bank 0. The halos of the banks still overlap, so no row opens between them.

==========================  ===========  ==========
                            Abutting     0.128 um
==========================  ===========  ==========
Router markers              4            0
Placed setup WNS at SS      67.7 ps      84.5 ps
Placed utilization          50.8%        50.9%
==========================  ===========  ==========

The placement figures come from different global placements and say nothing
about the gap itself.
