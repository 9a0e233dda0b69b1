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
E5     store reads beat 0 at the head line of the granted queue; head refilled     store,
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
  fewer reserved lines than its reservation, and a shared line otherwise (a bit in the
  descriptor remembers which, and the line returns to the same pool);
* the line is the lowest free line, found a slot ahead in a register;
* a request also takes a tracker entry, a reserved one of its class while it
  holds fewer reserved entries than its reservation, and is compared with the tracker (below); unless it waits it is linked at E1.

``rx_ready[c]`` is a register loaded in phase 1 for the next phase 0. It counts
the flit taken in the current slot, so a pool or the tracker can't be
overdrawn. It is high only if a line of the class's pool is free, for requests
a tracker entry of its class is free, the port is enabled and not in BIST or
test mode, and the next slot does not link a released waiter.

The rx payload register loads on every valid beat and the header register
only on a taken first beat. A completion's destination is looked up in the
host map as the header is captured (E0). The second beat is written in the
next cycle without looking at ``rx_valid``; an assertion checks that it is
there. ``rx_ready`` also needs a free line in absolute terms (below 256 held
after this slot's take), so a configuration copied while lines are still held
can never overdraw the store.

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

Each queue keeps a depth that saturates at two, not a full count: it drops
from two to one when the head's next line is the tail. On a refill from the
descriptor SRAM the new head record is loaded at E6; on a tail bypass at E5.
The old tail's descriptor is written only when the tail is not also the head,
because a head's word is never read. The free-line search runs every cycle in
two stages, the lowest free line in each group of 32 and then the lowest
group, so a line freed when its beat 1 is read (E6) is written again no earlier
than cycle 9.

Data store
~~~~~~~~~~

Two banks of four ``fakeram_256x64`` SRAMs, each bank 256 bits wide and 256
lines deep. Each SRAM sits behind the ``psb_sram_256x64`` wrapper. SRAM
``4b+s`` holds bits ``[64s+63:64s]`` of bank ``b`` and reports on
``bist_error[4b+s]``; the descriptor SRAM is 8 and the tracker SRAM 9.

Tracker
~~~~~~~

The tracker holds the requests that arrived at this port and have not been
completed: ``TRACKER_ENTRIES`` entries. The range 32 to 64 is allowed, and the
entry count moves the partition's size most. The first synthesis gave 29,267
cells at 48 entries and 24,584 at 32, so we use 32, nearest the planned 25,000
cells. A request holds its entry from its take until its completion leaves,
and the entry is given out again a slot or two later, so the 32 entries keep
full rate for a round trip a little under 64 cycles; with the reset
reservations one class alone holds at most 24.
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

*Details.* An admission takes the lowest free entry, from a register loaded
on every even edge, so an entry freed by a lookup in phase 0 can be taken from
the next slot on. The availability outputs count this cycle's admission but no
free of the same slot, and need a free entry in absolute terms too, so the
tracker is never overdrawn and may be one slot late. The release is picked in
phase 0 from the entries already releasing: a completion looked up in phase 0
of slot ``s`` pops its first waiter in phase 1 of slot ``s+1``, and the waiter
is linked in slot ``s+2``. The tracker SRAM word is destination [2:0], write
[3], line [11:4], bank [12] and pool [13]; the other bits are written as zero.
A completion that finds only a releasing entry counts as unmatched. The match
fields of each entry sit behind their own clock gate, which opens only at
admission. The dequeue header is selected in the cycle after the grant's
dequeue, from a registered copy of the entry number; the fields can't change
then, because a freed entry is handed out only after the next even edge.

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

Grants are sampled only in phase 0, and an assertion checks that none comes
in phase 1. ``xbar_out`` carries the header on both beats, with ``first`` high
only on beat 0. The ``xbar_in`` header loads on first beats and the payload on
every valid beat. The completion lookup has its own copy of host and tag, so
the transmit flops drive only their ports. The credit input register loads
``link_tx_credit`` gated by ``alloc_open``, which rises with ``tx_active`` and
falls 16 cycles before it, so a credit counts only while the port is open.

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
high and through a core reset, since the core loads it only with ack and never
while it is in reset. The ring side watches the core reset state through its own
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

*Details.* A ring-domain register access answers on the next ``ring_clk``
edge; during a core access the node sends no frame. A response carries data 0
for a write or an error. Unknown addresses fail at the node. CORE_RESET_SEEN
is set while the synchronized core reset is 1, and a set wins over a clear in
the same cycle; when both resets are released together it reads 0, because
the ring side leaves its reset after it has stopped seeing the core's. The
core's configuration copy is reset to the interface's reset values by
``rst_n`` and loaded only on the write that sets ENABLE from 0 to 1, even while
BIST runs. ``rx_open`` falls in the cycle that ENABLE falls and
``alloc_open`` one cycle later; ``test_mode`` holds ``tx_active`` low at once
and ``alloc_open`` from the next ``clk`` edge. An enable written during the 16-cycle drain waits until
``tx_active`` has fallen, so every reopen is a rising edge of ``tx_active``. A
write to UNMATCHED clears it, and a completion counted in the same cycle still
counts (the counter then reads 1).

*Configuration check.* The core checks the configuration in the
cycle of the write that would set ENABLE from 0 to 1, on the same
ring-domain registers that the copy takes, so it falls under the
configuration's existing crossing entry and maximum delay. The pool sum
(four 8-bit fields and the 9-bit shared count, 11 bits wide) is compared with
256, the tracker sum (two 6-bit fields) with ``TRACKER_ENTRIES``, and the NDR
reservation with 0. A refusal
gates both the ENABLE load and the copy's load, and sets the CONFIG_REFUSED
flop in the core registers, which reads as CTRL bit 2. The change adds one
flop, the adders and comparators, and the CTRL read bit.

*Revision.* Each of the eight REVISION bits of ID comes from its
own wrapper, ``psb_revision_bit``, which holds a tie-high and a tie-low cell
of the kit and a two-input AND gate. The gate's first input is wired to the
tie cell of the bit's value, its second input to the ID address decode, and
its output joins the ring read data. Synthesis keeps the wrapper's cells as
it keeps the clock gates, so every bit, 0 or 1, has its own gate and its own
pair of tie nets in the layout. A change of REVISION in metal moves the gate's
first input from one tie cell of the pair to the other, a change of two short
wires with no cell added.

Memory BIST
~~~~~~~~~~~

One March C- controller runs all ten SRAMs of the port at once on ``clk``:
write 0 up; read 0 and write 1 up; read 1 and write 0 up; read 0 and write 1
down; read 1 and write 0 down; read 0. The 64x28 SRAM uses the low six
address bits and is skipped above them. A start is refused unless the port is
disabled, ``tx_active`` has fallen (so no granted flit is still arriving) and
no line is held, and while a test runs the port stays closed.

*Details.* A start during a run is ignored. The last element (read 0) runs
upward. DONE comes two cycles after the last read, and FAIL gathers errors
over the whole run. The start is also refused in the cycle after a first beat
is taken, because that flit's line is charged only at the end of that cycle.

Protocol models
---------------

The ordering and credit rules were model-checked in Murphi before the RTL was
written (``make model``; ``model/README.rst`` says what each model holds and
leaves out). The tracker model (2 hosts, 2 lines, 3 entries) reached 2.0
million states and the message model (2 ports, 3 lines each, one or two
credits a class) 3.9 million, in under five minutes together. Both pass with
the rules on this page. Their counterexamples against earlier wording of the
rules decided three points:

* The release unit can take a write's last waiter in the cycle that a new
  request matches that write. Freeing the write then strands the new request,
  and leaving it out of the compare lets the new request overtake the waiter.
  The rule is therefore that the request joins the list and the write stays
  releasing (``test=hazard``, tracker unit bench).
* An enable written during the 16-cycle drain must wait until ``tx_active``
  has fallen, or the link layer never re-advertises and the credits that it
  returned during the drain are lost.
* A BIST start during the drain must wait for ``tx_active`` to fall too, or a
  flit already granted to the port reaches it while it is closed.

The models leave out the store and pools (tracker model), the tracker itself,
more than one source per destination and the real crossbar latency (message
model), and a ring reset on its own.

Verification
------------

The top-level testbench checks every port against the reference model, and
sign-off grades it with mutants at both levels. Most runs use the stated
clocks. The ring reset run also places a ring reset in each ring cycle of an
ENABLE write to an enabled port with ``ring_clk`` at twice the ``clk`` period,
and checks that the port stays enabled. At 8 to 1 the core takes a request
within three ``clk`` edges, before the next ring edge, so no ring reset can
fall between req rising and the core acting on it. At 2 to 1 it can, and the
access must then take effect as sent or not at all.

The RTL's assertions arm after a reset held over four ``clk`` edges with
``test_mode`` low, and ``test_mode`` disarms them until the next such reset,
because a scan shift leaves every register arbitrary.

The mutants below survive and stay listed as weaknesses of the bench, because
no test at the ports can tell them from the design.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Why no port shows it
   * - SRAM write enable held on during a read (store or tracker SRAM)
     - The extra write lands at the read address after the read has taken the
       old word, and that word is never read again before it is rewritten. A
       line's two beats are written before the line can be granted, and the
       line is freed when beat 1 is read. A tracker word is written after each
       admission and read only once, when its request leaves a waiter list.
       In BIST the data line carries the value of the element's write step
       during its read step (or the value that the cell holds, in the last
       read 0 element), so the extra write stores what the next write stores
       anyway.
   * - ``alloc_open`` without its reset
     - It differs only in the first cycle of a core reset, when it keeps the
       open state for one more edge. Its two readers, the credit return
       register and the allocator's open flop, enter reset on the same edge,
       and the reset lasts at least 16 cycles, so they see it low for at
       least 15 cycles before they leave reset.
   * - ``ring_out_resp`` cleared instead of held between frames
     - Every reader of a ring frame, the next node and the ring master,
       qualifies ``resp`` with ``valid``, and ``ring_rsp`` carries no ``resp``.
       The interface gives no value for the frame fields while
       ``ring_out_valid`` is low, so a check at the partition's own port would
       test the RTL rather than the interface.
   * - UNMATCHED saturating at 0xFFF7 instead of 0xFFFF
     - It takes 65,528 unmatched completions at one port. A port receives at
       most one flit a slot, so the test needs 131,056 ``clk`` cycles
       (164 us). The bench simulates about 4 to 5 us a second, so this test
       alone would take 33 to 41 s, against 40 s for all runs together.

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
source accepts one granting destination from its own rotating pointer, and the
class comes from a rotating pointer of each (destination, source) pair. Pointers move past the chosen one only on
an accepted grant, in the phase 0 after the match, so they stay off the match
path; the credit is debited then too. Each destination's crossbar select is
its one-hot match delayed by two slots. ``alloc_grant_valid`` is a one-cycle
pulse from E3 to E4, and dest and class are held for the slot. A grant debits the credit at once. One round is not always
a maximum matching, but with one source for each destination, as in the
sustained workload, every slot is granted.

A (source, class) pair that stays eligible is granted within 32 grants of its
destination. Each grant of the destination goes to the first requesting
source at or after its pointer and moves the pointer past that source, so the
pair's source is granted within eight grants of the destination; each grant
to that source moves the pair's class pointer past the class granted, so the
class comes within four of them. A single class pointer for each destination
would lock to the source rotation whenever both have the same period, and a
pair could then wait for ever.

Ring master
~~~~~~~~~~~

The ring master takes one access from ``ring_req``, sends it as a frame to
port 0, and waits for it to come back round the ring (0, 1, 2, 3, 7, 6, 5,
4). It then gives the response on ``ring_rsp``.

Resets and test
~~~~~~~~~~~~~~~

``rst_n`` and ``ring_rst_n`` are each synchronized by two flops with an
asynchronous reset, then sent to every partition and top unit through two
pipeline flops, a separate pipeline for each partition and for the top in each
domain, so all units leave reset on the fourth edge after release. The phase
flops reset to 0 and toggle every cycle. The data synchronizers (``psb_sync``)
have no reset: each one's input comes from a flop reset in its own domain, and
the minimum reset lengths flush them. In
``test_mode`` the synchronizer is bypassed, so the tester drives the resets
directly. The top's ``mbist_start`` is synchronized and its rising edge sent to
every port as a one-cycle pulse; the edge detector resets to 1, so a level
held through a reset starts nothing.

Every flop outside the synchronizers is a scan flop. Chains are stitched by
location after the first placement, one clock domain each, at most about
1,000 flops. Each partition has seven chains on ``clk`` and one on
``ring_clk``; the top has seven more on ``clk`` and one on ``ring_clk``, 72 in
all. Both levels' chains are stitched again by leaf once the clock tree
stands, so that a shift path joins two leaves only where a chain steps from
one leaf's flops to the next (see "Top clock" and "Hold repair"); the top's
south-half chains hold about 1,050 flops each. Chains may invert, because
ASAP7's scan flops have only QN.

Clock gates use the ASAP7 integrated clock gate (``ICGx*``) behind the
``psb_clock_gate`` wrapper, with ``scan_en`` on the test enable.

Partition budgets
-----------------

The specification gives port budgets only at the top level (450 ps for the
link layer, 600 ps for the pass-through bus, 5 ns for the ring). Inside the
top, every path across a partition boundary is a register, a buffer and a
short wire on one side, so we split the 1250 ps period at each partition port
as below. A budget is the delay outside the partition, counted from the mean
clock arrival at the partition's registers; the rest of the period belongs to
the partition.

==========================================  =====  ========  =====================================================
Ports                                        Dir    Budget    Reason
==========================================  =====  ========  =====================================================
``link_*``                                   in,    500 ps    the top's 450 ps at the die edge, plus 50 ps for the
                                             out              buffer and the wire across the outer channel
``xbar_in_*``                                in     350 ps    the crossbar output stage beside the destination
                                                              drives a short wire into the ``xbar_in`` register
``xbar_out_*``                               out    400 ps    the crossbar input stage sits beside the source
``alloc_grant_*``                            in     700 ps    a wire of up to about 300 um from the allocator in
                                                              the middle of the spine; it ends on the grant
                                                              register at the partition edge (E4)
``alloc_depth``, ``alloc_credit``,           out    700 ps    registered in the partition and carried to the
``alloc_open``                                                allocator over the same distance
``iopass_in_*``, ``iopass_out_*``            in,    550 ps    partition to partition through an 8 um channel;
                                             out              550 ps each way leaves the channel and skew 150 ps
``rst_n``, ``mbist_start``                   in     500 ps    from the top's reset pipeline and BIST pulse, spread
                                                              over the die
``mbist_done``, ``mbist_fail``               out    500 ps    gathered in the top from all eight ports
``test_mode``, ``scan_en``                   in     500 ps    held by case analysis in sign-off, timed in layout
``scan_in``, ``scan_out`` 0 to 6             in,    500 ps    on ``clk``
                                             out
``ring_*``, ``ring_rst_n``,                  in,    3000 ps   on ``ring_clk`` (10 ns); ring frames are registered
``scan_in[7]``, ``scan_out[7]``              out              in every node, so each hop is one short wire
``port_id``                                  in     3000 ps   a strap tied at the top that never toggles; only the
                                                              ring node reads it, so it is timed on ``ring_clk``
==========================================  =====  ========  =====================================================

The crossings between ``clk`` and ``ring_clk`` inside the partition are
bounded to one core period (1250 ps, clock latency left out) and have no hold
check. Each is safe for its own reason: req, ack, the core reset state and the
enable pass two-flop ``psb_sync`` synchronizers; the request fields are held
from before req rises until ack has fallen, and the read data while ack is
high; the configuration can be written only while the port is disabled and is
copied by the core only at the enable.

Partition power grid
--------------------

The partition's grid has M1 and M2 rails along the rows, M5 straps 0.12 um wide
every 2.7 um, and M6 straps 0.288 um wide every 5.4 um, whose shapes are the
partition's supply pins for the top's M7 straps. The M5 straps cross the
SRAMs and take vias down to their M4 supply stripes. The tracker SRAM, which
is only 6 um tall, has a denser grid of its own (M5 straps 0.12 um wide every
0.9 um) because its current otherwise crowds into the two straps that cross
it. The plan kept a corridor free of M5 straps for the pass-through bus; the
first sign-off run showed that it left the rows under it fed only from the
core's edge (5.7% drop), and the bus routes straight down on the tracks
between straps anyway, so there is no corridor. The partition's share of the
static drop is 0.5% at the workload's power; it measures 0.26% on VDD and
0.20% on VSS (``runs/psb_port_ir_drop.rst``).

Top floorplan
-------------

The top is sized from the partition outline, which the partition's own flow
sets from its synthesis (126 x 178 um in the plan, 124.4 x 179.0 um as
built). The floorplan script reads the size from the partition abstract, so
the figures below follow it. The built figures are those of the signed-off
layout (``runs/dolphin_psb_clock_tree.rst``).

===========  ==============  ==============  ======================================
Item         Plan (um)       Built (um)      Derivation
===========  ==============  ==============  ======================================
Channel      8               8.0 to 8.2      the specification allows 10
Spine        90              90.0            2,560 crossbar wires across its middle
Die width    358             354.7           2 x 8 + 2 x partition width + 90
Die height   752             756.3           5 x 8 + 4 x partition height
===========  ==============  ==============  ======================================

The die is 268,269 um2, under the outline goal of 271,000 um2.

The channels hold the port buffers and the ring and pass-through hops from
partition to partition. The die is rounded up to whole sites (0.054 um) and
rows (0.27 um). The spine takes the rounding in x, and the north and south
channels take it in y. Placing a partition puts its pins on the top's tracks,
which moves it by up to 0.16 um, so a channel can come out at 7.99 um.

The spine is sized by its vertical wires. Every source's 320-bit bus runs the
length of the spine to the output stages beside all eight destinations, so
8 x 320 = 2,560 wires cross its middle. The vertical layers M3, M5 and M7 give
1/0.036 + 1/0.048 + 1/0.064 = 64 tracks a micron. The M5 and M7 supply straps
take 4% and 10% of their layers, which leaves about 62, and at half use that is
31 wires a micron, or 83 um for the crossbar. We start at 90 um. The first
placement routes globally without overflow when the router may use three
quarters of the tracks, and overflows in the spine at half use, because the
allocator's inputs, the grants and the stage logic add to the crossbar. So
the spine has little margin left, and a wider bus needs a wider spine.

P0 to P3 run north to south on the left and P4 to P7 on the right, mirrored
about the y axis, so that every partition's crossbar and allocator pins face
the spine. The top's own logic stays in the spine. For global placement, each
partition's crossbar input and output stages and its core reset pipeline are
held to a band a quarter of the spine wide (22.5 um) along its spine edge, over
its height and half of each channel next to it. This keeps each output stage's
register next to its partition's pins and leaves the middle half of the spine
to the crossbar wires and their repeaters. Without it, the output stages'
multiplexers pile up where the bands of two rows meet, and every bus of the
spine meets there too. The allocator gets a band across the middle of the
spine, sized for its cells at a third of the area (25 um). Synthesis names
only the registers after their module, so each group also takes the logic in
the fan-in of its registers. The groups guide global placement only, and
repair and legalization are free afterwards.

Each link port sits on the die edge level with its partition's link pin and on
the same layer, so it crosses the edge channel straight. The pass-through bus
enters each column at the north edge above its first partition's input pins
and leaves at the south edge below its last partition's output pins. The
clocks, resets, ring, memory BIST and test ports sit on the south edge of the
spine.

Scan ports go where their chains are. A partition's seven ``clk`` chains have
their pins on its spine edge, and M7, the only free layer above a partition,
runs north and south, so no wire can cross a partition to the outer die edge
straight. Each port therefore goes to whichever is nearer along the wires: the
end of the spine (north or south), or the mouth of the channel between two
partitions on the outer die edge, reached along that channel. A pin near the
middle of a partition's height is 140 to 220 um from a channel mouth and 200 to
370 um from an end of the spine, so the middle rows' ports sit at the mouths.
The ``ring_clk`` chain's pins face the outer edge, and its ports sit level
with them. The top's own ``clk`` chains 64 to 67 serve the north half of the
spine and 68 to 70 the south half, each with both ends at its end of the
spine; chain 71 on ``ring_clk`` sits in the middle of the spine, and its ports
at the west mouth of the middle channel. On the built die this puts 32 scan
ports at the north end of the spine, 30 at the south end, and 9 to 16 at each
of the six channel mouths.

Top clock
~~~~~~~~~

The partitions' own tree clocks their registers 308 to 333 ps (SS) after
their ``clk`` pins, so the top's own registers must be clocked that much after
the partitions' pins. The stock tree builder did this with 23 levels of one
tree and drifted apart on the real routes (67 ps of register skew routed,
171.9 ps flat through the partitions, 31,700 hold buffers). The top's tree is
now built from the floorplan by ``flow/dolphin_psb/cts.tcl``, which finds its
sinks by query:

- The ``clk`` port on the south edge feeds a root in the middle of the spine
  through BUFx16f at most 80 um apart. From the root a trunk runs north and south to a
  branch point between two rows of partitions, and on to a tap level with each
  row, with the same wire length and number of buffers to every tap. The trunk
  nets are routed on M6 and M7 under a rule of twice the width and spacing.
- Each tap drives one buffer for each of its two partitions' ``clk`` pins,
  halfway to the pin, and that buffer drives a second one in the spine
  beside the pin. The partition's own wire from its pin to its root buffer
  adds to the wire of the last top buffer, so that wire is kept short.
- Each tap also drives a delay chain to the middle of its row's own
  registers. There one buffer
  feeds the row's four crossbar clock gates and one the free registers (the
  allocator in the two middle rows). The tree builder grows a leaf tree under
  each of these and under a BUFx12 beside each clock gate (the gates are
  ICGx1, too weak to drive a wire to the middle of their registers).
- The branches are balanced after the tree and again on the global routes.
  Each clock gate's branch and the free branch get BUFx12 stages in front
  until they meet the latest branch of the row; then each row's delay chain
  is lengthened, or given back stages, until its registers meet the
  partitions' registers (pin arrival plus the partition's own latency), and
  where a row's registers come later the partition pins' buffers wait for
  them. The mean of SS and FF sets the number of stages.
- ``ring_clk`` has the same trunk, with less care and a buffer every 47 um.
  Each row's tap stands in the middle of its sinks, both partitions'
  ``ring_clk`` pins and the row's ring registers, and the tree builder grows
  and balances the tree below it with the partitions' latency from their
  views.
- The leaf trees are BUFx12 at most 50 um apart, with a slew aim of 40 ps at
  the registers.

The top's scan chains split at the root (north and south halves) and are
stitched again once the tree stands, leaf by leaf, so that a shift path joins
two leaves only where a chain steps from one leaf's flops to the next. Most of
the top's hold buffers sit on the ports into the partitions: their input
delay is counted from a top register's clock, and the derates act on the
whole of both clock paths (about 880 and 500 ps at SS), which asks for about
25 ps of delay on every such port at FF. Hold repair gave some link inputs
more than that, which setup could not spare. After routing, an ECO stage
(``flow/dolphin_psb/eco.tcl``) removes or downsizes hold cells on every path
under +95 ps at SS while its hold at FF stays above the repair's margin, and
then takes out the hold cells left behind the port buffers that it resized
(``runs/dolphin_psb_setup_eco.rst``, ``runs/hold_recovery.rst``).

Hold repair
~~~~~~~~~~~

Both levels repair hold at FF after the tree, on the global routes and on the
extracted wires, with the kit's delay cells (HB1xp67 to HB4xp67; one HB1 gives
about 14 ps at FF, a BUFx2 11 ps) and with ``scan_en`` free, so that the shift
paths are repaired with the functional ones. The margins come from a
comparison of every hold endpoint in the flow's timing with sign-off's on the
same layout (``runs/hold_margin.rst``):

- The top repairs with 3 ps, the worst amount by which the flow read above
  sign-off among the endpoints that the repair leaves near its margin, away
  from the partitions' pins. At those pins sign-off reads up to 10.3 ps below
  the flow, so the top adds the rest of 11 ps there, and 5 ps on every path
  that ends at or leaves a partition pin for what flat timing loses inside the
  partitions, as hold uncertainty at the capture clock pins.
- The partition repairs with 9 ps. Its own figure would allow 3 ps, but its
  views carry the hold that its boundary paths lack into the top, whose repair
  then pads every copy's pin: with 3 ps the top spent over 3,000 more hold
  buffers than the eight partitions saved.

The flow's extraction sets the cut resistances that sign-off sets
(``flow/cuts.tcl``), since the technology LEF gives the cuts none.

Every pin of both levels' trees, registers' clock pins included, is held to a
clock transition of 60 ps at every corner (``set_max_transition -clock_path``
in both modes). Sign-off judges 60 ps at the register clock pins at TT; the
constraints apply the same figure to the buffers, gates and partition pins of
the trees and to SS, where the trees are slowest (partition 52.2 ps, top
51.3 ps in the flow's own timer, ``runs/dolphin_psb_clock_tree.rst``), and
``scripts/targets.tcl`` fails ``make signoff`` on any pin over it at any
corner and mode.

Placed cells
~~~~~~~~~~~~

The specification's figure of about 218,000 placed cells is eight partitions
of about 25,000 and a top of about 18,000, estimated before layout, so it
counts what synthesis makes: logic, flops and clock gates. The layout adds the
clock trees, repeaters, port and hold buffers, taps and endcaps, and fill. The
table is ``make cells`` on the signed-off layouts (``runs/release_1_3.rst``).

==================  ==============  ===========  ===========
Kind                psb_port, each  dolphin_psb  whole block
==================  ==============  ===========  ===========
logic               17,361          17,504       156,392
flops               7,196           6,536        64,104
spare cells         494             1,001        4,953
clock gates         137             16           1,112
clock-tree buffers  835             788          7,468
repeaters           1,840           37,045       51,765
port buffers        1,991           6,410        22,338
hold buffers        3,451           11,673       39,281
taps and endcaps    3,919           21,207       52,559
decaps and fillers  57,762          303,840      765,936
==================  ==============  ===========  ===========

Logic, flops and clock gates come to 221,608, the figure that the
specification's 218,000 estimates. With the trees, repeaters, buffers and
spares there are 347,413 placed cells, and taps, endcaps and fill come on top.

Top power grid
~~~~~~~~~~~~~~

Supply enters from bumps that alternate VDD and VSS on a 50 um grid centred on
the die (7 x 15, 53 VDD and 52 VSS on the built die of 354.7 x 756.3 um,
``flow/dolphin_psb/bumps.toml``), so bumps of one net are
71 um apart on the diagonal and 100 um along a row.

=====  ==========  ==========  ==========  ========================================
Layer  Direction   Width (um)  Pitch (um)  Use
=====  ==========  ==========  ==========  ========================================
M9     vertical    1.5         5.0         mesh under the bumps, 30% of the layer a
                                           net
M8     horizontal  1.5         5.0         mesh, 30% of the layer a net
M7     vertical    0.544       10.8        whole die, down to the partitions' M6
                                           supply pins and to the spine's M6
M6     horizontal  0.288       5.4         spine and channels, as in the partition
M5     vertical    0.12        5.4         spine and channels
M1/M2  rails       0.018       0.54        rows of the spine and channels
=====  ==========  ==========  ==========  ========================================

The M8 and M9 mesh is set off so that every bump centre falls midway between a
VDD and a VSS strap, and each 16 um pad covers three straps of its own net. A
partition has 33 M6 supply pins of each net, and 12 M7 straps of each net cross
it, so it is fed through about 400 via arrays a net. Above M6 the vias are cut
at a pitch of 0.078 um (V6, V7) and 0.114 um (V8), which the rule deck needs
for its cut spacing.

The top's share of the static drop is 1.9% at the workload's power, from the
bumps to the partitions' pins and the top's own cells. M8 and M9 are thin
(about 0.36 ohm a square), so the mesh gives each net 30% of both layers, and
sign-off feeds each bump at three points on each of the straps under its pad.
``flow/dolphin_psb/bumps.tcl`` lists these points from the built grid as the
power sources of the top's sign-off configuration (``make bumps-dolphin_psb``
writes ``flow/dolphin_psb/bumps.toml``).

Spare cells
-----------

A spare group holds what a small change needs: two NAND2, two NOR2, two
inverters, an AOI21, an OAI21, an XOR2, an AO22, a BUFx4 and a DFFHQNx1, with
a tie-low cell that holds every input of the group low, the flop's clock too.
The outputs are open, so a spare is put to use by cutting and adding wires
from M1 up. The cells are RVT, which leaks about a tenth of LVT at TT, and
their names begin with ``spare_``. Groups are placed from the floorplan by
``flow/psb_port/spares.tcl`` and ``flow/dolphin_psb/spares.tcl``: in the
partition on the widest grid that fits 1.5% of its placed cells into the
rows on both sides of the SRAM column, and at the top along the spine and at
both ends of every channel. Each level's routing stage places them after the
clock tree and its hold repair, so the share counts those cells, and
legalizes them with every other cell locked. No group sits on an SRAM, its
halo or a channel. They are kept from every repair (dont_touch), and they are
the one exception to full scan: the scan and floorplan checks list spare flops apart and fail on
any other flop outside the chains.

REVISION can be stepped in metal alone: each bit's gate moves its first input
to the other tie cell of its pair.
