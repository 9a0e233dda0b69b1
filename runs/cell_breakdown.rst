Placed cells by kind, both levels
=================================

``make cells`` on the final databases of the layouts of release 1.1
(``release_1_1.rst``): the partition's scan chains stitched by leaf and both
levels' hold repair with the kit's delay cells and the margins of
``hold_margin.rst``. Release 1.0's table, below it, had 69,317 hold buffers
(6,935 a partition, 13,837 at the top); ``hold_recovery.rst`` gives every
attempt between them. It reads each level's ``final.odb`` and sorts every
instance into exactly one kind by its master and by the name that the flow
gave it. The whole block is eight partitions plus the top. The table is
``block.rst`` as the run wrote it::

    ==================  ====================  =================  ===========
    Kind                psb_port (each of 8)  dolphin_psb (own)  whole block
    ==================  ====================  =================  ===========
    logic                             17,186             17,180      154,668
    flops                              7,194              6,424       63,976
    clock gates                          137                 16        1,112
    clock-tree buffers                   836                735        7,423
    repeaters                          1,896             37,236       52,404
    port buffers                       1,988              6,409       22,313
    hold buffers                       3,029             12,441       36,673
    taps                                 889              4,745       11,857
    endcaps                            3,030             16,462       40,702
    decaps                            37,459            251,047      550,719
    fillers                           20,082             59,760      220,416
    SRAMs                                 10                  0           80
    partitions                             0                  8            8
    total                             93,736            412,463    1,162,351
    ==================  ====================  =================  ===========

Release 1.0 (``release_1_0.rst``)::

    ==================  ====================  =================  ===========
    Kind                psb_port (each of 8)  dolphin_psb (own)  whole block
    ==================  ====================  =================  ===========
    logic                             17,234             17,213      155,085
    flops                              7,194              6,424       63,976
    clock gates                          137                 16        1,112
    clock-tree buffers                   836                739        7,427
    repeaters                          1,905             37,590       52,830
    port buffers                       1,988              6,417       22,321
    hold buffers                       6,935             13,837       69,317
    taps                                 889              4,745       11,857
    endcaps                            3,030             16,462       40,702
    decaps                            36,361            250,199      541,087
    fillers                           21,348             59,867      230,651
    SRAMs                                 10                  0           80
    partitions                             0                  8            8
    total                             97,867            413,517    1,196,453
    ==================  ====================  =================  ===========

The specification's "about 218,000 placed cells" is eight partitions of about
25,000 and a top of about 18,000, which it calls 43,000 cells of unique logic,
all estimated before layout. It therefore counts what synthesis makes: logic,
flops and clock gates. Here those come to 219,756 (8 x 24,517 + 23,620) in
1.1 and 220,173 in 1.0, against 220,094 synthesized over both levels
(``all_levels_cells`` of the sign-off). The clock trees, repeaters, port and hold buffers, taps, endcaps,
fill and decaps come from layout and lie outside that figure. The targets
check's placed cells are every standard cell of the layout without taps,
endcaps, fill and decaps: 338,569 in 1.1, 372,068 in 1.0 (385,485 on the
stock clock tree).

Most of the top's own cells are there for the crossbar's long wires and for
hold: 37,236 repeaters and 12,441 hold buffers against 23,620 cells of logic,
flops and gates. In the partition, hold buffers are 3,029 of 32,266 standard
cells (6,935 of 36,229 in 1.0).

The check was seen to fail. A copy of the partition's database with one more
buffer (``spare0``, a name that the flow never gives) stopped the rule::

    cells psb_port: 1 instances of no kind, among them:
      spare0 (BUFx2_ASAP7_75t_R)

A buffer named ``clkbuf_9_hold`` stopped it as of two kinds (clock-tree
buffers, hold buffers). A build folder without a database, and a top whose
partition table was missing, stopped it as well. The rule reads the databases
as they stand and builds no layout stage (``make -n cells`` lists only the two
sessions).
