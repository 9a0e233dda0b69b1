Dolphin-PSB design specification
================================

Dolphin-PSB is the shared flit buffer of an eight-port CXL 2.0 memory-pooling
switch, built in ASAP7 for an 800 MHz core clock. A flit is stored once, in the
partition of the port where it arrives, and leaves through an 8x8 crossbar to
the port that it is addressed to. Each port is one hardened partition,
``psb_port``, placed eight times. The top level, ``dolphin_psb``, holds the
crossbar, its egress allocator, the ring master, the reset synchronizers and
test access. The ports and registers are in ``interface.rst``; this page says
how the block works inside, how it is timed and how it is laid out.

The block carries the four CXL.mem classes (REQ, RWD, NDR, DRS) in separate
queues, pools and transmit credits, so that no class waits for another. The
credit scheme follows PCI Express flow control (PCI Express Overview, "PCIe
Flow Control" and "Transaction Layer Buffer Space and Credits"), and the class
separation follows its per-channel arbitration (PCI Express Overview, "PCIe
Processing and Priorities").

Slot and pipeline
-----------------

Every unit runs on a global two-cycle slot. A phase flop in each partition and
in the top toggles every cycle from the end of the core reset; all of them
leave reset on the same edge, so they agree. Phase 0 is the slot's first cycle.
First beats are taken only in phase 0. The allocator matches once a slot.

We count the latency from the clock edge that takes a flit's first beat (end of
cycle 0, written E0) to the edge at which the destination's link layer takes
its second beat. The store and the descriptor SRAM are single ported, and the
schedule below keeps one write and one read in every cycle.

=====  ==========================================================================  ============
Edge   Event                                                                       Unit
=====  ==========================================================================  ============
E0     first beat and header in the rx register                                    ingress
E1     beat 0 written to bank ``k``; line linked to its queue; depth register      ingress,
       updated; request compared with the tracker                                  queues
E2     beat 1 written to bank ``1-k``; depth in the allocator's input register;    store, top
       old tail's descriptor written
E3     grant registered in the allocator                                           top
E4     grant in the source partition's grant register                              egress
E5     store reads beat 0 at the head line of the granted queue; head refilled      store,
       (descriptor read or tail bypass); depth register updated                    queues
E6     beat 0 in the ``xbar_out`` register; store reads beat 1                     egress
E7     beat 0 in the crossbar input stage beside the source                        top
E8     beat 0 in the crossbar output stage beside the destination                  top
E9     beat 0 in the ``xbar_in`` register, which drives ``link_tx``                egress
E10    beat 1 in the ``xbar_in`` register; completion lookup done                  egress,
                                                                                   tracker
E11    the link layer takes beat 1                                                 outside
=====  ==========================================================================  ============

The count is 11 cycles, one under the limit of 12. The grant is registered at
the partition boundary (E4) so that the long wire from the allocator in the
spine ends on a flop; we win that cycle back by letting the ``xbar_in``
register drive the transmit port directly.

Store writes land on odd edges for beat 0 and even edges for beat 1, and so do
reads, so the reader and the writer each use one bank a cycle. Beat ``b`` of
line ``L`` lies at address ``L`` in bank ``b xor k(L)``. When the writer takes
a new line in a cycle in which beat 0 of line ``M`` is read, it sets ``k(L) =
1 - k(M)``; otherwise ``k(L) = 0``. The descriptor SRAM is read on odd edges
(head refill) and written on even edges (the old tail's record), and the
tracker SRAM alike (read of a released waiter, write at admission).

Partition units
---------------

Ingress
~~~~~~~

The rx register takes every beat. A first beat is taken when ``rx_ready`` of
its class was high; the second beat follows in the next cycle. In cycle 1 the
header is sorted:

* a completion's destination comes from the host map;
* its pool is charged: a class takes one of its reserved lines while it holds
  fewer than its reservation, and a shared line otherwise (a bit in the
  descriptor remembers which, and the line returns to the same pool);
* the line is the lowest free line, found a slot ahead in a register;
* a request also takes a tracker entry, its class's reserved one first, and is
  compared with the tracker (below); unless it waits it is linked at E1.

``rx_ready[c]`` is a register loaded in phase 1 for the next phase 0. It counts
the flit taken in the current slot, so a pool or the tracker can't be
overdrawn. It is high only if a line of the class's pool is free, for requests
a tracker entry of its class is free, the port is enabled and not in BIST or
test mode, and the next slot does not link a released waiter.

Queues and descriptors
~~~~~~~~~~~~~~~~~~~~~~

There are 32 linked-list queues, one for each destination port and class.
Each queue keeps in flops its head line and the head's descriptor fields, its
tail line and the tail's fields, and a count of its lines. The descriptor SRAM
(``fakeram7_256x34``, one word a line) holds:

=======  =====  ==============================================================
Bits     Field  Meaning
=======  =====  ==============================================================
[7:0]    next   the next line in the queue
[8]      bank   ``k`` of this line
[9]      pool   1 if the line came from the shared pool
[29:10]  info   completions: host [29:26] and tag [25:10]; requests: tracker
                entry [15:10]
[33:30]  --     zero
=======  =====  ==============================================================

An enqueue writes the new line's fields into the tail flops (and the head
flops if the queue was empty). If the queue had a tail, that tail's fields,
now with ``next`` set, go to the SRAM on the next even edge. A dequeue moves
the head on: the new head's fields come from the SRAM (read on the odd edge
of the grant) or, when the new head is the tail, from the tail flops. An
enqueue and a dequeue of the same queue can meet in one cycle, and the flops
take both. Each queue reports a depth of 0, 1 or "2 or more" on
``alloc_depth``. Free lines are a 256-bit vector of flops; a line is freed when
beat 1 of it has been read.

Data store
~~~~~~~~~~

Two banks of four ``fakeram_256x64`` SRAMs, each bank 256 bits wide and 256
lines deep. Each SRAM sits behind the ``psb_sram_256x64`` wrapper.

Tracker
~~~~~~~

The tracker holds the requests that arrived at this port and have not been
completed: ``TRACKER_ENTRIES`` entries (48; the range 32 to 64 is allowed).
These fields are flops, because they are compared every cycle:

===========  =====  ==========================================================
Field        Bits   Meaning
===========  =====  ==========================================================
valid        1      the entry is in use
write        1      the request is an RWD
youngest     1      the youngest outstanding write of its host to its line
sent         1      the request has left the port
releasing    1      the completion has left, waiters are still being linked
host         4
tag          16
line         40     the line address
has_waiters  1      the list below is not empty
head, tail   6+6    the list of requests waiting on this write
next         6      the next request in the list this request waits in
waiting      1      the request waits in some list
nocpl        1      a REQ that gets no completion
===========  =====  ==========================================================

The tracker SRAM (``fakeram7_64x28``, one word an entry) holds what is needed
only to link a released waiter: destination (3), class (1), store line (8),
``k`` (1) and pool bit (1). It is written on the even edge after admission and
read on an odd edge for a release, so a request appended to a list in cycle
``t`` can be released from cycle ``t+2`` on.

*Admission.* A REQ or RWD from host ``h`` to address ``a`` is compared with
every entry that is valid, a write, youngest, of host ``h`` and address
``a``. At most one matches. If one matches, the request is appended to that
entry's waiter list and not linked. If the request is an RWD, it becomes the
youngest write and the matched entry stops being youngest. An entry that
completes in this cycle and has no waiters is left out of the compare (it is
being freed). An entry that completes with waiters stays in the compare in its
releasing state, and a matching request joins the end of its list, so it
leaves after the requests already held there.

*Completion lookup.* A completion in the ``xbar_in`` register is compared by
(host, tag) with every valid, sent entry that is not releasing (a releasing
entry has had its completion, and the host may already reuse the tag). A match
with no waiters frees the entry; a match with waiters puts it in the releasing
state. No match counts in UNMATCHED, and the completion is sent all the same.
The lookup is one cycle (tag compare, match select, list update). Lookups fall
in phase 0 and admissions in phase 1, so an entry freed by a lookup is already
out of the next compare.

*Release.* In phase 1 of each slot the release unit takes the lowest
releasing entry, pops the first request of its list, reads that request's
tracker SRAM word, and links the request in the next slot. That slot takes no
first beat (``rx_ready`` low), so the descriptor SRAM sees one write a slot.
The entry is freed in the cycle that its last waiter is popped, unless a
request is appended in the same cycle: the list then holds just the new
request and the entry stays. Each entry has its own list, so a burst of
completions that releases many waiters at once overflows nothing: they wait
in their lists.

*Dequeue.* When a request is granted, its host, tag and address are read from
its entry and sent with the flit, and ``sent`` is set. A REQ with ``nocpl``
frees its entry at that moment.

Credit pools
~~~~~~~~~~~~

Lines are given out per class from a reserved count and a shared pool, and
tracker entries per request class from a reserved count and a shared part
(TRACKER_ENTRIES minus both reservations). Reservations are counts, not
ranges of indices. Both are set over the ring and copied at enable. The
reserved part keeps completions flowing when requests fill the shared pool,
and keeps one stalled request class from taking every tracker entry. Each
flit returns its line and entry to the pool that it took them from, and
``rx_ready`` also requires a free line and entry in absolute terms, so a
change of configuration with lines still held can't overdraw the store.

Egress
~~~~~~

The grant register takes the allocator's grant (E4). The store read, the head
refill and the tracker read for the request header follow. The ``xbar_out``
register holds the outgoing beat. On the destination side, the ``xbar_in``
register drives the transmit port and feeds the completion lookup. Returned
credits pass through an input register to ``alloc_credit`` while
``tx_active`` is high. ``alloc_open`` and ``tx_active`` rise on the same edge;
the allocator registers ``alloc_open`` and ``alloc_credit`` alike, and a
credit takes one cycle more than the open to reach it, so the first credits
after an enable are never cleared. ``alloc_open`` falls at once on a disable
and ``tx_active`` 16 cycles later, after every granted flit has left.

Pass-through stage
~~~~~~~~~~~~~~~~~~

One stage of 257 flops without reset. The 256 data flops sit behind a clock
gate enabled by the incoming valid; the valid flop is not gated, so a gap in
the traffic shows as a gap at the output and no beat repeats.

Ring node and registers
~~~~~~~~~~~~~~~~~~~~~~~

A ring frame is 47 bits: valid, write, resp, error, port, addr and data. Each
node registers the frame on ``ring_clk``. A frame for another port, or any
response, passes through in one cycle. A request for this port is held while
the node performs the access, then leaves as a response (``resp`` = 1). Ring
registers are read and written at once. A core register is reached through a
four-phase handshake (req, ack) with two-flop synchronizers on each side; the
request fields are stable while req is high, and the read data while ack is
high. The ring side watches the core reset state through its own
synchronizer. It raises req only while it sees the core out of reset (it
fails the access at once otherwise), and it ends a waiting access with an
error when it sees the core go into reset, so an access never hangs. The
minimum core reset of 4 ``ring_clk`` cycles lets the ring side see every core
reset and lower req before the core leaves it, so the core never performs a
stale request after a reset.

The configuration registers live in the ring domain. The core copies them in
the cycle of the ENABLE write, while the ring node holds them stable (no
configuration write is accepted during an access), and applies the copy when
the port opens.

Memory BIST
~~~~~~~~~~~

One March C- controller runs all ten SRAMs of the port at once on ``clk``:
write 0 up; read 0 and write 1 up; read 1 and write 0 up; read 0 and write 1
down; read 1 and write 0 down; read 0. The 64x28 SRAM uses the low six
address bits and is skipped above them. A start is refused unless the port is
disabled, ``tx_active`` has fallen (so no granted flit is still arriving) and
no line is held, and while a test runs the port stays closed.

Top units
---------

Crossbar
~~~~~~~~

Each source's 320-bit bus is registered beside its partition (input stage),
runs along the spine, and is selected by an 8:1 multiplexer and registered
beside each destination (output stage). The select of each output stage is
the grant of that destination, one-hot and delayed to meet the flit; it is
all zero in a slot with no grant for that destination. The output stage's
valid is the selected source's valid ANDed with that delayed grant, so a
destination with no grant sends nothing even when a source's bus carries a
flit for another destination.

Egress allocator
~~~~~~~~~~~~~~~~

The allocator sits in the middle of the spine. It keeps a transmit credit
count (8 bits) for each destination and class, adds ``alloc_credit`` returns,
and clears the counts of a destination whose ``alloc_open`` is low. Once a
slot it matches sources to destinations: destination ``d`` may take source
``s`` in class ``c`` when ``s`` shows a depth for (``d``, ``c``), ``d`` has a
credit of ``c`` and is open. A queue granted in the previous slot needs a
depth of two, because the depth is one slot old when read. The match is one
round of request, grant and accept, computed in parallel within one cycle:
each destination grants one requesting source from its rotating pointer, each
source accepts one granting destination from its own rotating pointer, and a
class is picked in rotating order. Pointers move past the chosen one only on
an accepted grant. A grant debits the credit at once. One round is not always
a maximum matching, but with one source for each destination, as in the
sustained workload, every slot is granted.

Ring master
~~~~~~~~~~~

The ring master takes one access from ``ring_req``, sends it as a frame to
port 0, and waits for it to come back round the ring (0, 1, 2, 3, 7, 6, 5,
4). It then gives the response on ``ring_rsp``.

Resets and test
~~~~~~~~~~~~~~~

``rst_n`` and ``ring_rst_n`` are each synchronized by two flops with an
asynchronous reset, then sent to every partition and top unit through pipeline
flops of equal depth, so all units leave reset on the same edge. In
``test_mode`` the synchronizer is bypassed, so the tester drives the resets
directly. The top's ``mbist_start`` is synchronized and its rising edge sent to
every port as a one-cycle pulse; the edge detector resets to 1, so a level
held through a reset starts nothing.

Every flop outside the synchronizers is a scan flop. Chains are stitched by
location after the first placement, one clock domain each, at most about
1,000 flops. Each partition has seven chains on ``clk`` and one on
``ring_clk``; the top has seven more on ``clk`` and one on ``ring_clk``, 72 in
all. Chains may invert, because ASAP7's scan flops have only QN.

Clock gates use the ASAP7 integrated clock gate (``ICGx*``) behind the
``psb_clock_gate`` wrapper, with ``scan_en`` on the test enable.
