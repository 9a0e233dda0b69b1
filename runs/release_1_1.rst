Release 1.1: sign-off from a clean checkout
===========================================

Release 1.1 keeps release 1.0's RTL (frozen at ``1604d86``), floorplans and
clock trees, and changes how the layout repairs hold and how power is taken:
the partition's scan chains are stitched by leaf of its clock tree, both
levels' hold repair uses the kit's delay cells with margins fitted per
endpoint against sign-off, the top adds the partition pins' own difference and
the flat-timing loss there, the ECO stage aims the link inputs' setup higher
and removes the hold cells behind resized port buffers, and sign-off takes
power on the bench's sustained window. Each change and its attempts are in
``hold_recovery.rst``, ``hold_margin.rst``, ``power_sustained_window.rst``
and ``psb_port_clock_design.rst``.

The release run
---------------

Each release run cloned a commit fresh into a folder beside the project, so
that the lock check compares it with the locked limits and bench, with its
build folder an empty cache folder, and ran the release target::

    make signoff SIGNOFF_ARGS=--release

The target lays out both levels from the frozen RTL, runs each level's
sign-off with ``--release``, then the own checks of both levels (scan flush of
8 and 72 chains, reset from X, flat timing in both modes, targets), the IR
drop at 1.25 times peak power and the memory BIST on the final netlists.

=========  ===================  ===========================  ===============  =========
Commit     Partition            Top                          Own checks, IR,  Wall time
                                                             BIST
=========  ===================  ===========================  ===============  =========
337749a    SIGNOFF PASS (30)    SIGNOFF FAIL: electrical     pass             161.6 min
8dae4d2    SIGNOFF PASS (30)    SIGNOFF FAIL: faults, disk   failed, disk     128.2 min
                                full                         full
2e9188a    SIGNOFF PASS (30)    SIGNOFF PASS (31)            pass             129.7 min
=========  ===================  ===========================  ===============  =========

The first run, of ``337749a``, failed the top's electrical check::

    SIGNOFF PASS psb_port: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF FAIL dolphin_psb (not signed off): 30 passed; failed: electrical; not applicable: frozen, antenna, rebuilt
    FAIL  electrical   11 of 13 items passed, 1094 s
            fail slew/func/SS: 2 pins over; worst u_port6/ring_in_data[15] 0.332 ns (at most 0.3198), rebuffer30305/Y 0.3309 ns (at most 0.32)
            fail slew/shift/SS: 2 pins over; worst u_port6/ring_in_data[15] 0.332 ns (at most 0.3198), rebuffer30305/Y 0.3309 ns (at most 0.32)

One ring net from the spine into ``u_port6`` read 332 ps of slew at SS in
sign-off against its limit of 320 ps, where the flow's repair on the
extracted wires read it under the limit. The top's routing stage now repairs
slew with a margin of 10% (``repair_design -slew_margin 10`` in
``flow/dolphin_psb/route.tcl``). On the rebuilt top it resized exactly these
two drivers::

    [INFO RSZ-0034] Found 2 slew violations.
    [INFO RSZ-0039] Resized 2 instances.

The second run, of ``8dae4d2`` (the slew margin and this release's records),
passed every sign-off check of both levels up to the top's faults check,
electrical and drc (548 windows) among them. The faults check could not copy
the project, since the disk had filled with old build folders, and the own
checks, the IR check and the BIST after it failed to write their netlists for
the same reason::

    ERROR faults       0 of 2 items passed, 0 s
            error mbist_sram_bit_lost: the project could not be copied: [Errno 28] No space left on device: ...
    SIGNOFF FAIL dolphin_psb (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, rebuilt

The old build folders were removed and the run repeated from a fresh clone of
``2e9188a``. Its default flow is that of ``8dae4d2``: the commits between keep
the designed partition tree as an opt-in variant (``psb_port_clock_design.rst``)
and move the tree stage's port-buffer block unchanged into a procedure, and
the partition's sign-off figures of the two runs are identical. Both levels
passed, and so did every check after them::

    SIGNOFF PASS psb_port: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  electrical   13 of 13 items passed, 636 s
    PASS  slack        45 of 45 items passed, 637 s
    PASS  mutants      2 of 2 items passed, 3982 s
    PASS  drc          3 of 3 items passed, 5625 s
    PASS  faults       2 of 2 items passed, 22 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dolphin_psb: 31 passed; not applicable: frozen, antenna, rebuilt
    figures: ... cell_area_um2=9330.3 ... power_mw=460.55 ... setup_slack_ns=0.07335 hold_slack_ns=0.01077 ...
    scan shift psb_port: pass (8 chains, 6 patterns)
    scan shift dolphin_psb: pass (72 chains, 6 patterns)
    sum VDD: 2.97 + 1.43 = 4.40 mV (0.63%), at most 3%
    block VDD: worst anywhere 7.53 mV (1.08%), the top's own worst, at rebuffer67972
    sum VSS: 3.39 + 1.38 = 4.77 mV (0.68%), at most 3%
    block VSS: worst anywhere 7.96 mV (1.14%), the top's own worst, at rebuffer79772
    ir-peak: pass
    mbist_final: test pass, 0 errors
    mbist_final: test fault, 0 errors
    signoff: both levels and the own checks passed

Before it, the figures that moved were recorded in runs of their own, which
``--release`` refuses: the partition's by a whole run with ``--record``
(SIGNOFF PASS) and the top's by ``--only placement,routing,power,slack,
constrained,exceptions --record``.

1.0 against 1.1
---------------

Release 1.0's figures are those of ``release_1_0.rst`` except where the row
says otherwise; power and IR of 1.0 on the sustained window come from
``power_sustained_window.rst``, the clock spreads over registers and SRAM pins
of 1.0 from ``scripts/targets.tcl`` on the 1.0 build. Release 1.1's come from
the release run, its cell counts from ``make cells`` and its clock figures
from ``scripts/targets.tcl`` and the layouts' own reports on the same layouts.

=============================================  ===================  ===================
Figure                                         1.0                  1.1
=============================================  ===================  ===================
placed cells, partition (each)                 36,229               32,266
  logic, flops, gates                          24,565               24,517
  clock tree / repeaters / port buffers        836 / 1,905 / 1,988  836 / 1,896 / 1,988
  hold buffers                                 6,935                3,029
placed cells, top (own)                        82,236               80,441
  logic, flops, gates                          23,653               23,620
  clock tree / repeaters / port buffers        739 / 37,590 /       735 / 37,236 /
                                               6,417                6,409
  hold buffers                                 13,837               12,441
placed cells, whole block                      372,068              338,569
  hold buffers                                 69,317               36,673
standard-cell area, partition / top (um2)      5,578.9 / 9,631.0    5,209.7 / 9,330.2
power, partition, window (mW)                  47.51                46.73
  clock / sequential / combinational           2.35 / 4.14 / 5.14   2.35 / 4.15 / 4.35
  macro / leakage                              35.88 / 1.32         35.88 / 1.32
power, whole block, window (mW)                467.9 (sum)          460.55
  top's own: clock / seq. / comb. / leakage    6.00 / 11.04 /       6.04 / 10.89 /
                                               70.80 / 0.21         69.75 / 0.19
IR at the workload, partition VDD / VSS        0.40% / 0.37%        0.40% / 0.37%
IR at the workload, top VDD / VSS              not run on the       1.55% / 1.56%
                                               window
IR at 1.25 times, sum at the pins VDD / VSS    0.65% / 0.70%        0.63% / 0.68%
IR at 1.25 times, worst anywhere VDD / VSS     1.02% / 0.96%        1.08% / 1.14%
partition clk registers, SS (ps)               313.1 to 337.2       313.7 to 338.8
partition register skew SS / FF (ps)           24.1 / 11.5          25.1 / 12.6
partition registers and SRAMs, SS / FF (ps)    55.7 / 32.4          57.8 / 33.6
partition span with clock gates, SS / FF (ps)  95.5 / 59.2          97.7 / 60.5
top's own register skew, SS / FF (ps)          29.8 / 20.4          49.5 / 33.6
flat clk insertion, SS (ps)                    697.4 to 871.2       690.8 to 871.5
flat registers and SRAMs, SS / FF (ps)         75.8 / 46.3          83.9 / 55.4
flat span with clock gates, SS / FF (ps)       173.8 / 113.5        180.8 / 122.7
flat ring_clk with clock gates, SS (ps)        425.3                263.7
setup at sign-off, partition / top (ps)        +98.0 / +72.9        +87.0 / +73.4
hold at sign-off, partition / top (ps)         +10.7 / +11.9        +14.3 / +10.8
flat setup / hold at FF, func (ps)             +75.3 / +12.1        +56.1 / +11.6
flat hold at FF, shift (ps)                    +12.1                +11.6
sign-off wall time, make signoff --release     166 min              129.7 min
=============================================  ===================  ===================

The hold buffers fell by 32,644, most of them in the partitions, where the
scan chains stitched by leaf took 3,173 a copy and the delay cells 723
(``hold_recovery.rst``). Area fell by 6.6% in the partition and 3.1% at the
top. Power moved little: the partition's combinational power fell 0.8 mW with
the hold buffers, and its SRAMs hold 35.9 of its 46.7 mW. The partition's
setup fell from +98.0 to +87.0 ps and flat setup from +75.3 to +56.1 ps, both
above their floors; the top's own register skew rose to 49.5 ps, over the
40 ps aimed.

Aims
----

================================================  =========================  ==========
Aim                                               1.1                        Met
================================================  =========================  ==========
partition insertion at most 230 ps (SS)           313.7 to 338.8 ps          no, three
                                                                             designed
                                                                             trees
                                                                             missed it
partition register skew at most 26.1 ps (SS)      25.1 ps                    yes
SRAM clock pins within 40 ps of the registers     32.7 ps after the latest   yes
clock transition at most 60 ps at every tree pin  52.2 ps (partition),       yes
                                                  53.8 ps (top)
hold buffers, partition at most 3,000             3,029                      no
hold buffers, top no more than 13,837             12,441                     yes
hold buffers, top fewer than 5,000 (1.0's aim)    12,441                     no
hold buffers, block at most 38,000                36,673                     yes
setup at sign-off at least +60 ps, both levels    +87.0 / +73.4 ps           yes
hold at least 0, sign-off and flat, both modes    +14.3 / +10.8 ps;          yes
                                                  flat +11.6 ps at FF
flat clk skew at most 100 ps over registers and   83.9 ps                    yes
SRAM pins (SS)
top's own register skew at most 40 ps (SS)        49.5 ps                    no
================================================  =========================  ==========

DRC draws
---------

The sign-off's drc check runs the flow's deck on a fifth of each level's
windows of 10 um, drawn by seed. Beside the release run's own draw, each
level's 1.1 layout (the working build's, rebuilt from the same commit) was
drawn three more times, drc alone, each run with its own ``--out``, in the
background, niced below the release run::

    signoff run signoff/dolphin_psb.toml --only drc --seed N -j 3 --out build/drc11_top_sN
    signoff run signoff/psb_port.toml --only drc --seed N -j 2 --out build/drc11_port_sN

===========  =====  ========  ======  ====================  ========
Level        Seed   Windows   Judged  Stock-rule markers    Time (s)
===========  =====  ========  ======  ====================  ========
dolphin_psb  1      548       0       598,482 in 15 rules   7,012
dolphin_psb  2      548       0       593,624 in 15 rules   6,862
dolphin_psb  3      548       0       588,961 in 14 rules   6,752
psb_port     1      47        0       29,437 in 11 rules    3,039
psb_port     2      47        0       31,082 in 11 rules    838
psb_port     3      47        0       31,579 in 12 rules    827
===========  =====  ========  ======  ====================  ========

Placing each window by the median of its small shapes on the 10 um grid,
the three top draws cover about 897 distinct windows of the die's 2,736, a
third of it; the partition's three draws cover about 81 of its 234, where
the SRAMs' pin shapes make the estimate rougher (41 to 45 windows found in
each draw of 47). These counts are estimates from the cut files, not figures
of the sign-off. The rest of each die was not checked.

Not run
-------

- Sign-off on any of the three designed partition trees.
- TT clock insertion by ``scripts/targets.tcl``; sign-off's mean arrivals at
  TT are in ``doc/integration.rst``.
- The other four fifths of each die's DRC windows.
