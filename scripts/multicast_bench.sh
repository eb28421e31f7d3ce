#!/usr/bin/env bash
# Final revision bench at every depth and on planted faults
set -euo pipefail
cd "$(dirname "$0")/.."

mode=${1:-}
src=${MC_SRC:-build/mc/src}
out=${MC_OUT:-build/mc_bench}
threads=${BENCH_THREADS:-2}

# Build without C++ optimization. The runs then take seconds, and each build
# drops from about five minutes to under one.
cflags=${BENCH_CFLAGS:--O0}

# Faults of the final revision, each a sed script and the file it changes
faults=(
    multicast_ride_past_write:l2x_bank_arbiter
    multicast_waiting_read_blocked:l2x_bank_arbiter
    multicast_flag_misses_same_cycle:l2x_age_matrix
)

test -f "$src/design.json" || { echo "multicast-bench: no design.json in $src"; exit 1; }
test -f tests/cases/multicast_runs.json || { echo "multicast-bench: no run list"; exit 1; }
files=$(python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" "$src/design.json")
mapfile -t runs < <(python3 -c "import json; print('\n'.join(json.load(open('tests/cases/multicast_runs.json'))['bench']['plusargs']))")
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
test -f "$cells"

# Build the bench on a copy of the RTL at one window depth
build() {
    local dir=$1 rtl=$2 depth=$3
    rm -rf "$dir/obj"
    mkdir -p "$dir"
    sed -e "s/parameter WINDOW_DEPTH = 2/parameter WINDOW_DEPTH = $depth/" "$rtl/l2x_slice.v" > "$dir/l2x_slice.v"
    grep -q "WINDOW_DEPTH = $depth" "$dir/l2x_slice.v"
    sed -e 's/_R\b/_L/g' "$cells" > "$dir/cells.v"
    local sources=("$dir/l2x_slice.v")
    for file in $files; do
        if [ "$(basename "$file")" != l2x_slice.v ]; then
            sources+=("$rtl/$(basename "$file")")
        fi
    done
    echo "multicast-bench: building $dir (depth $depth)"
    verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        -CFLAGS "$cflags" --top-module l2x_slice_tb --Mdir "$dir/obj" \
        "${sources[@]}" "$src/sim/fakeram_256x128.v" "$src/sim/fakeregfile_64x64.v" "$dir/cells.v" \
        "$src/tb/l2x_ref_model.sv" "$src/tb/l2x_slice_tb.sv" > "$dir/build.log" 2>&1 \
        || { tail -n 20 "$dir/build.log"; exit 1; }
}

# Run one entry of the run list and print its verdict
run() {
    local dir=$1 depth=$2 args=$3 log
    log="$dir/$(echo "$args" | tr -d '+' | tr ' =' ',_').log"
    # shellcheck disable=SC2086
    timeout 120 "$dir/obj/Vl2x_slice_tb" $args +window_depth="$depth" +period_ns=1.176 > "$log" 2>&1 || true
    verdict=$(grep -v '^- ' "$log" | tail -n 1)
    echo "depth $depth: $args: $verdict $(grep '^FIGURE' "$log" | grep -v '_ns ' | cut -d' ' -f2- | paste -sd' ')"
    last_log=$log
}

case "$mode" in
    depths)
        failed=0
        for depth in 1 2 3; do
            build "$out/depth_$depth" "$src/rtl" "$depth"
            for args in "${runs[@]}"; do
                run "$out/depth_$depth" "$depth" "$args"
                if [ "$verdict" != "BENCH PASS" ]; then
                    grep -m 3 ERROR "$last_log" || true
                    failed=$((failed + 1))
                fi
            done
        done
        echo "multicast-bench: $failed of $((3 * ${#runs[@]})) runs failed"
        test "$failed" -eq 0
        ;;
    selftest)
        for fault in "${faults[@]}"; do
            name=${fault%%:*}
            module=${fault#*:}
            dir=$out/fault_$name
            rm -rf "$dir"
            mkdir -p "$dir/rtl"
            cp "$src"/rtl/*.v "$dir/rtl/"
            sed -i -f "tests/cases/$name.sed" "$dir/rtl/$module.v"
            if cmp -s "$src/rtl/$module.v" "$dir/rtl/$module.v"; then
                echo "multicast-bench: $name changed nothing"
                exit 1
            fi
            build "$dir" "$dir/rtl" 2
            run "$dir" 2 "+test=multicast"
            if [ "$verdict" == "BENCH PASS" ] || ! grep -q "^BENCH FAIL" "$last_log"; then
                echo "multicast-bench: test=multicast passed with $name"
                exit 1
            fi
            grep -m 3 ERROR "$last_log"
            echo "multicast-bench: test=multicast failed with $name, as it must"
        done
        ;;
    *)
        echo "usage: scripts/multicast_bench.sh depths|selftest (MC_SRC names the patched copy, default build/mc/src)"
        exit 1
        ;;
esac
