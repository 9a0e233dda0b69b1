# Full sign-off, outside CI: every level rebuilt to GDS, the sign-off command on each level in turn,
# then the project's own checks at both levels, the IR drop at 1.25 times peak power, which reads
# the sign-off's power tables, and the memory BIST on the final netlists. It takes hours.
#
# The two sign-off runs never overlap, since one run takes most of the machine's memory. Each step
# runs even when an earlier one fails, so that one pass lists every miss. The recursive make
# stands on a line of its own, because make -n still runs such a line.

SIGNOFF_MISSES := $(BUILD)/signoff_misses.txt
# Cores for each run: the top's whole run peaked near 25 GB at four
SIGNOFF_JOBS_PORT := 8
SIGNOFF_JOBS_TOP := 4
# --record, in a run that is to write runs/signoff.csv anew; --release plants the faults too
SIGNOFF_ARGS :=
# The top's faults at a release run the IR drop check in a copy of the project, which holds no run
# folder but its report, so the check is told where the two runs wrote their power tables
SIGNOFF_ENV_TOP = IR_POWER=$(abspath $(IR_POWER))

.PHONY: signoff signoff-build

signoff: signoff-build
	rm -f $(SIGNOFF_MISSES)
	signoff run signoff/psb_port.toml -j $(SIGNOFF_JOBS_PORT) $(SIGNOFF_ARGS) || echo "psb_port: sign-off" >> $(SIGNOFF_MISSES)
	$(SIGNOFF_ENV_TOP) signoff run signoff/dolphin_psb.toml -j $(SIGNOFF_JOBS_TOP) $(SIGNOFF_ARGS) || echo "dolphin_psb: sign-off" >> $(SIGNOFF_MISSES)
	$(MAKE) -k $(addprefix checks-,$(CHECK_LEVELS)) || echo "own checks" >> $(SIGNOFF_MISSES)
	$(MAKE) ir-peak || echo "IR drop at 1.25 times peak power" >> $(SIGNOFF_MISSES)
	$(MAKE) mbist-final || echo "memory BIST on the final netlist" >> $(SIGNOFF_MISSES)
	@if test -s $(SIGNOFF_MISSES); then echo "signoff: misses in"; cat $(SIGNOFF_MISSES); exit 1; fi
	@echo "signoff: both levels and the own checks passed"

# The bench copy, then the partition to GDS with its views, then the top to GDS
signoff-build: bench-src route-psb_port gds-psb_port views-psb_port route-dolphin_psb gds-dolphin_psb
