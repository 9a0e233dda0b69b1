Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and were given only the requirements and the plan. They worked concrete cases
through it and reported faults that they could show. A second reading of the
plan added five cases (R2-1 to R2-5), and the specification as written was
reviewed the same way (S-n rows). Each row gives the failing case, its
severity, the fix that the specification now carries, and the bench run,
assertion or flow run that covers it. Bench runs are named by their plusargs
(``test=hazard``).

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - An RWD from P0 to P4 reaches the device with no line address, because
       neither the descriptor nor the crossbar bus carried it.
     - serious
     - The descriptor holds the tracker entry; host, tag and address are read
       from it at dequeue; the crossbar bus is 320 bits and carries the address.
     - every bench run (scoreboard compares the tx address with the rx address)
   * - DR-2
     - The allocator grants a queue again from a one-slot-old empty flag, debits
       a tx credit and finds no line; the credit never returns.
     - serious
     - Depth saturating at two; a queue granted in the previous slot is granted
       again only on a depth of two.
     - ``test=exhaust``; allocator and queue assertions; message model
   * - DR-3
     - A first beat taken in the slot's second cycle, or a gap between the
       beats, breaks the bank schedule or returns stale data.
     - serious
     - ``rx_ready`` only in the slot's first cycle; the second beat follows in
       the next cycle; ``rx_first`` marks first beats.
     - ``test=latency``; bank assertion
   * - DR-4
     - A dequeue needs the head's descriptor before the store read, so a line
       takes 13 or 14 cycles.
     - serious
     - Head fields in flops, refilled by the dequeue's read; the store read
       needs no descriptor access.
     - ``test=latency`` (``FIGURE latency_cycles``)
   * - DR-5
     - A released waiter and a new arrival both need the descriptor SRAM's one
       write in a slot.
     - serious
     - A slot that links a released waiter takes no first beat.
     - ``test=hazard`` (alternating W and R of one line); descriptor
       assertion
   * - DR-6
     - A completion frees an entry in the cycle that a request matches it, and
       the request waits forever.
     - serious
     - Completion lookups are in phase 0 and admissions in phase 1; an entry
       freed is out of the next compare, and an entry with waiters stays in it.
     - ``test=hazard``; tracker model
   * - DR-7
     - A read behind two writes to one line matches the older write and reads
       before the second write.
     - serious
     - Only the youngest write of a host to a line matches.
     - ``test=hazard``; tracker model
   * - DR-8
     - The pass-through stage repeats its last beat when valid falls, and drops
       beats in a core reset.
     - serious
     - Only the data is clock gated; valid is a plain flop; the stage has no
       reset.
     - ``test=reset_core`` and every run (pass-through checker)
   * - DR-9
     - A core reset alone loses the link layer's credits and leaves a second
       beat parsed as a header.
     - serious
     - ``tx_active`` low in reset and until enabled; credits restart at its
       rising edge; ``rx_first`` marks first beats.
     - ``test=reset_core``
   * - DR-10
     - A core reset wipes the configuration and the ports reopen with the
       reset host map.
     - serious
     - Configuration lives in the ring domain; the enable is cleared by the
       core reset; a sticky status bit shows the reset.
     - ``test=reset_core``, ``test=ring``
   * - DR-11
     - One stalled request class takes every tracker entry.
     - moderate
     - Entries reserved per request class plus a shared part.
     - ``test=exhaust``
   * - DR-12
     - The partition outline can't hold the SRAM column and the layout growth.
     - serious
     - Outline sized from the first synthesis at 52% utilization.
     - partition floorplan run, ``scripts/check_floorplan.tcl``
   * - DR-13
     - A BIST start overwrites a live store.
     - moderate
     - A start is refused unless the port is disabled and holds no line.
     - ``test=mbist``

Second reading of the plan
--------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Disabling and re-enabling a port without a reset doubles its transmit
       credits in the allocator, and flits are lost.
     - serious
     - ``alloc_open`` per port; the allocator grants nothing to a closed port
       and holds its counts at zero; ``tx_active`` falls after a 16-cycle
       drain and credits count from zero when it rises.
     - ``test=ring``; message model
   * - R2-2
     - A burst of completions releases more waiters than a small release queue
       holds, and the dropped requests never leave.
     - serious
     - Each tracker entry keeps its own waiter list; nothing is queued
       elsewhere.
     - ``test=hazard`` (12 writes, three reads each)
   * - R2-3
     - A request that gets no completion (MemSpecRd) holds its tracker entry
       forever.
     - serious
     - ``rx_nocpl`` header bit; such a request frees its entry when it leaves.
     - ``test=hazard``
   * - R2-4
     - A port is enabled while memory BIST overwrites its SRAMs.
     - serious
     - BIST holds ``rx_ready`` and ``tx_active`` low; an enable takes effect
       when the test ends.
     - ``test=mbist``
   * - R2-5
     - A read that arrives as a write completes overtakes an older read that
       waits on that write.
     - serious
     - An entry that completes with waiters stays in the admission compare in a
       releasing state; a matching request joins the end of its list.
     - ``test=hazard``; tracker model

Review of the specification
---------------------------

The specification changed the plan in places (grant registered at the
partition, ``xbar_in`` driving the transmit port, waiter lists per entry,
configuration in the ring domain), so it was reviewed again in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S-1
     - Source 0 goes to port 2 in one slot and to port 5 in the next; output
       stage 2 keeps its select and sends a copy of the flit for port 5.
     - serious
     - Output valid is the selected valid ANDed with the delayed grant; the
       select is all zero without a grant.
     - every bench run (no duplicate); ``test=random``
   * - S-2
     - The release unit pops the last waiter of W while a new request joins W's
       list in the same cycle; the list looks empty, W is freed, and the new
       request waits forever.
     - serious
     - The merge is stated: the list then holds the new request and W stays.
     - ``test=hazard``; tracker unit bench; tracker model
   * - S-3
     - A port re-enabled with 208 lines held under a new, larger reservation
       sees 240 free lines against 48 and overwrites a line.
     - serious
     - ``rx_ready`` also needs a free line and entry in absolute terms;
       reservations hold for what is taken after the enable.
     - ``test=ring``
   * - S-4
     - A releasing entry still answers lookups, so a reused tag matches twice
       and an entry leaks.
     - serious
     - Releasing entries are out of the lookup; an entry is freed when its last
       waiter is popped.
     - ``test=hazard``
   * - S-5
     - A nocpl dequeue and a release both need the tracker SRAM on one edge.
     - moderate
     - nocpl is a tracker flop.
     - ``test=hazard``
   * - S-6
     - BIST starts inside the 16-cycle drain and a granted flit arrives during
       the test.
     - moderate
     - A start also needs ``tx_active`` low; CTRL with both bits is judged on
       the state before the write.
     - ``test=mbist``
   * - S-7
     - Link outputs held low in test mode can't come straight from a scan flop.
     - moderate
     - An AND gate after the register, stated in the interface.
     - scan shift simulation
   * - S-8
     - A configuration copy taken when BIST ends is an unsynchronized
       multi-bit crossing.
     - moderate
     - The copy is taken at the ENABLE write, inside the ring handshake, and
       applied when the port opens.
     - ``test=mbist``; crossings check
   * - S-9
     - An access started as a core reset ends can report an error after the
       write took effect.
     - moderate
     - The ring side raises req only while it sees the core out of reset;
       a reset during an access clears what it wrote.
     - ``test=reset_core``, ``test=reset_ring``
   * - S-10
     - The allocator clears a destination's count after its first returned
       credit, and a class with one buffer never moves.
     - moderate
     - ``alloc_open`` and ``tx_active`` rise together and the credit path is
       one cycle longer than the open path.
     - ``test=ring``, ``test=exhaust``
   * - S-11
     - A host mapped to the wrong port leaks tracker entries.
     - moderate
     - Stated as a rule of use in the interface; no hardware check.
     - none (a rule of use)
   * - S-12
     - The spine's 2,560 crossbar wires do not fit a 10 um channel.
     - moderate
     - The spine is a placement region of the top's own logic, not a
       channel; the channels between partitions and to the die edge are 8 um.
       The spine's width is derived in the top floorplan section.
     - top floorplan run
   * - S-13
     - No port budgets for the partition.
     - moderate
     - Partition budgets section.
     - ``signoff run --early`` at both levels
   * - S-14
     - A sequential allocator match needs 40 to 55 gate levels in one cycle.
     - moderate
     - One parallel round of request, grant and accept.
     - top placement timing
   * - S-15
     - The delay from a reset edge to the ports going low is not stated.
     - moderate
     - Stated in the interface (third edge after assertion, fourth after
       release).
     - ``test=reset_core``, ``test=reset_ring``
   * - S-16
     - Seven chains can't stay near 1,000 flops when a partition holds about
       8,000.
     - minor
     - Chain count set from the synthesized flop count.
     - ``scripts/check_floorplan.tcl``
   * - S-17
     - With 64 entries a 6-bit list pointer has no empty code.
     - minor
     - A has_waiters bit.
     - tracker unit bench
   * - S-18
     - The two documents free a nocpl entry at different times.
     - minor
     - At grant, in both.
     - ``test=hazard``
   * - S-19
     - CTRL write corner cases were undefined.
     - minor
     - Stated in the interface.
     - ``test=ring``
   * - S-20
     - A level held on ``mbist_start`` through a reset starts BIST.
     - minor
     - The edge detector resets to 1.
     - ``test=mbist``
   * - S-21
     - The pass-through valid is unknown after power-up.
     - minor
     - Stated as a requirement on the input.
     - none (a rule of use)
   * - S-22
     - The store SRAM is named unlike the other two.
     - minor
     - None: these are the kit's names.
     - none

Reading of the signed-off layout
--------------------------------

A reading of the first signed-off layout (constraints, floorplan and clock
scripts, run records and pictures) found the cases below. None needed an RTL
change. C rows cover the layout and constraints; the run that covers each is
the clean-checkout sign-off in ``runs/make_signoff_closure.rst`` unless the
row names another.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C-1
     - The top's clock was the stock tree at 23 levels. Its skew grew from
       37 ps as built to 67 ps routed (171.9 ps flat), and the derates acted
       on two thirds of the period; the top carried 31,700 hold buffers.
     - major
     - A trunk from the middle of the spine with a tap level with each row,
       delay chains for the partitions' own latency, branches balanced after
       the tree and on the global routes, chains stitched by leaf, delay cells
       for hold ("Top clock" in the specification).
     - ``runs/dolphin_psb_clock_tree.rst``
   * - C-2
     - ``scan_in[40]`` entered at the north edge 200 um from its partition and
       was the top's worst setup path (+26.3 ps).
     - minor
     - Scan ports at the nearest spine end or channel mouth; the top's chains
       by half of the spine.
     - ``runs/dolphin_psb_clock_tree.rst``
   * - C-3
     - No constraint limited the clock transition, so the trees' slew (52.7 ps
       at SS) was judged by nothing.
     - minor
     - ``set_max_transition 60 -clock_path`` in both modes at both levels;
       ``scripts/targets.tcl`` fails on any tree pin over it.
     - ``runs/make_signoff_closure.rst``
   * - C-4
     - The top's rebuilt layout left ports into the partitions with hold
       delay that setup could not spare.
     - minor
     - A setup pass on extracted wires ahead of the routed hold repair.
     - ``runs/dolphin_psb_clock_tree.rst``
   * - C-5
     - The top signed off at +8.2 ps of setup. Its only paths under +100 ps
       were the link inputs into the partitions, whose hold cells left 40 to
       50 ps of hold at FF that the checks did not need.
     - minor
     - An ECO stage on the routed database removes or downsizes those cells
       while hold at FF stays above 20 ps; top setup +72.9 ps at sign-off.
     - ``runs/dolphin_psb_setup_eco.rst``, ``runs/release_1_0.rst``
   * - C-6
     - The top's hand-off LEF had supply pins only at the die edge, none on
       M9 where the bumps land.
     - minor
     - The abstract takes M9 pins on every strap under a bump, and the LEF
       read-back counts them against the bump file.
     - ``make handoff`` (``doc/integration.rst``)

Review of the release 1.1 plan
------------------------------

The plan for release 1.1 (area and power recovery, the clock trees and the
hold cells that they cost) was read the same way before the work began.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11-1
     - A margin fitted to the difference of the worst slacks (0.6 ps in the
       partition, 0.2 ps at the top) leaves the top's ports into the
       partitions below zero at sign-off, which reads them about 5 ps below
       the flow.
     - serious
     - Each level's margin comes from the worst per-endpoint difference, in
       each mode, over the endpoints that the repair leaves near its margin;
       the partition pins get the rest of their own, larger difference.
     - ``runs/hold_margin.rst``; ``--only slack`` at both levels on each
       attempt (``runs/hold_recovery.rst``)
   * - R11-2
     - A flat-timing margin on the partition's boundary paths lowers the hold
       that its view gives at the pin, so the top's repair takes it back out
       and flat timing reads below zero on ``link0_rx_class[1]``.
     - serious
     - The 5 ps that flat timing loses is added in the top's repair, as hold
       uncertainty on the paths that end at or leave a partition pin.
     - the flat timing check on each attempt (``runs/hold_recovery.rst``,
       ``runs/release_1_1.rst``)
   * - R11-3
     - A shorter partition tree returns only 3 to 6 ps of the 25 ps that each
       top port needs, so a whole-block aim that counts on both levels
       shrinking has no source.
     - serious
     - Aims by level: the partition at most 3,000 with what each source gave,
       the top at no more than 13,837, the block at most 38,000.
     - ``make cells``; the attempts' tables (``runs/hold_recovery.rst``,
       ``runs/psb_port_clock_design.rst``)
   * - R11-4
     - Global route misreads the top's hold buffer count (1.8 times fewer),
       setup (17 to 35 ps) and skew (10 ps either way).
     - serious
     - An attempt counts only on its routed, extracted figures.
     - every row of ``runs/hold_recovery.rst`` and
       ``runs/psb_port_clock_design.rst`` is routed
   * - R11-5
     - A 40 ps skew aim over registers and SRAM pins allows more register skew
       than 1.0 had, and a shift hop between clusters then loses hold.
     - minor
     - Register skew at most 26.1 ps, SRAM pins within 40 ps of the
       registers, chains stitched within leaf groups.
     - ``runs/psb_port_clock_design.rst``; ``restitch_chains`` in
       ``flow/psb_port/scan.tcl``

Changes of release 1.1
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 20

   * - Id
     - Finding
     - Severity
     - Change
     - Covered by
   * - D11-1
     - Power was averaged over the whole workload run, 1.9 us of it before the
       sustained phase that the specification names.
     - minor
     - Both levels' ``[power]`` take the window between the bench's
       ``workload_start_ns`` and ``workload_end_ns``.
     - ``runs/power_sustained_window.rst``
   * - D11-2
     - The partition's scan chains were stitched by location before the
       tree, so shift hops joined far branches and 3,625 hold cells a copy
       sat on ``SI``.
     - minor
     - The chains are stitched again leaf by leaf after the tree.
     - ``make scan-psb_port``; ``runs/hold_recovery.rst``
   * - D11-3
     - The partition repaired hold with buffers alone.
     - minor
     - The kit's HB delay cells in both levels' repair.
     - ``runs/hold_recovery.rst``
   * - D11-4
     - The flow's extraction left the vias out, since the technology LEF gives
       the cuts no resistance.
     - minor
     - ``flow/cuts.tcl`` sets the platform's cut resistances, as sign-off
       does.
     - ``runs/hold_margin.rst``
   * - D11-5
     - Sign-off read the link inputs' setup up to 20 ps below the flow, where
       its input delays hang on a later reference register.
     - minor
     - The ECO's setup aim is 95 ps; it also removes the hold cells left
       behind the port buffers that it resized.
     - ``runs/hold_recovery.rst``, ``runs/release_1_1.rst``
   * - D11-6
     - The partition's clock was not designed from its floorplan.
     - minor
     - Three designed trees were routed; none met the latency or skew aim,
       and the stock tree stays. The third is kept as an opt-in variant of
       the flow (``make route-psb_port-designed``).
     - ``runs/psb_port_clock_design.rst``
   * - D11-7
     - The release run read two pins of a ring net into ``u_port6`` at
       332 ps of slew at SS, over their 320 ps limit, which the flow had read
       under it.
     - serious
     - The top's routing stage repairs slew on the extracted wires with a
       10% margin.
     - ``runs/release_1_1.rst`` (the release run of ``2e9188a``)

Review of the release 1.2 plan
------------------------------

The plan for release 1.2 (the configuration check and REVISION as a late
change by ECO on the released layout, and spare cells at both levels) was
reviewed against the requirements, the interface, the register, pool and
tracker RTL, both levels' sign-off configurations and the top's build rules.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12-1
     - Copying the new cones leaves the old ones dead, and sweeping them
       removes start cells, which a frozen placement forbids; the plan listed
       only the removed fill and the new flops, and did not keep the clock
       tree, to which the top is balanced.
     - serious
     - The partition's frozen table keeps placement, clock tree, pins, pin
       order and outline, and lists the 225 swept gates, the two new
       registers and the spare flops by name with their reason; no start
       cell is resized (goals of 0 on resized and moved cells).
     - The partition ECO configuration's frozen check and goals
       (``runs/release_1_2.rst``)
   * - R12-2
     - The top's build rules read the partition's views from placement on,
       so views written in the 1.1 folder would remake the top; and the
       top's delay chains match the 1.1 partition's latency on about 11 ps
       of hold at FF, with no repair planned if the ECO moves it.
     - serious
     - The ECOs write into folders of their own (``build/psb_port_eco``,
       ``build/dolphin_psb_eco``), and the top's ECO configuration reads
       the new views. ``make compare-views`` sets the new views beside
       1.1's; arcs moved past 2 ps, so the top's round repairs hold with the
       new views at the ends that miss their margin.
     - ``make compare-views``, the top ECO configuration's slack and frozen
       checks (``runs/release_1_2.rst``)
   * - R12-3
     - REVISION folds into the read mux as constants, so no gate or tie net
       would stay to step it in metal, and the locked bench masks ID with
       0xff07.
     - serious
     - A wrapper per bit with a tie pair and its own gate, kept through
       synthesis; the bench patch reads REVISION with the mask widened; a
       copy with one tie swapped must fail the bench.
     - The bench on the patched RTL and the ECO netlist, the fault
       ``revision_tie_swapped``, the metal rehearsal's equivalence
       (``runs/release_1_2_bench.rst``, ``runs/release_1_2.rst``)
   * - R12-4
     - About 420 spare flops out of scan break the full-scan rule and fail
       the floorplan check, which counts every scan flop in no chain.
     - serious
     - Spare flops are plain DFFHQNx1 under the ``spare_`` prefix, the one
       stated exception; the scan and floorplan checks list them apart and
       fail on any other flop outside the chains; the change's two flops are
       scanned.
     - The floorplan and scan flush checks on both ECO'd levels
       (``runs/spare_cells.rst``, ``runs/release_1_2.rst``)
   * - R12-5
     - Forty groups are 1.5% of the partition's placed cells but 0.6% of the
       top's.
     - minor
     - About 100 groups at the top (95, 1.54%).
     - ``make cells`` on the ECO'd layouts (``runs/release_1_2.rst``)

Changes of release 1.2
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 20

   * - Id
     - Finding
     - Severity
     - Change
     - Covered by
   * - D12-1
     - The interface left a pool setting over 256 lines, and a tracker
       setting whose reserved entries leave no shared entry, undefined.
     - minor
     - From release 1.2 such an enable is refused, with the sticky
       CONFIG_REFUSED in CTRL bit 2; ID gains REVISION.
     - The bench's ``config_check`` run, equivalence of the ECO'd partition
       with the resynthesized netlist
   * - D12-2
     - The copied pool adder, placed with no buffering, read -124 ps under
       the configuration's 1,250 ps maximum delay.
     - serious
     - Setup repair on the change's nets, aimed 85 ps past the bound, with no
       cell moves.
     - The partition ECO configuration's slack check
   * - D12-3
     - The router left nets open when their wires were cut outside the
       global router's incremental window, and a repair shifted a start cell
       by 108 nm.
     - serious
     - The round opens the incremental window before any change, cuts only
       the wires of nets whose pins changed, puts a shifted start cell back
       and stops if any start cell ends elsewhere.
     - The partition ECO configuration's parasitics and frozen checks

Changes of release 1.3
----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 20

   * - Id
     - Finding
     - Severity
     - Change
     - Covered by
   * - D13-1
     - One class pointer a destination, moved with the grant pointer, locks
       the class rotation to the source rotation when both have the same
       period, and a backlogged (source, class) pair starves for good.
     - serious
     - A class pointer for each (destination, source) pair, moved only by
       that pair's grants; the specification states the bound of 32 grants.
     - The bench's ``+alloc_fair`` (``runs/release_1_3_bench.rst``)
   * - D13-2
     - An NDR reservation of 0, which the configuration check allowed, lets
       held requests fill the shared pool where their write's NDR enters,
       and the port deadlocks.
     - serious
     - The check refuses that enable with CONFIG_REFUSED; the interface says
       which reservations may be 0 and why.
     - The bench's ``+ndr_reserve``
   * - D13-3
     - The ring node reloads its read data on every ``clk`` edge while req is
       high and ack low, also in a core reset, so a read that meets a reset
       returns the register's reset value as a good read, and the crossing's
       stated reason is false.
     - serious
     - The read data and error load only while the core is out of reset;
       the reason is corrected in both modes' constraints, the flat timing
       script and the sign-off configuration.
     - The bench's ``+ring_reset_read``, the sign-off's crossings check
   * - D13-4
     - The functional assertions fire during scan shift, which opens every
       clock gate and leaves the state arbitrary.
     - minor
     - ``test_mode`` disarms every module's assertions until the next reset
       held over four edges with ``test_mode`` low.
     - The bench's ``+scan_shift``
   * - D13-5
     - Laid out again, the partitions' root clock buffers read 72 ps of slew
       at SS in flat timing, and the ring_clk feed 64.8 ps, over the 60 ps
       limit.
     - serious
     - A second buffer beside each partition ``clk`` pin at the top, and
       feed buffers at most 80 um apart.
     - The targets check (``runs/release_1_3.rst``)
   * - D13-6
     - The top's setup ECO judged the link inputs' hold in the functional
       mode alone, and left -1.3 ps at FF in the shift mode, whose input
       delays count from another reference register.
     - serious
     - The ECO raises each link input's hold floor by its gap between the
       modes, taken before any change; its own check of both modes stays.
     - The ECO stage's check, sign-off's slack check in both modes
   * - D13-7
     - Flat timing bounded the partitions' crossings by the functional
       1,250 ps in the shift mode too, and failed a ring chain that ends on a
       configuration register (-4,196.9 ps).
     - minor
     - The shift mode takes the shift period, as the partition's shift
       constraints do.
     - The flat timing check in both modes
