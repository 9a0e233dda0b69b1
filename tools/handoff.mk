# Hand-off views of both levels into $(HANDOFF)/LEVEL, each read back once, with a manifest;
# included by the Makefile
#
# The views are taken from the final layouts as they stand, and a missing one stops make (make
# signoff-build makes them). Those files are no prerequisites, so that no layout stage reruns here:
# a signature of their content in $(HANDOFF)/work decides when the views are written again.

HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_THREADS := 2

# The named path of the read-back: a link input into the first register of its partition, timed at
# each corner from the level's Liberty view and flat. The two agree to about a picosecond, while the
# typical view in place of the slow one moves the top's path by 59 ps at setup and 109 ps at hold.
HANDOFF_FROM_psb_port := link_rx_data[0]
HANDOFF_FROM_dolphin_psb := link0_rx_data[0]
HANDOFF_MARGIN := 10

HANDOFF_FILES_psb_port := $(addprefix psb_port,.gds .lef .v .spef _SS.lib _TT.lib _FF.lib _func.sdc _shift.sdc)
HANDOFF_FILES_dolphin_psb := $(addprefix dolphin_psb,.gds .lef .v .spef _SS.lib _TT.lib _FF.lib _func.sdc _shift.sdc)

HANDOFF_PORT_INPUTS := $(PORT)/final.odb $(PORT)/final.gds \
	$(addprefix $(PORT)/views/psb_port,.lef .v _SS.lib _TT.lib _FF.lib _SS.spef) \
	flow/common.tcl flow/cuts.tcl scripts/handoff_sdc.tcl constraints/psb_port.sdc constraints/psb_port_shift.sdc
HANDOFF_TOP_INPUTS := $(TOP)/final.odb $(TOP)/final.def $(TOP)/final.spef $(TOP)/final.gds \
	$(addprefix $(TOP_PORT_VIEWS)/psb_port,.lef _SS.lib _TT.lib _FF.lib) \
	flow/common.tcl flow/cuts.tcl flow/dolphin_psb/views.tcl flow/dolphin_psb/handoff.tcl scripts/handoff_sdc.tcl \
	flow/dolphin_psb/bump_grid.tcl flow/dolphin_psb/bumps.toml \
	constraints/dolphin_psb.sdc constraints/dolphin_psb_shift.sdc

# $(1) level, $(2) build folder
HANDOFF_ENV = BUILD_DIR=$(abspath $(2)) DESIGN=$(1) THREADS=$(HANDOFF_THREADS) \
	HANDOFF_DIR=$(abspath $(HANDOFF))/$(1) WORK_DIR=$(abspath $(HANDOFF_WORK))/$(1)

.PHONY: handoff handoff-psb_port handoff-dolphin_psb

handoff: handoff-psb_port handoff-dolphin_psb

handoff-psb_port: $(HANDOFF)/psb_port/manifest.txt

handoff-dolphin_psb: $(HANDOFF)/dolphin_psb/manifest.txt

# $(1) signature file, $(2) inputs
define handoff_signature
$(1): FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $(2) > $$@.new || { rm -f $$@.new; echo "handoff: inputs missing, see above (make signoff-build makes them)"; exit 1; }
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "changed: $$(notdir $$(@D))"; fi
endef

$(eval $(call handoff_signature,$(HANDOFF_WORK)/psb_port/inputs,$(HANDOFF_PORT_INPUTS)))
$(eval $(call handoff_signature,$(HANDOFF_WORK)/dolphin_psb/inputs,$(HANDOFF_TOP_INPUTS)))

# Partition: the GDS and the views of its own flow copied, with one SPEF, since the kit's one set
# of extraction rules gives every corner the same parasitics; the constraints of each mode written
$(HANDOFF_WORK)/psb_port/views.ok: $(HANDOFF_WORK)/psb_port/inputs
	rm -rf $(HANDOFF)/psb_port $@ && mkdir -p $(HANDOFF)/psb_port
	cp $(PORT)/final.gds $(HANDOFF)/psb_port/psb_port.gds
	cp $(addprefix $(PORT)/views/psb_port,.lef .v _SS.lib _TT.lib _FF.lib) $(HANDOFF)/psb_port/
	cp $(PORT)/views/psb_port_SS.spef $(HANDOFF)/psb_port/psb_port.spef
	for mode in func shift; do \
		$(call HANDOFF_ENV,psb_port,$(PORT)) MODE=$$mode SPEF=$(abspath $(HANDOFF))/psb_port/psb_port.spef \
			$(PNR) -exit scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/psb_port/sdc_$$mode.log 2>&1 \
			|| { tail -20 $(HANDOFF_WORK)/psb_port/sdc_$$mode.log; exit 1; }; \
	done
	@touch $@

# Top: the merged GDS and the final parasitics copied; the abstract, netlist and each corner's
# timing view written in sessions of their own, then the constraints of each mode
$(HANDOFF_WORK)/dolphin_psb/views.ok: $(HANDOFF_WORK)/dolphin_psb/inputs
	rm -rf $(HANDOFF)/dolphin_psb $@ && mkdir -p $(HANDOFF)/dolphin_psb
	cp $(TOP)/final.gds $(HANDOFF)/dolphin_psb/dolphin_psb.gds
	cp $(TOP)/final.spef $(HANDOFF)/dolphin_psb/dolphin_psb.spef
	for view in abstract SS TT FF; do \
		$(call HANDOFF_ENV,dolphin_psb,$(TOP)) PORT_VIEWS=$(abspath $(TOP_PORT_VIEWS)) VIEW=$$view \
			$(PNR) -exit flow/dolphin_psb/handoff.tcl > $(HANDOFF_WORK)/dolphin_psb/views_$$view.log 2>&1 \
			|| { tail -20 $(HANDOFF_WORK)/dolphin_psb/views_$$view.log; exit 1; }; \
	done
	for mode in func shift; do \
		$(call HANDOFF_ENV,dolphin_psb,$(TOP)) PORT_VIEWS=$(abspath $(TOP_PORT_VIEWS)) MODE=$$mode \
			SPEF=$(abspath $(HANDOFF))/dolphin_psb/dolphin_psb.spef \
			$(PNR) -exit scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/dolphin_psb/sdc_$$mode.log 2>&1 \
			|| { tail -20 $(HANDOFF_WORK)/dolphin_psb/sdc_$$mode.log; exit 1; }; \
	done
	@touch $@

# Read-back: the LEF into a fresh database (the partition's with the top's routed DEF), the GDS by
# the viewer, the netlist and parasitics flat by the timer, and each corner's Liberty in a wrapper
# against the flat timing of the named path at that corner
HANDOFF_LEF_ENV_psb_port := USER_DEF=$(abspath $(TOP))/final.def
# The top's supply pins are checked against the straps that sign-off feeds under the bumps
HANDOFF_LEF_ENV_dolphin_psb := BUMPS=$(abspath flow/dolphin_psb/bumps.toml)
HANDOFF_CHECK_INPUTS_psb_port := $(HANDOFF_WORK)/dolphin_psb/inputs
HANDOFF_NETLISTS_psb_port := $(abspath $(HANDOFF))/psb_port/psb_port.v
HANDOFF_NETLISTS_dolphin_psb := $(abspath $(HANDOFF))/dolphin_psb/dolphin_psb.v $(HANDOFF_NETLISTS_psb_port)

# $(1) level, $(2) build folder
define handoff_checks
$(HANDOFF_WORK)/$(1)/checks.ok: $(HANDOFF_WORK)/$(1)/views.ok $(HANDOFF_WORK)/psb_port/views.ok \
		$(HANDOFF_CHECK_INPUTS_$(1)) scripts/handoff_lef.tcl scripts/handoff_gds.py scripts/handoff_timing.tcl
	rm -f $$@ $(HANDOFF)/$(1)/manifest.txt
	$(call HANDOFF_ENV,$(1),$(2)) FINAL_DEF=$(abspath $(2))/final.def $(HANDOFF_LEF_ENV_$(1)) \
		$(PNR) -exit scripts/handoff_lef.tcl > $(HANDOFF_WORK)/$(1)/lef.log 2>&1; \
		status=$$$$?; grep "^lef " $(HANDOFF_WORK)/$(1)/lef.log || tail -10 $(HANDOFF_WORK)/$(1)/lef.log; exit $$$$status
	klayout -zz -r scripts/handoff_gds.py -rd gds=$(HANDOFF)/$(1)/$(1).gds -rd design=$(1) \
		-rd lef=$(HANDOFF)/$(1)/$(1).lef > $(HANDOFF_WORK)/$(1)/gds.log 2>&1; \
		status=$$$$?; grep "^gds " $(HANDOFF_WORK)/$(1)/gds.log || tail -10 $(HANDOFF_WORK)/$(1)/gds.log; exit $$$$status
	for side in flat:SS flat:TT flat:FF model:SS model:TT model:FF; do \
		$(call HANDOFF_ENV,$(1),$(2)) SIDE=$$$${side%:*} CORNER=$$$${side#*:} FROM='$(HANDOFF_FROM_$(1))' \
			MARGIN=$(HANDOFF_MARGIN) NETLISTS="$(HANDOFF_NETLISTS_$(1))" \
			PARTITION_SPEF=$(abspath $(HANDOFF))/psb_port/psb_port.spef \
			$(PNR) -exit scripts/handoff_timing.tcl > $(HANDOFF_WORK)/$(1)/timing_$$$${side%:*}_$$$${side#*:}.log 2>&1; \
		status=$$$$?; grep "^timing " $(HANDOFF_WORK)/$(1)/timing_$$$${side%:*}_$$$${side#*:}.log \
			|| tail -10 $(HANDOFF_WORK)/$(1)/timing_$$$${side%:*}_$$$${side#*:}.log; \
		test $$$$status -eq 0 || exit 1; \
	done
	@touch $$@
endef

$(eval $(call handoff_checks,psb_port,$(PORT)))
$(eval $(call handoff_checks,dolphin_psb,$(TOP)))

# Commit and state of the checkout that wrote the views, the read-back's verdicts, the inputs'
# sums and a sum of every file
$(HANDOFF)/%/manifest.txt: $(HANDOFF_WORK)/%/checks.ok
	cd $(HANDOFF)/$* && for file in $(HANDOFF_FILES_$*); do test -s $$file || { echo "handoff: $$file is empty"; exit 1; }; done
	{ echo "design $*"; \
		echo "commit $$(git rev-parse HEAD)"; \
		changes=$$(git status --porcelain | wc -l); \
		if test $$changes -eq 0; then echo "tree clean"; else echo "tree dirty, $$changes paths:"; git status --porcelain; fi; \
		echo; echo "read back"; \
		grep -h -E "^(lef|gds|timing) $*(:| )" $(addprefix $(HANDOFF_WORK)/$*/,lef.log gds.log \
			$(foreach side,flat model,$(foreach corner,SS TT FF,timing_$(side)_$(corner).log))); \
		echo; echo "inputs (sha256)"; cat $(HANDOFF_WORK)/$*/inputs; \
		echo; echo "files (sha256)"; cd $(HANDOFF)/$* && sha256sum $(HANDOFF_FILES_$*); \
	} > $@.new
	mv $@.new $@
	@sed -n '1,3p' $@
