# The project's bench: the locked bench of tb/, copied into the build folder with the tests of
# bench/psb_tb.patch applied over it. Sign-off, CI and the own simulations read the copy.
BENCH_SRC := $(BUILD)/bench
BENCH_PATCH := bench/psb_tb.patch
BENCH_COPIED := $(sort $(wildcard tb/*.sv tb/*.f))

$(eval $(call signature,$(BUILD)/sig/bench,$(BENCH_COPIED) $(BENCH_PATCH)))

.PHONY: bench-src

bench-src: $(BENCH_SRC)/patched.ok

$(BENCH_SRC)/patched.ok: $(BUILD)/sig/bench
	rm -rf $(BENCH_SRC) && mkdir -p $(BENCH_SRC)
	cp -r tb $(BENCH_SRC)/
	patch -d $(BENCH_SRC) -p1 --no-backup-if-mismatch < $(abspath $(BENCH_PATCH))
	touch $@
