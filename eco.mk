# Release 1.2 sources: the 1.1 RTL, models, bench and constraints copied into the build folder,
# with the patches of eco/ applied. The 1.1 files stay as they are, so make still rebuilds 1.1.
ECO_SRC := $(BUILD)/eco_src
ECO_PATCHES := eco/rtl.patch $(wildcard eco/bench.patch)
ECO_COPIED := $(sort $(wildcard rtl/*.sv sim/*.sv tb/*.sv tb/*.f constraints/*.sdc))

$(eval $(call signature,$(BUILD)/sig/eco_src,$(ECO_COPIED) $(ECO_PATCHES)))

.PHONY: eco-src

eco-src: $(ECO_SRC)/patched.ok

$(ECO_SRC)/patched.ok: $(BUILD)/sig/eco_src
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl sim tb constraints $(ECO_SRC)/
	for patch in $(abspath $(ECO_PATCHES)); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	touch $@
