psb_port: clock tree settings and the SRAM clock pins
=====================================================

The first tree was built with BUFx12 at every level, ``-max_slew 50`` and
``-max_skew 25``, with the SRAM clock pins taken off ``clk`` beforehand. The
builder met its own aim at the registers (latency 281 to 298 ps, skew 16.5 ps,
48 ps of slew at a register), but the slew aim binds only the leaves. On the
placement estimates 105 pins of the tree were over 60 ps at SS, up to 89 ps,
on the long M5 wires above the clock gates. Sign-off allows 60 ps at the clock
pins at TT, so we bounded the distance between tree cells. 40 um brought every
pin under 60 ps but raised the latency to 417 to 444 ps; 70 um did the same for
308 to 331 ps, and was kept.

After the RTL update the nets just above the leaves each carried about twenty
BUFx12 inputs and read 73 ps at SS, with 59 ps at the clock gates. We tried the
leaf aim and the cell list on the placed database:

==========================================  ==========  ==========  ================
Tree (placement estimates, SS)              Tree pins   Clock pins  Register latency
==========================================  ==========  ==========  ================
``-max_slew 50``, BUFx12                    72.9 ps     58.6 ps     290 to 317 ps
``-max_slew 45``, BUFx12                    63.2 ps     63.4 ps     335 to 357 ps
``-max_slew 50``, BUFx12, BUFx16f, BUFx24   59.4 ps     51.8 ps     341 to 358 ps
``-max_slew 40``, BUFx12                    57.7 ps     43.0 ps     339 to 356 ps
==========================================  ==========  ==========  ================

``-max_slew 40`` went into ``flow/psb_port/cts.tcl``.

The SRAMs were first hung straight on the nearest leaf net of ungated
registers. Their 25 fF clock pin gave 139 ps of slew and clocked one SRAM
70 ps after the registers. A BUFx12 of its own beside the pin, fed from the
leaf's input net, left 110 ps at that buffer's input, since the net had to
reach across to it. Beside the leaf buffer, the far SRAM of the west bank
(91 um from the nearest ungated leaf, as the ingress registers are all gated)
still saw 101.5 ps. The script now lays a chain of BUFx12 at most 40 um apart
from the leaf to the pin.

=====================================  ===============  ================
Routed, extracted, SS (first netlist)  One buffer       Chain of buffers
=====================================  ===============  ================
Worst clock pin                        101.5 ps (SRAM)  43.0 ps
Worst pin of the tree                  56.1 ps          56.2 ps
=====================================  ===============  ================

From ``reports/final.txt``::

    clock slew at clock pins, ss 44.1 ps at u_queues.g_queue\[13\].u_head_gate.u_icg/CLK
    clock slew in the tree, ss   49.5 ps at u_store.g_bank_0_.g_slice_3_.u_sram.u_ram_clkbuf0/A
    register latency clk         311.7 to 337.8 ps (ss), 163.4 to 175.5 ps (ff)
    latest SRAM clock clk        371.8 ps (ss)

Sign-off read at most 28.5 ps at the clock pins at TT on the final partition,
with 20 ps of clock skew. The far SRAMs are clocked up to 34 ps after the
registers, which their setup and hold paths absorb. No clock gate was left
driving its registers without a buffer, so the short-clock repair in the
script has not run on this netlist.
