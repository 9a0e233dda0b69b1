# Release 1.2 partition ECO: the patched RTL synthesized in the copy, its cones copied into a copy
# of the routed 1.1 partition, and the ECO's own fill, GDS and views, all in $(PORT_ECO)
PORT_ECO := $(BUILD)/psb_port_eco
PORT_ECO_ENV = BUILD_DIR=$(abspath $(PORT_ECO)) START_DIR=$(abspath $(PORT)) DESIGN=psb_port THREADS=$(THREADS)

$(eval $(call signature,$(PORT_ECO)/sig/synth,$(ECO_SRC)/rtl.sums tools/synth.tcl tools/eco_synth.patch))

.PHONY: synth-psb_port-eco

synth-psb_port-eco: $(PORT_ECO)/synth/synth.v

# The 1.1 synthesis script, which reads the RTL beside it, copied into the patched sources; the
# patch keeps REVISION's tie pairs and gates
$(PORT_ECO)/synth/synth.v: $(PORT_ECO)/sig/synth
	@mkdir -p $(PORT_ECO)/logs $(ECO_SRC)/tools
	cp tools/synth.tcl $(ECO_SRC)/tools/synth.tcl
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < tools/eco_synth.patch
	$(SYNTH) $(ECO_SRC)/tools/synth.tcl psb_port $(abspath $(PORT_ECO))/synth $(THREADS) > $(PORT_ECO)/logs/0_synth.log 2>&1 \
		|| { tail -20 $(PORT_ECO)/logs/0_synth.log; exit 1; }
	@grep -E "FLOW-040|SLVT share" $(PORT_ECO)/logs/0_synth.log

# The ECO round on a copy of the routed 1.1 database; its cone script reads the cells' pin
# directions from the kit's LEFs
PORT_ECO_ROUND := flow/common.tcl flow/cuts.tcl flow/psb_port/eco_release.tcl flow/psb_port/report.tcl \
	scripts/eco_cones.py constraints/psb_port.sdc $(wildcard flow/spares.tcl flow/psb_port/spares.tcl)
ECO_LEFS := $(foreach vt,L R SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(foreach macro,$(SRAMS),$(PLATFORM)/lef/$(macro).lef)

$(eval $(call signature,$(PORT_ECO)/sig/round,$(PORT)/final.odb $(PORT_ECO)/synth/synth.v $(PORT_ECO_ROUND)))
$(eval $(call signature,$(PORT_ECO)/sig/gds,$(PORT_ECO)/final.def scripts/stream_gds.py))
$(eval $(call signature,$(PORT_ECO)/sig/views,$(PORT_ECO)/final.odb $(PORT_VIEWS)))

PORT_ECO_VIEW_FILES := $(addprefix $(PORT_ECO)/views/psb_port,.lef .v .sdc \
	$(foreach corner,SS TT FF,_$(corner).lib _$(corner).spef))

.PHONY: eco-psb_port

eco-psb_port: $(PORT_ECO)/final.odb $(PORT_ECO)/final.gds $(PORT_ECO)/views.ok

$(PORT_ECO)/final.odb: $(PORT_ECO)/sig/round
	@mkdir -p $(PORT_ECO)/logs $(PORT_ECO)/reports
	cp $(PORT)/final.odb $(PORT_ECO)/0_start.odb
	echo $(ECO_LEFS) > $(PORT_ECO)/lefs.txt
	$(PORT_ECO_ENV) $(PNR) -exit flow/psb_port/eco_release.tcl > $(PORT_ECO)/logs/eco_round.log 2>&1 \
		|| { tail -20 $(PORT_ECO)/logs/eco_round.log; exit 1; }
	@head -5 $(PORT_ECO)/reports/final.txt

$(PORT_ECO)/final.def: $(PORT_ECO)/final.odb
	@test -s $@

$(PORT_ECO)/final.gds: $(PORT_ECO)/sig/gds
	klayout -zz -r scripts/stream_gds.py -rd routed=$(PORT_ECO)/final.def -rd out=$@ \
		-rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" > $(PORT_ECO)/logs/10_gds.log 2>&1 \
		|| { tail -20 $(PORT_ECO)/logs/10_gds.log; exit 1; }
	@tail -1 $(PORT_ECO)/logs/10_gds.log

$(PORT_ECO)/views.ok: $(PORT_ECO)/sig/views
	@mkdir -p $(PORT_ECO)/views
	$(PORT_ECO_ENV) VIEW=abstract $(PNR) -exit flow/psb_port/views.tcl > $(PORT_ECO)/logs/11_views_abstract.log 2>&1 \
		|| { tail -20 $(PORT_ECO)/logs/11_views_abstract.log; exit 1; }
	for corner in SS TT FF; do \
		$(PORT_ECO_ENV) VIEW=$$corner $(PNR) -exit flow/psb_port/views.tcl > $(PORT_ECO)/logs/11_views_$$corner.log 2>&1 \
			|| { tail -20 $(PORT_ECO)/logs/11_views_$$corner.log; exit 1; }; \
	done
	@ls $(PORT_ECO_VIEW_FILES) > /dev/null
	@touch $@

$(PORT_ECO_VIEW_FILES): $(PORT_ECO)/views.ok
	@test -s $@

# The rehearsed change in metal on the release 1.2 partition: REVISION 2 synthesized for the
# equivalence check, and the tie wires moved on a copy of the ECO'd database
PORT_METAL := $(BUILD)/psb_port_metal
PORT_METAL_ENV = BUILD_DIR=$(abspath $(PORT_METAL)) DESIGN=psb_port THREADS=$(THREADS)

$(eval $(call signature,$(PORT_METAL)/sig/synth,$(ECO_SRC_METAL)/rtl.sums tools/synth.tcl tools/eco_synth.patch))
$(eval $(call signature,$(PORT_METAL)/sig/round,$(PORT_ECO)/final.odb flow/common.tcl flow/cuts.tcl \
	flow/psb_port/eco_metal.tcl flow/psb_port/report.tcl constraints/psb_port.sdc))
$(eval $(call signature,$(PORT_METAL)/sig/gds,$(PORT_METAL)/final.def scripts/stream_gds.py))

.PHONY: eco-psb_port-metal

eco-psb_port-metal: $(PORT_METAL)/synth/synth.v $(PORT_METAL)/final.odb $(PORT_METAL)/final.gds

$(PORT_METAL)/synth/synth.v: $(PORT_METAL)/sig/synth
	@mkdir -p $(PORT_METAL)/logs $(ECO_SRC_METAL)/tools
	cp tools/synth.tcl $(ECO_SRC_METAL)/tools/synth.tcl
	patch -d $(ECO_SRC_METAL) -p1 --no-backup-if-mismatch < tools/eco_synth.patch
	$(SYNTH) $(ECO_SRC_METAL)/tools/synth.tcl psb_port $(abspath $(PORT_METAL))/synth $(THREADS) > $(PORT_METAL)/logs/0_synth.log 2>&1 \
		|| { tail -20 $(PORT_METAL)/logs/0_synth.log; exit 1; }

$(PORT_METAL)/final.odb: $(PORT_METAL)/sig/round
	@mkdir -p $(PORT_METAL)/logs $(PORT_METAL)/reports
	cp $(PORT_ECO)/final.odb $(PORT_METAL)/0_start.odb
	$(PORT_METAL_ENV) $(PNR) -exit flow/psb_port/eco_metal.tcl > $(PORT_METAL)/logs/eco_metal.log 2>&1 \
		|| { tail -20 $(PORT_METAL)/logs/eco_metal.log; exit 1; }
	@cat $(PORT_METAL)/reports/eco_changes.txt
	@head -5 $(PORT_METAL)/reports/final.txt

$(PORT_METAL)/final.def: $(PORT_METAL)/final.odb
	@test -s $@

$(PORT_METAL)/final.gds: $(PORT_METAL)/sig/gds
	klayout -zz -r scripts/stream_gds.py -rd routed=$(PORT_METAL)/final.def -rd out=$@ \
		-rd lefs="$(GDS_LEFS)" -rd cells="$(GDS_CELLS)" > $(PORT_METAL)/logs/10_gds.log 2>&1 \
		|| { tail -20 $(PORT_METAL)/logs/10_gds.log; exit 1; }
