#!/usr/bin/env bash
# Scan shift simulation of the netlist with scan
set -euo pipefail
cd "$(dirname "$0")/.."

database=${SCAN_DB:-build/l2x_slice/3_3_gpl.odb}
stitch_log=${SCAN_LOG:-build/l2x_slice/logs/gpl.log}
out=${SCAN_OUT:-build/ownchecks/scan}
fault=${SCAN_FAULT:-}
threads=${SCAN_THREADS:-3}
# bench and memory models: this tree's, or the final revision's patched copy
src=${SCAN_SRC:-.}
chains=16
margin=256

fail() {
    echo "scan: $1"
    echo "0 passed, 1 failed"
    exit 1
}

rm -rf "$out"
mkdir -p "$out"
for tool in openroad iverilog vvp; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
test -f "$database" || fail "no database $database"
test -f "$stitch_log" || fail "no stitching report $stitch_log"

# Copy the database and the stitcher's report first, so that a flow run
# that rewrites them meanwhile cannot mix two builds
cp "$database" "$out/database.odb"
cp "$stitch_log" "$out/stitch.log"

# Write the netlist
echo "scan: writing the netlist of $database"
NETLIST_DB=$out/database.odb NETLIST_OUT=$out/netlist.v NETLIST_FAULT=$fault \
    timeout 600 openroad -no_init -no_splash -exit -threads "$threads" scripts/write_netlist.tcl \
    > "$out/netlist.log" 2>&1 || { tail -n 20 "$out/netlist.log"; fail "netlist not written"; }
test -s "$out/netlist.v" || fail "empty netlist"

# Take each chain's length from the stitcher's report
echo "scan: chain lengths from $stitch_log"
plusargs=""
total=0
longest=0
for ((chain = 0; chain < chains; chain++)); do
    length=$(sed -n "s/^scan chain $chain: \([0-9]\+\) flops\b.*/\1/p" "$out/stitch.log" | tail -n 1)
    test -n "$length" || fail "no length reported for chain $chain"
    plusargs="$plusargs +length$chain=$length"
    total=$((total + length))
    if ((length > longest)); then
        longest=$length
    fi
done
echo "scan: $total flops in $chains chains, the longest $longest"

# Every scan flop of the netlist must lie on a reported chain
flops=$(grep -c '^\s*SDFH[^ ]* ' "$out/netlist.v" || true)
echo "scan: $flops scan flops in the netlist"
flop_check=passed
if [ "$flops" -ne "$total" ]; then
    echo "scan: FAILED: the chains hold $total flops and the netlist $flops"
    flop_check=failed
fi

# Build the simulation
scripts/kit_cells.sh "$out/cells.v" || fail "no cell models"
echo "scan: compiling with Icarus"
timeout 900 iverilog -g2012 -o "$out/scan.vvp" -s l2x_scan_shift_tb \
    "$src/tb/l2x_scan_shift_tb.v" "$out/netlist.v" "$out/cells.v" "$src/sim/fakeram_256x128.v" "$src/sim/fakeregfile_64x64.v" \
    > "$out/compile.log" 2>&1 || { tail -n 20 "$out/compile.log"; fail "compilation failed"; }

# Shift the longest chain's length and a margin
cycles=$((longest + margin))
echo "scan: simulating"
timeout 1800 vvp -n "$out/scan.vvp" +cycles=$cycles $plusargs > "$out/run.log" 2>&1 || true
cat "$out/run.log"

summary=$(grep -x '[0-9]\+ passed, [0-9]\+ failed' "$out/run.log" | tail -n 1 || true)
test -n "$summary" || fail "the simulation ended without a result"
passed=${summary%% passed*}
failed=${summary##*passed, }
failed=${failed%% failed}
if ((passed + failed != chains)); then
    fail "the simulation judged $((passed + failed)) of $chains chains"
fi
if [ "$flop_check" = passed ]; then
    passed=$((passed + 1))
else
    failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
test "$failed" -eq 0
