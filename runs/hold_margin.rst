Hold margin: the flow's hold against sign-off, per endpoint
===========================================================

Release 1.0 repaired hold with a margin of 10 ps at both levels, judged from
the worst slacks, which the flow and sign-off read within 1.5 ps of each other
at FF. A worst slack says little about a single endpoint, so every hold
endpoint was timed the way the flow's last repair times it (corners ss and ff,
the stage's own SPEF, the partition's timing views at the top, propagated
clocks) and joined with sign-off's hold slack at the same endpoint.

``scripts/hold_endpoints.tcl`` writes the flow's table and
``scripts/hold_compare.py`` joins it with sign-off's ``sta.tsv`` of the same
mode and corner; ``make hold-compare-all HOLD_SIGNOFF=<sign-off folders>``
runs both for each level and mode. The functional mode holds ``scan_en`` (and
in the partition ``test_mode``) at 0, as sign-off does; the shift mode reads
the shift constraints alone. The join fails under 95% of the endpoints
matched, or on a line it cannot read; it was seen to fail on a table cut short,
a line cut in two, a slack of ``12.1x`` and a missing ``sta.tsv``.

A positive difference means the flow reads hold better than sign-off.

The margins come from the layout of both levels with the kit's delay cells
and the scan chains by leaf in the partition, its margin at 9 ps and the top's
at 10 ps, timed by ``signoff run ... --only slack`` (partition hold +14.3 ps,
top +13.5 ps at sign-off).

Results at FF
-------------

"Repaired" is the worst difference among the endpoints that the flow reads
under 25 ps, those that a repair leaves near its margin. "Under 50 ps" is the
same over the endpoints under 50 ps at sign-off.

===========  =====  ===============  ========  ========  ========  ==========  ===========
Level        Mode   Endpoints        Worst     Under     Repaired  Repaired    Worst slack
                    matched          (ps)      50 ps     (ps)      endpoints   difference
===========  =====  ===============  ========  ========  ========  ==========  ===========
psb_port     func   16,209 of        +8.88     +8.88     +2.36     5,694       -0.83
                    16,209
psb_port     shift  14,135 of        +8.50     +8.50     +2.36     5,672       -0.83
                    16,196 (miss)
dolphin_psb  func   23,828 of        +63.75    +15.01    +9.36     3,577       +0.94
                    23,828
dolphin_psb  shift  23,833 of        +73.36    +24.53    +9.36     3,577       +0.94
                    23,833
===========  =====  ===============  ========  ========  ========  ==========  ===========

The large differences belong to long paths with plenty of slack: at the top
the ring's inputs into the partitions and the ring pipeline (80 ps and more at
sign-off), in the partition the egress's link outputs and the SRAMs' write
data (40 to 60 ps). Among the repaired endpoints the partition reads at most
2.36 ps above sign-off, and the top 2.65 ps away from the partitions' pins.
At the partitions' pins, the link inputs that the ECO stage works on read up
to 10.28 ps above sign-off (21 of them under 40 ps in the flow, all between
9.85 and 10.28 ps).

The flow's extraction left the vias out, since the technology LEF gives the
cuts no resistance, where sign-off sets the platform's figures. With them
set in the flow (``flow/cuts.tcl``), the partition's worst difference over all
endpoints fell from +13.46 ps to +8.88 ps on the same layout; the repaired
endpoints moved little (+2.36 against +2.68 ps). The rest of the difference is
in the extracted capacitance: on the worst endpoint of the partition the
flow's extraction gives 6.98 fF at the port buffer's output, sign-off's
5.58 fF, for the same wires.

Margins
-------

From these figures, rounded up, the top now repairs hold with 3 ps
(``flow/common.tcl``). It adds at the partitions' clock pins the rest of the
11 ps that sign-off reads below the flow there, and 5 ps for flat timing on
every path that ends at or leaves a partition pin, as hold uncertainty at the
capture clock pins (``boundary_hold_margin`` in ``flow/dolphin_psb/views.tcl``).
The ECO stage keeps the link inputs at the repair's margin with that
uncertainty set, where it kept 20 ps without it.

The partition's own figure would allow 3 ps, but it keeps 9 ps. Its views
carry the hold that its boundary paths lack into the top, whose repair then
pads every copy's pin: with 3 ps the partition saved 326 hold buffers a copy
and the top spent over 3,000 more, and with 9 ps on the paths from its data
inputs alone, 83 a copy against 3,500 at the top (``runs/hold_recovery.rst``).
The flow sets no margin on the paths to the output ports alone that served
(a lower minimum output delay on those paths left the partition's count
unchanged), so the partition's margin is 9 ps everywhere.

Known misses
------------

- The partition's shift mode matches 87.3% of the flow's endpoints, under the
  join's 95%, so ``make hold-compare`` fails there. The 2,061 endpoints that
  sign-off does not time are the 66 ingress registers behind
  ``u_ingress.u_header_gate`` and what they reach. In shift ``test_mode``
  holds that gate's enable at 0 while ``scan_en`` opens it, and sign-off's
  timer takes a clock gate's output for 0 whenever its enable is 0, so it
  leaves them unclocked, where the flow clocks them
  (``shift_mode_untimed.rst``). Their shift hold is checked by the flow alone.
- SS was compared too; hold never binds there (sign-off reads at least 32 ps
  at both levels), and SS differences play no part in the margins.
