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
"layout figures". They are those of the layout of release 1.1
(``release_1_1.rst``), whose clock trees and scan ports are those of release
1.0 (``release_1_0.rst``).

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
alone, from the targets check on the layout of ``release_1_1.rst``, and the
spread of the top's own registers from the flow's final report. The port
budgets count from a top register near the middle of that spread. TT was not
measured.

========  ======  ===============  ==========  ============  ======================
Clock     Corner  Insertion (ps)   Span, all   Registers     Top's registers (ps)
                                   clock pins  and SRAMs
========  ======  ===============  ==========  ============  ======================
clk       SS      690.8 to 871.5   180.8 ps    83.9 ps       787.6 to 837.2
clk       FF      431.7 to 554.4   122.7 ps    55.4 ps       431.7 to 465.3
ring_clk  SS      638.6 to 902.3   263.7 ps    178.3 ps      727.5 to 902.3
ring_clk  FF      409.6 to 578.0   168.5 ps    100.0 ps      413.8 to 509.6
========  ======  ===============  ==========  ============  ======================

Sign-off's clocks check gives the mean arrival at the registers at every
corner, TT included (``release_1_1.rst``):

===========  ========  ===========  ===========  ===========
Level        Clock     SS (ps)      TT (ps)      FF (ps)
===========  ========  ===========  ===========  ===========
psb_port     clk       306.0        227.4        182.6
psb_port     ring_clk  105.3        77.8         61.9
dolphin_psb  clk       768.6        589.6        487.2
dolphin_psb  ring_clk  808.8        628.8        525.4
===========  ========  ===========  ===========  ===========

The partitions' own trees span 97.7 ps at SS over all their clock pins (their
clock gates at about 274 ps, their far SRAMs at 372 ps after the pin) and
57.8 ps over the registers and SRAMs, which sets most of the flat spread of
``clk``. The ``ring_clk`` spread comes from the top's ring registers, which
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
must arrive no later than about 1.2 ns after the ``clk`` edge at the pin (732 ps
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
8p to 8p+6          clk         7 in each    1,003 or 1,004
                                partition p
8p+7                ring_clk    1 in each    162
                                partition p
64 to 70            clk         7            902 or 903
71                  ring_clk    1            99
==================  ==========  ===========  ==============

The longest chain is 1,004 flops, so a load at the 100 MHz shift clock takes
10.04 us. In shift, ``test_mode`` and ``scan_en`` are both high, and ``clk``
and ``ring_clk`` both run at 100 MHz. ``test_mode`` bypasses the reset
synchronizers, holds ``rx_ready``, ``tx_valid`` and ``tx_active`` low so that
the link layer sees no transfer, and keeps every port closed. It must stay low
in functional operation. The scan flush on the final netlists passes 72 of 72
chains, and flat timing in the shift mode gives setup +512.1 ps and hold
+11.6 ps at FF (``release_1_1.rst``).

Spare cells and changes in metal
--------------------------------

From release 1.2 both levels carry spare cells for changes after tape-out.
A group holds two NAND2, two NOR2, two inverters, an AOI21, an OAI21, an
XOR2, an AO22, a BUFx4, a DFFHQNx1 (no scan) and the tie-low cell that holds
every input of the group low, the flop's clock too. Outputs are open. The
cells are RVT and named ``spare_gNN_KIND_I``, with the tie ``spare_gNN_tie``
on the net ``spare_gNN_tie_lo``. They are never used by a repair. Their places
are in ``runs/psb_port_spares.png`` and ``runs/dolphin_psb_spares.png``, and
the lists are in the final DEFs (every instance named ``spare_*``).

=========================  ===================  ===================
Figure                     psb_port, each       dolphin_psb, own
=========================  ===================  ===================
Groups                     40                   95
Cells                      520                  1,235
Share of placed cells      1.60%                1.54%
Farthest logic row         32.2 um              93.5 um (23.8 um in
                                                the spine)
Leakage at TT              41.0 nW              97.3 nW
=========================  ===================  ===================

A change in metal takes a spare by cutting its inputs' wires to the tie and
wiring it from M1 up, through V0 to the cells' pins. It may touch M1 to M6
and their vias in the partition, and M1 to M7 at the top, where M8 and M9
carry power alone. The cells, their places and the fill stay (the base
layers), so a partition or top changed this way keeps its pins and outline.

The ID register's REVISION (bits 23:16) reads 1 in release 1.2. Each bit has
its own gate onto the read data and its own pair of tie cells
(``u_ring_node.g_revision[N].u_revision.u_gate``, ``u_tie_high`` and
``u_tie_low``), so a step of REVISION in metal moves one short wire a bit. It
was rehearsed on the 1.2 partition, REVISION 1 to 2, with four nets routed
again and no cell changed (``runs/release_1_2.rst``).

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
power, one partition                   46.73 mW          ``release_1_1.rst``
of it, the partition's ten SRAMs       35.88 mW          ``release_1_1.rst``
power, whole block                     460.55 mW         ``release_1_1.rst``
of it, the top's own cells             86.68 mW          ``release_1_1.rst``
drop, partition, 1 x                   VDD 0.40%,        ``release_1_1.rst``
                                       VSS 0.37%
                                       (limit 0.5%)
drop, top from the bumps, 1 x          VDD 1.55%,        ``release_1_1.rst``
                                       VSS 1.56%
                                       (limit 1.9%)
drop, both levels added, 1 x           VDD 1.95%,        sum of the two rows above
                                       VSS 1.93%
                                       (limit 2.4%)
drop, both levels, 1.25 x peak         VDD 0.63%,        ``release_1_1.rst``
                                       VSS 0.68%         (``ir_peak_1p25.rst``)
                                       (limit 3%)
drop anywhere, 1.25 x peak             VDD 1.08%,        ``release_1_1.rst``
                                       VSS 1.14%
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
from the released layout (``release_1_1.rst``).

==================  ==============  ===========  ===========
Kind                psb_port, each  dolphin_psb  whole block
==================  ==============  ===========  ===========
logic               17,186          17,180       154,668
flops               7,194           6,424        63,976
clock gates         137             16           1,112
clock-tree buffers  836             735          7,423
repeaters           1,896           37,236       52,404
port buffers        1,988           6,409        22,313
hold buffers        3,029           12,441       36,673
taps and endcaps    3,919           21,207       52,559
decaps and fillers  57,541          310,807      771,135
SRAMs               10              0            80
partitions          0               8            8
total               93,736          412,463      1,162,351
==================  ==============  ===========  ===========

The specification's figure of about 218,000 cells counts logic, flops and clock
gates, which come to 219,756 over the whole block. Release 1.2's ECOs add the change's cells
and the spares: 33,040 placed cells a partition (520 of them spares) and
81,677 at the top (1,235 spares), 345,997 in all (``release_1_2.rst``).
