# Final revision: weight multicast as a patch on the frozen tree

MC_BASE ?= 7843cb7
MC_BUILD := build/mc
MC_SRC := $(MC_BUILD)/src
MC_PATHS := rtl tb sim design.json tests
MC_CONFIG := signoff/l2x_slice_mc.toml
MC_FLOW_BUILD := $(MC_BUILD)/l2x_slice
MC_THREADS ?= 3

.PHONY: mc-src mc-bench mc-depths mc-bench-selftest mc-synth mc-ci

# Copy the frozen commit's sources and apply the patch. The patch is written
# against that commit, so it is applied there and not to the checkout, whose
# bench may have moved on since the freeze.
mc-src: $(MC_SRC)/patch.applied

$(MC_SRC)/patch.applied: eco/multicast.patch
	rm -rf $(MC_SRC)
	mkdir -p $(MC_SRC)
	git archive $(MC_BASE) $(MC_PATHS) | tar -x -C $(MC_SRC)
	cd $(MC_SRC) && patch -p1 --batch --fuzz=0 < $(CURDIR)/eco/multicast.patch
	sed -E 's#"(rtl|tb|sim|tests)/#"$(MC_SRC)/\1/#g' $(MC_SRC)/design.json > $(MC_BUILD)/design.json
	@echo "mc-src: patched sources in $(MC_SRC), design file $(MC_BUILD)/design.json"
	touch $@

# Run the bench of the patched copy under sign-off
mc-bench: mc-src
	signoff run $(MC_CONFIG) --only lock,design,bench

# Run the final revision's run list at depths 1 to 3, and on its planted faults
mc-depths: mc-src
	scripts/multicast_bench.sh depths

mc-bench-selftest: mc-src
	scripts/multicast_bench.sh selftest

# Function checks of the final revision for CI, then its early sign-off on
# the synthesized netlist
mc-ci: mc-src
	signoff run $(MC_CONFIG) --only lock,design,bench,mutants,coverage -j 4
	$(MAKE) --no-print-directory mc-synth
	signoff run $(MC_CONFIG) --early $(MC_FLOW_BUILD)/1_synth.v -j 4

# Synthesize the patched RTL with the base's settings
mc-synth: $(MC_FLOW_BUILD)/1_synth.v
	@echo "mc-synth: $$(grep -m 1 ' cells$$' $(MC_FLOW_BUILD)/orfs/reports/asap7/l2x_slice/base/synth_stat.txt | awk '{print $$1}') cells in $(MC_FLOW_BUILD)/1_synth.v"

MC_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
    WORK_HOME=$(CURDIR)/$(MC_FLOW_BUILD)/orfs \
    NUM_CORES=$(MC_THREADS) \
    VERILOG_FILES="$(abspath $(sort $(wildcard $(MC_SRC)/rtl/*.v)))" \
    DONT_USE_CELLS="$(FLOW_DONT_USE)"

$(MC_FLOW_BUILD)/1_synth.v: $(MC_SRC)/patch.applied flow/config.mk flow/synth.tcl constraints/l2x_slice_func.sdc
	@mkdir -p $(MC_FLOW_BUILD)
	$(MC_ORFS) clean_synth
	$(MC_ORFS) synth
	cp $(MC_FLOW_BUILD)/orfs/results/asap7/l2x_slice/base/1_2_yosys.v $@
