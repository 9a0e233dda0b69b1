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

PORT_FLOOR := flow/common.tcl flow/psb_port/floorplan.tcl flow/psb_port/macros.tcl \
	flow/psb_port/pins.tcl flow/psb_port/scan.tcl constraints/psb_port.sdc
PORT_PDN := flow/common.tcl flow/psb_port/pdn.tcl constraints/psb_port.sdc
PORT_PLACE := flow/common.tcl flow/psb_port/place.tcl flow/psb_port/scan.tcl constraints/psb_port.sdc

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
$(eval $(call signature,$(PORT)/sig/checks,$(PORT)/4_scan.odb flow/common.tcl flow/psb_port/checks.tcl))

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
EQ_DIR = $(PORT_REAL)/eqcheck
$(PORT)/equiv.ok: $(PORT)/checks.ok $(PORT)/synth/synth.v tools/eqcheck_psb_port.yaml tools/strip_scan_ports.py
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top psb_port $(addprefix --lib ,$(SLOW_LIBS)) $(addprefix --blackbox ,$(SRAMS)) \
		--remove-port scan_out --findings $(EQ_DIR)/in/findings.txt -o $(EQ_DIR)/in/ref.v \
		$(abspath $(RTL) $(SRAM_MODELS)) > $(PORT)/logs/eq_ref.log 2>&1 \
		|| { tail -20 $(PORT)/logs/eq_ref.log; exit 1; }
	python3 tools/strip_scan_ports.py $(PORT)/netlist_4_scan.v $(EQ_DIR)/in/net.v
	cp -r $(PORT)/synth/stages $(EQ_DIR)/in/stages
	sed -e 's|@SLOW_LIBS@|$(foreach lib,$(SLOW_LIBS),"$(lib)", )|; s|, \]|]|' \
		-e 's|@THREADS@|$(THREADS)|' tools/eqcheck_psb_port.yaml > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && $(EQUIV) --config job.yaml > $(abspath $(PORT))/logs/eqcheck.log 2>&1; \
		status=$$?; tail -5 $(abspath $(PORT))/logs/eqcheck.log; test $$status -eq 0
	@touch $@
