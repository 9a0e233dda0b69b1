psb_port: hold margin and the hold repair after routing
=======================================================

Before any repair, hold at FF after the clock tree missed by up to 62 ps, at
``u_tracker.g_entry[30].tag[11]`` from ``scan_in[4]``. Two groups made up
nearly all the misses. Inputs are budgeted from the mean clock arrival with
``-min 0``, and registers behind clock gates sit about 30 ps after the mean
(the ingress data flops at 184 ps against a reference pin at 152 ps). About
680 D pins missed by up to 40 ps, the worst of them behind input ports. The scan shift paths (QN to SI, no
logic) met hold, but 3,484 of them by less than 20 ps.

A margin of 15 ps, the middle of the range asked for, padded nearly every shift
path. We took 10 ps, which still covers the 4 to 6 ps that hold loses when the
partition is timed flat with the top.

===================================  ============  ============
After the tree (first netlist)       Margin 15 ps  Margin 10 ps
===================================  ============  ============
Hold buffers                         6,806         4,726
Cells                                39,854        37,776
Hold WNS at FF                       15.0 ps       10.0 ps
Setup WNS at SS                      24.7 ps       23.2 ps
===================================  ============  ============

The global-route stage repairs hold again with the same margin. On the
extracted wires of the routed block, hold then read 8 to 12 ps worse. The
worst path of the first route ran from ``xbar_in_data[234]``, whose port
buffer drives a longer wire than estimated::

    stage 8_route
    setup WNS 64.1 ps  TNS 0.0 ps (ss)
    hold WNS -1.7 ps  TNS -1.7 ps (ff)

The detailed-route step now extracts, repairs hold with the 10 ps margin,
routes the new buffers incrementally and routes again. That took 776 buffers
on the first netlist and 909 on the final one.

=========================  ==============  ============  ===============
Routed (final netlist)     Global routes   Routed        Sign-off
=========================  ==============  ============  ===============
Setup WNS at SS            49.0 ps         68.8 ps       88.3 ps
Hold WNS at FF             10.1 ps         12.2 ps       11.6 ps
Cells without fill         35,158          36,067        36,057
=========================  ==============  ============  ===============

The final partition holds 6,847 hold buffers, about a fifth of its 36,067
cells. We did not try delay cells (the platform bars the HB cells) or a margin
for shift paths apart from the functional ones.
