Top drc: two more draws of windows
==================================

The sign-off checks the top's GDS with the flow's deck on a fifth of the die,
548 of its 2,736 windows of 10 um, drawn by seed. Beside the release run's own
draw, two more were made on the same layout, each with drc alone in a run of
its own on four cores::

    signoff run signoff/dolphin_psb.toml --only drc --seed 2 --out build/so_drc_seed2 -j 4
    signoff run signoff/dolphin_psb.toml --only drc --seed 3 --out build/so_drc_seed3 -j 4

The layout is the working build's, whose routed DEF is byte for byte that of
``release_1_0.rst``. Both draws ran side by side and passed::

    PASS  drc          3 of 3 items passed, 4837 s
            note: the deck ran on 548 of the die's 2736 windows; --seed draws others
            note: 588452 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  drc          3 of 3 items passed, 4723 s
            note: the deck ran on 548 of the die's 2736 windows; --seed draws others
            note: 585035 markers lie in 14 rules that stock blocks break too, and are not judged

==============  ========  =======  ======================  ===========
Draw            Windows   Judged   Stock-rule markers      Time (s)
==============  ========  =======  ======================  ===========
release         548       0        587,004 in 16 rules     7,047 [1]_
seed 2          548       0        588,452 in 15 rules     4,837
seed 3          548       0        585,035 in 14 rules     4,723
==============  ========  =======  ======================  ===========

.. [1] the default draw of the whole top run, of which drc was the last check
   to end.

The GDS and the database agreed in every draw (no missing wire, via or pin,
no differing cell). Placing each window's cut by its shapes on the 10 um grid
gives about 880 distinct windows over the three draws, a third of the die, so
the draws overlap more than independent draws of a fifth would; the count is
an estimate from the cuts' extents, not a figure of the sign-off. The other
two thirds of the die were not checked.
