Spare cells of release 1.2
==========================

Release 1.2 puts groups of spare cells into both levels, so that a later
change of a few gates can be made in metal alone. Each group holds what such
a change needs, and one tie-low cell to which every input of the group goes,
the flop's clock too. The outputs stay open. Every spare cell is named
``spare_gNN_KIND_N`` (``spare_g07_nand2_0``, for example), and its tie is
``spare_gNN_tie`` on the net ``spare_gNN_tie_lo``.

=========  ========================  ===========
Kind       Cell                      In a group
=========  ========================  ===========
nand2      ``NAND2xp5_ASAP7_75t_R``  2
nor2       ``NOR2xp33_ASAP7_75t_R``  2
inv        ``INVx1_ASAP7_75t_R``     2
aoi21      ``AOI21xp5_ASAP7_75t_R``  1
oai21      ``OAI21xp5_ASAP7_75t_R``  1
xor2       ``XOR2xp5_ASAP7_75t_R``   1
ao22       ``AO22x1_ASAP7_75t_R``    1
buf        ``BUFx4_ASAP7_75t_R``     1
flop       ``DFFHQNx1_ASAP7_75t_R``  1
tie        ``TIELOx1_ASAP7_75t_R``   1
=========  ========================  ===========

The cells are RVT in the smallest sizes that still drive a local net. A spare
sits idle for the life of the part, and the kit's RVT cells leak about a
tenth of its LVT cells at TT (``DFFHQNx1``: 115 pW against 1,111 pW, averaged
over its states). The flop is a plain one and stays out of the scan chains.

How the groups are placed
-------------------------

``flow/spares.tcl`` holds the procedures of both levels, and
``flow/psb_port/spares.tcl`` and ``flow/dolphin_psb/spares.tcl`` compute each
level's points from the floorplan in the database. They are sourced in the
ECO round after the fill is removed and before the incremental global route.
Each level asks for groups worth 1.5% of its placed cells (logic, flops,
trees, buffers and ties, without taps and fill), 13 cells a group. A grid is
laid over the level's free bands on the widest pitch, in steps of 0.5 um,
that holds that many points. A point is kept only where a square 4 um either
side of it misses every macro, halo and channel. The group's cells start at
the point and are legalized into the free sites round it, with every other
cell locked. They then get ``dont_touch``, the tie nets too, so that no later
repair takes them. ``keep_spares`` sets it again after a step that clears it.
The flop can be kept as well, because the tree is already built.

In the partition the bands are the rows west and east of the store's SRAM
column (its halos and pin channels included, 23.64 to 73.21 um). The grid
came out at a pitch of 18.5 um, which gives 37 groups. The four rows between
the column and the core's south edge lie over 40 um from any band's group, so
they get one group of their own in their middle. At the top, each of the five
channels of each column gets a group where it meets the die's edge channel
and one where it opens into the spine. The rest go on a grid along the
spine, at a pitch of 31.0 um in three columns.

Results
-------

The partition was tested on a copy of the routed 1.1 database
(``build/psb_port/final.odb``): fill removed, the spares added, global and
detailed routing, fill and the router's checker, in a session of our own. The
partition's own ECO round sources the same script. The top is the ECO round
``flow/dolphin_psb/eco_release.tcl``, run by ``make eco-dolphin_psb`` on a
copy of the 1.1 top in a separate build folder. The distance is taken from
every point of a row that holds standard cells, on a 2 um grid, to the
nearest group's centre. Leakage is ``report_power`` at TT on the spare cells,
with their inputs at the tie's constant.

===================================  ==============  ==================
Figure                               psb_port        dolphin_psb
===================================  ==============  ==================
groups                               38              95
spare cells                          494             1,235
share of the placed cells            1.53% of        1.54% of 80,441
                                     32,266
grid pitch                           18.5 um         31.0 um (spine)
farthest logic row from a group      32.0 um         93.5 um
spare leakage at TT                  38.9 nW         97.3 nW
leakage of the level's own cells     30.7 uW         182.6 uW
spares on a macro, halo or channel   0               0
router violations, first and last    22, 0           67, 0
router markers after fill            0               0
start cells moved or resized         0 of 36,195     0 of 101,656
pins and outline                     unchanged       unchanged
existing nets rewired by the router  15              53
===================================  ==============  ==================

In the partition the farthest row point (67.0, 37.0 um) lies in the pin
channel east of store slice 0, beside the descriptor SRAM, whose halo and
channel keep the east band's first groups 25 um away. Before the group under
the column was added, the worst was 44.4 um, under the column at (55, 1 um).

At the top the spine is covered within 23.8 um. The horizontal channels are
covered from both mouths within 66.2 um, at the middle of the north edge
channel over a partition. The farthest point of all is in the outer edge
channel beside the middle of ``u_port4`` (355, 659 um), 93.5 um from the
mouths above and below it. That channel holds the link port buffers, so a
change there may have to reach a mouth's group.

The router moves some neighbours' wires. In the partition one of the 15
rewired nets is a clock leaf (``clknet_leaf_74_clk``); at the top none is a
clock net. The top's flow timing on the extracted final database is the same
as 1.1's (setup +56.1 ps at SS, hold +11.6 ps at FF).

Pictures
--------

``psb_port_spares.png`` (the partition copy) and ``dolphin_psb_spares.png``
(the top's ECO) show the macros, halos and partitions, each spare cell
highlighted, and a red ring at each group's centre. They are drawn by
``flow/spares_image.tcl`` from the level's DEF, at the top by
``make build/dolphin_psb_eco/reports/spares.png``.

Scan checks
-----------

The spare flops are the one exception to full scan. The floorplan check
(``scripts/check_floorplan.tcl``) and the scan shift check
(``scripts/scan_flush.py``) now count every flop outside the chains. The
synchronizers and the flops whose names begin with ``spare_`` are listed
apart, and any other flop fails the check. To see that, we renamed
``spare_g00_flop_0`` to ``extra_flop_0`` in a copy:

====================================  ==================================================  ======
Input                                 Line                                                Result
====================================  ==================================================  ======
1.1 partition, ``5_place``            0 plain flops; apart: 8 synchronizer, 0 spare       pass
partition with spares                 0 plain flops; apart: 8 synchronizer, 38 spare      pass
partition, one spare flop renamed     1 plain flops extra_flop_0; apart: 8, 37            FAIL
scan shift, partition with spares     8 synchronizer, 38 spare, 0 unscanned flops         pass
scan shift, one spare flop renamed    1 unscanned flops, extra_flop_0                     FAIL
scan shift, top ECO netlist           6 synchronizer, 95 spare, 0 unscanned; 72 chains    pass
====================================  ==================================================  ======

Run times
---------

On four threads, with the layout tool for the layout steps. The partition's spares were
placed in 0.3 s and routed in 1.2 s. The first ``make eco-dolphin_psb`` took
2 min 13 s in all, 2.8 GB at most: 30 s for the copy of the start database
and the round (detailed route 8.6 s), and the rest for the GDS merge. Run
again after a change of the scripts, the round took 29 s and wrote the same
``final.def``, so the GDS was not made again. The top's scan shift simulation
took 255 s.

Not run
-------

No sign-off check was run on either level, so the ``[frozen]`` comparison
(the spares are added cells) and the equivalence checks, which meet 1,235
flops and gates that the RTL does not have, are still to be seen. The
partition's spares have not yet been through its own ECO round, and timing of
the partition copy was not read. The top's GDS took the 1.1 partition's
layout, since the partition's 1.2 GDS did not exist yet.

Release 1.3
-----------

Release 1.3 lays both levels out again, and the same scripts now run in each
level's routing stage, after the clock tree and its hold repair and before
global routing, with every other cell locked for the legalizer. The share is
then taken of the cells placed by that point, so the repairs of the routing
stage come after the spares. From the stage's own report and ``make cells``
on the final layouts of ``release_1_3.rst``:

===================================  ==============  ==================
Figure                               psb_port        dolphin_psb
===================================  ==============  ==================
groups                               38              77
spare cells                          494             1,001
share when placed                    1.58% of        1.54% of 64,876
                                     31,330
share of the final placed cells      1.48% of        1.24% of 80,973
                                     33,305
grid pitch                           18.5 um         40.5 um (spine)
farthest logic row from a group      32.0 um         93.5 um
spare leakage at TT                  38.9 nW         78.9 nW
spares on a macro, halo or channel   0               0
===================================  ==============  ==================

The top's routing stage adds about 16,000 repeaters and buffers after the
spares, so its final share is under the 1.5% aimed. The leakage is
``report_power`` at TT on the spare cells of each final database, in a
session of our own that is not part of the build.
