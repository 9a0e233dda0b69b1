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
buffers from 6,212 to 3,039 (``runs/hold_recovery.rst``). The tree of attempt 3
can be rebuilt as a variant of the partition flow that the default build never
runs (`Attempt 3 as a flow variant`_).

Attempts
--------

Figures from ``reports/final.txt`` of each routed partition, at SS (FF for
skew where given); hold buffers are the cells named ``hold*`` in the final
database. The stock rows use the same flow as the attempts, with the kit's
delay cells in the hold repair. The rows of the attempts come from their
original runs, whose scripts were not kept in the flow at the time.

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
best skew 39.9 ps at SS (attempt 3 as rebuilt below, 40.3 ps in its original
run). The SRAM aim was met in attempts 2 and 3.

Attempt 3 as a flow variant
---------------------------

The last state of the attempt-3 scripts is kept as an opt-in variant.
``make route-psb_port-designed`` copies the stock ``5_place.odb`` into
``build/psb_port_designed``, builds the tree there
(``flow/psb_port/cts_designed.tcl``, with the tree's procedures in
``flow/psb_port/designed_clock.tcl``), balances it again on the global routes
(``flow/psb_port/route.tcl`` with ``CLOCK_TREE=designed``), then routes and
fills it with the stock stages. ``make report-psb_port-designed`` writes its
views and runs ``scripts/targets.tcl``, the cell count by kind and the clock
lines of ``reports/final.txt``. It fails while a target is missed, and it
fails now on the tree slew. The variant moves the ``clk`` pin in its tree stage,
before the tree, to the middle of the spine edge (y = 90.1 um, against 21.8 um
in the stock partition), so its views do not fit the top as it stands.

The kept scripts differ from attempt 3 as described above in two ways. The
free leaves hang on the taps directly, without the BUFx12 stage that stood for
a gate. And the balance treated each of the seven gates with a split level
(gate, BUFx24 splits, BUFx16f parts) as a branch and each of its parts as
another, so the padding in front of the gate was added to every part a second
time. On the stock placement that made the balance run away (branches from
344.0 to 1,686.9 ps at SS in the last round on the global routes, setup
-375.6 ps after routing), so the variant looks through the split level and
pads the parts alone.

Figures of the rebuilt variant against the original run, taken as in the table
above. The stock row was built in the same folder from the same placement.
Each row marked (a) changes one thing against the rebuilt variant, in a
scratch copy of the scripts that is not part of the flow. Without the cut
resistances every figure came out the same to 0.1 ps.

===================================  ================  ===============  ======  ==========  ===========  ======  =======  ======
Run                                  Register          Register         Latest  Worst tree  Worst clock  Setup   Hold     Area
                                     latency (ps)      skew SS / FF     SRAM    pin slew    pin slew     (flow)  buffers  (um2)
===================================  ================  ===============  ======  ==========  ===========  ======  =======  ======
3, original run (table above)        295.6 to 335.8    40.3 / 22.0      324.2   70.0        49.9         +57.4   3,806    11,751
3 rebuilt (route-psb_port-designed)  300.9 to 340.9    39.9 / 24.7      330.9   113.9       58.7         +74.6   3,706    11,668
stock tree, same build               313.7 to 338.8    25.1 / 12.6      371.5   52.2        43.4         +70.5   3,029    11,405
(a) clk pin placed at the floorplan  281.9 to 322.8    40.9 / 19.7      315.4   65.2        51.6         +67.8   3,521    11,641
(a) hold repair without delay cells  299.2 to 340.6    41.4 / 23.9      329.2   114.8       59.1         +70.0   4,462    11,820
(a) scan chains by location          292.9 to 337.1    44.2 / 24.3      332.0   115.4       59.2         +46.9   7,016    11,878
(a) no cut resistances               300.9 to 340.9    39.9 / 24.7      330.9   113.9       58.7         +74.6   3,706    11,668
(a) balance as in the kept scripts   257.6 to 1,600.3  1,342.7 / 694.6  980.2   125.7       48.5         -375.6  16,720   14,029
===================================  ================  ===============  ======  ==========  ===========  ======  =======  ======

The rebuilt partition has 2,101 clock-tree buffers: 1,095 of the designed
tree, 997 pad buffers of the balance and the 9 of the ``ring_clk`` tree,
against 836 with the stock tree. ``scripts/targets.tcl`` on its netlist and
parasitics reads the following (the shift mode reads the same)::

    clk insertion ss func          258.8 to 340.9 ps
    clk skew with clock gates ss func 82.0 ps (setup 236.4)
    clk register and SRAM spread func 39.9 ps SS, 24.7 ps FF (7036 pins)
    clock tree slew ss func        113.9 ps, 11680 pins, worst clk_u_egress_u_in_data_gate_u_icg_split0/A at most 60 ps (13 over)          FAIL
    clock tree slew ff func        91.0 ps, 11680 pins, worst clk_u_egress_u_in_data_gate_u_icg_split5/A at most 60 ps (7 over)           FAIL

Skew and the SRAM pins come out as in the original run, but the slew does
not. The flow's newer steps account for little of it. The delay cells and the
scan chains by leaf were already in the kept scripts, and without them the
hold buffers rise to 4,462 and 7,016, far from the original 3,806, so the
original run most likely had both. The cut resistances change none of these
figures.

Most of the difference comes from the placement. The kept scripts placed
``clk`` at the floorplan (in a changed ``pins.tcl``), so the cells were placed
around the moved pin, while the variant starts from the stock placement. On
the stock placement the registers of the egress input data gate
(``u_egress.u_in_data_gate``) spread over 165 um of height and across the SRAM
column, from x = 7 to 84 um. The gate's own net then carries six BUFx24 splits
and reads up to 113.9 ps at their inputs. With the pin placed at the
floorplan, the same scripts put the worst tree pin at 65.2 ps (a split of the
ingress header gate) and the registers about 18 ps earlier, close to the
original run. The free leaves, without the BUFx12 stage that stood for a
gate, sit a stage earlier than the gated registers, and 465 of the balance's
997 pad buffers stand in front of them.

The rebuilt variant meets the SRAM aim (latest SRAM pin at 330.9 ps, inside
the registers' 300.9 to 340.9 ps). It misses the insertion aim of 230 ps, the
register skew aim of 26.1 ps and the 60 ps limit on the tree pins. The flow's
own timer puts every tree pin that it finds over the limit (11 at SS, 7 at
FF) on the BUFx24 splits of two gates, the egress input data gate and the
ingress header gate. The stock tree stays. Not run on the variant: sign-off,
the scan shift simulation and flat timing. The version with a BUFx12 stage
for the free leaves was not rebuilt, and the pin placed at the floorplan was
tried only in the scratch copy.
