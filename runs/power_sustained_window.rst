Power on the sustained window, release 1.0 layouts
==================================================

The specification takes peak power from the testbench's sustained run, but
release 1.0's sign-off averaged the activity over the whole workload run, of
which the first 1.9 us are configuration, credit set-up and the traffic ramp.
The bench prints the sustained window's bounds (``workload_start_ns``,
``workload_end_ns``), and both levels' configurations now take power over
that window alone (``[power]`` in ``signoff/psb_port.toml`` and
``signoff/dolphin_psb.toml``)::

    note: activity is counted from 1918.2 to 4418.2 ns of the run's 4482

To give this release's "before" figures on the same activity, power and IR
were run on the release 1.0 layouts with the window, each level in a run of
its own::

    signoff run signoff/psb_port.toml --only power,ir -j 4 --out build/pw10/psb_port
    signoff run signoff/dolphin_psb.toml --only power,ir -j 4 --out build/pw10/dolphin_psb

Figures
-------

Power in mW at TT; the top's own row leaves the partitions out (see below).

=========================  ===========  =========  ==========  =============  ======  ========  =======
Run                        power_mw     clock      sequential  combinational  macro   leakage   IR VDD /
                                                                                                VSS
=========================  ===========  =========  ==========  =============  ======  ========  =======
psb_port, whole run (1.0)  45.35        2.09       3.52        4.01           35.72   1.32      0.39 /
                                                                                                0.37%
psb_port, window           47.51        2.35       4.14        5.14           35.88   1.32      0.40 /
                                                                                                0.37%
dolphin_psb own, whole     60.93        4.75       7.93        48.24          --      0.22      --
run (1.0)
dolphin_psb own, window    87.84        6.00       11.04       70.80          --      0.21      --
whole block, whole run     423.73       --         --          --             362.80  --        1.50 /
(1.0)                                                                                           1.51%
whole block, window        467.9        --         --          --             380.1   --        --
(sum)
=========================  ===========  =========  ==========  =============  ======  ========  =======

The sustained window raises the partition's power by 4.8% and the top's own
by 44%, most of it in the crossbar's data paths, which carry traffic in every
cycle of the window and idle through the set-up phase.

The partition's macro figure holds the SRAMs twice: their Liberty power and
the specification's figure per access (``power.macro_mw``), about 35 mW of
the 47.5 mW; the own IR check at 1.25 times peak power uses the figure alone.

The top's run counts each partition with the power of that partition's own
passing sign-off run. With ``--only`` the partition's run is partial, and a
whole partition run on the 1.0 layout failed its record check on this very
figure (``power_mw: 47.511, recorded as 45.35``), so the top's own runs gave
the top's cells alone: 87.84 mW, and IR drops of 0.76% and 0.68% that leave
the partitions' current out. The whole-block row above is the sum of the top's
own figure and eight partitions; it is not a sign-off figure, and the top's
sign-off IR on the window was not run on the 1.0 layouts.

IR at 1.25 times peak power
---------------------------

The own check (``make ir-peak``), which adds each partition's power at its
copies' pins itself, ran on these power tables::

    make ir-peak IR_POWER=build/pw10 IR_DIR=build/pw10/ir_peak

=======================================  ==========  ==========
Figure (1.25 times, window)              VDD         VSS
=======================================  ==========  ==========
partition's own worst                    1.52 mV     1.38 mV
top's worst at a partition's pins        3.03 mV     3.50 mV
sum, at most 3%                          0.65%       0.70%
worst anywhere in the block              1.02%       0.96%
=======================================  ==========  ==========

The worst anywhere is the top's own, at ``rebuffer66270`` (VDD) and
``rebuffer79457`` (VSS) in the crossbar spine, above the sum at the
partitions' pins; ``scripts/ir_peak.py`` now reports it beside the sum. On the
whole-run activity of release 1.0 the sums were 0.58% and 0.64%, and the
worst anywhere 0.71% and 0.69%.
