# The test command of the README, run by CI on a clean checkout (.ci/run)
#
# Function checks at both levels (lock, design, bench, coverage, mutants), the partition through
# global placement and scan stitching with its constraint, macro and supply checks, the floorplan
# and scan targets on the placed partition (and that check seen to fail on a bad DEF), equivalence
# of the CI netlist with the RTL, and the early sign-off of each level.

CI_CORES := 12

.PHONY: ci ci-function ci-function-psb_port ci-function-dolphin_psb ci-layout \
	ci-floorplan-selftest

# The function checks keep 12 cores, one level after the other; the layout part, which mostly runs
# one or two threads at a time, goes beside them on the rest of the machine
ci:
	$(MAKE) -j 2 ci-function ci-layout
	@echo "ci: all steps passed"

ci-function:
	$(MAKE) ci-function-dolphin_psb
	$(MAKE) ci-function-psb_port

ci-function-dolphin_psb: bench-src
	signoff run signoff/dolphin_psb.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(BUILD)/ci/dolphin_psb

ci-function-psb_port: bench-src
	signoff run signoff/psb_port.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(BUILD)/ci/psb_port

ci-layout: ci-flow check-floorplan-psb_port ci-floorplan-selftest equiv-psb_port early-psb_port early-dolphin_psb

# The floorplan check must fail on a placement with one link pin moved to the spine edge
ci-floorplan-selftest: $(PORT)/5_place.odb
	python3 scripts/move_pin.py $(PORT)/5_place.def link_rx_valid east $(PORT)/bad_pin.def
	if $(PORT_ENV) CHECK_DEF=$(PORT)/bad_pin.def $(PNR) -exit scripts/check_floorplan.tcl > $(PORT)/logs/bad_pin.log 2>&1; then \
		echo "check_floorplan passed a misplaced pin"; exit 1; \
	else \
		grep "pin_sides" $(PORT)/logs/bad_pin.log; \
	fi
