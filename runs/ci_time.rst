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

The new order was run the same way on a fresh clone of commit 0de6f69, with an
empty HOME and an empty build folder, while a whole sign-off of the top ran on
four cores beside it.

==================================================  =====  ========
Step                                                Start  Took (s)
==================================================  =====  ========
top function checks [3]_                                0       524
partition function checks [4]_                        526       213
layout part, beside them: both syntheses, the           0       250
partition's layout to scan stitching, floorplan
check self-test, equivalence and both early
sign-offs
whole run (``ci: all steps passed``)                          741
==================================================  =====  ========

.. [3] design 5 s, bench 81 s, coverage 86 s and mutants 523 s.
.. [4] design 14 s, bench 92 s, coverage 99 s and mutants 213 s.

The whole run took 12.4 minutes against 17.2 before, with every check still
in it. The mutant draws, on 12 cores, are now most of it.

Release 1.2
-----------

CI adds release 1.2's patched partition: ``make eco-src``, then its lock,
design, bench, coverage and mutants, and a second mutant draw over the
changed modules (``-D mutants=change``), after the 1.1 function checks of
both levels. On a fresh clone of ``416400a`` with an empty HOME, run under
``nice -n 10`` beside the release run of the same commit, ``.ci/run`` passed
in 1,179 s (19.7 minutes). Alone it was not timed.

Release 1.3
-----------

CI runs the function checks of both levels on the project's bench
(``make bench-src`` first), and release 1.2's patched partition leaves it. On
a fresh clone of ``5a5d5e5`` with an empty HOME, run under ``nice -n 19``
beside the release run's sign-off, ``.ci/run`` passed in about 14 minutes
(from the clone at 13:34:15 to the log's last line at 13:48:23). On a fresh
clone of ``aad5ed3``, which adds the 1.3 documents, with an empty HOME under
``nice -n 10`` beside ``make handoff``, it passed in 973 s (16.2 minutes).
Alone it was not timed.
