Dolphin-PSB interface
=====================

This page gives everything that can be seen at the ports and registers of
``dolphin_psb`` and of its partition ``psb_port``. The testbench and the
reference model are written from it. Sizes and timing live in the plan
(``spec.rst``); here we only state what a user of the block observes.

All ``link``, ``iopass``, ``scan``, ``mbist`` and ``test_mode`` ports are
synchronous to ``clk``. All ``ring_`` ports are synchronous to ``ring_clk``.
``rst_n``, ``ring_rst_n`` and ``mbist_start`` are asynchronous at the top.
Every output of the top is driven by a register through buffers, except that
``rx_ready``, ``tx_valid`` and ``tx_active`` also pass an AND gate that holds
them low in test mode, so that scan shifting shows no transfer to the link
layer.

Top-level ports
---------------

In the table, ``<p>`` is the port number 0 to 7, so each ``link<p>`` row
stands for eight sets of ports (``link0_rx_valid`` to ``link7_rx_valid``).

=============================  ====  =======  ============================================
Port                           Dir   Width    Meaning
=============================  ====  =======  ============================================
``clk``                        in    1        core clock, 800 MHz
``rst_n``                      in    1        core reset, active low, asynchronous
``ring_clk``                   in    1        register ring clock, 100 MHz
``ring_rst_n``                 in    1        ring reset, active low, asynchronous
``link<p>_rx_valid``           in    1        a beat is offered
``link<p>_rx_first``           in    1        the beat is the first of a flit
``link<p>_rx_class``           in    2        class (first beat)
``link<p>_rx_host``            in    4        host (first beat)
``link<p>_rx_tag``             in    16       tag (first beat)
``link<p>_rx_dest``            in    3        destination port (first beat, requests)
``link<p>_rx_addr``            in    40       line address (first beat, requests)
``link<p>_rx_nocpl``           in    1        request expects no completion (first beat, REQ)
``link<p>_rx_data``            in    256      beat payload
``link<p>_rx_ready``           out   4        one bit a class; first beats are taken
``link<p>_tx_valid``           out   1        a beat is sent
``link<p>_tx_first``           out   1        the beat is the first of a flit
``link<p>_tx_class``           out   2        class (first beat)
``link<p>_tx_host``            out   4        host (first beat)
``link<p>_tx_tag``             out   16       tag (first beat)
``link<p>_tx_addr``            out   40       line address (first beat, requests; 0 otherwise)
``link<p>_tx_data``            out   256      beat payload
``link<p>_tx_credit``          in    4        one returned credit a class and cycle
``link<p>_tx_active``          out   1        the port is open; a rising edge restarts credits
``iopass_l_in_valid``          in    1        CXL.io bus into the left column (north)
``iopass_l_in_data``           in    256
``iopass_l_out_valid``         out   1        CXL.io bus out of the left column (south)
``iopass_l_out_data``          out   256
``iopass_r_in_valid``          in    1        the same for the right column
``iopass_r_in_data``           in    256
``iopass_r_out_valid``         out   1
``iopass_r_out_data``          out   256
``ring_req_valid``             in    1        a register access is offered
``ring_req_ready``             out   1        the access is taken
``ring_req_write``             in    1        1 for a write
``ring_req_port``              in    3        target partition
``ring_req_addr``              in    8        register word address
``ring_req_wdata``             in    32       write data
``ring_rsp_valid``             out   1        one cycle: the access has completed
``ring_rsp_rdata``             out   32       read data (0 for a write or an error)
``ring_rsp_error``             out   1        the access failed
``mbist_start``                in    1        a rising edge starts memory BIST in every port
``mbist_done``                 out   1        every port has finished or refused its test
``mbist_fail``                 out   1        some port found a faulty SRAM
``test_mode``                  in    1        scan test; holds rx_ready, tx_valid, tx_active low
``scan_en``                    in    1        scan shift enable
``scan_in``                    in    72       scan chain inputs
``scan_out``                   out   72       scan chain outputs
=============================  ====  =======  ============================================

Flits and classes
-----------------

A flit is one 64-byte line carried as two 256-bit beats in consecutive
cycles. The payload is opaque to the block. The header travels with the first
beat.

=====  ====  =================================  ==================
Class  Code  CXL.mem message                    Direction
=====  ====  =================================  ==================
REQ    0     M2S Req (read)                     host to device
RWD    1     M2S RwD (write with data)          host to device
NDR    2     S2M NDR (completion of a write)    device to host
DRS    3     S2M DRS (read data)                device to host
=====  ====  =================================  ==================

A request (REQ, RWD) goes to the port given by ``rx_dest``. A completion (NDR,
DRS) goes to the port that the host map gives for its ``rx_host``, and
``rx_dest`` and ``rx_addr`` are ignored. ``rx_nocpl`` is read only on REQ; it
marks a request that gets no completion, such as MemSpecRd, so that it does
not hold a tracker entry.

Receive side
------------

The block runs on a global two-cycle slot. The slot's first cycle is the
first cycle after the end of the core reset and every second cycle after it.
``rx_ready`` is registered, depends only on block state, and is high only in
the slot's first cycle.

* A first beat transfers in a cycle where ``rx_valid``, ``rx_first`` and the
  ``rx_ready`` bit of its class are high.
* The second beat must be offered in the next cycle, with ``rx_valid`` high and
  ``rx_first`` low. It is always taken. ``rx_ready`` is low in that cycle, so
  the second beat is taken whatever ``rx_ready`` shows.
* A beat offered with ``rx_first`` low in any other cycle is ignored. After a
  reset the block therefore waits for a first beat.
* ``rx_ready[c]`` is high when the port is enabled, not in memory BIST, not in
  test mode, has a line for class ``c`` in its pool and a free line at all,
  has a tracker entry for ``c`` and a free entry at all (REQ and RWD only),
  and this slot does not link a released request.
* The Resets section gives the first slot after a core reset. A bench should
  not count on the phase: it should watch ``rx_ready``.

Transmit side
-------------

The transmit side is credit based and has no ready. A flit leaves as two beats
in consecutive cycles, the first with ``tx_first`` high. The link layer returns
one credit a flit on ``tx_credit[c]``; several classes may return a credit in
the same cycle. The block sends a flit of class ``c`` only against a credit of
``c`` returned since ``tx_active`` last rose. The credit count of every class
starts from zero when ``tx_active`` rises, so the link layer must advertise its
buffers afresh then, as in flow-control initialization (PCI Express Overview,
"Flow Control - Phase of Initialization"). At most 255 credits of one class may
be outstanding.

``tx_active`` is low while the core is in reset, while the port is disabled,
while memory BIST runs and in test mode. When the port is disabled, flits
already granted to it still leave; ``tx_active`` falls 16 cycles after the
disable takes effect, and no flit leaves after it has fallen. Credits returned
while ``tx_active`` is low, or in those 16 cycles, are dropped.

Transmit headers carry class, host and tag. Requests also carry the line
address as received; completions carry 0 there.

Pass-through bus
----------------

Each column carries the switch's CXL.io bus through its four partitions, one
register stage in each, so ``iopass_l_out`` is ``iopass_l_in`` four cycles
later, beat by beat, valid included (partitions 0 to 3; the right column
through partitions 4 to 7). The stage has no reset and passes traffic through a
core reset. Data is held while ``valid`` is low; only ``valid`` is meaningful
then.

Register ring
-------------

An access is offered on ``ring_req`` and transfers when ``ring_req_valid`` and
``ring_req_ready`` are both high. Only one access is in progress at a time:
``ring_req_ready`` stays low from the transfer until the cycle after
``ring_rsp_valid``. The response comes a number of ``ring_clk`` cycles later
that depends on the port and the clock ratio. It is a one-cycle pulse of
``ring_rsp_valid`` with ``ring_rsp_rdata`` and ``ring_rsp_error``.

Between responses, ``ring_rsp_rdata`` and ``ring_rsp_error`` keep the values of
the last response; a ring reset clears them to 0.

An access fails (``ring_rsp_error`` = 1, no effect) when its address is not in
the table below, when it writes a read-only register, when it writes a
configuration register while the port is enabled, or when it reaches a register
in the core domain while the core is in reset. It never hangs. The ring node
sends an access to a core register into the ``clk`` domain only while it sees
the core out of reset, and fails it at once otherwise. If the core enters reset
while the access waits, the access fails, and whatever it wrote is cleared by
that reset. An access cut off by a ring reset gets no response and may already
have taken effect in the core.

A core register access takes one ``clk`` cycle in the core: a read returns the
register's value in that cycle, and a write takes effect at its end.

Registers of each port
~~~~~~~~~~~~~~~~~~~~~~

Configuration registers are kept in the ring domain. A core reset leaves them
as they are; a ring reset returns them to the reset values below. The core
takes a copy of them when the port is enabled, so a change reaches the traffic
only at the next enable. Core registers are in the ``clk`` domain and are
cleared by a core reset.

=======  ==============  ======  =====  ==========================================================
Address  Name            Domain  Reset  Fields
=======  ==============  ======  =====  ==========================================================
0x00     CTRL            core    0      [0] ENABLE (rw). [1] BIST_START (w1, reads 0).
                                        [2] CONFIG_REFUSED (w1c; set by a refused enable)
0x01     STATUS          ring    0      [0] CORE_RESET_SEEN (w1c; set while the core is in reset).
                                        [1] CORE_IN_RESET (ro). [2] ENABLED (ro, the core's
                                        ENABLE as seen in the ring domain)
0x02     BIST            core    0      [0] BUSY, [1] DONE, [2] FAIL, [3] REFUSED (all ro)
0x03     LINES           core    0      [8:0] lines held (ro, 0 to 256)
0x04     UNMATCHED       core    0      [15:0] completions that matched no tracker entry (w1c
                                        on any write clears all, saturates at 0xFFFF)
0x05     ID              ring    --     [2:0] port number, [15:8] tracker entries,
                                        [23:16] REVISION (all ro; REVISION reads 2)
0x10     POOL_RSV        ring    see    [7:0] REQ, [15:8] RWD, [23:16] NDR, [31:24] DRS:
                                        lines reserved for each class (16 each); NDR at
                                        least 1, the others may be 0
0x11     POOL_SHARED     ring    192    [8:0] shared lines
0x12     TRACK_RSV       ring    see    [5:0] entries reserved for REQ (8), [13:8] for RWD (8)
0x13     HOSTMAP_LO      ring    see    [3k+2:3k] port of host k, k = 0 to 7 (host k to port k)
0x14     HOSTMAP_HI      ring    see    [3k+2:3k] port of host 8+k, k = 0 to 7 (host 8+k to
                                        port k)
=======  ==============  ======  =====  ==========================================================

Bits outside the fields are not stored and read 0.

The sum of the reserved lines and the shared lines must not exceed 256, the
reserved tracker entries must leave at least one shared entry, and NDR must
have at least one reserved line. The port refuses to open with any other
setting, as the next section describes. The limits are inclusive, so the reset
setting (4 x 16 + 192 = 256 lines, and 8 + 8 = 16 of 32 tracker entries) is
allowed. NDR needs its reserved line because a held request keeps its shared
line until its write's NDR has left, so held requests can fill the shared pool
of the port where that NDR enters. A zero reservation of REQ, RWD or DRS only
delays that class, since held requests leave once their write's NDR arrives.

REVISION tells the releases apart: 0 (releases 1.0 and 1.1) checks no
setting, 1 (release 1.2) allows an NDR reservation of 0, and 2 behaves as this
document describes.

Enabling and disabling a port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Writing ENABLE = 1 to a disabled port opens it: the core copies the
configuration in the cycle of the write, ``tx_active`` and ``alloc_open`` rise
together on the next edge, the credits returned from the cycle after that are
counted from zero, and ``rx_ready`` may rise from the next slot. If memory BIST
is running, the copy is still taken at the write, and the port opens when the
test ends. Writing ENABLE = 1 to an enabled port changes nothing. Writing
ENABLE = 0 closes the port: ``rx_ready`` is low from the next slot, the
allocator grants nothing more to it, and lines already queued at this port for
other ports still leave. ``tx_active`` falls on the 17th ``clk`` edge after the
edge that takes the write of ENABLE = 0, so it is first low 17 or 18 cycles
after the last cycle in which ``rx_ready`` was high.

The write that would set ENABLE from 0 to 1 is refused when the four fields of
POOL_RSV plus POOL_SHARED exceed 256, when REQ + RWD of TRACK_RSV reach
``TRACKER_ENTRIES`` (32), or when the NDR field of POOL_RSV is 0. The check reads the configuration
registers in the cycle of the write, as the copy would. A refused write leaves
ENABLE at 0, so STATUS.ENABLED stays 0 and the port stays closed, takes no
copy (the core keeps its previous one), and sets CONFIG_REFUSED. The write's
other fields act as they would on an allowed write: BIST_START still starts
a test, judged on the state before the write. CONFIG_REFUSED is sticky. It is
cleared by a CTRL write with bit 2 set or by ``rst_n``, and a ring reset alone
leaves it. A refused write that also sets bit 2 leaves CONFIG_REFUSED set. An
allowed enable opens the port as above, during memory BIST too, and leaves
CONFIG_REFUSED as it was unless the same write sets bit 2. Writing ENABLE = 1 to an enabled port is not
checked and still changes nothing.

Examples: with POOL_RSV = 0x1010_1010 and POOL_SHARED = 192 (256 lines) an
enable is allowed, and with POOL_SHARED = 193 (257 lines) it is refused. With
TRACK_RSV REQ = 16 and RWD = 15 (31 entries) it is allowed, with 16 + 16 (32)
it is refused, and so is 63 + 63. POOL_RSV = 0x0001_0000 with POOL_SHARED = 4
is allowed, and POOL_RSV = 0x0000_0000 is refused. A ring reset that lands in the ring cycle of
an ENABLE write can change the configuration between the check and the copy,
so the check promises nothing then, as a cut-off access promises nothing.

Reservations hold only for what is taken after an enable. A port that is
enabled with lines or tracker entries still held under an older configuration
never overwrites a line, because ``rx_ready`` also needs a free line and entry,
but its reservations are met only once those have left. To be sure of them,
change the configuration with the port drained (LINES = 0 and no outstanding
request).

Memory BIST
~~~~~~~~~~~

A start comes from BIST_START or from a rising edge of the top's
``mbist_start``. It is refused (REFUSED = 1, DONE = 1, FAIL = 0) unless the
port is disabled, its ``tx_active`` has fallen and it holds no line. A CTRL
write that sets both ENABLE and BIST_START is judged on the state before the
write. A start while a test runs is ignored. The edge detector on
``mbist_start`` leaves reset as if the pin were high, so a level held through
a reset starts nothing. A test runs a March C- algorithm over all
ten SRAMs of the port, which destroys their contents, then sets DONE and, on a
mismatch, FAIL. While it runs, ``rx_ready`` and ``tx_active`` are low. The
top's ``mbist_done`` is high when every port shows DONE; ``mbist_fail`` is high
when any port shows FAIL. A new start clears DONE, FAIL and REFUSED.

Resets
------

``rst_n`` resets the core of every partition and of the top. ``ring_rst_n``
resets the ring master, the ring nodes and the configuration. Each reset is
synchronized inside the top and reaches every unit of its domain on the same
clock edge. The clocks must run during a reset.

==============  =============================================================  ==========================
Reset           Effect of that reset alone                                     Minimum assertion
==============  =============================================================  ==========================
``rst_n``       every line, queue, tracker entry, credit count and port        16 ``clk`` cycles and
                enable is cleared, flits in flight are lost (a flit whose      4 ``ring_clk`` cycles
                first beat has left loses its second beat, and ``tx_active``
                falls in the same cycle), ``rx_ready`` and ``tx_active`` are
                low; configuration is kept; CORE_RESET_SEEN is set; a ring
                access to a core register fails; the pass-through bus keeps
                running
``ring_rst_n``  a ring access in progress is lost with no response, and the    4 ``ring_clk`` cycles
                configuration returns to its reset values; traffic goes on
                with the copy taken at the last enable
==============  =============================================================  ==========================

No port takes a transfer while the logic behind it is in reset:
``rx_ready`` is low during a core reset and until the port is enabled, and
``ring_req_ready`` is low during a ring reset. ``rx_ready``, ``tx_active``,
``tx_valid`` and ``tx_first`` are low from the third ``clk`` edge after
``rst_n`` falls. The other ``tx`` outputs have no reset and mean something
only while ``tx_valid`` is high. ``ring_req_ready`` is low from the third
``ring_clk`` edge after ``ring_rst_n`` falls. After a reset rises, its domain leaves reset on the
fourth edge of its clock: the cycle that begins on the fourth ``clk`` edge
after ``rst_n`` rises is the first cycle of the first slot, so ``rx_ready`` is
high only in cycles that begin an even number of edges after the release, and
``ring_req_ready`` first goes high on the fifth ``ring_clk`` edge after
``ring_rst_n`` rises. ``ring_rsp_rdata`` and ``ring_rsp_error`` are 0 from the
third ``ring_clk`` edge after ``ring_rst_n`` falls. Both resets may be asserted
together, in any order.

The pass-through stage has no reset. Its outputs are defined once
``iopass_in_valid`` has been driven to a known value for four cycles.

Ordering and contention outcomes
--------------------------------

The rules below say what a user sees where two requests meet on one address or
one resource. The host map must send each host's completions to the port where
that host's requests arrive, because the tracker of that port frees a request's
entry only when its completion leaves there. A completion sent elsewhere is
delivered, but the request's entry stays held until a core reset.

==========================================================  ==============================================
Case                                                        Outcome
==========================================================  ==============================================
Two flits of one class from one source port to one          leave in arrival order, unless the earlier
destination port                                            one is a held request (next row)
A REQ or RWD from host h to line a while an earlier RWD     held until that write's NDR has left the
from h to a has not completed                               port; later requests of other lines or hosts
                                                            may pass it
Several requests held on the same write                     released in arrival order, one a slot
A request from h to a arriving in the cycle that the last   waits behind the requests already held on
write from h to a completes                                 that write and leaves after them
A REQ after an RWD of another host to the same line         not ordered
An RWD after a REQ of the same host to the same line        not ordered (a write does not wait on a read)
Completions of one class from one device port to one host   leave in the order that the device sent them
NDR and DRS to one host                                     not ordered with each other
Flits of different classes                                  not ordered; separate queues, pools and credits
Two sources ready for one destination in a slot             one is granted, by rotating priority
A completion matching no tracker entry                      forwarded, and UNMATCHED counts it
A REQ with ``rx_nocpl``                                     its tracker entry is freed when it is granted
==========================================================  ==============================================

Tags must be unique per host among that host's outstanding requests at one
port; the block matches completions by (host, tag). A request is outstanding
from its take until its completion has left the port; a REQ with
``rx_nocpl`` never is.

Partition ports
---------------

``psb_port`` has the link, pass-through and ``mbist`` ports above without the
``link<p>`` number or the column letter (``link_rx_valid``, ``iopass_in_data``),
and these of its own. All are synchronous to ``clk`` except the ``ring_``
ports and ``ring_rst_n``, which are synchronous to ``ring_clk``.

=========================  ====  =====  ===============================================================
Port                       Dir   Width  Meaning
=========================  ====  =====  ===============================================================
``rst_n``                  in    1      synchronous core reset from the top's pipeline
``ring_rst_n``             in    1      synchronous ring reset from the top's pipeline
``port_id``                in    3      the partition's number, strapped by the top
``mbist_start``            in    1      one-cycle start pulse from the top
``xbar_out_*``             out   320    flit to the crossbar: valid, first, class, host, tag, addr,
                                        data
``xbar_in_*``              in    320    flit from the crossbar, same fields
``alloc_depth``            out   64     depth of queue (dest d, class c) at bits [2(4d+c)+1 : 2(4d+c)]:
                                        0, 1, or 2 for two or more
``alloc_credit``           out   4      returned transmit credits, one a class and cycle
``alloc_open``             out   1      the port accepts grants as a destination
``alloc_grant_valid``      in    1      this port is granted as a source
``alloc_grant_dest``       in    3      the destination of the grant
``alloc_grant_class``      in    2      the class of the grant
``ring_in_*``              in    47     ring frame in: valid, write, resp, error, port (3), addr (8),
                                        data (32). The ring brings a node its next request no sooner
                                        than 10 ``ring_clk`` cycles after the node's response.
``ring_out_*``             out   47     ring frame out, same fields. A response frame carries its
                                        request's write, port and addr.
``scan_in``, ``scan_out``  in,   8      chains 0 to 6 on ``clk``, chain 7 on ``ring_clk``
                           out
=========================  ====  =====  ===============================================================
