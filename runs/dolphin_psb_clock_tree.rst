dolphin_psb: the top's clock designed from the floorplan
=========================================================

The first signed-off top (``runs/make_signoff_clean.rst``) was clocked by the
stock tree builder with BUFx12 at every level. To clock its own registers with
the partitions' registers, which sit 308 to 333 ps (SS) behind the partitions'
``clk`` pins, it built 23 levels, whose branches drifted apart on the real
routes. The top carried about 31,700 hold buffers, most on shift paths, whose
chains ran the whole spine north and back.

``flow/dolphin_psb/cts.tcl`` and ``flow/dolphin_psb/clock.tcl`` now build the
tree by hand from the floorplan (the specification's "Top clock"): a BUFx16f
trunk from a root in the middle of the spine to a tap level with each row of
partitions, a buffer for each partition's ``clk`` pin, and a delay chain from
each tap to its row's registers, where the tree builder grows only the leaf
trees. The branches are balanced after the tree and again on the global
routes. The scan chains split at the root and are stitched again by leaf, and
the scan ports moved beside their chains (``flow/dolphin_psb/pins.tcl``).

Attempts
--------

Each attempt was judged at global route before routing in detail; the routed
ones were run to the end of the flow. Figures are the flow's own timer
(``reports/*.txt``), register skew of the top's own registers on ``clk`` at
SS, hold buffers counted over the tree, global-route and routed repairs.

====================================  ==========  ==========  =============  =========
Top clock                             Skew, GR    Skew,       Hold buffers   Setup,
                                                  routed                     routed
====================================  ==========  ==========  =============  =========
stock tree (before)                   75 ps       67 ps       31,710         +45.6 ps
1. trunk, taps and delay chains,      92.7 ps     --          13,846 to GR   --
   balanced once after the tree
2. a BUFx12 behind each clock gate,   45.0 ps     --          12,424 to GR   --
   mid-trunk buffers, balanced again
   on the global routes
3. as 2, with delay cells for hold    39.9 ps     43.4 ps     14,694         -23.5 ps
4. as 3, rows give back stages on     46.5 ps     38.8 ps     11,262 [1]_    +19.0 ps
   the global routes, setup pass on
   extracted wires
5. as 4, trunk in BUFx16f             54.3 ps     45.9 ps     12,367         +2.9 ps
6. as 5, south scan ports kept to     34.1 ps     29.8 ps     13,865         +7.7 ps
   the spine, ring buffers every
   47 um, leaf trees at most 50 um
   (signed off)
====================================  ==========  ==========  =============  =========

.. [1] Counted in a rerun of attempt 4 with mid-trunk buffers on ``ring_clk``
   too (skew 46.2 ps, setup +11.4 ps routed); sign-off read that layout at
   setup +12.9 ps and hold +12.4 ps.

Attempt 1 showed the clock gates' roots: an ICGx1 drove its leaf tree's root
34 um away with 143 ps of slew on the global routes, and the rows' branches
moved 40 to 90 ps apart once routed. Attempt 2 put a BUFx12 beside each gate
and balanced on the global routes. The hold buffers that were left sat on the
ports into the partitions (5,451 on ``link*_rx_data`` alone in attempt 2):
their input delay is counted from a top register's clock, and the derates act
on the whole of both clock paths, about 25 ps at FF on every such port.
Attempt 3 let hold repair use the kit's delay cells (HB1xp67 to HB4xp67),
which gave that in one cell where buffers took three or four. On the global
routes the rows' registers came 45 to 70 ps after the partitions', and
padding the partitions to them lengthened every clock path; in attempt 4 a
row's delay chain gives back stages instead. Attempt 5, with a faster trunk,
shortened the latency by 60 ps but came out with more skew on the routes.
Attempt 6 found that the scan ports chosen for the south end of the spine had
been left out of the pin placer's regions, so four of them lay at the middle
channel and the die corner; they now keep to the spine. Its leaf trees have
their buffers at most 50 um apart, since at 70 um, as in the partition, a
level above the leaves read up to 70 ps on the routes, over the clock
transition limit. The ``ring_clk`` trunk has a buffer every 47 um and each
row's tap in the middle of its sinks, since at 95 um its branch points read up
to 72 ps. Attempt 6 is the one signed off.

From ``reports/final.txt`` of attempt 6 (``make route-dolphin_psb``)::

    setup WNS 7.7 ps  TNS 0.0 ps (ss)
    hold WNS 12.1 ps  TNS 0.0 ps (ff)
    router markers after fill    0
    clock slew at clock pins, ss 45.2 ps at u_port1/clk
    clock slew in the tree, ss   51.3 ps at clk_south/A
    register latency clk         800.6 to 830.3 ps (ss), 441.0 to 461.4 ps (ff)
    register skew clk            29.8 ps (ss), 20.4 ps (ff)
    register latency ring_clk    720.7 to 1040.6 ps (ss), 407.0 to 590.0 ps (ff)
    register skew ring_clk       319.9 ps (ss), 182.9 ps (ff)

The hold buffers of attempt 6 are 1,224 after the tree, 6,431 on the global
routes and 6,210 in the routed repairs. The ``ring_clk`` registers spread over
320 ps at SS: the tree builder balances each row's ring tree against the
partitions' ring latency, and the top's few ring registers (the ring master
and the ring reset synchronizer, about 100 flops) come late. The ring's period
is 10 ns, and its hold paths are repaired like the rest.

Attempt 5's layout was read by sign-off (``--only slack,electrical,clocks``)
at setup +18.5 ps at SS and hold +12.0 ps at FF; the whole sign-off of
attempt 6 is in ``runs/make_signoff_closure.rst``.

The aims
--------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Aim
     - Best
     - Held back by
   * - register skew on ``clk`` at most 40 ps at SS
     - 29.8 ps routed (attempt 6), met
     - each balancing stage is about 26 ps at SS, and the routes move the
       rows' branches by 10 to 20 ps after the last balancing (38.8 to
       45.9 ps in attempts 3 to 5)
   * - flat ``clk`` skew at most 100 ps at SS
     - see ``runs/make_signoff_closure.rst``
     - the partition alone spans 95.5 ps (its clock gates' pins at 273 ps,
       its far SRAMs at 369 ps)
   * - fewer than 5,000 hold buffers
     - 11,262 (attempt 4); 13,865 signed off
     - the ports into the partitions, as above; shift paths now need few (19
       ends short at global route, against most of 31,700 before)
   * - top setup at sign-off above +60 ps
     - see ``runs/make_signoff_closure.rst`` (+18.5 ps on attempt 5)
     - the same ports: the derates act 5% each way on both whole clock paths
       (about 880 and 500 ps at SS), and their hold cells (up to 150 ps at
       SS) exceed what sign-off's hold needs on some of them
       (``link0_rx_class[1]`` keeps +46 ps of hold at FF); trimming those
       cells on the routed layout was not tried

The register skew aim is met. The aims on flat skew, hold buffers and setup
were not met after six attempts. The setup aim was met later on this clock
by trimming those hold cells in an ECO stage on the routed layout (+72.9 ps
at sign-off, ``dolphin_psb_setup_eco.rst``). Flat skew and hold buffers stay
listed in the README with these figures. The worst setup path is now
``link*_rx_class[1]`` into its partition; ``scan_in[40]``, the worst path
before, enters at the mouth of the channel below its partition.

Clock transition limit
----------------------

The constraints of both levels now carry ``set_max_transition 60
-clock_path``, and ``scripts/targets.tcl`` fails on any tree pin over it. The
check was seen to fail once: with the partition's limit set to 40 ps in a
scratch copy of the constraints, it read 52.2 ps at
``u_store.g_bank_0_.g_slice_3_.u_sram.u_ram_clkbuf0/A`` and ended ``targets
psb_port func: FAIL`` (149 pins over at SS, 2 at FF).

Not checked here: the whole sign-off of attempt 6, which is in
``runs/make_signoff_closure.rst``.
