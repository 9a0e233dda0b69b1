# Hold slack of each endpoint as the flow reads it, against sign-off's on the same layout; included
# by the Makefile. It reads a finished sign-off run, which writes under build/signoff whatever
# BUILD is, and no stage rule, so that it can also read a build that is not to be touched.
#
#   make hold-compare HOLD_LEVEL=dolphin_psb HOLD_MODE=shift
#   make hold-compare-all

HOLD_DIR ?= $(BUILD)/hold
HOLD_SIGNOFF ?= build/signoff
HOLD_STAGE ?= final
HOLD_LEVELS := psb_port dolphin_psb
HOLD_MODES := func shift
HOLD_ENV_psb_port = $(PORT_ENV)
HOLD_ENV_dolphin_psb = $(TOP_ENV)
HOLD_NAME = $(HOLD_DIR)/$(HOLD_LEVEL)_$(HOLD_MODE)
HOLD_TIMING = $(HOLD_SIGNOFF)/$(HOLD_LEVEL)/timing/$(HOLD_MODE)

.PHONY: hold-compare hold-compare-all

hold-compare:
	@test -n "$(filter $(HOLD_LEVEL),$(HOLD_LEVELS))" || { echo "hold: FAIL, HOLD_LEVEL must be one of $(HOLD_LEVELS)"; exit 1; }
	@test -n "$(filter $(HOLD_MODE),$(HOLD_MODES))" || { echo "hold: FAIL, HOLD_MODE must be one of $(HOLD_MODES)"; exit 1; }
	@for file in $(BUILD)/$(HOLD_LEVEL)/$(HOLD_STAGE).odb $(BUILD)/$(HOLD_LEVEL)/$(HOLD_STAGE).spef; do \
		test -s $$file || { echo "hold: FAIL, no $$file"; exit 1; }; \
	done
	@mkdir -p $(HOLD_DIR)
	$(HOLD_ENV_$(HOLD_LEVEL)) MODE=$(HOLD_MODE) STAGE=$(HOLD_STAGE) HOLD_TSV=$(abspath $(HOLD_NAME)).tsv \
		$(PNR) -exit scripts/hold_endpoints.tcl > $(HOLD_NAME).log 2>&1 || { tail -20 $(HOLD_NAME).log; exit 1; }
	@grep "^hold" $(HOLD_NAME).log
	python3 scripts/hold_compare.py $(HOLD_NAME).tsv --label "$(HOLD_LEVEL) $(HOLD_MODE) $(HOLD_STAGE)" \
		--ff $(HOLD_TIMING)/FF/sta.tsv --ss $(HOLD_TIMING)/SS/sta.tsv > $(HOLD_NAME).txt; \
		status=$$?; cat $(HOLD_NAME).txt; exit $$status

# Every level and mode, each run even when an earlier one fails
hold-compare-all:
	@failed=""; \
	for level in $(HOLD_LEVELS); do \
		for mode in $(HOLD_MODES); do \
			$(MAKE) --no-print-directory hold-compare HOLD_LEVEL=$$level HOLD_MODE=$$mode || failed="$$failed $$level/$$mode"; \
		done; \
	done; \
	if test -n "$$failed"; then echo "hold: FAIL at$$failed"; exit 1; fi
