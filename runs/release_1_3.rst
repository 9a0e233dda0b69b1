Release 1.3: four RTL faults mended, both levels laid out again
================================================================

Release 1.3 mends four faults of release 1.2 and lays both levels out again
from the RTL, with the 1.2 change (the configuration check, CONFIG_REFUSED and
REVISION) in the RTL itself and REVISION stepped to 2:

- The egress allocator picked each pair's class from one pointer a
  destination, which moved with the grant pointer, so a source whose turn
  always came at the same class position starved in its other classes (0 of
  3,995 departures for host 0's RWDs behind port 4). Each (destination,
  source) pair now has its own class pointer, and a pair that stays eligible
  is granted within 32 grants of its destination (``doc/spec.rst``, "Egress
  allocator").
- An NDR reservation of 0, which the 1.2 check allowed, let held requests fill
  a port's shared pool and keep their write's NDR out for good. The
  configuration check now refuses that enable with CONFIG_REFUSED; the REQ,
  RWD and DRS reservations may still be 0 ("Dolphin-PSB interface", Registers
  of each port).
- The ring node loaded its read data on every ``clk`` edge while req was high
  and ack low, also while the core was in reset, so a read that met a core
  reset could return the reset value as a good read. The data now loads only
  while the core is out of reset, and the crossing's reason says so in both
  modes' constraints, the flat timing script and the sign-off configuration.
- The assertions fired during scan shift. Every module's assertions are now
  disarmed while ``test_mode`` is high and armed again only by a reset held
  over four edges with ``test_mode`` low.

The bench's new tests, each seen to fail on the 1.2 RTL, are in
``release_1_3_bench.rst``.

Layout rounds
-------------

Both levels were laid out with the release 1.2 flow and spare groups placed
by each routing stage (the groups, scripts and share of release 1.2, placed
after the clock tree and its hold repair with every other cell locked). The
partition closed on its first build. The top took four builds, each
judged by the flow's reports and the own checks:

================================  ==========================================================
Build                             What the reports showed, and the change that followed
================================  ==========================================================
top 1                             Flat timing in the shift mode read -4,196.9 ps: the ring
                                  chain of the new partition ends on a configuration register
                                  (``u_ring_node.hostmap[8]``), and the flat check bounded the
                                  partitions' crossings by the functional 1,250 ps in both
                                  modes. The shift mode now takes the shift period, as the
                                  partition's shift constraints do (+3,301.7 ps). The targets
                                  check read 72.0 ps of clock slew at SS at
                                  ``u_port2/clkbuf_0_clk/A``, 7 tree pins over the 60 ps
                                  limit: each partition's root buffer was driven from a buffer
                                  halfway from the tap, through about 70 um of the top's wire
                                  (977 ohm, 14.5 fF) and 70 um of the partition's own (1,319
                                  ohm, 8.7 fF). Each partition pin now gets a second buffer in
                                  the spine beside the pin.
top 2                             The setup ECO failed its own check: hold at FF in the shift
                                  mode read -1.3 ps at ``u_port6/link_rx_class[1]`` after the
                                  ECO, against +3.7 ps in the functional mode. The shift mode's
                                  input delays count from another reference register, whose
                                  clock comes 5.0 ps earlier at FF (461.75 against 466.72 ps).
                                  The ECO now takes each link input's gap between the modes
                                  before any change and raises that path's hold floor by it.
top 3                             The ECO passed in both modes (+5.8 ps), but the flow read
                                  64.8 ps of slew at ``ring_feed_3/A``, 94 um after the
                                  previous feed buffer. The feed chains now keep their buffers
                                  at most 80 um apart.
top 4                             No tree pin over 60 ps (57.1 ps worst at SS), the ECO passed
                                  in both modes (+5.9 ps), and every own check passed.
================================  ==========================================================

Flow figures of the final layouts (``reports/final.txt`` of each level):

==========================  ==================  ==================
Figure                      psb_port            dolphin_psb
==========================  ==================  ==================
setup WNS at SS             +56.3 ps            +49.6 ps
hold WNS at FF              +13.3 ps            +10.9 ps
register skew ``clk``, SS   32.5 ps             41.0 ps
setup ECO                   --                  14 hold cells out, 13 delay cells
                                                resized, shift mode gap at most
                                                6.9 ps over 24 link inputs
spare groups                38 (494 cells)      77 (1,001 cells)
==========================  ==================  ==================

The release run
---------------

On the committed tree of ``5a5d5e5``, with an empty build folder,
``make signoff SIGNOFF_ARGS=--release`` built both levels from the RTL,
signed off the partition, then the top, then ran the own checks, the IR drop
at 1.25 times peak power and the memory BIST on the final layouts, in 202
minutes by the machine's clock. ``make cells`` on the layouts that it built
gave the counts of the earlier build of the same commit, kind by kind. The
figures that its record check compared were written by the partition's whole
``--record`` run and the top's ``--only ... --record`` run on that earlier
build::

    SIGNOFF PASS psb_port: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS  faults       6 of 6 items passed, 402 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS dolphin_psb: 31 passed; not applicable: frozen, antenna, rebuilt
    PASS  slack        45 of 45 items passed, 1066 s
    PASS  mutants      2 of 2 items passed, 5515 s
    PASS  drc          3 of 3 items passed, 7750 s
    PASS  faults       2 of 2 items passed, 36 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... cell_area_um2=10153 ... power_mw=466.26 ... setup_slack_ns=0.057122 hold_slack_ns=0.010775 ...
    scan shift psb_port: pass (8 chains, 6 patterns)
    scan shift dolphin_psb: pass (72 chains, 6 patterns)
    reset dolphin_psb: 38 control outputs over 200 clk cycles from the release, 0 unknown samples
    sum VDD: 2.98 + 1.43 = 4.41 mV (0.63%), at most 3%
    sum VSS: 3.46 + 1.61 = 5.06 mV (0.72%), at most 3%
    block VSS: worst anywhere 8.18 mV (1.17%), the top's own worst, at load_slew40421
    ir-peak: pass
    mbist_final: test pass, 0 errors
    mbist_final: test fault, 0 errors
    signoff: both levels and the own checks passed

The partition's faults are its five own checks on the final layout (scan
flush, reset from X, flat timing, targets, floorplan) and a REVISION tie
swapped in the RTL, which the bench catches (``ID with REVISION: port 0
register 0x05 reads 0x00122000, expected 0x00022000``); the top's are the IR
drop at 1.25 times and the memory BIST.

Flat timing, both modes, from the release run's own checks::

    flat func  setup ss  WNS     64.8 ps  TNS        0.0 ps  pass   (psb_port alone)
    flat func  hold  ff  WNS     13.3 ps  TNS        0.0 ps  pass
    flat shift setup ss  WNS   3945.2 ps  TNS        0.0 ps  pass
    flat shift hold  ff  WNS     13.3 ps  TNS        0.0 ps  pass
    flat func  setup ss  WNS     53.9 ps  TNS        0.0 ps  pass   (dolphin_psb, 8 partition copies)
    flat func  hold  ss  WNS     32.1 ps  TNS        0.0 ps  pass
    flat func  hold  ff  WNS     10.9 ps  TNS        0.0 ps  pass
    flat shift setup ss  WNS   3309.5 ps  TNS        0.0 ps  pass
    flat shift hold  ss  WNS     32.1 ps  TNS        0.0 ps  pass
    flat shift hold  ff  WNS     10.9 ps  TNS        0.0 ps  pass

Sign-off's other figures at the partition: coverage 99.46% of lines and
99.33% of branches; mutants 28 of 30 over all modules (one set aside) and 19
of 20 in control logic; gatesim 24 of 24; drop 0.40% VDD and 0.37% VSS at the
tracker SRAM; drc on 47 of the die's 234 windows.

At the top: coverage 99.58% of lines and 99.43% of branches; mutants 29 of
30 over all modules (one proved equivalent) and 19 of 20 in control logic,
the survivors an SRAM write enable stuck at 1 and ``alloc_open``'s reset
taken away, both of kinds argued in the specification's verification
section; gatesim 24 of 24; drop 1.56% VDD and 1.57% VSS, at ``u_port1``;
drc on 548 of the die's 2,736 windows, with no judged violation. The power of
466.27 mW counts each partition at the 46.81 mW of its own run, so the top's
own cells take 91.82 mW.

``make handoff`` then wrote both levels' views from the release run's build
on the clean tree of ``aad5ed3`` (documents only since ``5a5d5e5``) and read
each back, passing.

1.2 against 1.3
---------------

Release 1.2's figures are those of ``release_1_2.rst``; 1.3's come from the
release run, its cell counts from ``make cells`` on the layouts that the run
built, and its clock figures from ``scripts/targets.tcl`` and the layouts'
reports.

=============================================  ===================  ===================
Figure                                         1.2                  1.3
=============================================  ===================  ===================
placed cells, partition (each)                 33,040               33,305
  logic, flops, gates                          24,769               24,694
  spare cells                                  520 (40 groups)      494 (38 groups)
  clock tree / repeaters / port buffers        836 / 1,895 / 1,988  835 / 1,840 / 1,991
  hold buffers                                 3,032                3,451
placed cells, top (own)                        81,677               80,973
  spare cells                                  1,235 (95 groups)    1,001 (77 groups)
  hold buffers                                 12,442               11,673
placed cells, whole block                      345,997              347,413
spares, share of placed cells                  1.57% partition,     1.48% partition,
                                               1.51% top            1.24% top
spare leakage at TT                            41.0 nW partition,   38.9 nW partition,
                                               97.3 nW top          78.9 nW top
standard-cell area, partition / top (um2)      5,278.5 / 9,441.1    5,299.3 / 10,152.7
power, partition, window (mW)                  46.75                46.81
  clock / sequential / combinational           2.36 / 4.15 / 4.36   2.39 / 4.12 / 4.40
  macro / leakage                              35.88 / 1.32         35.88 / 1.32
power, whole block, window (mW)                460.71               466.27
IR at 1.25 times, sum at the pins VDD / VSS    0.63% / 0.68%        0.63% / 0.72%
IR at 1.25 times, worst anywhere VDD / VSS     1.08% / 1.14%        1.06% / 1.17%
setup / hold at sign-off, partition (ps)       +87.4 / +12.5        +79.5 / +13.1
setup / hold at sign-off, top (ps)             +68.9 / +10.8        +57.1 / +10.8
flat setup SS / hold FF, func (ps)             +56.1 / +11.6        +53.9 / +10.9
flat setup SS / hold FF, shift (ps)            not quoted           +3,309.5 / +10.9
partition clk registers, SS (ps)               313.8 to 338.8       325.5 to 358.0
partition register skew SS / FF (ps)           25.0 / 12.6          32.5 / 17.0
partition ring_clk registers, SS (ps)          111.0 to 117.1       72.8 to 74.6
flat clk, registers and SRAMs, SS / FF (ps)    84.7 / 55.8          108.2 / 59.3
top's own register skew clk, SS / FF (ps)      49.5 / --            41.0 / 30.1
clock-tree slew at SS, partition / top (ps)    52.2 / 53.8          53.5 / 57.1
sign-off wall time, release run                157 min (with both   202 min (with both
                                               ECOs)                layouts built from
                                                                    the RTL)
=============================================  ===================  ===================

The whole block's placed cells count every standard cell but taps, endcaps,
decaps and fill. Release 1.2 had no ``+scan_shift`` test and quoted no
shift-mode line of the flat check.
