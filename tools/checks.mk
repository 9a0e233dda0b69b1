# The project's own checks of each level's final netlist and layout, beside sign-off: scan shift,
# reset from X, flat timing and the targets that sign-off doesn't measure. Included by signoff.mk.

CHECKS := $(BUILD)/checks
SIM := poppy
CHECK_LEVELS := psb_port dolphin_psb

# The kit's Verilog models are RVT only. LVT and SLVT cells have the same logic, so the copy for
# the simulator repeats them under those names. Its primitives are guarded, so they stay single.
KIT_MODELS := $(PLATFORM)/verilog/stdcell
$(CHECKS)/cells.v: $(wildcard $(KIT_MODELS)/asap7sc7p5t_*_RVT_TT_*.v)
	@mkdir -p $(dir $@)
	for vt in R L SL; do \
		for group in SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020 INVBUF_RVT_TT_201020 SEQ_RVT_TT_220101; do \
			sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(KIT_MODELS)/asap7sc7p5t_$$group.v; \
		done; \
	done > $@

# Netlists and parasitics of each level; the top's netlist is written from its final database
CHECK_NETLISTS_psb_port := $(PORT)/views/psb_port.v
CHECK_NETLISTS_dolphin_psb := $(CHECKS)/dolphin_psb/dolphin_psb.v $(PORT)/views/psb_port.v
CHECK_ENV_psb_port = BUILD_DIR=$(abspath $(PORT)) DESIGN=psb_port THREADS=$(THREADS) \
	CHECK_DIR=$(abspath $(CHECKS))/psb_port NETLISTS="$(abspath $(CHECK_NETLISTS_psb_port))" \
	SPEF_SS=$(abspath $(PORT))/views/psb_port_SS.spef SPEF_FF=$(abspath $(PORT))/views/psb_port_FF.spef
CHECK_ENV_dolphin_psb = BUILD_DIR=$(abspath $(TOP)) DESIGN=dolphin_psb THREADS=$(THREADS) \
	CHECK_DIR=$(abspath $(CHECKS))/dolphin_psb NETLISTS="$(abspath $(CHECK_NETLISTS_dolphin_psb))" \
	SPEF_SS=$(abspath $(TOP))/final.spef SPEF_FF=$(abspath $(TOP))/final.spef \
	PARTITION_SPEF_SS=$(abspath $(PORT))/views/psb_port_SS.spef \
	PARTITION_SPEF_FF=$(abspath $(PORT))/views/psb_port_FF.spef
CHECK_SPEF_psb_port := $(PORT)/views/psb_port_SS.spef $(PORT)/views/psb_port_FF.spef
CHECK_SPEF_dolphin_psb := $(TOP)/final.spef $(CHECK_SPEF_psb_port)

# The top's final stage extracts its parasitics with the kit's one set of rules, which serves both corners
$(TOP)/final.spef: $(TOP)/final.odb
	@test -s $@

$(CHECKS)/dolphin_psb/dolphin_psb.v: $(TOP)/final.odb scripts/level_netlist.tcl
	@mkdir -p $(CHECKS)/dolphin_psb
	$(CHECK_ENV_dolphin_psb) $(PNR) -exit scripts/level_netlist.tcl > $(CHECKS)/dolphin_psb/netlist.log 2>&1 \
		|| { tail -20 $(CHECKS)/dolphin_psb/netlist.log; exit 1; }

# $(1) level
define level_checks
.PHONY: checks-$(1) scan-$(1) reset-$(1) flat-$(1) targets-$(1)

checks-$(1): scan-$(1) reset-$(1) flat-$(1) targets-$(1)

# Scan shift through every chain, in four states with the kit's cell models
scan-$(1): $(CHECKS)/cells.v $(CHECK_NETLISTS_$(1)) scripts/scan_flush.py scripts/gate_netlist.py
	rm -rf $(CHECKS)/$(1)/scan && mkdir -p $(CHECKS)/$(1)/scan
	python3 scripts/scan_flush.py bench $(1) $(CHECKS)/$(1)/scan $(CHECK_NETLISTS_$(1))
	cd $(CHECKS)/$(1)/scan && $(SIM) sim --threads $(THREADS) -nospecify --top scan_tb scan_tb.sv \
		$(abspath $(CHECKS)/cells.v $(CHECK_NETLISTS_$(1)) $(SRAM_MODELS)) > sim.log 2>&1 \
		|| { tail -20 sim.log; exit 1; }
	python3 scripts/scan_flush.py judge $(1) $(CHECKS)/$(1)/scan

# Both resets from X; the bench stops with an error on an unknown control output
reset-$(1): $(CHECKS)/cells.v $(CHECK_NETLISTS_$(1)) scripts/reset_bench.py scripts/gate_netlist.py
	rm -rf $(CHECKS)/$(1)/reset && mkdir -p $(CHECKS)/$(1)/reset
	python3 scripts/reset_bench.py $(1) $(CHECKS)/$(1)/reset $(CHECK_NETLISTS_$(1))
	cd $(CHECKS)/$(1)/reset && $(SIM) sim --threads $(THREADS) -nospecify --top reset_tb reset_tb.sv \
		$(abspath $(CHECKS)/cells.v $(CHECK_NETLISTS_$(1)) $(SRAM_MODELS)) > sim.log 2>&1 \
		|| { grep -E "^(unknown|reset|ERROR)" sim.log | head -40; tail -5 sim.log; exit 1; }
	grep -E "^(unknown|reset $(1):)" $(CHECKS)/$(1)/reset/sim.log

# Flat timing in both modes
flat-$(1): $(CHECK_NETLISTS_$(1)) $(CHECK_SPEF_$(1)) scripts/flat_timing.tcl
	@mkdir -p $(CHECKS)/$(1)
	status=0; for mode in func shift; do \
		$(CHECK_ENV_$(1)) MODE=$$$$mode $(PNR) -exit scripts/flat_timing.tcl > $(CHECKS)/$(1)/flat_$$$$mode.log 2>&1 \
			|| status=1; \
		grep -E "^flat" $(CHECKS)/$(1)/flat_$$$$mode.log || { tail -10 $(CHECKS)/$(1)/flat_$$$$mode.log; status=1; }; \
	done; exit $$$$status

# Targets: layout figures from the final database, then clocks and cells on the flat netlist in each mode
targets-$(1): $(BUILD)/$(1)/final.odb $(CHECK_NETLISTS_$(1)) $(CHECK_SPEF_$(1)) scripts/targets.tcl
	@mkdir -p $(CHECKS)/$(1)
	status=0; for step in layout func shift; do \
		mode=$$$$step; test $$$$step = layout || step=clocks; \
		$(CHECK_ENV_$(1)) STEP=$$$$step MODE=$$$$mode $(PNR) -exit scripts/targets.tcl \
			> $(CHECKS)/$(1)/targets_$$$$mode.log 2>&1 || status=1; \
		cat $(CHECKS)/$(1)/targets_$$$$mode.txt 2>/dev/null || { tail -10 $(CHECKS)/$(1)/targets_$$$$mode.log; status=1; }; \
	done; exit $$$$status
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call level_checks,$(level))))
