Shift mode: 66 ingress registers untimed at sign-off
====================================================

In the partition's shift mode, ``make hold-compare`` matches 87.3% of the
hold endpoints and fails its 95% floor (``hold_margin.rst``). The 2,061
endpoints that only the flow times all hang on the 66 registers behind the
ingress header's clock gate, ``u_ingress.u_header_gate`` (``rx_class``,
``rx_host``, ``rx_tag``, ``rx_dest``, ``rx_nocpl`` and ``adm_addr``), which
the sign-off's timer leaves without a clock in that mode.

Cause
-----

The header gate is enabled by ``first_taken``, and ``first_taken`` includes
``link_rx_ready``, which is ``rx_ready`` masked by ``test_mode`` so that the
link can hand no flit to a port in test. The shift constraints hold both
``test_mode`` and ``scan_en`` at 1, so this gate alone sees ``ENA`` at 0 and
``SE`` at 1. Every other gate of the partition has an enable that shift
leaves free. With ``SE`` at 1 the ICG's latch is transparent while ``CLK`` is
low, so ``GCLK`` follows ``CLK`` and the 66 registers shift as the chains
need. The design and the constraints are right.

The timer is wrong. OpenSTA's constant propagation sets the output of a
clock gate to 0 whenever the gate's clock or enable pin is 0
(``Sim::clockGateOutValue``) and never looks at the test pin, which the kit's
ICG marks with ``clock_gate_test_pin``. ``GCLK`` of the header gate is
therefore a constant, no clock passes it, and none of the 66 registers gets a
hold check on ``D`` or ``SI``, nor do the 1,929 endpoints that only they
launch into (1,926 of them in the tracker, and the 9 chain hops out of the
group among them). This is a fault of the sign-off's timer.

The earlier explanation, that the sign-off's copy of the ICG's Liberty loses
the ``when`` of a clock arc, does not hold. That copy drops the condition on
the falling-only arc, which mends the older fault of an open gate passing no
rising edge, and it plays no part here. With the sign-off's own Liberty list,
layout and shift constraints in a session of the same OpenROAD binary, the
partition shows:

==============================================  =========  ===========  ================
Liberty and case analysis                       Gate's     Gate's       Registers
                                                ``ENA``    ``GCLK``     without a clock
==============================================  =========  ===========  ================
sign-off's copy, shift                          0          0            66
kit's own sequential views, shift               0          0            66
sign-off's copy, shift without ``test_mode``    X          X            0
==============================================  =========  ===========  ================

Reduced case
------------

``tests/cases/shift_icg`` holds the fault in four cells (a NOR2 that masks
the enable with ``test_mode``, one ICGx1 and two scan flops joined as a
chain hop through the gate) and three SDC lines. Its script is the timing
part of the sign-off's script cut down, on the same binary and settings, and
reads the sequential Liberty that the sign-off wrote into its run folder:

.. code-block:: text

   shift_icg: shift mode       ENA 0, SE 1, GCLK 0, u_capture/CLK clocks {}, hold at u_capture/SI none
   shift_icg: test_mode free   ENA X, SE 1, GCLK X, u_capture/CLK clocks {clk}, hold at u_capture/SI 14.3 ps
   shift_icg: reproduced, in shift mode the timer holds GCLK at 0 because ENA is 0, although SE is 1 and the gate passes the clock, so u_capture is unclocked and its shift hold goes unchecked

Reports
-------

The 1.1 release run of the partition's sign-off (``release_1_1.rst``) lists
the 66 clock pins as unclocked in ``timing/shift/FF/sta.tsv`` (the third
number, whether the pin is clocked, is 0). The shift mode's SS and TT tables
list the same 66, and the functional mode's none:

.. code-block:: text

   register	u_ingress.adm_addr[0]$_DFF_P_/CLK	0	0	0	0	0.009364	0.009321
   register	u_ingress.adm_addr[10]$_DFF_P_/CLK	0	0	0	0	0.010869	0.010728

``make hold-compare HOLD_LEVEL=psb_port HOLD_MODE=shift``, with ``BUILD``
and ``HOLD_SIGNOFF`` naming that release's build, gives:

.. code-block:: text

   hold psb_port shift ff: 16196 endpoints, worst 13.86 ps
   psb_port shift final FF
     endpoints: flow 16196, sign-off 14135, matched 14135 (87.3%), flow only 2061, sign-off only 0
     under 25 ps in the flow (5707): worst +3.07 ps, 99.9th +1.49 ps, 99th +1.04 ps
     FAIL: 87.3% of the endpoints matched, under 95%

What stands in
--------------

The flow's own timer clocks the header gate in shift, so the flow's shift
hold repair, its per-endpoint hold table and the flat timing check all cover
the 66 registers. On the 1.1 release layout:

==========================================  ========================================  ====================
Check                                       Covers                                    Result
==========================================  ========================================  ====================
Flow's shift hold table                     all 2,061 endpoints, ``D`` and ``SI``     FF worst +17.18 ps,
(``scripts/hold_endpoints.tcl``)                                                      SS worst +44.18 ps
Flat timing, shift (``make checks``)        the whole partition, with the flow's      FF hold +13.4 ps,
                                            timer                                     SS +36.0 ps, pass
Scan flush simulation (``make checks``)     chains 2 to 6, which hold the 66 in 9     8 of 8 chains pass
                                            runs                                      (zero delay)
==========================================  ========================================  ====================

The worst of the 2,061 is the chain hop into ``u_ingress.adm_addr[12]``
(``SI``) at +17.18 ps at FF; 20 of them are under 25 ps and none is negative.
Among the endpoints that the flow reads under 25 ps in this mode, it reads at
most 3.07 ps more hold than the sign-off, so the sign-off would read at least
+14.1 ps there. The 9 hops out of the group read +30.5 ps and more. The flush
shows that the gate opens in shift and that the chains pass through the 66
registers, and checks no timing.

Not done
--------

The sign-off was not run again for this record; its figures are those of the
1.1 release run. No OpenSTA build other than the installed one was tried.
No sign-off mode holds the capture side of test (``test_mode`` high with
``scan_en`` low), where the gate is closed and the 66 registers hold their
value. ``make hold-compare`` for the partition's shift mode keeps failing on
the match floor until the timer passes the clock.
