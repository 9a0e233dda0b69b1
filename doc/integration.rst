Integration notes
=================

``dolphin_psb`` is a hard block of 354.726 x 756.270 um for the switch's
floorplan. It holds eight copies of the partition ``psb_port`` (124.362 x
179.010 um) in two columns of four, the right column mirrored, with the
crossbar, the egress allocator, the ring master, the reset synchronizers and
test access in a 90 um spine between them. Signals route up to M7, and M8 and
M9 carry power alone. The ports and registers are described in "Dolphin-PSB
interface", and the floorplan, clocking and budgets in "Dolphin-PSB design
specification".

Every measured figure below names the run record in ``runs/`` that made it.
The figures that follow the top's layout (clock insertion and skew, the places
of the scan ports and the cell counts) stand only in the tables headed
"layout figures". Each table names its layout: the clocks, chains, cells,
power and drop are those of release 1.3 (``release_1_3.rst``), and the scan
ports' places are those of release 1.1 (``release_1_1.rst``), whose pin
scripts release 1.3 keeps; they were not measured again.

Supply and bumps
----------------

Supply enters from VDD and VSS bumps that alternate on a 50 um grid centred
on the die. Each bump's 16 um pad lands on the M9 mesh of its own net (1.5 um
straps every 5 um on M9 and M8), which feeds M7 straps down to the
partitions' M6 supply pins and to the spine.

=========================  ======================================================
Item                       Value
=========================  ======================================================
Grid                       7 columns by 15 rows, 50 um pitch
First bump centre          (27.363, 28.135) um from the die's lower left corner
Pattern                    VDD at the first bump; VDD where column + row is even
Count                      105: 53 VDD, 52 VSS
Same-net spacing           71 um on the diagonal, 100 um along a row or column
Landing layer              M9
=========================  ======================================================

The sign-off's static drop feeds each bump at three points on each M9 strap
under its pad (``flow/dolphin_psb/bumps.toml``, made by ``make
bumps-dolphin_psb``).

Pins
----

Every signal port sits on the die edge. Link ports face their partition's own
link pins on the same layer, so each crosses the 8 um edge channel straight.

=====  =====  =====  ================================================================
Edge   Layer  Pins   Ports
=====  =====  =====  ================================================================
west   M4     2,612  ``link0`` to ``link3``, 653 each, level with their partitions
east   M4     2,612  ``link4`` to ``link7``, 653 each, level with their partitions
north  M5     514    ``iopass_l_in`` (x = 13.1 to 37.7 um), ``iopass_r_in``
                     (x = 317.1 to 341.6 um), 257 each
south  M5     514    ``iopass_l_out``, ``iopass_r_out``, below the same columns
south  M3     89     ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``, the ``ring_req``
                     and ``ring_rsp`` ports (80), ``mbist_start``, ``mbist_done``,
                     ``mbist_fail``, ``test_mode``, ``scan_en``, within the spine
                     (x = 134.5 to 220.3 um)
north  M3     64     scan ports (layout figures below)
south  M3     80     scan ports (layout figures below)
=====  =====  =====  ================================================================

Layout figures: scan ports, from the layout of ``release_1_1.rst``.
A partition's ``clk`` chains leave at the end of the spine or at the mouth of
the channel next to their pins, whichever is nearer along the wires; its
``ring_clk`` chain (chain 7 of each partition) sits level with its pins on the
outer edge.

==================================================  ==========  =====  =====================
Chains                                              Edge        Layer  Place
==================================================  ==========  =====  =====================
1 to 6, 33 to 38, and the top's 64 to 67            north       M3     x = 134.5 to 220.3 um
24 to 29, 56 to 61, and the top's 68 to 70          south       M3     x = 142.0 to 214.5 um
0, 8 to 14, 16 to 22, 30, and the top's 71          west        M4     channel mouths at
                                                                       y = 191, 378, 565 um
32, 40 to 46, 48 to 54, 62                          east        M4     channel mouths at
                                                                       y = 191, 378, 565 um
7, 15, 23, 31                                       west        M4     level with the pins
39, 47, 55, 63                                      east        M4     level with the pins
==================================================  ==========  =====  =====================

Clocks
------

``clk`` (800 MHz) and ``ring_clk`` (100 MHz) enter at the south edge of the
spine. They are asynchronous to each other, and every path between them
inside the block passes a two-flop synchronizer or a handshake held stable
across it, so the two may come from unrelated sources. Each drives its own
tree from the pin through the top into every partition. Both clocks must run
while either reset is asserted. ``ring_clk`` may run at any frequency up to
that of ``clk``, and may stop while no ring access or reset is in progress.

Layout figures: clock insertion from the pin to every clock pin, flat through
the partitions, and the spread over the registers' and SRAMs' clock pins
alone, from the targets check on the layout of ``release_1_3.rst``, and the
spread of the top's own registers from the flow's final report. The port
budgets count from a top register near the middle of that spread. TT was not
measured.

========  ======  ===============  ==========  ============  ======================
Clock     Corner  Insertion (ps)   Span, all   Registers     Top's registers (ps)
                                   clock pins  and SRAMs
========  ======  ===============  ==========  ============  ======================
clk       SS      682.7 to 887.0   204.4 ps    108.2 ps      798.2 to 839.2
clk       FF      434.7 to 562.1   127.4 ps    59.3 ps       440.1 to 470.2
ring_clk  SS      694.1 to 905.1   211.0 ps    116.4 ps      823.7 to 905.1
ring_clk  FF      445.1 to 583.1   138.1 ps    69.3 ps       466.6 to 514.4
========  ======  ===============  ==========  ============  ======================

Sign-off's clocks check gives the mean arrival at the registers at every
corner, TT included (``release_1_3.rst``):

===========  ========  ===========  ===========  ===========
Level        Clock     SS (ps)      TT (ps)      FF (ps)
===========  ========  ===========  ===========  ===========
psb_port     clk       318.3        236.2        189.8
psb_port     ring_clk  67.5         50.0         39.9
dolphin_psb  clk       776.3        595.5        492.3
dolphin_psb  ring_clk  830.2        645.5        539.4
===========  ========  ===========  ===========  ===========

The partitions' own trees span 121.4 ps at SS over all their clock pins
(from 285.4 ps after the pin, their far SRAM at 406.7 ps) and 81.2 ps over
the registers and SRAMs, which sets most of the flat spread of ``clk``. The ``ring_clk`` spread comes from the top's ring registers, which
the ring's trees clock late; the ring's period is 10 ns.

Resets
------

``rst_n`` resets the core of every partition and of the top, and
``ring_rst_n`` the ring master, the ring nodes and the configuration. Both are
active low and may be driven asynchronously. Each is synchronized in the top
by two flops with an asynchronous clear and reaches every unit of its domain
through a two-flop pipeline, so a domain leaves reset on the fourth edge of its
clock after the release.

==============  =======================================  =========================
Reset           Minimum assertion                        Clears
==============  =======================================  =========================
``rst_n``       16 ``clk`` cycles and 4 ``ring_clk``     lines, queues, tracker,
                cycles, whichever is longer (40 ns at    credits, port enables
                the nominal clocks)
``ring_rst_n``  4 ``ring_clk`` cycles (40 ns)            configuration, ring
==============  =======================================  =========================

The two resets may be asserted together or apart, in any order, and need no
order at release. The 4 ``ring_clk`` cycles of ``rst_n`` let the ring side see
every core reset, so that no register access into the core is left hanging.
The pass-through stage has no reset and runs through both. In ``test_mode`` the
synchronizers are bypassed and the tester drives the resets directly.

Bring-up:

1. Start both clocks, assert both resets for at least their minimum length and
   release them.
2. Program each port over the ring while it is disabled: pools, tracker
   reservations and the host map. The reset values give every class 16
   reserved lines, 192 shared lines, 8 reserved tracker entries for each
   request class, and host ``k`` to port ``k mod 8``.
3. Write CTRL.ENABLE = 1 in each port. ``tx_active`` rises, and the link layer
   must then advertise its receive buffers by returning credits.
4. After any later core reset STATUS.CORE_RESET_SEEN is set. Clear it and
   enable the ports again, and the configuration is still there.

To change a port's configuration, disable it, wait for ``tx_active`` to fall,
write the registers and enable it again.

Link layer and pass-through bus
-------------------------------

The receive side takes a first beat only in the first cycle of the block's
two-cycle slot, and the second beat must follow in the next cycle. The
transmit side is credit based per class, with no ready. The link layer
restarts its credit initialization whenever ``tx_active`` rises and may return
up to 255 credits per class. Completions are routed by the host map, so each
host number must map to the port behind which that host sits, and tags must be
unique per host among that host's outstanding requests at one port.

The CXL.io bus of each column enters at the north edge above its column and
leaves at the south edge below it four ``clk`` cycles later, with no reset.

Port budgets and views
----------------------

A budget is the delay outside the block, counted from the mean clock arrival
at the block's registers in the table above. For example, a link input at SS
must arrive no later than about 1.23 ns after the ``clk`` edge at the pin (776 ps
of insertion plus the 450 ps budget). Inputs are timed as driven by a
``BUFx4_ASAP7_75t_L``, and outputs into 5 fF.

===========================================  ========  ==================================
Ports                                        Clock     Budget, in and out
===========================================  ========  ==================================
``link*``                                    clk       450 ps
``iopass_*``                                 clk       600 ps
``ring_req_*``, ``ring_rsp_*``               ring_clk  5 ns
``scan_in``, ``scan_out`` on clk chains      clk       450 ps
``scan_in``, ``scan_out`` 8p+7 and 71        ring_clk  5 ns
``test_mode``, ``scan_en``                   clk       450 ps
``mbist_done``, ``mbist_fail``               clk       450 ps
``rst_n``, ``mbist_start``                   --        asynchronous, at most 1.25 ns
                                                       to the synchronizer, no hold
``ring_rst_n``                               --        asynchronous, at most 10 ns,
                                                       no hold
every port, scan shift                       both      5 ns at 100 MHz
===========================================  ========  ==================================

The hand-off views are the GDS, LEF, Liberty at three corners, the netlist,
the SPEF and the SDC of each mode (functional and scan shift), for the block
and for the partition. ``make views-psb_port`` builds the partition's, and
``make gds-psb_port gds-dolphin_psb`` the GDS of each level. Setup is signed off at SS and hold at FF, each with 5%
on-chip variation, and the typical view serves power.

The block's LEF gives its supply pins where the bumps land: one M9 shape on
each strap of the bump's own net under each 16 um pad, 159 for VDD and 156
for VSS, the same straps that the sign-off's static drop feeds. The LEF also
has small supply shapes on M1, M2, M6 and M8 where straps and rails meet the
die edge, but the block is meant to be fed from its bumps alone. ``make
handoff`` fails if the count of M9 shapes differs from the bump file's.

======  ==============  ================================
Corner  Conditions      Use
======  ==============  ================================
SS      0.63 V, 100 C   setup
TT      0.70 V, 25 C    power and static IR drop
FF      0.77 V, 0 C     hold
======  ==============  ================================

Test
----

Every flop outside the synchronizers and the spare cells is a scan flop, and
every clock gate takes ``scan_en`` on its test enable. Chains are stitched by location, one
clock domain each. Because the kit's scan flops have only an inverted output,
a chain may invert, and the pattern generator must trace each chain's
polarity. Each chain runs from ``scan_in[n]`` to ``scan_out[n]``.

==================  ==========  ===========  ==============
Chains              Clock       Count        Flops a chain
==================  ==========  ===========  ==============
8p to 8p+6          clk         7 in each    985 to 1,019
                                partition p
8p+7                ring_clk    1 in each    163
                                partition p
64 to 70            clk         7            792 to 1,083
71                  ring_clk    1            99
==================  ==========  ===========  ==============

Layout figures: chain lengths traced by the scan flush check on the final
netlists of ``release_1_3.rst``. The longest chain is 1,083 flops, so a load
at the 100 MHz shift clock takes 10.83 us. In shift, ``test_mode`` and ``scan_en`` are both high, and ``clk``
and ``ring_clk`` both run at 100 MHz. ``test_mode`` bypasses the reset
synchronizers, holds ``rx_ready``, ``tx_valid`` and ``tx_active`` low so that
the link layer sees no transfer, and keeps every port closed. It must stay low
in functional operation. The scan flush on the final netlists passes 72 of 72
chains, and flat timing in the shift mode gives setup +3,309.5 ps at SS and hold
+10.9 ps at FF (``release_1_3.rst``).

Spare cells and changes in metal
--------------------------------

Both levels carry spare cells for changes after tape-out.
A group holds two NAND2, two NOR2, two inverters, an AOI21, an OAI21, an
XOR2, an AO22, a BUFx4, a DFFHQNx1 (no scan) and the tie-low cell that holds
every input of the group low, the flop's clock too. Outputs are open. The
cells are RVT and named ``spare_gNN_KIND_I``, with the tie ``spare_gNN_tie``
on the net ``spare_gNN_tie_lo``. They are never used by a repair. Their places
are in ``runs/psb_port_spares.png`` and ``runs/dolphin_psb_spares.png``, and
the lists are in the final DEFs (every instance named ``spare_*``).

Layout figures: the routing stage's spare reports and ``make cells`` on the
layouts of ``release_1_3.rst``; leakage from ``report_power`` at TT on the
spare cells.

=========================  ===================  ===================
Figure                     psb_port, each       dolphin_psb, own
=========================  ===================  ===================
Groups                     38                   77
Cells                      494                  1,001
Share of placed cells      1.48%                1.24%
Farthest logic row         32.0 um              93.5 um
Leakage at TT              38.9 nW              78.9 nW
=========================  ===================  ===================

The routing stage places the groups after the clock tree and its hold
repair, at 1.5% of the cells placed by then; the top's repair on the global
routes adds about 16,000 repeaters and buffers after them, which brings its
share down to 1.24%.

A change in metal takes a spare by cutting its inputs' wires to the tie and
wiring it from M1 up, through V0 to the cells' pins. It may touch M1 to M6
and their vias in the partition, and M1 to M7 at the top, where M8 and M9
carry power alone. The cells, their places and the fill stay (the base
layers), so a partition or top changed this way keeps its pins and outline.

The ID register's REVISION (bits 23:16) reads 2. Each bit has its own gate
onto the read data and its own pair of tie cells
(``u_ring_node.g_revision[N].u_revision.u_gate``, ``u_tie_high`` and
``u_tie_low``), so a step of REVISION in metal moves one short wire a bit. A
step was rehearsed on the release 1.2 partition, with four nets routed again
and no cell changed (``runs/release_1_2.rst``).

Memory BIST
-----------

Each port runs March C- over its ten SRAMs at once on ``clk``. A test takes a
little over 2,560 cycles of ``clk`` (3.2 us) and destroys the SRAM contents, which is
harmless because a port must be empty to start one.

1. Disable every port (CTRL.ENABLE = 0) and wait until its ``tx_active`` has
   fallen and LINES reads 0.
2. Raise ``mbist_start``, or write CTRL.BIST_START = 1 in each port. The pin
   is synchronized and acts on its rising edge, so hold it high and then low
   for at least two ``clk`` cycles each. A level already high when the core
   reset ends starts nothing.
3. Wait for ``mbist_done``. It rises when every port has finished or refused
   its test. ``mbist_fail`` is high when any port found a faulty SRAM.
4. Read the BIST register of each port, then enable the ports again.

=================  =========  ==============================================
Result             Where      Meaning
=================  =========  ==============================================
``mbist_done``     top pin    every port shows DONE
``mbist_fail``     top pin    some port shows FAIL
BIST.BUSY [0]      0x02       the test runs
BIST.DONE [1]      0x02       the test has ended or was refused
BIST.FAIL [2]      0x02       a read did not match
BIST.REFUSED [3]   0x02       the start came while the port was enabled,
                              draining or holding lines
=================  =========  ==============================================

A new start clears DONE, FAIL and REFUSED. While a test runs, ``rx_ready`` and
``tx_active`` of that port stay low.

Power and IR drop
-----------------

Power is the sign-off's figure at the typical corner over the testbench's
sustained window (1918.2 to 4418.2 ns of the workload run), all eight ports
writing and reading every cycle with the crossbar toggling. The static drop is
given as a share of the 0.70 V supply. The drops of the two levels add, so the
specification's 3% at 1.25 times peak (2.4% at the workload itself) is shared
out as 0.5% to each partition and 1.9% to the top.

=====================================  ================  ==============================
Figure                                 Value             Run
=====================================  ================  ==============================
power, one partition                   46.81 mW          ``release_1_3.rst``
of it, the partition's ten SRAMs       35.88 mW          ``release_1_3.rst``
power, whole block                     466.27 mW         ``release_1_3.rst``
of it, the top's own cells             91.82 mW          ``release_1_3.rst``
drop, partition, 1 x                   VDD 0.40%,        ``release_1_3.rst``
                                       VSS 0.37%
                                       (limit 0.5%)
drop, top from the bumps, 1 x          VDD 1.56%,        ``release_1_3.rst``
                                       VSS 1.57%
                                       (limit 1.9%)
drop, both levels added, 1 x           VDD 1.96%,        sum of the two rows above
                                       VSS 1.94%
                                       (limit 2.4%)
drop, both levels, 1.25 x peak         VDD 0.63%,        ``release_1_3.rst``
                                       VSS 0.72%         (``ir_peak_1p25.rst``)
                                       (limit 3%)
drop anywhere, 1.25 x peak             VDD 1.06%,        ``release_1_3.rst``
                                       VSS 1.17%
=====================================  ================  ==============================

The partition's worst drop is at its tracker SRAM (2.77 mV on VDD). At 1.25
times peak the top's own worst drop, in the crossbar spine, lies above the sum
at the partitions' pins.

Estimates
---------

The kit's SRAMs have only a typical timing view. The constraints give them
twice the cells' derate (10% early and late), and every path through an SRAM
at SS and FF is an estimate. The SRAMs have no power views either, so their
power uses the specification's figures at one access per cycle (1.4 mW per
256x64, 0.9 mW per 256x34, 0.5 mW per 64x28). They make up most of the
block's power, and the power and IR figures above rest on them. The workload's
activity comes from a simulation without cell delays.

Cells
-----

Layout figures: instances by kind (``make cells``, ``cell_breakdown.rst``),
from the layouts of ``release_1_3.rst``.

==================  ==============  ===========  ===========
Kind                psb_port, each  dolphin_psb  whole block
==================  ==============  ===========  ===========
logic               17,361          17,504       156,392
flops               7,196           6,536        64,104
spare cells         494             1,001        4,953
clock gates         137             16           1,112
clock-tree buffers  835             788          7,468
repeaters           1,840           37,045       51,765
port buffers        1,991           6,410        22,338
hold buffers        3,451           11,673       39,281
taps and endcaps    3,919           21,207       52,559
decaps and fillers  57,762          303,840      765,936
SRAMs               10              0            80
partitions          0               8            8
total               94,996          406,028      1,165,996
==================  ==============  ===========  ===========

The specification's figure of about 218,000 cells counts logic, flops and clock
gates, which come to 221,608 over the whole block. With the trees, buffers and
spares, 33,305 cells are placed in each partition and 80,973 at the top,
347,413 in all.
