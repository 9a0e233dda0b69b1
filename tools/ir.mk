# Static IR drop of both levels at 1.25 times the workload's power, after the sign-off runs; included
# by the Makefile. The instance power is the sign-off's own power table of each level, which it writes
# under build/signoff whatever BUILD is.

IR_DIR ?= $(BUILD)/ir_peak
IR_POWER ?= build/signoff
IR_SCALE ?= 1.25
IR_LIMIT_PCT := 3
IR_THREADS := 2
# The typical corner, whose cell power the sign-off reports
IR_SUPPLY := 0.7
IR_ODB_psb_port ?= $(PORT)/final.odb
IR_ODB_dolphin_psb ?= $(TOP)/final.odb
IR_FEED_psb_port := M6
IR_FEED_dolphin_psb := bumps

IR_POWER_ARGS = --macros signoff/psb_port.limits.toml --scale $(IR_SCALE) --supply $(IR_SUPPLY)
IR_POWER_ARGS_dolphin_psb = --partition psb_port $(IR_DIR)/psb_port --bumps flow/dolphin_psb/bumps.toml

.PHONY: ir-peak

# The partition first, since the top draws the partition's power at each copy's pins
ir-peak:
	rm -rf $(IR_DIR)
	for level in psb_port dolphin_psb; do \
		$(MAKE) --no-print-directory ir-peak-level LEVEL=$$level || exit 1; \
	done
	python3 scripts/ir_peak.py judge $(IR_DIR) psb_port dolphin_psb --limit $(IR_LIMIT_PCT)

.PHONY: ir-peak-level
ir-peak-level:
	@mkdir -p $(IR_DIR)/$(LEVEL)
	@test -s $(IR_ODB_$(LEVEL)) || { echo "ir-peak: FAIL, no $(IR_ODB_$(LEVEL))"; exit 1; }
	python3 scripts/ir_peak.py power $(LEVEL) $(IR_DIR)/$(LEVEL) \
		--instances $(IR_POWER)/$(LEVEL)/power/instances.tsv $(IR_POWER_ARGS) $(IR_POWER_ARGS_$(LEVEL))
	IR_LEVEL_DIR=$(abspath $(IR_DIR)/$(LEVEL)) ODB=$(abspath $(IR_ODB_$(LEVEL))) FEED=$(IR_FEED_$(LEVEL)) \
		SUPPLY=$(IR_SUPPLY) THREADS=$(IR_THREADS) $(PNR) -exit scripts/ir_peak.tcl \
		> $(IR_DIR)/$(LEVEL)/solve.log 2>&1 || { tail -20 $(IR_DIR)/$(LEVEL)/solve.log; exit 1; }
	@grep -E "^(feed|solved)" $(IR_DIR)/$(LEVEL)/solve.log
