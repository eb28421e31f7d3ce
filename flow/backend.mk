# l2x_slice back end: clock tree, routing, stream and hand-off views

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
FLOW_BUILD ?= build/l2x_slice
FLOW_LOGS ?= $(FLOW_BUILD)/logs
FLOW_REPORTS ?= $(FLOW_BUILD)/reports
OPENROAD ?= openroad -no_init -no_splash -exit -threads $(NUM_CORES)
PYTHON_EXE ?= python3
export FLOW_HOME NUM_CORES

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# Route on 12 threads, one route at a time: a flat route held about 26 GB
# whatever the thread count (route-12), and with the heap trim thread below
# still up to 22.5 GB at the end of each group of router windows
# (route-probe-04), so two routes would not fit the machine's 47 GB.
# The router repeats its marker count exactly at a fixed thread count, and
# route-11c's layout routed to 56 markers in seven passes at 12 threads
# with ROUTE_PASSES 6 (the router counts its passes from 0); the ECO stage
# then routes its changes and those markers with the same bound.
ROUTE_THREADS ?= 12
ROUTE_PASSES ?= 6
export ROUTE_PASSES
ROUTE_LOCK := flock build/backend/route.lock

# The router's process runs with the heap trim thread of flow/trim loaded
# (route-probe-04). The router frees each group of windows' workers when
# the group ends, but the C library kept those pages resident, so that a
# route's memory stayed at 21 GB between groups and peaked at 26 GB; handed
# back every 20 s, it falls to 4 to 6 GB between groups and peaks at
# 22.5 GB, so the stages beside a route keep more room. The library changes
# no allocation, only which free pages stay resident (the first pass left
# the same 39,193 markers), so it is an order-only prerequisite: rebuilding
# it routes nothing again.
TRIM_LIB := build/backend/libl2x_trim.so
ROUTE_ENV = LD_PRELOAD=$(abspath $(TRIM_LIB)) L2X_TRIM_SECONDS=20

$(TRIM_LIB): flow/trim/malloc_trim.c
	@mkdir -p build/backend
	gcc -O2 -Wall -Wextra -Werror -shared -fPIC -o $@ $< -lpthread

# the trim thread must hand freed pages back, and must not without it
.PHONY: trim-check trim-selftest
trim-check: $(TRIM_LIB)
	scripts/trim_check.sh $(TRIM_LIB) 1

trim-selftest: $(TRIM_LIB)
	if scripts/trim_check.sh $(TRIM_LIB) 0; then \
	    echo "trim-selftest: the check passed with the trim thread off"; exit 1; fi
	echo "trim-selftest: the check failed with the trim thread off, as it must"

.PHONY: cts clock-report clock-report-final grt route eco finish gds layout-image ir-image

# clock tree, then repair at both corners
cts: $(FLOW_BUILD)/4_cts.odb

$(FLOW_BUILD)/4_cts.odb: $(FLOW_BUILD)/3_5_repair.odb flow/cts.tcl flow/clock_slew.tcl
	$(call flow_stage,cts)

# skew and insertion delay, one session a corner, after the tree and on
# the final layout's parasitics
clock-report: $(FLOW_REPORTS)/clock_cts_slow.rpt $(FLOW_REPORTS)/clock_cts_fast.rpt

clock-report-final: $(FLOW_REPORTS)/clock_final_slow.rpt $(FLOW_REPORTS)/clock_final_fast.rpt

$(FLOW_REPORTS)/clock_cts_%.rpt: $(FLOW_BUILD)/4_cts.odb scripts/clock_report.tcl
	@mkdir -p $(FLOW_REPORTS)
	set -o pipefail; CORNER=$* CLOCK_ODB=$< $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $@.log
	mv $@.log $@

$(FLOW_REPORTS)/clock_final_%.rpt: $(FLOW_BUILD)/6_final.odb scripts/clock_report.tcl
	@mkdir -p $(FLOW_REPORTS)
	set -o pipefail; CORNER=$* CLOCK_ODB=$< CLOCK_SPEF=$(FLOW_BUILD)/6_final.spef \
	    $(OPENROAD) scripts/clock_report.tcl 2>&1 | tee $@.log
	mv $@.log $@

# The clock report must fail on a tree with a plain buffer planted before
# one register (read on the clock stage's database, with placement
# parasitics)
.PHONY: clock-report-selftest
clock-report-selftest: $(FLOW_BUILD)/4_cts.odb scripts/clock_report.tcl tests/cases/clock_foreign_buffer.tcl
	@mkdir -p build/ownchecks
	if CORNER=slow CLOCK_ODB=$< CLOCK_FAULT=tests/cases/clock_foreign_buffer.tcl \
	        $(OPENROAD) scripts/clock_report.tcl > build/ownchecks/clock_fault.log 2>&1; then \
	    tail -n 5 build/ownchecks/clock_fault.log; \
	    echo "clock-report-selftest: the report passed a register behind a planted buffer"; exit 1; \
	fi
	grep "foreign cell planted_clock_buffer" build/ownchecks/clock_fault.log
	grep -x "CLOCK FAIL" build/ownchecks/clock_fault.log
	echo "clock-report-selftest: the report failed on the planted buffer, as it must"

# global route with its repair, then detailed route and antenna repair
# The two are separate stages, each with its own session, so that the
# detailed route always starts from the saved global route: a route run in
# the global route's own session and one read back from its database do not
# give the same markers (21 after seven passes in run clean-01, 56 in run
# route-11c from the same kind of global route). The global route stage
# runs on NUM_CORES threads beside the other revision's detailed route.
route: $(FLOW_BUILD)/5_2_route.odb
grt: $(FLOW_BUILD)/5_1_grt.odb

$(FLOW_BUILD)/5_1_grt.odb: $(FLOW_BUILD)/4_cts.odb flow/route.tcl
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS) build/backend
	set -o pipefail; GRT_ONLY=1 $(call stage_meter,grt,$(FLOW_BUILD)) \
	    $(OPENROAD) flow/route.tcl 2>&1 | tee $(FLOW_LOGS)/grt.log

$(FLOW_BUILD)/5_2_route.odb: $(FLOW_BUILD)/5_1_grt.odb flow/route.tcl | $(TRIM_LIB)
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS) build/backend
	set -o pipefail; ROUTE_FROM_GRT=1 NUM_CORES=$(ROUTE_THREADS) $(call stage_meter,route,$(FLOW_BUILD)) $(ROUTE_LOCK) \
	    env $(ROUTE_ENV) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/route.tcl 2>&1 | tee $(FLOW_LOGS)/route.log

# repair on the extracted route, and route the changes
eco: $(FLOW_BUILD)/5_3_eco.odb

# The router ends the process on a pin without access point (DRT-1231), so
# the stage runs again, up to three more times, with the wires of the
# cells named so far taken out too.
$(FLOW_BUILD)/5_3_eco.odb: $(FLOW_BUILD)/5_2_route.odb flow/eco.tcl flow/extract.tcl flow/clock_slew.tcl | $(TRIM_LIB)
	@mkdir -p $(FLOW_LOGS) $(FLOW_REPORTS) build/backend
	rm -f $(FLOW_REPORTS)/eco_unwire.txt $(FLOW_BUILD)/5_3_eco_before.spef
	set -o pipefail; if [ "$${ECO_SKIP:-0}" = 0 ]; then EXTRACT_STAGE=5_2_route EXTRACT_SPEF=$(FLOW_BUILD)/5_3_eco_before.spef \
	    NUM_CORES=$(ROUTE_THREADS) $(call stage_meter,eco-extract,$(FLOW_BUILD)) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) flow/extract.tcl 2>&1 \
	    | tee $(FLOW_LOGS)/eco_extract.log; fi
	set -o pipefail; for attempt in 1 2 3 4; do \
	    echo "eco: attempt $$attempt"; \
	    if NUM_CORES=$(ROUTE_THREADS) $(call stage_meter,eco-$$attempt,$(FLOW_BUILD)) $(ROUTE_LOCK) env $(ROUTE_ENV) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS) \
	        flow/eco.tcl > $(FLOW_LOGS)/eco_$$attempt.log 2>&1; then \
	        tail -n 20 $(FLOW_LOGS)/eco_$$attempt.log; exit 0; fi; \
	    pin=$$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $(FLOW_LOGS)/eco_$$attempt.log | head -n 1); \
	    if [ -z "$$pin" ]; then tail -n 20 $(FLOW_LOGS)/eco_$$attempt.log; echo "eco: failed"; exit 1; fi; \
	    echo "eco: $$pin had no access point"; echo "$$pin" >> $(FLOW_REPORTS)/eco_unwire.txt; \
	done; echo "eco: still failing after 4 attempts"; exit 1

# fill, final database, DEF and netlist
finish: $(FLOW_BUILD)/6_final.odb

# The stage writes the DEF, netlist and parasitics beside the database, so
# they are one group of targets: a stream made from the DEF follows every
# new final database.
$(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.v $(FLOW_BUILD)/6_final.spef &: $(FLOW_BUILD)/5_3_eco.odb flow/finish.tcl
	$(call flow_stage,finish)

# stream with the platform's layer map; the memories ship no layout
gds: $(FLOW_BUILD)/6_final.gds

$(FLOW_BUILD)/6_final.gds: $(FLOW_BUILD)/6_final.def flow/gds.py
	@mkdir -p build/backend
	set -o pipefail; $(call stage_meter,gds,$(FLOW_BUILD)) $(PYTHON_EXE) flow/gds.py --def $< --top l2x_slice \
	    --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	        $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	        $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	        $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	        $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	    --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds \
	        $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds \
	    --allow-empty 'fakeram_256x128|fakeregfile_64x64' \
	    --out $@ 2>&1 | tee $(FLOW_LOGS)/gds.log

# layout picture of the final stream, M5 to M7 over the rows and macros
layout-image: $(FLOW_REPORTS)/layout.png

$(FLOW_REPORTS)/layout.png: $(FLOW_BUILD)/6_final.gds scripts/layout_image.py
	@mkdir -p $(FLOW_REPORTS)
	$(PYTHON_EXE) scripts/layout_image.py --gds $< --lyp $(PLATFORM_DIR)/KLayout/asap7.lyp \
	    --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	    $(if $(RUN_NAME),--caption "$(RUN_NAME)") --out $@

# static drop map of VDD from the sign-off run's ir check
SIGNOFF_OUT ?= build/signoff/l2x_slice
ir-image: $(FLOW_REPORTS)/ir_vdd.png

$(FLOW_REPORTS)/ir_vdd.png: $(SIGNOFF_OUT)/ir/VDD.voltage.csv scripts/ir_map.py
	@mkdir -p $(FLOW_REPORTS)
	$(PYTHON_EXE) scripts/ir_map.py $< --def $(SIGNOFF_OUT)/layout/final.def \
	    --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
	    $(if $(RUN_NAME),--caption "VDD on $(RUN_NAME)",--caption VDD) --out $@
