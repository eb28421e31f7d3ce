# l2x_slice hand-off views

# revision's build folder and sign-off configuration
VIEWS_BUILD ?= $(or $(FLOW_BUILD),build/l2x_slice)
VIEWS_CONFIG ?= signoff/l2x_slice.toml
VIEWS_RUNS ?= runs/table.rst
VIEWS_THREADS ?= 2
VIEWS_OUT = $(VIEWS_BUILD)/views
VIEWS_LOGS = $(VIEWS_BUILD)/logs
VIEWS_OPENROAD = openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)

# Take the modes and their constraint files from the sign-off configuration,
# as name=file,file. The first mode is the main one and gives the Liberty views.
comma := ,
VIEWS_MODES := $(shell python3 -c "import sys, tomllib; print(' '.join(m['name'] + '=' + ','.join(m['sdc']) for m in tomllib.load(open(sys.argv[1], 'rb'))['mode']))" $(VIEWS_CONFIG))
VIEWS_MODE_NAMES := $(foreach entry,$(VIEWS_MODES),$(firstword $(subst =, ,$(entry))))
VIEWS_SDC_FILES := $(foreach entry,$(VIEWS_MODES),$(subst $(comma), ,$(lastword $(subst =, ,$(entry)))))
view_sdc = $(subst $(comma), ,$(patsubst $(1)=%,%,$(filter $(1)=%,$(VIEWS_MODES))))
VIEWS_MAIN_SDC = $(call view_sdc,$(firstword $(VIEWS_MODE_NAMES)))

VIEWS_FILES = $(VIEWS_OUT)/l2x_slice.gds $(VIEWS_OUT)/l2x_slice.lef \
    $(VIEWS_OUT)/l2x_slice_slow.lib $(VIEWS_OUT)/l2x_slice_fast.lib \
    $(VIEWS_OUT)/l2x_slice.v $(VIEWS_OUT)/l2x_slice_slow.spef $(VIEWS_OUT)/l2x_slice_fast.spef \
    $(foreach mode,$(VIEWS_MODE_NAMES),$(VIEWS_OUT)/l2x_slice_$(mode).sdc) \
    $(VIEWS_OUT)/l2x_slice_pins.txt $(VIEWS_OUT)/l2x_slice_pins.tcl $(VIEWS_OUT)/l2x_slice_runs.rst

.PHONY: views lef-compare lef-compare-selftest

views: $(VIEWS_FILES)
	@test -n "$(VIEWS_MODE_NAMES)" || { echo "views: no mode found in $(VIEWS_CONFIG)"; exit 1; }
	@ls -l $(VIEWS_FILES)
	@echo "views: $(words $(VIEWS_FILES)) views in $(VIEWS_OUT)"

# abstract, pin placement and pin order
$(VIEWS_OUT)/l2x_slice.lef $(VIEWS_OUT)/l2x_slice_pins.tcl $(VIEWS_OUT)/l2x_slice_pins.txt &: $(VIEWS_BUILD)/6_final.odb flow/views.tcl
	@mkdir -p $(VIEWS_OUT) $(VIEWS_LOGS)
	@mkdir -p build/backend
	set -o pipefail; VIEW=abstract LAYOUT_DIR=$(VIEWS_BUILD) NUM_CORES=$(VIEWS_THREADS) \
	    $(call stage_meter,views-abstract,$(VIEWS_BUILD)) $(VIEWS_OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_LOGS)/views_abstract.log

# Liberty and parasitics, one session a corner
$(VIEWS_OUT)/l2x_slice_%.lib $(VIEWS_OUT)/l2x_slice_%.spef: $(VIEWS_BUILD)/6_final.odb flow/views.tcl $(VIEWS_CONFIG) $(VIEWS_SDC_FILES)
	@mkdir -p $(VIEWS_OUT) $(VIEWS_LOGS) build/backend
	@test -n "$(VIEWS_MAIN_SDC)" || { echo "views: no main mode in $(VIEWS_CONFIG)"; exit 1; }
	set -o pipefail; VIEW=timing VIEW_CORNER=$* VIEW_SDC="$(VIEWS_MAIN_SDC)" LAYOUT_DIR=$(VIEWS_BUILD) NUM_CORES=$(VIEWS_THREADS) \
	    $(call stage_meter,views-$*,$(VIEWS_BUILD)) $(VIEWS_OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_LOGS)/views_$*.log

# constraints, one session a mode, on the final stage's parasitics
$(VIEWS_OUT)/l2x_slice_%.sdc: $(VIEWS_BUILD)/6_final.odb $(VIEWS_BUILD)/6_final.spef flow/views.tcl $(VIEWS_CONFIG) $(VIEWS_SDC_FILES)
	@mkdir -p $(VIEWS_OUT) $(VIEWS_LOGS)
	@test -n "$(call view_sdc,$*)" || { echo "views: no mode $* in $(VIEWS_CONFIG)"; exit 1; }
	set -o pipefail; VIEW=sdc VIEW_MODE=$* VIEW_SDC="$(call view_sdc,$*)" LAYOUT_DIR=$(VIEWS_BUILD) NUM_CORES=$(VIEWS_THREADS) \
	    $(VIEWS_OPENROAD) flow/views.tcl 2>&1 | tee $(VIEWS_LOGS)/views_sdc_$*.log

# netlist, stream and run table
$(VIEWS_OUT)/l2x_slice.v: $(VIEWS_BUILD)/6_final.v
	@mkdir -p $(VIEWS_OUT)
	cp $< $@

$(VIEWS_OUT)/l2x_slice.gds: $(VIEWS_BUILD)/6_final.gds
	@mkdir -p $(VIEWS_OUT)
	cp $< $@

$(VIEWS_OUT)/l2x_slice_runs.rst: $(VIEWS_RUNS)
	@mkdir -p $(VIEWS_OUT)
	cp $< $@

# outline and pins of the two revisions
LEF_BASE ?= build/l2x_slice/views/l2x_slice.lef
LEF_FINAL ?= build/l2x_slice_mc/views/l2x_slice.lef
LEF_CHECK_OUT ?= build/ownchecks

lef-compare:
	python3 scripts/compare_lef.py $(LEF_BASE) $(LEF_FINAL)

# The comparison must pass a LEF against itself and fail, naming the pin,
# when one pin has moved by a track.
lef-compare-selftest:
	@mkdir -p $(LEF_CHECK_OUT)
	python3 scripts/compare_lef.py tests/cases/lef_base.lef tests/cases/lef_base.lef
	@status=0; python3 scripts/compare_lef.py tests/cases/lef_base.lef tests/cases/lef_moved_pin.lef \
	    > $(LEF_CHECK_OUT)/lef_moved_pin.log 2>&1 || status=$$?; \
	cat $(LEF_CHECK_OUT)/lef_moved_pin.log; \
	if [ $$status -ne 1 ]; then echo "lef-compare-selftest: exit status $$status on a moved pin, expected 1"; exit 1; fi; \
	grep -q 'core1_rd_data\[2\]' $(LEF_CHECK_OUT)/lef_moved_pin.log || \
	    { echo "lef-compare-selftest: the moved pin core1_rd_data[2] is not named"; exit 1; }; \
	echo "lef-compare-selftest: the comparison failed on the moved pin, as it must"
