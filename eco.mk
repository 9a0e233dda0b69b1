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
	cd $(ECO_SRC) && sha256sum rtl/*.sv > rtl.sums
	touch $@

# The sums of the patched RTL, which synthesis reads; the bench's patch leaves them as they are
$(ECO_SRC)/rtl.sums: $(ECO_SRC)/patched.ok
	@test -s $@

# The release 1.2 layouts seen as a build folder of their own, so that the own checks, the IR drop
# and the memory BIST run on them unchanged: make BUILD=$(ECO_VIEW) TARGET
ECO_VIEW := $(BUILD)/release_1_2

.PHONY: eco-view

eco-view:
	mkdir -p $(ECO_VIEW)/signoff
	ln -sfn ../psb_port_eco $(ECO_VIEW)/psb_port
	ln -sfn ../dolphin_psb_eco $(ECO_VIEW)/dolphin_psb
	ln -sfn ../../signoff/psb_port_eco $(ECO_VIEW)/signoff/psb_port
	ln -sfn ../../signoff/dolphin_psb_eco $(ECO_VIEW)/signoff/dolphin_psb

# The own checks of a level on its ECO'd layout; the ECO's files are named with -o, as a copy's are
.PHONY: compare-views

eco-checks-%: eco-view
	$(MAKE) --no-print-directory BUILD=$(ECO_VIEW) AS_BUILT_THREADS=$(THREADS) as-built-checks-$*

# The ECO'd partition's boundary arcs and register latency against 1.1's at SS and FF: a move of
# more than 2 ps calls for a hold ECO on the top
compare-views: $(BUILD)/psb_port_eco/views.ok $(PORT)/views.ok
	python3 scripts/compare_views.py $(PORT) $(BUILD)/psb_port_eco --bound 2.0 --out $(BUILD)/psb_port_eco/reports/compare_views.txt

# A change in metal alone, rehearsed on the release 1.2 partition: REVISION stepped from 1 to 2.
# Its sources are the 1.2 copy with one more patch.
ECO_SRC_METAL := $(BUILD)/eco_src_metal

$(eval $(call signature,$(BUILD)/sig/eco_src_metal,$(ECO_SRC)/patched.ok eco/revision_2.patch))

$(ECO_SRC_METAL)/patched.ok: $(BUILD)/sig/eco_src_metal
	rm -rf $(ECO_SRC_METAL) && cp -r $(ECO_SRC) $(ECO_SRC_METAL)
	patch -d $(ECO_SRC_METAL) -p1 --no-backup-if-mismatch < eco/revision_2.patch
	cd $(ECO_SRC_METAL) && sha256sum rtl/*.sv > rtl.sums
	touch $@

$(ECO_SRC_METAL)/rtl.sums: $(ECO_SRC_METAL)/patched.ok
	@test -s $@
