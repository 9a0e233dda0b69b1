Release 1.3 bench: a test for each mended fault
===============================================

The bench is locked, so the tests are ``bench/psb_tb.patch`` over it, as in
release 1.2; ``make bench-src`` applies the patch into ``build/bench``. Each
new test is a flag on an existing run, since the sign-off takes at most
twelve runs:

=====================================  ===============================================================
Run                                    Added test
=====================================  ===============================================================
``+test=latency +alloc_fair``          allocator service bound
``+test=hazard +ndr_reserve``          NDR reservation of 0 refused; REQ, RWD and DRS of 0 allowed
``+test=reset_core +ring_reset_read``  ring read of CTRL cut by a core reset
``+test=random +seed=2 +scan_shift``   scan shift in mid-traffic, no assertion may fire
=====================================  ===============================================================

Each test was written from the interface and the specification, and each was
run on the release 1.2 RTL (the 1.1 RTL with ``eco/rtl.patch``, copied over
a scratch clone) and on the mended RTL, with ``signoff run ... --only
design,bench``. On 1.2 all four failed for their own fault, the other seven
runs passed, and ``ring +config_check`` failed only on REVISION, which reads 1
there (it passes with ``+revision=1``). On the mended RTL every run passes at
both levels.

The tests
---------

``+alloc_fair``. Sources send REQs and RWDs at full rate to one destination
in four phases: two sources with two classes to port 4 (the case of the
fault), beside three sources with three classes to port 6, where port 6's
hosts read from the sources' devices so that DRS competes too; four sources
with three classes (NDR among them) to port 2; and all eight sources with two
classes to port 1, port 1 itself included. The check counts departures at the
destination by source port and class. A pair counts as queued when two of
its flits have been in the block for 30 cycles or more, and the test fails
when a queued pair sees 32 other departures without one of its own, or when
an expected pair never leaves. On 1.2::

    ERROR 4654.688 ns, cycle 3724: port 6 sent 32 flits while REQ from port 5
      stayed queued for it, and none of its own within 32 grants

and the same for the case of the fault (``RWD from port 0`` at port 4,
cycle 3758), 20 errors in all. The longest waits, phase by phase, were 49, 65,
78 and 87 grants on 1.2 and 3, 8, 14 and 31 on the mended RTL. The last is
the eight-source phase with port 1 both destination and source and four
classes queued: it sits exactly at the bound, so the check has no headroom
there. The run is deterministic.

``+ndr_reserve``. An enable with POOL_RSV = 0x1000_1010 (NDR 0) and
POOL_SHARED = 192 must be refused, with CONFIG_REFUSED set and the port
closed. Ports 4 and 6 are then enabled with only NDR reserved (0x0001_0000)
and 4 shared lines, which must be allowed. In the topology of the fault each
host writes to the device behind the other port, and its four reads of that
line are held (LINES of port 4 reads 4); they must not leave before the
write's NDR, and all must leave after it. Traffic on every port then drains.
On 1.2::

    ERROR 7994.370 ns, cycle 6395: enable with no line reserved for NDR:
      port 4 register 0x00 reads 0x00000001, expected 0x00000004

The deadlock itself cannot be shown on the mended RTL, since the setting is
refused. An all-zero POOL_RSV is not tried; the case with NDR alone at 0
covers the rule.

``+ring_reset_read``. With port 0 enabled, a ring read of CTRL is cut by
``rst_n`` falling 12 to 59.7 ns after the ring edge that takes it, in 10
steps of 5.3 ns, each try followed by the minimum reset, 4 ring cycles and a
new enable. Each read must end with error 1 and data 0, or error 0 and
0x00000001. A sweep in 1 ns steps put the window of the fault at 28 to 46 ns
on 1.2, so the test lands in it four times. On 1.2::

    ERROR 18974.370 ns, cycle 15179: CTRL read with rst_n falling 27.90 ns
      after the ring edge that took it returned 0x00000000 with no error,
      expected 0x00000001

and the same at 33.2, 38.5 and 43.8 ns. On the mended RTL three reads
failed with data 0 and seven returned 1. Only CTRL of port 0 is swept; LINES,
UNMATCHED and BIST would each need a setup of their own.

``+scan_shift``. After 1,000 cycles of traffic on every port, ``test_mode``
and ``scan_en`` are high for 300 ``clk`` cycles with random ``scan_in``. The
link controls are still checked to be held low; the ring checks and the
pass-through comparison pause, since a shift scrambles them. Both resets are
asserted while still in test mode and held for their minimum after
``test_mode`` falls, then every port is enabled again, traffic runs and
drains, and UNMATCHED and LINES are checked. Requests that the bench had
queued under the old host maps are dropped, because the ring reset restores
the reset maps. On 1.2::

    %Error: psb_tracker.sv:592: Assertion failed in
      psb_tb.dut.u_port0.u_tracker.youngest_unique: 'assert' failed.

Run time
--------

The simulator's wall time of each run, on a shared machine, before and after
the tests were added:

=====================================  ==========  ==========
Run                                    Before (s)  After (s)
=====================================  ==========  ==========
workload                               1.06        0.87
random seed 1                          1.90        1.84
random seed 2 (+scan_shift)            1.89        2.46
latency (+alloc_fair)                  1.01        1.22
exhaust                                3.83        3.64
hazard (+ndr_reserve)                  1.66        1.82
reset_core (+ring_reset_read)          3.07        3.64
reset_ring                             4.14        3.73
reset_both                             2.18        2.21
ring + config_check                    7.67        7.35
mbist                                  3.13        2.62
mbist_fault                            1.61        1.44
total                                  33.1        32.8
=====================================  ==========  ==========

The load moved the unchanged runs by up to 20%. The runs simulate 147,058
cycles against 137,478 before (+7%), which puts the true cost near 2.3 s.
One sign-off bench run on a loaded machine noted 43 s for all runs, over the
40 s that the bench should stay under.

Coverage and mutants
--------------------

On the mended RTL before the layout, with the new bench: coverage at the
partition passed (lines 99.46%, 741 of 745; branches 99.33%, 295 of 297;
uncovered ``psb_regs.sv`` line 182 and ``psb_tracker.sv`` lines 563 to 565),
and the top's mutants passed (29 of 30 caught over all modules, one more
proved equivalent; 19 of 20 in control logic). Its two survivors are the
write enable of one store SRAM stuck at 1 (``psb_sram_256x64.sv`` line 30)
and a lost reset of ``alloc_open`` (``psb_regs.sv`` line 138), both of the
kinds that the specification's verification section argues. The release
run's own figures are in ``release_1_3.rst``.

Not run: gate-level simulation of the new tests outside the sign-off's gatesim
check, which the release run covers.
