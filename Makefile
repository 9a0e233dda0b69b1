# Dolphin-PSB build. The tool commands and stage rules are in tools/tools.mk.
BUILD := build
THREADS := 8

include tools/tools.mk
-include model/model.mk

.PHONY: synth-psb_port floorplan-psb_port place-psb_port ci-flow equiv-psb_port \
	check-floorplan-psb_port early-psb_port early-dolphin_psb sim model

synth-psb_port: $(PORT)/synth/synth.v

floorplan-psb_port: $(PORT)/1_floorplan.odb $(PORT)/reports/1_floorplan.png

place-psb_port: $(PORT)/5_place.odb $(PORT)/reports/5_place.png check-floorplan-psb_port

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

early-dolphin_psb: $(BUILD)/dolphin_psb/synth/synth.v
	signoff run signoff/dolphin_psb.toml --early $(BUILD)/dolphin_psb/synth/synth.v

# Filled in with the testbench and the reference models
sim:
	@echo "sim: no testbench yet"; exit 1

model::
