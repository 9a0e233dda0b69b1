dolphin_psb: first whole sign-off
=================================

The first whole ``signoff run signoff/dolphin_psb.toml -j 3`` was started on
the routed top (partitions as hardened blocks from their views and GDS) at the
layout before the last ECO buffer on ``mbist_start``. These checks had
reported when this record was written::

    PASS  lock, size, structure, design, equiv, placement, crossings, grid, lvs,
          macros, rtl, coverage, power, parasitics, electrical, corners, ir, bench
    OPEN  slack        44 of 45 items passed, 1506 s
            fail hold/shift/FF: -0.000706 ns (at least 0), mbist_start to
            u_mbist_start.u_sync.meta$_DFF_P_/D; 1 of 20606 endpoints miss
    PASS  ir           2 of 2 items passed, 2232 s
            note: static, with ideal supplies: VDD at the 477 points of power.sources;
            VSS at the 468 points of power.sources

The one slack miss is the path that the final ECO buffer mends
(``dolphin_psb_route.rst``): on the final layout slack and electrical pass.
The static drop of the top passed its 1.9% share, fed at the bumps. The
remaining checks (mutants, gatesim, drc, clocks, routing, levels, record) had
not reported; ``levels`` is bound to stay open until the partition's whole run
says PASS.

Later in the same run, routing passed (6 of 6) and gatesim failed on every
run from the all-ones start::

    FAIL  gatesim      0 of 24 items passed, 4031 s
            fail synth/test=workload: fails from ones: %Error: psb_tracker.sv:582: Assertion failed
            in psb_tb.dut.u_u_port0.u_tracker.youngest_unique

The partitions are simulated as their RTL here. From all ones, the two flops
of each reset pipeline hold 1, so the partitions run for two cycles with every
flop at 1 before the synchronized reset reaches them, and the tracker's
assertions see several youngest writes at once. The design's outputs are not
judged then, but an assertion counts as a failure. The next fix is to keep the
assertions off until a reset has been seen, without adding logic to the
design.
