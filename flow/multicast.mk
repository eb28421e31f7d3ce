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
	@mkdir -p $(MC_FLOW_BUILD) build/backend
	$(MC_ORFS) clean_synth
	$(call stage_meter,synth,$(MC_FLOW_BUILD)) $(MC_ORFS) synth
	cp $(MC_FLOW_BUILD)/orfs/results/asap7/l2x_slice/base/1_2_yosys.v $@

# Layout of the final revision
# The base revision's stage scripts lay the final revision out in a build
# folder of its own. The outline and macro places come from the same
# floorplan inputs, and the pins stage places every signal pin where the
# base revision's pins stage placed it (the pin placement that stage writes
# beside its database), so the final revision's layout can start as soon as
# the base's pins are placed, beside the base's own placement and routing.
# Sign-off's [frozen] table holds the final revision's outline, pins and pin
# order to the base revision's final database. The copy of that pin
# placement in the final revision's folder is rewritten only when its
# content changes, so that a new base layout with the same pins does not lay
# the final revision out again.
MC_LAYOUT := build/l2x_slice_mc
MC_BASE_PINS := build/l2x_slice/l2x_slice.pins.tcl
MC_LAYOUT_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(MC_LAYOUT) \
    FLOW_RTL="$(sort $(wildcard $(MC_SRC)/rtl/*.v))" VIEWS_CONFIG=$(MC_CONFIG) \
    PIN_ORDER=$(MC_LAYOUT)/base_pins.tcl

.PHONY: mc-layout mc-gds mc-views mc-layout-inputs mc-force mc-signoff

mc-layout-inputs: $(MC_LAYOUT)/1_synth.v $(MC_LAYOUT)/base_pins.tcl

# In the final revision's own make run these two are its inputs, not targets.
ifneq ($(FLOW_BUILD),$(MC_LAYOUT))
$(MC_LAYOUT)/1_synth.v: $(MC_FLOW_BUILD)/1_synth.v
	@mkdir -p $(MC_LAYOUT)
	cp $< $@

# The supply pins come from the power grid stage, as in the base revision,
# so only the signal pins are taken. The base revision's pins stage writes
# the file; the copy is checked at every run and only a change of content
# lays the final revision out again.
$(MC_LAYOUT)/base_pins.tcl: build/l2x_slice/2_3_pins.odb mc-force
	@test -f $(MC_BASE_PINS) || { echo "mc-layout: no $(MC_BASE_PINS); the base revision's pins stage writes it"; exit 1; }
	@mkdir -p $(MC_LAYOUT)
	grep -v -e '-pin_name VDD ' -e '-pin_name VSS ' $(MC_BASE_PINS) > $@.new
	test $$(grep -c '^place_pin ' $@.new) -gt 0
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endif

$(MC_LAYOUT)/2_3_pins.odb: $(MC_LAYOUT)/base_pins.tcl

# every stage to global placement, to global route, to the final database,
# to the stream
# In make signoff the final revision's stages up to global route run beside
# the base revision's detailed route, on MC_NUM_CORES threads, and its own
# detailed route waits for the base revision's ECO stage, so that the base
# revision's views, sign-off run and own checks run beside it.
MC_NUM_CORES ?= $(NUM_CORES)

.PHONY: mc-grt mc-routed

mc-layout: mc-layout-inputs
	$(MC_LAYOUT_MAKE) place

mc-grt: mc-layout-inputs
	$(MC_LAYOUT_MAKE) NUM_CORES=$(MC_NUM_CORES) grt

mc-routed: mc-grt $(FLOW_BUILD)/5_3_eco.odb
	$(MC_LAYOUT_MAKE) eco

mc-gds: mc-routed
	$(MC_LAYOUT_MAKE) gds

mc-views: mc-routed
	$(MC_LAYOUT_MAKE) gds views

# the final revision's sign-off run and own checks on its final layout, and
# the comparison of its abstract with the base revision's
mc-signoff: mc-views views
	$(call revision_checks,$(MC_LAYOUT),$(MC_CONFIG),$(MC_SRC),build/ownchecks/mc,$(MC_SRC)/rtl,\
	    lef-compare lef-compare-selftest,$(MC_LAYOUT_MAKE),final,$(SIGNOFF_THREADS),$(CHECK_JOBS))

mc-force:
