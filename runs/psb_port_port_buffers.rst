psb_port: ports left without a buffer
=====================================

The physical sign-off of the routed partition failed one item::

    FAIL  electrical   12 of 13 items passed, 135 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: mbist_start

``buffer_ports`` had put a buffer on every port, ``mbist_start`` included, but
placement took 92 of them out again (that of ``mbist_start`` was gone right
after the timing-driven global placement). In the placed database
``mbist_start`` drove an AO32 straight, and the other 91 ports (the eight
``scan_in`` and 83 bits of ``xbar_in_data``) drove a flop. The hold repair
after the tree put a buffer on those flop inputs, so only ``mbist_start`` was
left on logic at the end.

The clock-tree script now buffers again every signal port whose net reaches
anything but a buffer, and marks the new buffer dont_touch so that the later
repairs keep it. The cost was 6 ps of setup after the tree and 3.5 ps once
routed.

==========================  ===========  ===========
Routed partition            Before       After
==========================  ===========  ===========
Ports on logic              1            0
Ports rebuffered            0            92
Setup WNS at SS, routed     72.3 ps      68.8 ps
Sign-off setup slack (SS)   102.2 ps     88.3 ps
Hold WNS at FF, routed      11.9 ps      12.2 ps
Cells without fill          36,109       36,067
==========================  ===========  ===========

The worst sign-off path after the change (``u_egress.grant_class[1]`` to
``u_tracker.all_used_q[6]``) touches no port. Its 14 ps of loss most likely
comes from the cells that the new buffers pushed aside, which we have not
checked further. The placement script itself still loses the buffers. It could
put them on after global placement, or keep them there.
