# The partition with its clk tree designed from the floorplan (runs/psb_port_clock_design.rst), in
# a folder of its own beside the stock partition; included by the Makefile. It starts from the
# stock partition's placement, and no stage of the stock flow reads it.
#
#   make route-psb_port-designed     tree, global and detailed routing, fill
#   make report-psb_port-designed    the views, then targets.tcl, the cell kinds and the clock figures

DESIGNED := $(BUILD)/psb_port_designed
DESIGNED_ENV = BUILD_DIR=$(abspath $(DESIGNED)) DESIGN=psb_port THREADS=$(THREADS) CLOCK_TREE=designed
DESIGNED_CHECKS = $(abspath $(DESIGNED))/checks
DESIGNED_CTS := flow/common.tcl flow/cuts.tcl flow/psb_port/cts_designed.tcl flow/psb_port/designed_clock.tcl \
	flow/psb_port/scan.tcl flow/psb_port/port_buffers.tcl flow/psb_port/report.tcl constraints/psb_port.sdc
DESIGNED_ROUTE := $(PORT_ROUTE) flow/psb_port/designed_clock.tcl flow/psb_port/scan.tcl

$(eval $(call signature,$(DESIGNED)/sig/cts,$(PORT)/5_place.odb $(DESIGNED_CTS)))
$(eval $(call signature,$(DESIGNED)/sig/global_route,$(DESIGNED)/6_cts.odb $(DESIGNED_ROUTE)))
$(eval $(call signature,$(DESIGNED)/sig/route,$(DESIGNED)/7_global_route.odb $(DESIGNED_ROUTE)))
$(eval $(call signature,$(DESIGNED)/sig/finish,$(DESIGNED)/8_route.odb $(PORT_FINISH)))
$(eval $(call signature,$(DESIGNED)/sig/views,$(DESIGNED)/final.odb $(PORT_VIEWS)))

.PHONY: cts-psb_port-designed route-psb_port-designed report-psb_port-designed

cts-psb_port-designed: $(DESIGNED)/6_cts.odb

route-psb_port-designed: $(DESIGNED)/final.odb

# The stock placement is copied in, since every stage loads its input from its own folder
$(DESIGNED)/6_cts.odb: $(DESIGNED)/sig/cts
	@mkdir -p $(DESIGNED)/logs
	cp $(PORT)/5_place.odb $(DESIGNED)/5_place.odb
	$(DESIGNED_ENV) $(PNR) -exit flow/psb_port/cts_designed.tcl > $(DESIGNED)/logs/6_cts.log 2>&1 \
		|| { tail -20 $(DESIGNED)/logs/6_cts.log; exit 1; }
	@grep "^cts:" $(DESIGNED)/logs/6_cts.log
	@head -5 $(DESIGNED)/reports/6_cts.txt

$(DESIGNED)/7_global_route.odb: $(DESIGNED)/sig/global_route
	$(DESIGNED_ENV) STEP=global $(PNR) -exit flow/psb_port/route.tcl > $(DESIGNED)/logs/7_global_route.log 2>&1 \
		|| { tail -20 $(DESIGNED)/logs/7_global_route.log; exit 1; }
	@grep "^cts:" $(DESIGNED)/logs/7_global_route.log
	@head -5 $(DESIGNED)/reports/7_global_route.txt

$(DESIGNED)/8_route.odb: $(DESIGNED)/sig/route
	$(DESIGNED_ENV) STEP=detail $(PNR) -exit flow/psb_port/route.tcl > $(DESIGNED)/logs/8_route.log 2>&1 \
		|| { tail -20 $(DESIGNED)/logs/8_route.log; exit 1; }
	@head -5 $(DESIGNED)/reports/8_route.txt

$(DESIGNED)/final.odb: $(DESIGNED)/sig/finish
	$(DESIGNED_ENV) $(PNR) -exit flow/psb_port/finish.tcl > $(DESIGNED)/logs/9_finish.log 2>&1 \
		|| { tail -20 $(DESIGNED)/logs/9_finish.log; exit 1; }
	@head -5 $(DESIGNED)/reports/final.txt

$(DESIGNED)/views.ok: $(DESIGNED)/sig/views
	@mkdir -p $(DESIGNED)/views
	for view in abstract SS FF; do \
		$(DESIGNED_ENV) VIEW=$$view $(PNR) -exit flow/psb_port/views.tcl > $(DESIGNED)/logs/11_views_$$view.log 2>&1 \
			|| { tail -20 $(DESIGNED)/logs/11_views_$$view.log; exit 1; }; \
	done
	@ls $(addprefix $(DESIGNED)/views/psb_port,.v _SS.spef _FF.spef) > /dev/null
	@touch $@

# The same figures as the stock partition's: targets.tcl on the final database and on the netlist in
# each mode, the placed cells by kind, and the clock lines of the flow's final report. Every part
# runs; the rule fails if any part fails or misses a target.
report-psb_port-designed: $(DESIGNED)/final.odb $(DESIGNED)/views.ok scripts/targets.tcl scripts/cell_breakdown.tcl
	@mkdir -p $(DESIGNED_CHECKS)
	status=0; for step in layout func shift; do \
		mode=$$step; test $$step = layout || step=clocks; \
		$(DESIGNED_ENV) CHECK_DIR=$(DESIGNED_CHECKS) NETLISTS=$(abspath $(DESIGNED))/views/psb_port.v \
			SPEF_SS=$(abspath $(DESIGNED))/views/psb_port_SS.spef SPEF_FF=$(abspath $(DESIGNED))/views/psb_port_FF.spef \
			STEP=$$step MODE=$$mode $(PNR) -exit scripts/targets.tcl > $(DESIGNED_CHECKS)/targets_$$mode.log 2>&1 || status=1; \
		cat $(DESIGNED_CHECKS)/targets_$$mode.txt 2>/dev/null || { tail -10 $(DESIGNED_CHECKS)/targets_$$mode.log; status=1; }; \
	done; \
	$(DESIGNED_ENV) CELLS_DIR=$(DESIGNED_CHECKS) $(PNR) -exit scripts/cell_breakdown.tcl > $(DESIGNED_CHECKS)/cells.log 2>&1 \
		|| status=1; \
	grep "^cells" $(DESIGNED_CHECKS)/cells.log || status=1; \
	sed -n '/^stage figures/,/^register skew ring_clk/p' $(DESIGNED)/reports/final.txt | grep . || status=1; \
	head -5 $(DESIGNED)/reports/final.txt; \
	exit $$status
