# Tournus-L2X slice

SHELL := /bin/bash
CONFIG := signoff/l2x_slice.toml
BENCH_THREADS ?= 2

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
PLUSARGS := $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('design.json'))['bench']['plusargs']))")
MODELS := sim/fakeram_256x128.v sim/fakeregfile_64x64.v

.PHONY: ci ci-function ci-flow lock bench mutants coverage depths xcheck xcheck-selftest signoff clean

-include flow/flow.mk
-include flow/backend.mk
-include model/model.mk

# The README's test command: function checks (with mutants and coverage) and
# the four-state reset check, then the flow through global placement with its
# own checks and the early sign-off of the placed database
ci: ci-function ci-flow

ci-function: xcheck xcheck-selftest
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j 4

ci-flow: place-ci
	signoff run $(CONFIG) --early build/l2x_slice/3_3_gpl.odb -j 4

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

clean:
	rm -rf build/*
