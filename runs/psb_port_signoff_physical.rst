psb_port: physical sign-off of the routed partition
===================================================

We ran the sign-off command's physical items (slack, electrical, clocks,
placement, routing, antenna, macros, grid) three times on the routed and
filled partition. The first run was on the netlist before the RTL update and
the tree at ``-max_slew 50``, the second on the updated netlist with the tree
at ``-max_slew 40``, the third after the port buffers were restored. Antenna is
not applicable, since the kit has no antenna rules.

==============================  ===========  ============  ===========
Figure                          First        Second        Third
==============================  ===========  ============  ===========
Failed items                    none         port_buffers  none
Setup slack (SS)                109.4 ps     102.2 ps      88.3 ps
Hold slack (FF)                 11.4 ps      11.0 ps       11.6 ps
Clock skew                      22.2 ps      22.7 ps       20.1 ps
Port skew                       11.7 ps      14.6 ps       12.7 ps
Clock-pin slew (TT)             33.4 ps      28.5 ps       28.5 ps
Clock latency (SS)              308 ps       305 ps        305 ps
Router markers                  0            0             0
Placed cells                    36,979       36,099        36,057
Utilization                     54.7%        54.4%         54.5%
==============================  ===========  ============  ===========

The second run failed one item, which the record on ports left without a
buffer explains::

    FAIL  electrical   12 of 13 items passed, 135 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: mbist_start

The third run's summary::

    PASS  clocks       16 of 16 items passed, 607 s
    figures: ... setup_slack_ns=0.088287 hold_slack_ns=0.011582
    SIGNOFF PARTIAL psb_port (not signed off): 7 passed; not applicable: antenna

Its worst setup path runs from ``u_egress.grant_class[1]`` through the count of
used tracker entries to ``u_tracker.all_used_q[6]``, and its worst hold path is
a scan shift hop from ``u_tracker.head_q[15][1]`` to the SI pin of
``u_tracker.head_q[15][2]``. The hold slack leaves about 6 ps once the 4 to
6 ps of flat timing with the top are taken off.

Not run here: drc and lvs of ``final.gds``, power, ir, the design and bench
items, and flat timing with the top. Paths through the SRAMs are estimates,
since their timing views are typical only.
