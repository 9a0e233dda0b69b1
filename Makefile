# Dolphin-PSB build. The tool commands and stage rules are in tools/tools.mk.
BUILD := build
THREADS := 8

include tools/tools.mk
include tools/top.mk
include tools/checks.mk
-include model/model.mk
include ci.mk
include signoff.mk
include bench.mk
include faults.mk
-include tools/ir.mk
-include tools/mbist.mk
-include tools/handoff.mk
-include tools/cells.mk
-include tools/hold.mk
-include tools/designed_clock.mk

.PHONY: synth-psb_port floorplan-psb_port place-psb_port ci-flow equiv-psb_port \
	check-floorplan-psb_port early-psb_port early-dolphin_psb early-dolphin_psb-placed sim model

synth-psb_port: $(PORT)/synth/synth.v

floorplan-psb_port: $(PORT)/1_floorplan.odb $(PORT)/reports/1_floorplan.png

place-psb_port: $(PORT)/5_place.odb $(PORT)/reports/5_place.png check-floorplan-psb_port

cts-psb_port: $(PORT)/6_cts.odb

# Routed and filled
route-psb_port: $(PORT)/final.odb $(PORT)/reports/final.png

gds-psb_port: $(PORT)/final.gds

# LEF, Liberty at SS, TT and FF, netlist, SPEF and constraints for the top
views-psb_port: $(PORT)/views.ok

# CI: synthesis and the partition through global placement and scan stitching, failing on an
# unconstrained endpoint, a constraint that matches nothing, an illegal macro or an open supply
ci-flow: $(PORT)/checks.ok

equiv-psb_port: $(PORT)/equiv.ok

# Floorplan and scan targets on the placed partition
check-floorplan-psb_port: $(PORT)/5_place.odb
	$(PORT_ENV) STAGE=5_place $(PNR) -exit scripts/check_floorplan.tcl

# Constraints and taps before routing
early-psb_port: $(PORT)/5_place.odb
	signoff run signoff/psb_port.toml --early $(PORT)/5_place.def

# The top in CI is not placed, so its synthesized netlist stands in; after placement, its DEF
early-dolphin_psb: $(BUILD)/dolphin_psb/synth/synth.v
	signoff run signoff/dolphin_psb.toml --early $(BUILD)/dolphin_psb/synth/synth.v

early-dolphin_psb-placed: $(BUILD)/dolphin_psb/5_place.odb
	signoff run signoff/dolphin_psb.toml --early $(BUILD)/dolphin_psb/5_place.def

# Filled in with the testbench and the reference models
sim:
	@echo "sim: no testbench yet"; exit 1

model::
