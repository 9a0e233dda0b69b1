psb_port: a clock tree designed from the floorplan (not adopted)
================================================================

The partition's ``clk`` tree is the stock builder's: BUFx12 at every level,
``-max_slew 40``, buffers at most 70 um apart, with the SRAM clock pins hung on
chains of BUFx12 beside the nearest ungated leaf. Its registers sit 311.7 to
337.8 ps behind the ``clk`` pin at SS, and the span that includes the clock
gates' pins is 95.5 ps. Release 1.1 aimed at a tree built by script from the
floorplan, with the registers at most 230 ps from the pin, register skew no
more than 26.1 ps, the SRAM clock pins within 40 ps of the registers, and no
tree pin over the 60 ps transition limit.

Three different trees were built and routed. None met the latency or skew
aim, each gave back area, and the stock tree stays in the flow. What the work
left in the flow is the scan order by leaf (``restitch_chains`` in
``flow/psb_port/scan.tcl``), which on the stock tree took the partition's hold
buffers from 6,212 to 3,039 (``runs/hold_recovery.rst``).

Attempts
--------

Figures from ``reports/final.txt`` of each routed partition, at SS (FF for
skew where given); hold buffers are the cells named ``hold*`` in the final
database. The stock rows use the same flow as the attempts, with the kit's
delay cells in the hold repair.

===================================  ===============  ============  ========  ==========  ===========  ======  =========  ========
Partition clock                      Register         Register      Latest    Worst tree  Worst clock  Setup   Hold       Area
                                     latency (ps)     skew SS / FF  SRAM      pin slew    pin slew     (flow)  buffers    (um2)
===================================  ===============  ============  ========  ==========  ===========  ======  =========  ========
stock tree, 1.0                      311.7 to 337.8   26.1 / 12.1   371.8     52.2        44.1         +70.6   6,935      11,774
stock tree, chains by leaf           315.9 to 339.3   23.5 / 12.8   371.9     52.6        43.4         +68.3   3,039      11,405
1. trunk to quarter taps, stock      435.0 to 525.2   90.2 / --     514.8     111.9       --           +26.3   6,911      --
   leaf trees under each gate
2. one BUFx24 root to twelve         265.8 to 383.8   117.9 / 61.3  307.0     121.0        80.4         --      3,825      --
   branches, taps of twelve, leaves
   of twenty flops built by script
2b. as 2, a trunk level and the      249.2 to 344.8   95.6 / 45.6   292.5     59.1         80.9         --      --         --
    balance repeated on the global
    routes
3. halving tree: taps of twelve      295.6 to 335.8   40.3 / 22.0   324.2     70.0         49.9         +57.4   3,806      11,751
   within 35 um, branches, trunk
   and root; gates by spread at
   three levels; free leaves behind
   a BUFx12 group stage
===================================  ===============  ============  ========  ==========  ===========  ======  =========  ========

Attempt 1 put a BUFx16f trunk from the port to a root at the east side of the
SRAM column and a tap in each quarter, moved every gate to its registers and
left the leaf trees to the builder (``-clk_nets``). Its trunk cost 31 to 44 ps
a stage at SS over 250 um of wire, the gated branches were five stages deep
before the builder's two or three levels, and padding the early branches to
the latest took about ten stages and 900 buffers.

Attempt 2 built every leaf by script: the registers of each gate, and the free
registers, in groups of at most twenty by halving along the longer side, each
group under a BUFx12 at its middle; a gate with more than four leaves drove a
BUFx16f at the middle of each four. Regions of at most twelve sinks got a
BUFx16f tap each, and the port fed a BUFx24 root in the middle of the taps'
branches. On the placement's estimates the registers came 258 ps from the pin
before balancing, but the routed root net ran 292 um to twelve branches and
read 75 to 121 ps of slew at them, and the flow's repairs had buffered the
unprotected gated nets (``load_slew``, ``wire``), so the balance made on
estimates no longer held. A trunk level and a second balance on the global
routes (2b) brought the tree under the slew limit, with the clock pins still
at 81 ps.

Attempt 3 halved every level by count and by span (taps of twelve within
35 um, branches of eight within 60 um, trunk groups within 70 um), fed a gate
from a higher level the more levels its own parts needed, kept every net of
the tree from the repairs, and put the free leaves behind a BUFx12 stage that
stands for a gate. Its skew at FF matched the stock tree's, but at SS it kept
40 ps, the widest gates' split nets read 70 ps of slew, the registers came no
earlier than 296 ps, and the balance took 1,344 pad buffers, 3,782 tree cells
in all against the stock tree's 836.

What limits it
--------------

The SRAM column, 34 um wide and the full height of the partition, divides the
logic, and no buffer can stand on it, so every trunk to the west region and
along the east region runs 60 to 100 um between cells. At SS a BUFx24 or
BUFx16f stage with such a wire costs 35 to 45 ps, against 25 ps for a BUFx12
in a leaf. The farthest registers are about 210 um from the ``clk`` pin, and
four of the gates (the data gates of ingress and egress, 256 registers each)
spread over 140 to 174 um, so they need two levels between the gate and
their leaves. With the gate, its parts and a leaf below a trunk of three
stages, no register came earlier than 249 ps on the routes, and balancing the
other branches to the latest costs padding, skew and area that the stock
tree does not spend. The best register latency was 249.2 ps (attempt 2b), the
best skew 40.3 ps at SS (attempt 3); the SRAM aim was met in attempts 2 and 3.
