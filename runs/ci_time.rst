CI time on a fresh clone
=================================================  =====  ========
Step                                               Start  Took (s)
=================================================  =====  ========
top function checks [1]_                               0       540
partition function checks [2]_                       542       238
partition synthesis and layout to scan stitching     781        38
floorplan check self-test and equivalence            819         8
early sign-off of the partition                      827        89
top synthesis                                        916        16
early sign-off of the top                            932        99
whole run (``ci: all steps passed``)                         1,032
=================================================  =====  ========

.. [1] design 8 s, bench 87 s, coverage 106 s and mutants 539 s, side by side
   on 12 cores.
.. [2] design 7 s, coverage 82 s, bench 87 s and mutants 238 s.

The function checks take three quarters of the run, on 12 of the 15 cores,
and the layout part mostly runs one or two threads at a time. ``make ci`` now
runs the layout part beside the function checks (``make -j 2 ci-function
ci-layout``), with the two levels' function checks still one after the other
at 12 cores each, so that the layout part's 250 s fall within the function
checks' 780 s. No check was dropped.
