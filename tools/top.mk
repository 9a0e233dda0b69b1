# Stage rules of the top level, dolphin_psb; included by the Makefile after tools/tools.mk, whose
# tool commands and signature rule they use
#
# The partitions enter as their abstract and timing views: psb_port.lef, psb_port_SS.lib and
# psb_port_FF.lib in $(TOP_PORT_VIEWS).

TOP := $(BUILD)/dolphin_psb
TOP_PORT_VIEWS ?= $(PORT)/views
TOP_ENV = BUILD_DIR=$(abspath $(TOP)) DESIGN=dolphin_psb THREADS=$(THREADS) \
	PORT_VIEWS=$(abspath $(TOP_PORT_VIEWS))
TOP_VIEWS := $(addprefix $(TOP_PORT_VIEWS)/,psb_port.lef psb_port_SS.lib psb_port_FF.lib)

TOP_FLOOR := flow/common.tcl flow/dolphin_psb/floorplan.tcl flow/dolphin_psb/partitions.tcl \
	flow/dolphin_psb/pins.tcl flow/dolphin_psb/views.tcl flow/psb_port/scan.tcl \
	constraints/dolphin_psb.sdc $(TOP_VIEWS)
TOP_PDN := flow/common.tcl flow/dolphin_psb/pdn.tcl flow/dolphin_psb/bump_grid.tcl \
	flow/dolphin_psb/views.tcl constraints/dolphin_psb.sdc
TOP_PLACE := flow/common.tcl flow/dolphin_psb/place.tcl flow/dolphin_psb/views.tcl \
	constraints/dolphin_psb.sdc

$(eval $(call signature,$(TOP)/sig/synth,$(RTL) constraints/dolphin_psb.sdc tools/synth.tcl))
$(eval $(call signature,$(TOP)/sig/floorplan,$(TOP)/synth/synth.v $(TOP_FLOOR)))
$(eval $(call signature,$(TOP)/sig/pdn,$(TOP)/1_floorplan.odb $(TOP_PDN)))
$(eval $(call signature,$(TOP)/sig/global,$(TOP)/2_pdn.odb $(TOP_PLACE)))
$(eval $(call signature,$(TOP)/sig/detail,$(TOP)/3_global_place.odb $(TOP_PLACE)))

.PHONY: synth-dolphin_psb floorplan-dolphin_psb place-dolphin_psb bumps-dolphin_psb

synth-dolphin_psb: $(TOP)/synth/synth.v

floorplan-dolphin_psb: $(TOP)/2_pdn.odb $(TOP)/reports/2_pdn.png

place-dolphin_psb: $(TOP)/4_place.odb $(TOP)/reports/4_place.png

# Synthesis, with psb_port as a black box
$(TOP)/synth/synth.v: $(TOP)/sig/synth
	@mkdir -p $(TOP)/logs
	$(SYNTH) tools/synth.tcl dolphin_psb $(abspath $(TOP))/synth $(THREADS) > $(TOP)/logs/0_synth.log 2>&1 \
		|| { tail -20 $(TOP)/logs/0_synth.log; exit 1; }
	@grep -E "FLOW-040|SLVT share" $(TOP)/logs/0_synth.log

# Layout stages
$(TOP)/1_floorplan.odb: $(TOP)/sig/floorplan
	@mkdir -p $(TOP)/logs
	$(TOP_ENV) $(PNR) -exit flow/dolphin_psb/floorplan.tcl > $(TOP)/logs/1_floorplan.log 2>&1 \
		|| { tail -20 $(TOP)/logs/1_floorplan.log; exit 1; }
	@grep -E "^(outline|u_port|region|scan)" $(TOP)/logs/1_floorplan.log

$(TOP)/2_pdn.odb: $(TOP)/sig/pdn
	$(TOP_ENV) $(PNR) -exit flow/dolphin_psb/pdn.tcl > $(TOP)/logs/2_pdn.log 2>&1 \
		|| { tail -20 $(TOP)/logs/2_pdn.log; exit 1; }

$(TOP)/3_global_place.odb: $(TOP)/sig/global
	$(TOP_ENV) STEP=global $(PNR) -exit flow/dolphin_psb/place.tcl > $(TOP)/logs/3_global_place.log 2>&1 \
		|| { tail -20 $(TOP)/logs/3_global_place.log; exit 1; }

$(TOP)/4_place.odb: $(TOP)/sig/detail
	$(TOP_ENV) STEP=detail $(PNR) -exit flow/dolphin_psb/place.tcl > $(TOP)/logs/4_place.log 2>&1 \
		|| { tail -20 $(TOP)/logs/4_place.log; exit 1; }
	@head -5 $(TOP)/reports/4_place.txt

# Bump feed points for the top's sign-off, written beside their generator and committed
bumps-dolphin_psb: $(TOP)/2_pdn.odb
	$(TOP_ENV) BUMPS=$(abspath flow/dolphin_psb/bumps.toml) $(PNR) -exit flow/dolphin_psb/bumps.tcl \
		> $(TOP)/logs/bumps.log 2>&1 || { tail -20 $(TOP)/logs/bumps.log; exit 1; }
	@grep "^bumps:" $(TOP)/logs/bumps.log

# Pictures; the layout tool draws none, so the viewer reads the stage's DEF
$(TOP)/reports/%.png: $(TOP)/%.odb flow/dolphin_psb/image.tcl
	@mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen STAGE=$* IMAGE=$(abspath $@) $(TOP_ENV) \
		$(VIEWER) -gui -no_splash -exit flow/dolphin_psb/image.tcl > $(TOP)/logs/picture_$*.log 2>&1
	@test -s $@
