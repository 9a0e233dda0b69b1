# Stage rules of the top level, dolphin_psb; included by the Makefile after tools/tools.mk, whose
# tool commands and signature rule they use
#
# The partitions enter as their abstract and timing views: psb_port.lef, psb_port_SS.lib and
# psb_port_FF.lib in $(TOP_PORT_VIEWS).

TOP := $(BUILD)/dolphin_psb
TOP_PORT_VIEWS ?= $(PORT)/views
# The top runs on six threads, at which its results repeat exactly
TOP_THREADS := 6
TOP_ENV = BUILD_DIR=$(abspath $(TOP)) DESIGN=dolphin_psb THREADS=$(TOP_THREADS) \
	PORT_VIEWS=$(abspath $(TOP_PORT_VIEWS)) LAYOUT_HOOK=$(abspath tools/top_hook.tcl)
TOP_VIEWS := $(addprefix $(TOP_PORT_VIEWS)/,psb_port.lef psb_port_SS.lib psb_port_FF.lib)

TOP_FLOOR := flow/common.tcl flow/cuts.tcl flow/dolphin_psb/floorplan.tcl flow/dolphin_psb/partitions.tcl \
	flow/dolphin_psb/pins.tcl flow/dolphin_psb/views.tcl flow/psb_port/scan.tcl \
	constraints/dolphin_psb.sdc $(TOP_VIEWS)
TOP_PDN := flow/common.tcl flow/cuts.tcl flow/dolphin_psb/pdn.tcl flow/dolphin_psb/bump_grid.tcl \
	flow/dolphin_psb/views.tcl constraints/dolphin_psb.sdc
# Every stage that times the design reads the partitions' timing views, so their content is in
# each stage's signature: a partition laid out again reruns the top from placement on, even where
# its abstract, and so the top's floorplan, came out the same
TOP_PLACE := flow/common.tcl flow/cuts.tcl flow/dolphin_psb/place.tcl flow/dolphin_psb/views.tcl \
	flow/dolphin_psb/scan.tcl flow/psb_port/scan.tcl constraints/dolphin_psb.sdc tools/top_hook.tcl \
	$(TOP_VIEWS)
TOP_BACK := flow/common.tcl flow/cuts.tcl flow/dolphin_psb/views.tcl flow/dolphin_psb/report.tcl \
	flow/psb_port/report.tcl constraints/dolphin_psb.sdc tools/top_hook.tcl $(TOP_VIEWS)
TOP_CLOCK := flow/dolphin_psb/clock.tcl flow/dolphin_psb/scan.tcl flow/psb_port/scan.tcl $(PORT)/reports/final.txt
TOP_CTS := $(TOP_BACK) $(TOP_CLOCK) flow/dolphin_psb/cts.tcl
TOP_ROUTE := $(TOP_BACK) $(TOP_CLOCK) flow/dolphin_psb/route.tcl flow/spares.tcl flow/dolphin_psb/spares.tcl
TOP_ECO := $(TOP_BACK) flow/dolphin_psb/eco.tcl
TOP_FINISH := $(TOP_BACK) flow/dolphin_psb/finish.tcl

$(eval $(call signature,$(TOP)/sig/synth,$(RTL) constraints/dolphin_psb.sdc tools/synth.tcl))
$(eval $(call signature,$(TOP)/sig/floorplan,$(TOP)/synth/synth.v $(TOP_FLOOR)))
$(eval $(call signature,$(TOP)/sig/pdn,$(TOP)/1_floorplan.odb $(TOP_PDN)))
$(eval $(call signature,$(TOP)/sig/global,$(TOP)/2_pdn.odb $(TOP_PLACE)))
$(eval $(call signature,$(TOP)/sig/scan,$(TOP)/3_global_place.odb $(TOP_PLACE)))
$(eval $(call signature,$(TOP)/sig/detail,$(TOP)/4_scan.odb $(TOP_PLACE)))
$(eval $(call signature,$(TOP)/sig/cts,$(TOP)/5_place.odb $(TOP_CTS)))
$(eval $(call signature,$(TOP)/sig/global_route,$(TOP)/6_cts.odb $(TOP_ROUTE)))
$(eval $(call signature,$(TOP)/sig/route,$(TOP)/7_global_route.odb $(TOP_ROUTE)))
$(eval $(call signature,$(TOP)/sig/eco,$(TOP)/8_route.odb $(TOP)/8_route.spef $(TOP_ECO)))
$(eval $(call signature,$(TOP)/sig/finish,$(TOP)/9_eco.odb $(TOP_FINISH)))
$(eval $(call signature,$(TOP)/sig/gds,$(TOP)/final.def $(PORT)/final.gds \
	$(TOP_PORT_VIEWS)/psb_port.lef scripts/stream_gds.py))

.PHONY: synth-dolphin_psb floorplan-dolphin_psb place-dolphin_psb cts-dolphin_psb route-dolphin_psb \
	gds-dolphin_psb bumps-dolphin_psb

synth-dolphin_psb: $(TOP)/synth/synth.v

floorplan-dolphin_psb: $(TOP)/2_pdn.odb $(TOP)/reports/2_pdn.png

place-dolphin_psb: $(TOP)/5_place.odb $(TOP)/reports/5_place.png

cts-dolphin_psb: $(TOP)/6_cts.odb

# Routed and filled
route-dolphin_psb: $(TOP)/final.odb $(TOP)/reports/final.png

# With the partitions' own layout merged
gds-dolphin_psb: $(TOP)/final.gds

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

$(TOP)/4_scan.odb: $(TOP)/sig/scan
	$(TOP_ENV) STEP=scan $(PNR) -exit flow/dolphin_psb/place.tcl > $(TOP)/logs/4_scan.log 2>&1 \
		|| { tail -20 $(TOP)/logs/4_scan.log; exit 1; }
	@grep "^scan:" $(TOP)/logs/4_scan.log

$(TOP)/5_place.odb: $(TOP)/sig/detail
	$(TOP_ENV) STEP=detail $(PNR) -exit flow/dolphin_psb/place.tcl > $(TOP)/logs/5_place.log 2>&1 \
		|| { tail -20 $(TOP)/logs/5_place.log; exit 1; }
	@head -5 $(TOP)/reports/5_place.txt

$(TOP)/6_cts.odb: $(TOP)/sig/cts
	$(TOP_ENV) $(PNR) -exit flow/dolphin_psb/cts.tcl > $(TOP)/logs/6_cts.log 2>&1 \
		|| { tail -20 $(TOP)/logs/6_cts.log; exit 1; }
	@head -5 $(TOP)/reports/6_cts.txt

$(TOP)/7_global_route.odb: $(TOP)/sig/global_route
	$(TOP_ENV) STEP=global $(PNR) -exit flow/dolphin_psb/route.tcl > $(TOP)/logs/7_global_route.log 2>&1 \
		|| { tail -20 $(TOP)/logs/7_global_route.log; exit 1; }
	@head -5 $(TOP)/reports/7_global_route.txt

$(TOP)/8_route.odb: $(TOP)/sig/route
	$(TOP_ENV) STEP=detail $(PNR) -exit flow/dolphin_psb/route.tcl > $(TOP)/logs/8_route.log 2>&1 \
		|| { tail -20 $(TOP)/logs/8_route.log; exit 1; }
	@head -5 $(TOP)/reports/8_route.txt

$(TOP)/8_route.spef: $(TOP)/8_route.odb
	@test -s $@

# ECO on the routed database: hold delay given back on the ports into the partitions
$(TOP)/9_eco.odb: $(TOP)/sig/eco
	$(TOP_ENV) $(PNR) -exit flow/dolphin_psb/eco.tcl > $(TOP)/logs/9_eco.log 2>&1 \
		|| { tail -20 $(TOP)/logs/9_eco.log; exit 1; }
	@grep -E "^(hold cells removed|delay cells resized|hold after)" $(TOP)/logs/9_eco.log
	@head -3 $(TOP)/reports/9_eco.txt

# Fill and the final database; final.def is written with it
$(TOP)/final.odb: $(TOP)/sig/finish
	$(TOP_ENV) $(PNR) -exit flow/dolphin_psb/finish.tcl > $(TOP)/logs/10_finish.log 2>&1 \
		|| { tail -20 $(TOP)/logs/10_finish.log; exit 1; }
	@head -5 $(TOP)/reports/final.txt

$(TOP)/final.def: $(TOP)/final.odb
	@test -s $@

# The partitions' GDS fills their abstracts
$(TOP)/final.gds: $(TOP)/sig/gds
	klayout -zz -r scripts/stream_gds.py -rd routed=$(TOP)/final.def -rd out=$@ \
		-rd lefs="$(GDS_LEFS) $(abspath $(TOP_PORT_VIEWS))/psb_port.lef" -rd cells="$(GDS_CELLS)" \
		-rd blocks=$(PORT)/final.gds > $(TOP)/logs/11_gds.log 2>&1 \
		|| { tail -20 $(TOP)/logs/11_gds.log; exit 1; }
	@tail -1 $(TOP)/logs/11_gds.log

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
