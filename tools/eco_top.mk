# Release 1.2 top ECO: spare cell groups added to a copy of the routed 1.1 top, routed, filled and
# streamed with the partition's layout, all in $(TOP_ECO); included by the Makefile after
# tools/tools.mk, tools/top.mk and tools/eco.mk
#
# The 1.1 databases and views enter as they are. Each is built where it is missing, but one that
# is there is never remade: it stays out of the prerequisites, and the signature sums its content.

TOP_ECO := $(BUILD)/dolphin_psb_eco
TOP_ECO_START := $(TOP)/final.odb

# The partition's layout and views: release 1.2's once the partition's ECO has written them. A make
# call that builds both ECOs reads this before the partition's are there, so it should name them.
ECO_PORT_GDS ?= $(firstword $(wildcard $(BUILD)/psb_port_eco/final.gds) $(PORT)/final.gds)
ECO_PORT_VIEWS ?= $(if $(wildcard $(BUILD)/psb_port_eco/views.ok),$(BUILD)/psb_port_eco/views,$(TOP_PORT_VIEWS))

TOP_ECO_ENV = BUILD_DIR=$(abspath $(TOP_ECO)) DESIGN=dolphin_psb THREADS=$(TOP_THREADS) \
	PORT_VIEWS=$(abspath $(ECO_PORT_VIEWS)) LAYOUT_HOOK=$(abspath tools/top_hook.tcl)
TOP_ECO_ROUND := flow/common.tcl flow/cuts.tcl flow/spares.tcl flow/dolphin_psb/spares.tcl \
	flow/dolphin_psb/eco_release.tcl flow/dolphin_psb/views.tcl flow/dolphin_psb/report.tcl \
	flow/psb_port/report.tcl constraints/dolphin_psb.sdc tools/top_hook.tcl
TOP_ECO_VIEWS := $(addprefix $(ECO_PORT_VIEWS)/,psb_port.lef psb_port_SS.lib psb_port_FF.lib)

eco_missing = $(foreach file,$(1),$(if $(wildcard $(file)),,$(file)))

# $(1) signature file, $(2) inputs made here, $(3) inputs from release 1.1
define eco_signature
$(1): $(2) $(call eco_missing,$(3)) FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $(2) $(3) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "changed: $$(notdir $$@)"; fi
endef

$(eval $(call eco_signature,$(TOP_ECO)/sig/round,$(TOP_ECO_ROUND),$(TOP_ECO_START) $(TOP_ECO_VIEWS)))
$(eval $(call eco_signature,$(TOP_ECO)/sig/gds,$(TOP_ECO)/final.def scripts/stream_gds.py,\
	$(ECO_PORT_GDS) $(ECO_PORT_VIEWS)/psb_port.lef))

.PHONY: eco-dolphin_psb

eco-dolphin_psb: $(TOP_ECO)/final.odb $(TOP_ECO)/final.def $(TOP_ECO)/final.gds

# The round on a copy of the routed 1.1 top; the spares' figures and the router's last count
$(TOP_ECO)/final.odb: $(TOP_ECO)/sig/round
	@mkdir -p $(TOP_ECO)/logs $(TOP_ECO)/reports
	cp $(TOP_ECO_START) $(TOP_ECO)/0_start.odb
	$(TOP_ECO_ENV) $(PNR) -exit flow/dolphin_psb/eco_release.tcl > $(TOP_ECO)/logs/eco_round.log 2>&1 \
		|| { tail -20 $(TOP_ECO)/logs/eco_round.log; exit 1; }
	@grep -E "^(fill removed|spares:|detailed route)" $(TOP_ECO)/logs/eco_round.log
	@grep -E "DRT-0199|LPN-0001\] detailed_route" $(TOP_ECO)/logs/eco_round.log | tail -2
	@head -5 $(TOP_ECO)/reports/final.txt

$(TOP_ECO)/final.def $(TOP_ECO)/final.spef $(TOP_ECO)/reports/final.txt: $(TOP_ECO)/final.odb
	@test -s $@

# The partitions' GDS fills their abstracts
$(TOP_ECO)/final.gds: $(TOP_ECO)/sig/gds
	klayout -zz -r scripts/stream_gds.py -rd routed=$(TOP_ECO)/final.def -rd out=$@ \
		-rd lefs="$(GDS_LEFS) $(abspath $(ECO_PORT_VIEWS))/psb_port.lef" -rd cells="$(GDS_CELLS)" \
		-rd blocks=$(ECO_PORT_GDS) > $(TOP_ECO)/logs/gds.log 2>&1 \
		|| { tail -20 $(TOP_ECO)/logs/gds.log; exit 1; }
	@tail -1 $(TOP_ECO)/logs/gds.log

# Where the spares sit; the layout tool draws none, so the viewer reads the DEF
$(TOP_ECO)/reports/spares.png: $(TOP_ECO)/final.def flow/spares_image.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(TOP_ECO))/final.def PICTURE_PNG=$(abspath $@) \
		PORT_LEF=$(abspath $(ECO_PORT_VIEWS))/psb_port.lef \
		$(VIEWER) -gui -no_splash -exit flow/spares_image.tcl > $(TOP_ECO)/logs/spares_picture.log 2>&1
	@test -s $@
