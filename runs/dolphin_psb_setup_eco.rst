Top setup margin: hold delay given back by ECO
==============================================

After the designed top clock (``dolphin_psb_clock_tree.rst``) the top signed
off at +8.2 ps of setup, against the +60 ps that we aim for. A read of the
routed top at SS (every endpoint under +100 ps) showed that only the link
inputs into the partitions were short: 39 endpoints, all
``u_portN/link_rx_class[*]`` and ``u_portN/link_rx_host[*]``, while every
other path of the top had more than +150 ps. The worst one, as the flow timed
it on the routed database::

    clock network delay (propagated)   814.7   1264.7 ^ input external delay
    input556/Y (HB1xp67_ASAP7_75t_R)    28.4
    hold82037/Y (HB2xp67_ASAP7_75t_R)   42.9
    hold101622/Y (HB1xp67_ASAP7_75t_R)  29.2
    hold104716/Y (HB1xp67_ASAP7_75t_R)  27.5
    hold109805/Y (HB1xp67_ASAP7_75t_R)  33.6   1428.0 ^ u_port0/link_rx_class[1]
    clock network delay (propagated)   448.0
    library setup time                -232.2   1435.8    slack 7.7

The launch takes the flat latency to the top's registers and the capture only
the tree to the partition's ``clk`` pin, and the derates act on both in full.
The hold check of the same path at FF needs about 25 ps of delay, and hold
repair had put in five delay cells (161 ps at SS, 70 ps at FF), which left
+51.3 ps of hold. The delay beyond the hold check's need was setup margin
lost.

Fix
---

``flow/dolphin_psb/eco.tcl`` is a stage of its own, ``9_eco``, between
detailed routing and fill, run on the routed database and its extracted
parasitics. For every endpoint under +75 ps at SS it takes the hold cells on
the worst path, slowest at SS first, and removes each one whose FF delay the
endpoint's hold slack can spare above a floor of 20 ps. The joined nets are
routed again and extracted. A second pass on the new parasitics steps the
delay cells that are left on paths still under the aim down one size at a
time (HB4 to HB1, then BUFx2), keeping a step only while hold stays above the
floor. A resize keeps the net's parasitics, so that pass is timed exactly. The
aim keeps 15 ps over +60 ps, and the floor 10 ps over the hold repair's
margin, because sign-off read these paths' hold about 5 ps below the flow.
The stage fails if either mode is left with a hold violation.

The stage found 28 endpoints under the aim. It removed 29 hold cells on 25
of them and resized 12 delay cells on the 9 still short after that, with no
router marker, in 33 s on six threads. The layout is otherwise the
one of ``make_signoff_closure.rst``, and the stage repeats exactly: run twice,
it gave the same ``final.def`` and GDS.

Results
-------

Flow timing on the final database, extracted (setup at SS, hold at FF, in ps):

============================  ============  ============  ===========  ===========
Endpoint                      setup before  setup after   hold before  hold after
============================  ============  ============  ===========  ===========
u_port0/link_rx_class[1]      7.8           73.5          51.3         26.9
u_port5/link_rx_class[1]      12.6          88.6          53.1         19.8
u_port3/link_rx_class[1]      14.1          77.2          50.0         20.0
u_port3/link_rx_host[2]       24.7          82.7          51.6         27.4
u_port4/link_rx_host[2]       27.1          80.7          53.3         30.7
u_port7/link_rx_class[1]      28.7          75.0          42.1         21.7
u_port4/link_rx_class[1]      30.4          78.0          44.1         23.1
u_port1/link_rx_class[1]      33.0          77.2          44.5         24.3
u_port0/link_rx_host[2]       33.9          88.8          48.6         25.5
u_port5/link_rx_host[2]       43.1          87.3          48.9         28.4
============================  ============  ============  ===========  ===========

==================================  ============  ============
Top figure                          before        after
==================================  ============  ============
setup WNS at SS, flow               +7.7 ps       +73.5 ps
hold WNS at FF, flow, both modes    +12.1 ps      +12.1 ps
setup at sign-off (timing alone)    +8.2 ps       +72.9 ps
hold at sign-off (timing alone)     +11.9 ps      +11.9 ps
hold buffers at the top             13,866        13,837
==================================  ============  ============

The sign-off figures after the ECO come from ``signoff run
signoff/dolphin_psb.toml --only timing`` on this layout (8 checks passed,
``setup_slack_ns=0.072936 hold_slack_ns=0.0119``); the whole sign-off of
the release run is in ``release_1_0.rst``. The aim of +60 ps at sign-off is
met. The worst hold of the top is elsewhere and did not move.

Not done: the port buffers that hold repair sized to delay cells were only
resized, never removed, and paths over +75 ps were left as they were.
