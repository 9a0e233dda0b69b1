make signoff on a clean checkout: both levels SIGNOFF PASS, own checks pass
===========================================================================

``make signoff THREADS=8`` in a fresh clone of the repository at commit
2c2ae4d, with an empty build folder, from 15:01 to 18:07 (186 minutes wall
clock). It rebuilt both levels from the RTL to GDS (partition GDS after about
2 minutes, top GDS after about 9), ran ``signoff run`` on the partition
(``-j 8``, 17 minutes) and on the top (``-j 4``, 139 minutes), then the
project's own checks at both levels (about 15 minutes). Make's last line::

    signoff: both levels and the own checks passed

The routed DEFs of both levels are byte for byte those of the working build
that the committed whole sign-offs read (``psb_port_tracker_grid.rst``,
``dolphin_psb_signoff_pass.rst``). This run was made without ``--record``, so
each level's ``record`` check compared its figures with the committed
``signoff.csv``: 20 of 20 within bounds at each level.

Partition ``psb_port``, last lines (cut at 160 characters)::

    PASS  drc          3 of 3 items passed, 874 s
            note: the deck ran on 47 of the die's 234 windows; --seed draws others
    PASS  gatesim      24 of 24 items passed, 904 s
    PASS  power        4 of 4 items passed, 968 s
    PASS  ir           2 of 2 items passed, 1039 s
    PASS  mutants      2 of 2 items passed, 1060 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS psb_port: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

Top ``dolphin_psb``, last lines (cut at 160 characters)::

    PASS  ir           2 of 2 items passed, 2607 s
            note: static, with ideal supplies: VDD at the 477 points of power.sources; VSS at the 468 points of power.sources
    PASS  gatesim      24 of 24 items passed, 3045 s
    PASS  routing      6 of 6 items passed, 3774 s
    PASS  mutants      2 of 2 items passed, 5730 s
    PASS  drc          3 of 3 items passed, 8355 s
            note: the deck ran on 548 of the die's 2736 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dolphin_psb: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Figures written by the two runs (equal to the committed ``signoff.csv``):

==================  ===========  ============
Figure              psb_port     dolphin_psb
==================  ===========  ============
setup slack, SS     +98.5 ps     +26.3 ps
hold slack, FF      +10.7 ps     +10.8 ps
synthesized cells   24,574       23,600
cell area           5,578.8 um2  10,947 um2
power, workload     45.35 mW     427.27 mW
==================  ===========  ============

Not applicable here: ``lock``. The clone stood outside the project's tree, so
the run found no locked limits to compare its ``signoff/`` copies with. In the
working checkout, ``signoff lock`` said ``LOCK PASS`` (0 of 2 locked files
missing or changed) on the same commit.

Own checks (``make checks-psb_port checks-dolphin_psb``, run by ``make
signoff``), all pass:

=========================  ====================================  ==========================================
Check                      psb_port                              dolphin_psb
=========================  ====================================  ==========================================
scan flush                 8 of 8 chains, 6 patterns             72 of 72 chains, 6 patterns
four-state reset           14 control outputs, 0 unknown         38 control outputs, 0 unknown
flat timing, functional    setup +89.5, hold +33.3 SS, +12.1 FF  setup +36.2, hold +33.3 SS, +12.1 FF (ps)
flat timing, shift         setup +4011.4, hold +12.1 FF          setup +514.7, hold +12.1 FF (ps)
utilization / channels     54.5% routed (52% planned)            at most 8.16 um (10 um limit)
SLVT share                 0.5% (174 cells)                      3.7% (14,165 cells)
cells and SRAMs            36,229 and 10                         385,485 and 80
clk skew, SS / FF          95.8 / 59.4 ps                        171.9 / 105.5 ps
clk insertion, SS          273.2 to 369.0 ps                     634.5 to 806.4 ps
clock-tree slew, SS / FF   52.7 / 40.3 ps (no limit set)         52.7 / 41.9 ps (no limit set)
=========================  ====================================  ==========================================

The top's worst setup path
--------------------------

The top's setup slack fell from +66.8 ps (``dolphin_psb_signoff_final.rst``,
worst path ``link1_rx_class[1]`` into ``u_port1``) to +26.3 ps once the top
was laid out again from global placement. Its worst path is now a scan input,
in functional mode (``timing/func/SS/setup.rpt`` of the top's run)::

    Startpoint: scan_in[40] (input port clocked by clk)
    Endpoint: u_port5 (rising edge-triggered flip-flop clocked by clk)
                              0.4500    1.2262 ^ input external delay
         1    1.0528    0.0123    0.0019    1.2282 ^ scan_in[40] (in)
         1   14.1088    0.0933    0.0523    1.2805 ^ rebuffer6718/Y (BUFx2_ASAP7_75t_L)
         ...           (six more repeaters)
                        0.1566    0.0162    1.6518 ^ u_port5/scan_in[0] (psb_port)
                                            0.0263   slack (MET)

The input's budget counts from the clock at a top register, 0.78 ns into the
tree, and the port's pin then needs 0.42 ns of wire and seven repeaters to
reach ``u_port5``. The pin plan (``flow/dolphin_psb/pins.tcl``) puts the
scan ports of the northern partitions' chains (ports 0, 1, 4 and 5) on the
spine's north edge, and the pin placer chose the spot within that range: in
the final DEF ``scan_in[40]`` is PLACED at (219.1, 756.3) um, while
``u_port5`` spans y = 382 to 561 um in the right column, about 200 um lower.
The next paths are link ports at +63.7 ps and more. Left as it is:
the slack is positive at sign-off and in flat timing (+36.2 ps). Pinning each
chain's scan ports to the spot on the edge nearest its partition would
shorten these paths; it was not tried.
