Release 1.2 testbench
=====================

Release 1.2 refuses a write of ENABLE = 1 to a disabled port when the pool
lines (the four fields of POOL_RSV plus POOL_SHARED) exceed 256, or when the
reserved tracker entries (REQ + RWD of TRACK_RSV) reach 32. A refused write
leaves the port closed and sets CONFIG_REFUSED (CTRL bit 2), and ID gains
REVISION in bits 23:16, which reads 1. The 1.1 testbench stays in ``tb/``
unchanged, and ``eco/bench.patch`` adds the tests to the copy that ``make
eco-src`` builds, after ``eco/rtl.patch``. The patch also lists
``psb_revision_bit`` and the models of its three kit cells in ``tb/psb_tb.f``.
It adds code only, so every 1.1 test runs as before.

The configuration check
-----------------------

The new test is ``config_check``. The sign-off allows twelve runs of a bench
and the 1.1 bench already has twelve, so the ECO's design files run it after
the ring test in the same simulation (``+test=ring +config_check``). It first
applies both resets, so that it starts with every port closed and the reset
configuration, as it does when run alone with ``+test=config_check``. The ring
test's own part is unchanged, cycle for cycle (20,981 cycles, as in 1.1).
``+revision=N`` changes the REVISION that the test expects (1 by default), for
a copy whose REVISION has been stepped in metal.

Every item below is a checked expectation, through the bench's own
``ring_expect`` and monitors. A port that must stay closed is also watched in
every cycle, so ``rx_ready`` or ``tx_active`` rising on it is an error.

==================================================  ====================================================
Case                                                Expected
==================================================  ====================================================
ID of every port, mask ``0x00ffff07``               port number, 32 entries, REVISION 1
256 lines (8 + 16 + 32 + 64 reserved, 136 shared)   allowed, CTRL reads ENABLE = 1
257 lines (one more shared line)                    refused: CTRL 0x4, STATUS.ENABLED 0, port closed
512 and 1,024 lines                                 refused (sums past the adder's lower bits)
CTRL written with 0, then with bit 2 set            CONFIG_REFUSED kept, then cleared
REQ + RWD of 16 + 15 = 31                           allowed
16 + 16, 63 + 63, 32 + 0, 32 + 32                   refused
257 lines and 0 + 32 entries at once                refused
refusal whose write also sets bit 2                 CONFIG_REFUSED set (the refusal wins)
allowed enable after refusals, new host map         CTRL 0x5, and traffic later follows the new copy
ring reset alone after a refusal                    CONFIG_REFUSED kept, configuration at reset values
core reset                                          CONFIG_REFUSED and ENABLE cleared
enable refused while memory BIST runs (port 0)      BIST passes, port 0 still closed after the test
refused, then allowed, during BIST (port 2)         port 2 opens when its test ends
every port enabled, ports 0 to 3 sending to 0 to 3  every flit delivered and checked, UNMATCHED 0
==================================================  ====================================================

Alone, the test takes 13,703 cycles and 2.7 s. With it, all twelve runs take
28.4 s of simulation against the bench's 40 s.

A refused enable takes no copy of the configuration, but a port that has
refused its enable is closed, and the next allowed enable copies the
registers again, so no port shows whether a refused one copied. The bench
keeps the old copy in its model after a refusal and checks that traffic
follows the copy of the allowed enable (port 0's host map reversed).

Results
-------

All of these were run on ``make eco-src`` of the repository with
``eco/bench.patch`` in place.

``signoff run signoff/psb_port_eco.toml --only lock,design,bench,coverage,mutants -j 6``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 15 s
    PASS  coverage     3 of 3 items passed, 116 s
    PASS  bench        16 of 16 items passed, 117 s
    PASS  mutants      2 of 2 items passed, 274 s
    figures: ... rtl_simulation_s=28.414 lines_percent=99.442 branches_percent=99.293 mutants_percent=93.333 control_mutants_percent=95

``signoff run signoff/dolphin_psb_eco.toml --only lock,design,bench,coverage,mutants -j 6``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 24 s
    PASS  bench        16 of 16 items passed, 106 s
    PASS  coverage     3 of 3 items passed, 117 s
    PASS  mutants      2 of 2 items passed, 794 s
    figures: ... rtl_simulation_s=28.911 lines_percent=99.564 branches_percent=99.394 mutants_percent=93.333 control_mutants_percent=95

The 1.1 configurations, run with ``--only design,bench`` on the same
checkout, are untouched by the patch::

    PASS  design       14 of 14 items passed, 14 s
    PASS  bench        16 of 16 items passed, 70 s
    SIGNOFF PARTIAL psb_port (not signed off): 2 passed; ...
    PASS  design       14 of 14 items passed, 25 s
    PASS  bench        16 of 16 items passed, 82 s
    SIGNOFF PARTIAL dolphin_psb (not signed off): 2 passed; ...

The partition's runs take 25.9 s of simulation, and the ring run keeps its 20,981 cycles.

Throughput and latency
----------------------

The workload and latency runs print the same figures on the 1.1 sources and
on the 1.2 copy.

=====================  ===========  ===========
FIGURE                 1.1          1.2
=====================  ===========  ===========
``port_gbps``          25.60        25.60
``workload_start_ns``  1918.2       1918.2
``workload_end_ns``    4418.2       4418.2
``cycles`` (workload)  3586         3586
``latency_cycles``     11           11
``cycles`` (latency)   3608         3608
=====================  ===========  ===========

Mutants
-------

The default run draws its mutants over every module, as in 1.1. With ``-D
mutants=change`` the configuration includes ``signoff/psb_port_eco_change.toml``
instead of ``signoff/psb_port_eco_all.toml``, which keeps every module that
the change leaves as it was, so the draw falls on ``psb_regs``,
``psb_ring_node`` and ``psb_revision_bit``. The top, ``psb_port``, can't be
kept and is drawn too.

==================  =====================  ======  ======  =========
Scope               Draw                   Drawn   Caught  Survived
==================  =====================  ======  ======  =========
every module        all (at least 26)      30      28      2
every module        control (at least 14)  20      19      1
changed modules     all (at least 26)      30      26      4
changed modules     control (at least 14)  20      19      1
top, every module   all (at least 26)      30      28      2
top, every module   control (at least 14)  20      19      1
==================  =====================  ======  ======  =========

In the changed modules, ``mutants.csv`` gives the run with the
configuration check as the catching run for 8 of the 45 mutants caught. None of the survivors can be seen at the ports of ``dolphin_psb``,
which is all that the bench sees. The first six are the partition's, the
last three the top's (``dolphin_psb_eco``, drawn over every module):

=====================================================  ==============================================
Survivor                                               Reason
=====================================================  ==============================================
``select`` stuck at 0 at the gate of REVISION bit 6    bit 6 is 0, and its gate's other input is the
(both scopes)                                          low tie, so the output never changes. The proof
                                                       cuts kit-cell instances and can't show it
UNMATCHED saturates at 0xFFF7 (changed modules)        needs 65,527 unmatched completions at one port,
                                                       far past the bench's time. It survived in 1.1
``ring_out_write`` loaded at every idle ring cycle     changes only a frame whose valid is low, which
(changed modules)                                      the next node and the ring master ignore
bit 1 of a response's ``ring_out_port`` stuck at 1     the ring master takes a response by its
(changed modules)                                      ``resp`` bit and never reads its port
``ring_out_resp`` cleared at idle ring cycles (both    changes only a frame whose valid is low. It
scopes, control)                                       survived in 1.1
tracker SRAM's write enable stuck at 1 (every          the SRAM reads before it writes, and the entry
module)                                                written on a read is freed and rewritten before
                                                       its next read. It survived in 1.1
a store SRAM's write enable stuck at 1 (top)           as for the tracker SRAM: a line is read once
                                                       and freed, and the write in its read cycle
                                                       comes after the read
the high tie of REVISION bit 0 stuck at 1 (top)        the tie is already 1, which the proof can't see
                                                       through the kit cells
``alloc_open`` of port 1 not reset by ``rst_n``        ``alloc_open`` follows ENABLE, which the reset
(top, control)                                         clears, one cycle later, while the allocator
                                                       is held in the same reset
=====================================================  ==============================================

REVISION fault
--------------

``signoff/psb_port_eco.toml`` plants ``revision_tie_swapped``. Its build moves
REVISION bit 4 to its other tie cell in ``build/eco_src`` of the copy, as a
wrong metal step would, and the bench must fail. Only the configuration check
reads ID with REVISION in its mask. ``signoff run signoff/psb_port_eco.toml
--only faults -j 6``::

    PASS  faults       1 of 1 items passed, 273 s
            pass revision_tie_swapped: caught by bench:run/test=ring,config_check: BENCH FAIL, after: ERROR 26394.370 ns,
            cycle 21115: ID with REVISION: port 0 register 0x05 reads 0x00112000, expected 0x00012000 (mask 0x00ffff07)

Not run
-------

The bench was run on RTL alone. Gate simulation of the new run on the ECO's
netlists is left to the ECO's sign-off. The patched bench was not run on the
1.1 RTL.
