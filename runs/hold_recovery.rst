Hold buffers: where they came from and what took them out
==========================================================

Release 1.0 held 69,317 hold buffers: 6,935 in each partition, a fifth of its
placed cells, and 13,837 at the top. Sorting the partition's by the first
load past each chain of hold cells showed where they went: 3,625 ended on a
scan flop's ``SI`` (shift hops), 2,046 on a register's ``D``, about 900 on the
SRAMs' write data and address pins, which want 50 ps of hold, and the rest on
logic. The chains were stitched by location before the tree, so a hop's two
flops often sit on far branches of the clock tree, and both levels repaired
with buffers and a 10 ps margin. At the top, 6,758 of the 15,000 cells of an
early attempt ended on partition pins, 4,816 on the top's own registers and
2,445 on output ports.

Each attempt below is a full layout of the partition, and of the top where a
top figure is given, from the same RTL and floorplan. Hold buffers are the
cells named ``hold*`` in the final database (``make cells``); area is the
flow's design area; sign-off figures come from ``signoff run ... --only slack``
on the same layout.

Partition
---------

=========================================  ========  =======  ==========  ==========
Attempt                                    Hold      Area     Sign-off    Sign-off
                                           buffers   (um2)    setup       hold
=========================================  ========  =======  ==========  ==========
1.0: buffers only, margin 10 ps            6,935     11,774   +98.0       +10.7
delay cells (HB) in the repair             6,212     11,574   --          --
HB, scan chains by leaf after the tree     3,039     11,405   +102.7      +14.3
as above, margin 9 ps (released)           3,029     11,405   +87.0       +14.3
margin 3 ps                                2,703     11,388   +95.2       +9.7
margin 3 ps, 9 ps from the data inputs     2,946     11,395   +98.2       +10.7
as above, 9 ps to the outputs too          2,946     11,395   --          --
=========================================  ========  =======  ==========  ==========

The delay cells took 723 buffers out: one HB1 gives about 14 ps at FF, where
BUFx2 gave 11 ps. Restitching the chains within the leaves of the tree took
3,173 more, most of the shift hops: a hop inside one leaf has about 19 ps of
hold at FF, more than any margin, and one across two branches loses the
derates on their separate parts. After it, 589 hold cells ended on ``SI`` and
1,423 on ``D``. The row with the delay cells alone ran before the flow set the
cut resistances in extraction; the others ran with them.

The margin moved little inside the partition (3,029 at 9 ps, 2,703 at 3 ps),
but much at the top, since the partition's views carry the hold that its
boundary paths lack. The released partition keeps 9 ps everywhere
(``runs/hold_margin.rst``), 29 over the 3,000 aimed.

Top
---

=========================================  ========  ==========  ==========
Attempt (partition)                        Hold      Sign-off    Sign-off
                                           buffers   setup       hold
=========================================  ========  ==========  ==========
1.0                                        13,837    +72.9       +11.9
margin 10 ps, 5 ps at the partition        12,227    +73.5       +13.5
boundary (partition at 9 ps)
as above (partition at 3 ps)               15,246    --          --
as above (partition at 3 ps, 9 from its    15,769    +57.0       +14.2
inputs)
margin 3 ps, the partition pins 8 + 5 ps   14,403    +59.7       +11.2
more (partition at 3 ps, 9 from inputs)
as above, ECO setup aim 95 ps              14,387    +78.3       +11.2
as above (partition at 9 ps), released     12,441    +73.4       +10.8
=========================================  ========  ==========  ==========

The top's margin of 3 ps took about 1,400 buffers out on its own registers
and ports against 10 ps. Sign-off read the link inputs' setup up to 20 ps
below the flow whenever its input delays hung on a later reference register
than the flow's (``at_mean_arrival`` picks the register nearest the mean
arrival in each tool's own timing), so the ECO's aim rose from 75 to 95 ps;
with it the top's sign-off setup came back to +78.3 ps, and +73.4 ps on the
released layout. The ECO's third pass, which takes out the hold cells left
behind the port buffers it resized, took one on the released layout.

Whole block: 69,317 hold buffers in 1.0, 36,673 released (8 x 3,029 +
12,441), under the 38,000 aimed. The top's own aim of fewer than 5,000 stays
missed: most of its hold cells sit on the ports into the partitions, where
the derates act on both long clock branches (``runs/dolphin_psb_clock_tree.rst``).
