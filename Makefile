# Tournus-L2X slice

SHELL := /bin/bash
CONFIG := signoff/l2x_slice.toml
BENCH_THREADS ?= 2

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
PLUSARGS := $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('design.json'))['bench']['plusargs']))")
MODELS := sim/fakeram_256x128.v sim/fakeregfile_64x64.v

.PHONY: ci ci-function ci-flow lock bench mutants coverage depths visibility-selftest xcheck xcheck-selftest scan-shift scan-shift-selftest idle-power idle-power-selftest signoff power-sources-check clean

-include flow/flow.mk
-include flow/backend.mk
-include flow/views.mk
-include model/model.mk
-include flow/multicast.mk

# The README's test command: function checks (with mutants and coverage) and
# the four-state reset check, then the flow through global placement with its
# own checks and the early sign-off of the placed database, then the final
# revision's function checks and the early sign-off of its netlist, then the
# ordering models. Every step runs, whether or not an earlier one failed;
# the summary counts the steps that ran and names those that failed, and
# the target fails if any did.
CI_STEPS ?= ci-function ci-flow mc-ci model
CI_MODEL_JOBS ?= 3

ci:
	@passed=""; failed=""; \
	for step in $(CI_STEPS); do \
	    echo "ci: step $$step"; start=$$(date +%s); \
	    jobs=""; if [ "$$step" = model ]; then jobs="-j $(CI_MODEL_JOBS)"; fi; \
	    if $(MAKE) --no-print-directory $$jobs $$step; then passed="$$passed $$step"; result=passed; \
	    else failed="$$failed $$step"; result=FAILED; fi; \
	    echo "ci: step $$step $$result in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "ci: $$(echo $$passed | wc -w) passed ($${passed# }), $$(echo $$failed | wc -w) failed$${failed:+ ($${failed# })}"; \
	test -z "$$failed"

ci-function: xcheck xcheck-selftest
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j 4

ci-flow: place-ci
	signoff run $(CONFIG) --early build/l2x_slice/3_3_gpl.odb -j 4
	$(MAKE) --no-print-directory scan-shift scan-shift-selftest trim-check trim-selftest

# Compare the locked limits with the project's copies
lock:
	signoff lock

# Run the bench on the RTL under sign-off
bench:
	signoff run $(CONFIG) --only lock,design,bench

mutants:
	signoff run $(CONFIG) --only lock,design,bench,mutants

coverage:
	signoff run $(CONFIG) --only design,bench,coverage

# Run every bench run at window depths 1 and 3 on a build-time copy of the top
depths: build/depths/1/pass build/depths/3/pass

build/depths/%/pass: $(RTL) $(BENCH) $(MODELS)
	rm -rf build/depths/$*
	mkdir -p build/depths/$*
	sed -e 's/parameter WINDOW_DEPTH = 2/parameter WINDOW_DEPTH = $*/' rtl/l2x_slice.v > build/depths/$*/l2x_slice.v
	grep -q "WINDOW_DEPTH = $*" build/depths/$*/l2x_slice.v
	sed -e 's/_R\b/_L/g' /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > build/depths/$*/cells.v
	verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	    --top-module l2x_slice_tb --Mdir build/depths/$*/obj \
	    build/depths/$*/l2x_slice.v $(filter-out rtl/l2x_slice.v,$(RTL)) $(MODELS) build/depths/$*/cells.v $(BENCH) \
	    > build/depths/$*/build.log 2>&1
	set -e; for run in $(PLUSARGS); do \
	    args=$$(echo $$run | tr ',' ' '); \
	    echo "depth $*: $$args"; \
	    build/depths/$*/obj/Vl2x_slice_tb $$args +window_depth=$* +period_ns=1.176 > build/depths/$*/run.log 2>&1 || true; \
	    grep "^FIGURE" build/depths/$*/run.log || true; \
	    grep -v '^- ' build/depths/$*/run.log | tail -n 1 | grep -qx "BENCH PASS" || { echo "depth $*: $$args failed"; tail -n 5 build/depths/$*/run.log; exit 1; }; \
	done
	touch $@

# The visibility run must fail on each planted fault: a busy that ignores the
# window and pipeline, and a B queued before the burst's grants
VISIBILITY_FAULTS := visibility_busy_ignores_window:l2x_core_port visibility_b_before_grant:l2x_axi_slave

visibility-selftest:
	set -e; for fault in $(VISIBILITY_FAULTS); do \
	    name=$${fault%%:*}; module=$${fault#*:}; dir=build/visibility_fault/$$name; \
	    rm -rf $$dir; mkdir -p $$dir/rtl; cp rtl/*.v $$dir/rtl/; \
	    sed -i -f tests/cases/$$name.sed $$dir/rtl/$$module.v; \
	    if cmp -s rtl/$$module.v $$dir/rtl/$$module.v; then echo "visibility-selftest: $$name changed nothing"; exit 1; fi; \
	    sed -e 's/_R\b/_L/g' /opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $$dir/cells.v; \
	    echo "visibility-selftest: building with $$name"; \
	    verilator --binary --timing -j $(BENCH_THREADS) -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
	        --top-module l2x_slice_tb --Mdir $$dir/obj \
	        $(addprefix $$dir/,$(RTL)) $(MODELS) $$dir/cells.v $(BENCH) > $$dir/build.log 2>&1; \
	    $$dir/obj/Vl2x_slice_tb +test=visibility +period_ns=1.176 > $$dir/run.log 2>&1 || true; \
	    if [ "$$(grep -v '^- ' $$dir/run.log | tail -n 1)" != "BENCH FAIL" ]; then \
	        echo "visibility-selftest: test=visibility passed with $$name"; exit 1; \
	    fi; \
	    grep -m 2 "ERROR" $$dir/run.log; \
	    echo "visibility-selftest: test=visibility failed with $$name, as it must"; \
	done

# No control output unknown after reset (Icarus, four-state)
xcheck:
	scripts/xcheck.sh

# The same check must fail on a copy whose cmd_ready has no reset
xcheck-selftest:
	rm -rf build/xcheck_fault
	mkdir -p build/xcheck_fault/rtl
	cp rtl/*.v build/xcheck_fault/rtl/
	sed -i -f tests/cases/xcheck_no_ready_reset.sed build/xcheck_fault/rtl/l2x_cmd_decoder.v
	! cmp -s rtl/l2x_cmd_decoder.v build/xcheck_fault/rtl/l2x_cmd_decoder.v
	if XCHECK_RTL=build/xcheck_fault/rtl XCHECK_OUT=build/xcheck_fault/out scripts/xcheck.sh > build/xcheck_fault/selftest.log 2>&1; then \
	    echo "xcheck-selftest: the check passed a design with an unreset ready"; exit 1; \
	fi
	grep "unknown control output" build/xcheck_fault/selftest.log | tail -n 1
	echo "xcheck-selftest: the check failed on the planted fault, as it must"

# Scan shift through every chain of the netlist with scan (SCAN_DB, default 3_3_gpl)
scan-shift:
	scripts/scan_shift.sh

# The same check must fail on a netlist with one flop cut out of a chain
scan-shift-selftest:
	mkdir -p build/ownchecks
	if SCAN_OUT=build/ownchecks/scan_fault SCAN_FAULT=tests/cases/scan_link_cut.tcl \
	        scripts/scan_shift.sh > build/ownchecks/scan_fault.log 2>&1; then \
	    cat build/ownchecks/scan_fault.log; \
	    echo "scan-shift-selftest: the check passed a chain with a flop cut out"; exit 1; \
	fi
	grep "chain [0-9]* FAILED" build/ownchecks/scan_fault.log
	echo "scan-shift-selftest: the check failed on the planted fault, as it must"

# Idle standard-cell power against the workload's (POWER_DB, default 3_5_repair;
# POWER_SPEF for extracted parasitics)
idle-power:
	scripts/idle_power.sh

# The same check must fail when the idle window is the workload's or is missing,
# and its ratio must rise when no coarse clock gate can close. It reuses the
# simulation and the database copy of idle-power.
idle-power-selftest:
	test -f build/ownchecks/power/result.txt
	if POWER_REUSE=build/ownchecks/power POWER_OUT=build/ownchecks/power_swapped \
	        POWER_LOG_FAULT=tests/cases/power_idle_is_workload.sed scripts/idle_power.sh; then \
	    echo "idle-power-selftest: the check passed with the workload window as the idle one"; exit 1; \
	fi
	grep "above 15%" build/ownchecks/power_swapped/result.txt
	if POWER_REUSE=build/ownchecks/power POWER_OUT=build/ownchecks/power_missing \
	        POWER_LOG_FAULT=tests/cases/power_no_idle_window.sed scripts/idle_power.sh > build/ownchecks/power_missing.log 2>&1; then \
	    echo "idle-power-selftest: the check passed without an idle window"; exit 1; \
	fi
	grep "values of idle_end_ns" build/ownchecks/power_missing.log
	POWER_DB=build/ownchecks/power/database.odb POWER_OUT=build/ownchecks/power_gates_open \
	    POWER_FAULT=tests/cases/power_gates_open.tcl scripts/idle_power.sh || true
	python3 -c "import re, sys; read = lambda path: float(re.search(r'idle_power_ratio_pct (\S+)', open(path).read()).group(1)); \
	    good, fault = read('build/ownchecks/power/result.txt'), read('build/ownchecks/power_gates_open/result.txt'); \
	    print(f'idle ratio {good:.2f}% as built, {fault:.2f}% with every GATE_ENABLE bit held at 0'); sys.exit(fault <= good)"
	echo "idle-power-selftest: the check failed on both planted faults and its ratio rose with the gates held open"

# Rebuild every stage of both revisions to GDS and the hand-off views, run
# the whole sign-off of each, then the project's own checks on each final
# layout. Every check runs, and the target fails at the end if any of them
# failed. signoff-base and mc-signoff run one revision each; the final
# revision reads its pin placement from the base revision's pins stage.
#
# make signoff runs the two revisions in two lanes of one make run (-j 2):
# the final revision's front end (synthesis to global route) beside the
# base revision's detailed route, and the base revision's views, sign-off
# run and own checks beside the final revision's detailed route. The final
# revision's detailed route waits for the base revision's ECO stage, so
# that no two routes run side by side: with the heap trim thread (flow/trim,
# checked first by trim-check) a route still holds up to 22.5 GB at the end
# of each group of router windows (route-probe-04), and two such peaks
# would not fit the machine's 47 GB. The stages beside a route run on fewer
# threads (LANE_THREADS), so that the route's 12 threads and theirs fill
# the 15 cores. Every stage's wall time and peak memory go to
# build/backend/stages.txt.
SIGNOFF_THREADS ?= 8
CHECK_JOBS ?= 6
LANE_THREADS ?= 3
FINAL_DB := build/l2x_slice/6_final.odb
FINAL_SPEF := build/l2x_slice/6_final.spef
SIGNOFF_STATUS := build/backend/signoff

.PHONY: signoff-base mc-signoff

signoff:
	@mkdir -p build/backend
	@rm -f $(SIGNOFF_STATUS)_base.status $(SIGNOFF_STATUS)_final.status
	@echo "signoff: started $$(date '+%F %T')" | tee -a build/backend/stages.txt
	@$(MAKE) --no-print-directory trim-check
	@$(MAKE) --no-print-directory -k -j 2 signoff-base mc-signoff \
	    MC_NUM_CORES=$(LANE_THREADS) BASE_SIGNOFF_THREADS=$(LANE_THREADS) BASE_CHECK_JOBS=1 || true
	@echo "signoff: ended $$(date '+%F %T')" | tee -a build/backend/stages.txt
	@failed=""; \
	for revision in base final; do \
	    test "$$(cat $(SIGNOFF_STATUS)_$$revision.status 2>/dev/null)" = pass || failed="$$failed $$revision"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff: failed on the revision(s):$$failed"; exit 1; fi; \
	echo "signoff: both revisions' sign-off runs and own checks ended"

# the sign-off run and every own check of one revision:
# 1 layout folder, 2 sign-off configuration, 3 source tree (benches and
# models), 4 own checks' folder, 5 RTL folder, 6 self-tests to run too,
# 7 the make command that builds the revision's layout, 8 the revision's
# name for its status file, 9 the sign-off run's threads, 10 checks at once
# The checks run side by side (scripts/run_checks.sh), the self-tests after
# them, since the idle power self-test reuses the idle power run. The
# sign-off runs of the two revisions take a lock, so that their records are
# written one at a time.
define revision_checks
	@mkdir -p $(4) build/backend
	@rm -f $(SIGNOFF_STATUS)_$(8).status
	@{ \
	echo 'signoff|scripts/meter.sh signoff-run $(1) flock build/backend/record.lock signoff run $(2) -j $(9) --record'; \
	echo 'power-sources|POWER_SOURCES_DB=$(1)/2_5_pdn.odb POWER_SOURCES_OUT=$(4)/l2x_slice_power.toml $(MAKE) --no-print-directory power-sources-check'; \
	echo 'xcheck|XCHECK_RTL=$(5) XCHECK_OUT=$(4)/xcheck scripts/xcheck.sh'; \
	echo 'scan-shift|SCAN_DB=$(1)/6_final.odb SCAN_LOG=$(1)/logs/gpl.log SCAN_SRC=$(3) SCAN_OUT=$(4)/scan scripts/meter.sh scan-shift $(1) scripts/scan_shift.sh'; \
	echo 'idle-power|POWER_DB=$(1)/6_final.odb POWER_SPEF=$(1)/6_final.spef POWER_SRC=$(3) POWER_OUT=$(4)/power scripts/meter.sh idle-power $(1) scripts/idle_power.sh'; \
	echo 'utilization|DB=$(1)/3_3_gpl.odb $(OPENROAD) scripts/utilization.tcl'; \
	echo 'slvt-share|DB=$(1)/6_final.odb $(OPENROAD) scripts/slvt_share.tcl'; \
	echo 'skew|$(7) clock-report-final'; \
	echo wait; \
	for test in $(6); do echo "$$test|scripts/meter.sh $$test $(1) $(MAKE) --no-print-directory $$test"; done; \
	} | scripts/run_checks.sh $(10) $(4)/logs; \
	if [ $$? -ne 0 ]; then echo fail > $(SIGNOFF_STATUS)_$(8).status; echo "signoff: $(1) failed"; exit 1; fi; \
	echo pass > $(SIGNOFF_STATUS)_$(8).status; \
	echo "signoff: $(1): the sign-off run and every own check ended"
endef

# The self-tests run on the base revision's checks and their own cases.
BASE_SIGNOFF_THREADS ?= $(SIGNOFF_THREADS)
BASE_CHECK_JOBS ?= $(CHECK_JOBS)
signoff-base: gds views
	$(call revision_checks,build/l2x_slice,$(CONFIG),.,build/ownchecks,rtl,\
	    xcheck-selftest visibility-selftest scan-shift-selftest idle-power-selftest clock-report-selftest,\
	    $(MAKE) --no-print-directory,base,$(BASE_SIGNOFF_THREADS),$(BASE_CHECK_JOBS))

# The committed feed points must match the power grid as built
POWER_SOURCES_DB ?= build/l2x_slice/2_5_pdn.odb
POWER_SOURCES_OUT ?= build/ownchecks/l2x_slice_power.toml

power-sources-check: $(POWER_SOURCES_DB)
	@mkdir -p $(dir $(POWER_SOURCES_OUT))
	DB=$< OUT=$(POWER_SOURCES_OUT) $(OPENROAD) scripts/power_sources.tcl
	cmp $(POWER_SOURCES_OUT) signoff/l2x_slice_power.toml || \
	    { echo "power-sources-check: signoff/l2x_slice_power.toml is stale; regenerate it with scripts/power_sources.tcl"; exit 1; }

clean:
	rm -rf build/*
