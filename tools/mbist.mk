# Memory BIST on the final netlists: the top's netlist from its final database with the eight
# partitions' final netlist, the kit's cell models and the SRAM models, in four states

MBIST_DIR ?= $(CHECKS)/mbist
MBIST_OUT = $(abspath $(MBIST_DIR))
MBIST_THREADS ?= 2
MBIST_PORT_NETLIST := $(PORT)/views/psb_port.v
MBIST_WATCH := tb/sram_watch_pkg.sv tb/sram_watch.sv tb/sram_fault.sv
MBIST_BENCH := tb/psb_tb_pkg.sv tb/psb_tb.sv
MBIST_FINAL_BENCH := $(MBIST_WATCH) tb/mbist_final_tb.sv
# SRAM 6 of port 5, bits [191:128] of bank 1
MBIST_FAULTY := mbist_final_tb.dut.u_port5.u_store.g_bank[1].g_slice[2].u_sram.u_ram

MBIST_SIM = cd $(MBIST_OUT) && $(SIM) sim --threads $(MBIST_THREADS) --build-threads $(MBIST_THREADS) -nospecify \
	$(abspath $(CHECKS)/cells.v) dolphin_psb.v $(abspath $(MBIST_PORT_NETLIST) $(SRAM_MODELS))

.PHONY: mbist-final

# The layout rules are left out of the prerequisites, so that the target only reads a finished
# build. A missing database or netlist fails the target.
mbist-final: $(CHECKS)/cells.v $(SRAM_MODELS) $(MBIST_BENCH) $(MBIST_FINAL_BENCH) scripts/level_netlist.tcl
	rm -rf $(MBIST_OUT) && mkdir -p $(MBIST_OUT)
	@for file in $(TOP)/final.odb $(MBIST_PORT_NETLIST); do \
		test -s $$file || { echo "mbist-final: $$file is missing"; exit 1; }; \
	done
	BUILD_DIR=$(abspath $(TOP)) DESIGN=dolphin_psb THREADS=$(MBIST_THREADS) CHECK_DIR=$(MBIST_OUT) \
		$(PNR) -exit scripts/level_netlist.tcl > $(MBIST_OUT)/netlist.log 2>&1 \
		|| { tail -20 $(MBIST_OUT)/netlist.log; exit 1; }

# The bench's own memory BIST test
	$(MBIST_SIM) --top psb_tb $(abspath $(MBIST_BENCH)) +test=mbist > bench.log 2>&1 \
		|| { grep -E "ERROR|FAIL" $(MBIST_OUT)/bench.log | head -20; tail -5 $(MBIST_OUT)/bench.log; exit 1; }
	grep -E "^(NOTE .*memory BIST|SUMMARY|BENCH)" $(MBIST_OUT)/bench.log

# Every SRAM passes, and a start with lines queued is refused
	$(MBIST_SIM) --top mbist_final_tb $(abspath $(MBIST_FINAL_BENCH)) +test=pass > pass.log 2>&1 \
		|| { grep -E "^(ERROR|sram)" $(MBIST_OUT)/pass.log | head -20; tail -5 $(MBIST_OUT)/pass.log; exit 1; }
	grep -Ev "^(sram|ERROR)" $(MBIST_OUT)/pass.log

# One stuck bit in one SRAM fails that SRAM and its port alone
	$(MBIST_SIM) --top mbist_final_tb $(abspath $(MBIST_FINAL_BENCH)) +test=fault \
		'+expected_fault=$(MBIST_FAULTY)' '+faulty_sram=$(MBIST_FAULTY)' > fault.log 2>&1 \
		|| { grep -E "^(ERROR|sram)" $(MBIST_OUT)/fault.log | head -20; tail -5 $(MBIST_OUT)/fault.log; exit 1; }
	grep -v "warning:" $(MBIST_OUT)/fault.log

# The same expectations without the fault must fail, or the fault run proves nothing
	if $(MBIST_SIM) --top mbist_final_tb $(abspath $(MBIST_FINAL_BENCH)) +test=fault \
		'+expected_fault=$(MBIST_FAULTY)' > control.log 2>&1; then \
		echo "mbist-final: the fault run's expectations pass without the fault"; exit 1; \
	fi
	grep -q "^ERROR .*mbist_fail 0, expected 1" $(MBIST_OUT)/control.log
	@echo "mbist-final: without the fault, the fault run fails:"
	@grep "^ERROR" $(MBIST_OUT)/control.log
