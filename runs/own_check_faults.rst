Own checks as release faults
============================

Each of the project's own checks beside the sign-off now stands in
``signoff/psb_port.toml`` or ``signoff/dolphin_psb.toml`` as a ``[[fault]]``
with ``release = true``. At a release the sign-off copies the project with its
build, plants the fault's bad input in one copy, and runs the check in a clean
copy and in the planted one. The check must pass in the first and, in the
second, fail and print the fault's ``says`` text, which comes from the
project's own scripts and testbenches.

A copy holds the final layouts, views and netlists (the ``needs`` of each
entry) but none of the layout stages before them, and the signature rules
would start the flow again from synthesis on a missing stage. Every command is
therefore ``make as-built-CHECK`` (``faults.mk``), which runs ``make CHECK``
on two threads with each final file named by ``-o``, so that make neither
remakes it nor looks at its prerequisites. ``make -n`` in a copy with only
those files lists no stage, and the five partition checks pass in a copy
without ``build/checks`` or the top's sign-off folder, as a fresh clone has
them when the partition's sign-off runs in ``make signoff``.

Faults
------

The planting scripts and the patch are in ``tests/cases/faults``.

===========================  ======  ===========================================  =========================================
Fault                        Level   Planted                                      Printed in the planted copy
===========================  ======  ===========================================  =========================================
``scan_chain_cut``           port    SI of the netlist's first scan flop tied     ``scan shift psb_port: FAIL`` (chain 3
                                     to 0 (``cut_scan_chain.py``)                 ends after 195 flops)
``reset_output_floating``    port    input of the buffer that drives              ``unknown: link_tx_active = x at clk
                                     ``link_tx_active`` left open                 cycle 32``
                                     (``float_output.py``)
``flat_slow_parasitics``     port    every capacitance of the SS SPEF ten times   ``flat func  setup ss  WNS  -2786.6 ps``,
                                     (``scale_parasitics.py``)                    ``flat timing psb_port func: FAIL``
``targets_clock_slew``       port    clock-path transition limit of               ``clock tree slew ss func ... at most 40
                                     ``psb_port.sdc`` lowered from 60 to 40 ps    ps (149 over)``, ``targets psb_port
                                                                                  func: FAIL``
``floorplan_pin_moved``      port    ``link_rx_valid`` moved to the spine edge    ``1 misplaced {link_rx_valid on M4,
                                     of the placement's DEF                       not the west edge on M4}``
                                     (``scripts/move_pin.py``, as in CI)
``ir_power_scaled``          top     ``IR_SCALE`` of the IR check raised from     ``sum VSS: 25.61 + 10.30 = 35.91 mV
                                     1.25 to 10                                   (5.13%)``, ``ir-peak: FAIL, VDD 4.64%
                                                                                  over 3%, ...``
``mbist_sram_bit_lost``      top     256x64 SRAM model drops bit 0 of every       ``mbist_fail 1 after the test, expected
                                     write                                        0``, ``BENCH FAIL``
                                     (``sram_bit_lost.patch``)
===========================  ======  ===========================================  =========================================

The five partition checks read only the partition's final layout, views and
netlist, which ``make signoff`` builds before either sign-off runs, so they
sit at the cheaper level. The IR check reads the power tables of both
sign-off runs, and the top's is written by the top's own run, so it sits at
the top. The memory BIST reads the top's final database and sits there too.

The IR check needs the power tables where the sign-off wrote them, because a
copy of a run folder holds its report alone. ``make signoff`` gives the top's
run ``IR_POWER``, the absolute path of ``build/signoff``, and the copies read
the tables from there. Without it the clean copy fails (``ir-peak: FAIL,
[Errno 2] No such file or directory: 'build/signoff/psb_port/power/instances.tsv'``)
and the faults check reports an error, never a pass.

Runs
----

``signoff run --release`` refuses ``--only``, so the two runs below were made
with ``--only faults`` on copies of the two configurations without their
``release = true`` lines, on three cores (six threads), with the final layouts
of ``make_signoff_closure.rst``. The sign-off folders of that build predate its
layouts, so the power tables came from ``signoff run ... --only power`` on
both levels (502 s and 497 s). The IR figures of the clean copy equal those of
``ir_peak_1p25.rst`` to the last digit (sums 0.58% and 0.64%).

=======================  ================  ==============  ===============
Fault                    Clean copy (s)    Planted (s)     Result
=======================  ================  ==============  ===============
scan_chain_cut           3.4               2.5             caught
reset_output_floating    1.4               1.7             caught
flat_slow_parasitics     7.8               5.7             caught
targets_clock_slew       19.0              18.7            caught
floorplan_pin_moved      0.9               1.2             caught
ir_power_scaled          12.7              12.8            caught
mbist_sram_bit_lost      16.1              8.2             caught
=======================  ================  ==============  ===============

The partition's run took 45 s and the top's 29 s, copies included. A copy
holds under 0.5 GB at the partition and 1 GB at the top, and the copies were gone
from ``/var/tmp`` after each run::

    PASS  faults       5 of 5 items passed, 44 s
    PASS  faults       2 of 2 items passed, 28 s

Not run here: a whole release run (``make signoff SIGNOFF_ARGS=--release``),
in which these faults run last in each level's sign-off.
