# Tool commands and the stage rules that call them; included by the Makefile
#
# Every stage saves its database in $(PORT). A stage reruns when the content of its inputs
# changes: each has a signature file (sha256 of its inputs) that is rewritten only when the
# sums differ, and the stage depends on that file, not on the inputs' dates.

SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
VIEWER := openroad

PORT := $(BUILD)/psb_port
PORT_REAL = $(realpath $(PORT))
RTL := $(sort $(wildcard rtl/*.sv))
PORT_ENV = BUILD_DIR=$(abspath $(PORT)) DESIGN=psb_port THREADS=$(THREADS)

NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
	$(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
	$(foreach group,SIMPLE AO OA,$(NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_211120.lib.gz))
SRAMS := fakeram_256x64 fakeram7_256x34 fakeram7_64x28
SRAM_MODELS := $(foreach macro,$(SRAMS),sim/$(macro).sv)

PORT_FLOOR := flow/common.tcl flow/cuts.tcl flow/psb_port/floorplan.tcl flow/psb_port/macros.tcl \
	flow/psb_port/pins.tcl flow/psb_port/scan.tcl constraints/psb_port.sdc
PORT_PDN := flow/common.tcl flow/cuts.tcl flow/psb_port/pdn.tcl constraints/psb_port.sdc
PORT_PLACE := flow/common.tcl flow/cuts.tcl flow/psb_port/place.tcl flow/psb_port/scan.tcl constraints/psb_port.sdc
PORT_CTS := flow/common.tcl flow/cuts.tcl flow/psb_port/cts.tcl flow/psb_port/scan.tcl flow/psb_port/port_buffers.tcl \
	flow/psb_port/report.tcl constraints/psb_port.sdc
PORT_ROUTE := flow/common.tcl flow/cuts.tcl flow/psb_port/route.tcl flow/psb_port/report.tcl constraints/psb_port.sdc \
	flow/spares.tcl flow/psb_port/spares.tcl
PORT_FINISH := flow/common.tcl flow/cuts.tcl flow/psb_port/finish.tcl flow/psb_port/report.tcl constraints/psb_port.sdc
PORT_VIEWS := flow/psb_port/views.tcl flow/cuts.tcl constraints/psb_port.sdc
PORT_VIEW_FILES := $(addprefix $(PORT)/views/psb_port,.lef .v .sdc \
	$(foreach corner,SS TT FF,_$(corner).lib _$(corner).spef))

# Layout and cell views for the GDS
PLATFORM := $(FLOW_HOME)/platforms/asap7
GDS_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(SRAMS),$(PLATFORM)/lef/$(macro).lef)
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

.PHONY: FORCE
FORCE:

# $(1) signature file, $(2) inputs
define signature
$(1): $(2) FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "changed: $$(notdir $$@)"; fi
endef

$(eval $(call signature,$(PORT)/sig/synth,$(RTL) constraints/psb_port.sdc tools/synth.tcl))
$(eval $(call signature,$(PORT)/sig/floorplan,$(PORT)/synth/synth.v $(PORT_FLOOR)))
$(eval $(call signature,$(PORT)/sig/pdn,$(PORT)/1_floorplan.odb $(PORT_PDN)))
$(eval $(call signature,$(PORT)/sig/global,$(PORT)/2_pdn.odb $(PORT_PLACE)))
$(eval $(call signature,$(PORT)/sig/scan,$(PORT)/3_global_place.odb $(PORT_PLACE)))
$(eval $(call signature,$(PORT)/sig/detail,$(PORT)/4_scan.odb $(PORT_PLACE)))
$(eval $(call signature,$(PORT)/sig/cts,$(PORT)/5_place.odb $(PORT_CTS)))
$(eval $(call signature,$(PORT)/sig/global_route,$(PORT)/6_cts.odb $(PORT_ROUTE)))
$(eval $(call signature,$(PORT)/sig/route,$(PORT)/7_global_route.odb $(PORT_ROUTE)))
$(eval $(call signature,$(PORT)/sig/finish,$(PORT)/8_route.odb $(PORT_FINISH)))
$(eval $(call signature,$(PORT)/sig/gds,$(PORT)/final.def scripts/stream_gds.py))
$(eval $(call signature,$(PORT)/sig/views,$(PORT)/final.odb $(PORT_VIEWS)))
$(eval $(call signature,$(PORT)/sig/checks,$(PORT)/4_scan.odb flow/common.tcl flow/cuts.tcl flow/psb_port/checks.tcl))

# Synthesis
$(PORT)/synth/synth.v: $(PORT)/sig/synth
	@mkdir -p $(PORT)/logs
	$(SYNTH) tools/synth.tcl psb_port $(abspath $(PORT))/synth $(THREADS) > $(PORT)/logs/0_synth.log 2>&1 \
		|| { tail -20 $(PORT)/logs/0_synth.log; exit 1; }
	@grep -E "FLOW-040|SLVT share" $(PORT)/logs/0_synth.log

# Layout stages
$(PORT)/1_floorplan.odb: $(PORT)/sig/floorplan
	$(PORT_ENV) $(PNR) -exit flow/psb_port/floorplan.tcl > $(PORT)/logs/1_floorplan.log 2>&1 \
		|| { tail -20 $(PORT)/logs/1_floorplan.log; exit 1; }
	@grep -E "^outline|^scan" $(PORT)/logs/1_floorplan.log

$(PORT)/2_pdn.odb: $(PORT)/sig/pdn
	$(PORT_ENV) $(PNR) -exit flow/psb_port/pdn.tcl > $(PORT)/logs/2_pdn.log 2>&1 \
		|| { tail -20 $(PORT)/logs/2_pdn.log; exit 1; }

$(PORT)/3_global_place.odb: $(PORT)/sig/global
	$(PORT_ENV) STEP=global $(PNR) -exit flow/psb_port/place.tcl > $(PORT)/logs/3_global_place.log 2>&1 \
		|| { tail -20 $(PORT)/logs/3_global_place.log; exit 1; }

$(PORT)/4_scan.odb: $(PORT)/sig/scan
	$(PORT_ENV) STEP=scan $(PNR) -exit flow/psb_port/place.tcl > $(PORT)/logs/4_scan.log 2>&1 \
		|| { tail -20 $(PORT)/logs/4_scan.log; exit 1; }
	@grep "^scan:" $(PORT)/logs/4_scan.log

$(PORT)/5_place.odb: $(PORT)/sig/detail
	$(PORT_ENV) STEP=detail $(PNR) -exit flow/psb_port/place.tcl > $(PORT)/logs/5_place.log 2>&1 \
		|| { tail -20 $(PORT)/logs/5_place.log; exit 1; }
	@head -4 $(PORT)/reports/5_place.txt

$(PORT)/6_cts.odb: $(PORT)/sig/cts
	$(PORT_ENV) $(PNR) -exit flow/psb_port/cts.tcl > $(PORT)/logs/6_cts.log 2>&1 \
		|| { tail -20 $(PORT)/logs/6_cts.log; exit 1; }
	@head -5 $(PORT)/reports/6_cts.txt

$(PORT)/7_global_route.odb: $(PORT)/sig/global_route
	$(PORT_ENV) STEP=global $(PNR) -exit flow/psb_port/route.tcl > $(PORT)/logs/7_global_route.log 2>&1 \
		|| { tail -20 $(PORT)/logs/7_global_route.log; exit 1; }
	@head -5 $(PORT)/reports/7_global_route.txt

$(PORT)/8_route.odb: $(PORT)/sig/route
	$(PORT_ENV) STEP=detail $(PNR) -exit flow/psb_port/route.tcl > $(PORT)/logs/8_route.log 2>&1 \
		|| { tail -20 $(PORT)/logs/8_route.log; exit 1; }
	@head -5 $(PORT)/reports/8_route.txt

# Fill and the final database; final.def is written with it
$(PORT)/final.odb: $(PORT)/sig/finish
	$(PORT_ENV) $(PNR) -exit flow/psb_port/finish.tcl > $(PORT)/logs/9_finish.log 2>&1 \
		|| { tail -20 $(PORT)/logs/9_finish.log; exit 1; }
	@head -5 $(PORT)/reports/final.txt

$(PORT)/reports/final.txt: $(PORT)/final.odb
	@test -s $@

$(PORT)/final.def: $(PORT)/final.odb
	@test -s $@

$(PORT)/final.gds: $(PORT)/sig/gds
	klayout -zz -r scripts/stream_gds.py -rd routed=$(PORT)/final.def -rd out=$@ \
		-rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" > $(PORT)/logs/10_gds.log 2>&1 \
		|| { tail -20 $(PORT)/logs/10_gds.log; exit 1; }
	@tail -1 $(PORT)/logs/10_gds.log

# Hand-off views: the abstract, netlist and constraints in one session, then each corner's
# timing view and parasitics in a session of its own
$(PORT)/views.ok: $(PORT)/sig/views
	@mkdir -p $(PORT)/views
	$(PORT_ENV) VIEW=abstract $(PNR) -exit flow/psb_port/views.tcl > $(PORT)/logs/11_views_abstract.log 2>&1 \
		|| { tail -20 $(PORT)/logs/11_views_abstract.log; exit 1; }
	for corner in SS TT FF; do \
		$(PORT_ENV) VIEW=$$corner $(PNR) -exit flow/psb_port/views.tcl > $(PORT)/logs/11_views_$$corner.log 2>&1 \
			|| { tail -20 $(PORT)/logs/11_views_$$corner.log; exit 1; }; \
	done
	@ls $(PORT_VIEW_FILES) > /dev/null
	@touch $@

$(PORT_VIEW_FILES): $(PORT)/views.ok
	@test -s $@

# CI checks on the stitched global placement, and its netlist for the equivalence check
$(PORT)/checks.ok: $(PORT)/sig/checks
	$(PORT_ENV) $(PNR) -exit flow/psb_port/checks.tcl > $(PORT)/logs/checks.log 2>&1 \
		|| { grep -E "^(check|FAIL)" $(PORT)/logs/checks.log; tail -5 $(PORT)/logs/checks.log; exit 1; }
	@grep -E "^check" $(PORT)/logs/checks.log
	@touch $@

# Pictures; the layout tool draws none, so the viewer reads the stage's DEF
$(PORT)/reports/%.png: $(PORT)/%.odb
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(PORT)/$*.def PICTURE_PNG=$(abspath $@) \
		$(VIEWER) -no_splash -exit flow/picture.tcl > $(PORT)/logs/picture_$*.log 2>&1
	@test -s $@

# Equivalence of the CI flow's last netlist with the RTL. The checker refuses paths through
# links and inputs in its working folder, so it runs in the real build folder with its inputs
# one level below. Scan outputs are taken off both sides and scan_en is held at 0. The SRAMs
# are boxes compared at their pins; their simulation models only declare the ports here.
# The synthesis stages instance the SRAMs without declaring them, and eqcheck reads no stage
# with an undefined module, so each copy gets the box declarations appended.
EQ_DIR = $(PORT_REAL)/eqcheck
$(PORT)/equiv.ok: $(PORT)/checks.ok $(PORT)/synth/synth.v tools/eqcheck_psb_port.yaml tools/strip_scan_ports.py
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top psb_port $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --blackbox ,$(SRAMS)) \
		--remove-port scan_out --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v \
		$(abspath $(RTL) $(SRAM_MODELS)) > $(PORT)/logs/eq_ref.log 2>&1 \
		|| { tail -20 $(PORT)/logs/eq_ref.log; exit 1; }
	python3 tools/strip_scan_ports.py $(PORT)/netlist_4_scan.v $(EQ_DIR)/in/net.v
	cp -r $(PORT)/synth/stages $(EQ_DIR)/in/stages
	for stage in $(EQ_DIR)/in/stages/*.v; do cat $(EQ_DIR)/in/ref.v.boxes >> $$stage; done
	sed -e 's|@SLOW_LIBS@|$(foreach lib,$(SLOW_LIBS),"$(lib)", )|; s|, \]|]|' \
		-e 's|@THREADS@|$(THREADS)|' tools/eqcheck_psb_port.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQUIV) --config job.yaml > $(abspath $(PORT))/logs/eqcheck.log 2>&1; \
		status=$$?; tail -5 $(abspath $(PORT))/logs/eqcheck.log; test $$status -eq 0
	@touch $@
