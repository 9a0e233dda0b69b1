# Placed instances of each level by kind, and of the whole block, from the final databases as they
# stand: the rule builds no layout stage
CELLS_DIR ?= $(BUILD)/cells

.PHONY: cells

cells:
	@mkdir -p $(CELLS_DIR)
	for level in psb_port dolphin_psb; do \
		DESIGN=$$level BUILD_DIR=$(abspath $(BUILD))/$$level CELLS_DIR=$(abspath $(CELLS_DIR)) \
			$(PNR) -exit scripts/cell_breakdown.tcl > $(CELLS_DIR)/$$level.log 2>&1 \
			|| { tail -25 $(CELLS_DIR)/$$level.log; exit 1; }; \
	done
	@cat $(CELLS_DIR)/block.rst
