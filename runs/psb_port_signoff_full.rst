psb_port: first whole sign-off
==============================

The first whole ``signoff run signoff/psb_port.toml`` ran on the routed
partition with the top's twelve bench runs (tested where it stands, as
``psb_tb.dut.u_port0`` to ``u_port7``). 24 checks passed, among them bench,
coverage, gatesim, equiv, rtl, structure, slack, clocks, electrical, routing,
lvs, drc and power. Four failed::

    FAIL  crossings    1 of 2 items passed, 207 s
            fail unlisted/func: 1657 crossings with no [[crossing]] entry: u_regs.enable (clk) to
            u_ring_node.u_enabled_sync.meta (ring_clk), u_ring_node.ack (clk) to ...
    FAIL  ir           0 of 2 items passed, 941 s
            fail drop/VDD: 5.6991 % (at most 0.5), 39.9 mV at _24853_ (23.355, 123.39)
            fail drop/VSS: 4.8531 % (at most 0.5), 34 mV at u_passthrough.out_data[222]$_DFF_P_ (22.815, 123.12)
    FAIL  mutants      1 of 2 items passed, 1565 s
            fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent, 1 set aside)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for psb_port: run once with --record, and commit it
    figures: bench_port_gbps=25.6 bench_latency_cycles=11 synth_cells=24574 die_area_um2=22262
             core_area_um2=21611 cell_area_um2=5573 power_mw=45.287 setup_slack_ns=0.088287
             hold_slack_ns=0.011582

The crossings were all the ring node's, as designed; the configuration now
lists them with their schemes (synchronizers for req, ack, the enable and the
core reset state, qualified data for the request fields, the read data and the
configuration copy). The drop came from the M5-free pass-through corridor and
is fixed in ``psb_port_ir_drop.rst`` (0.26% and 0.20% after). The surviving
mutants are answered by new bench runs; the record row waits for a whole run
with ``--record`` on the final layout.

=============  ================  ========================
Check          First run         Now
=============  ================  ========================
crossings      1,657 unlisted    listed (not rerun whole)
ir VDD / VSS   5.70% / 4.85%     0.26% / 0.20%
mutants        22 of 30          see ``signoff/pending``
=============  ================  ========================
