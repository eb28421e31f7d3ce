#!/usr/bin/env bash
# Detailed-route probe
#
# Routes a saved global route (PROBE_FROM, default build/l2x_slice) again in
# the scratch folder PROBE_OUT for ROUTE_PASSES=PROBE_PASSES (default 0, one
# pass) on PROBE_THREADS threads (default 12), with PROBE_ENV added to the
# router's environment, and samples its memory. The probe stops the router
# when the machine has less than PROBE_MIN_FREE_MB (default 4000) of memory
# available, so that a full route beside it keeps its memory.
set -euo pipefail
from=${PROBE_FROM:-build/l2x_slice}
out=${PROBE_OUT:?PROBE_OUT names the scratch folder}
threads=${PROBE_THREADS:-12}
passes=${PROBE_PASSES:-0}
test -f "$from/5_1_grt.odb" || { echo "route-probe: no $from/5_1_grt.odb"; exit 1; }
test -f "$from/reports/5_1_grt.status" || { echo "route-probe: no $from/reports/5_1_grt.status"; exit 1; }
rm -rf "$out"
mkdir -p "$out/reports"
cp "$from/5_1_grt.odb" "$out/"
cp "$from/reports/5_1_grt.status" "$out/reports/"

# Route and sample
start=$(date +%s)
env ${PROBE_ENV:-} LAYOUT_DIR="$out" ROUTE_FROM_GRT=1 ROUTE_PASSES="$passes" NUM_CORES="$threads" \
    openroad -no_init -no_splash -exit -threads "$threads" flow/route.tcl > "$out/route.log" 2>&1 &
pid=$!
python3 scripts/memory_sampler.py "$pid" "$out/memory.csv" &
sampler=$!

# Guard the machine's memory
min_free=${PROBE_MIN_FREE_MB:-4000}
(
    while kill -0 "$pid" 2> /dev/null; do
        available=$(awk '/^MemAvailable:/ {print int($2 / 1024)}' /proc/meminfo)
        if [ "$available" -lt "$min_free" ]; then
            echo "route-probe: $available MB available, under $min_free MB; stopping the router" >> "$out/probe_stopped.txt"
            kill "$pid"
            break
        fi
        sleep 5
    done
) &
guard=$!
status=0
wait "$pid" || status=$?
wait "$sampler" || true
kill "$guard" 2> /dev/null || true

# Summarize
seconds=$(( $(date +%s) - start ))
peak=$(awk -F, 'NR > 1 && $2 > peak {peak = $2} END {print peak + 0}' "$out/memory.csv")
{
    echo "threads $threads passes $passes env ${PROBE_ENV:-none}"
    cat "$out/probe_stopped.txt" 2> /dev/null || true
    echo "wall_s $seconds peak_rss_mb $peak status $status"
    grep -E "DRT-0195|DRT-0199|DRT-0267|Number of violations|violations" "$out/route.log" | tail -n 40 || true
} > "$out/probe.txt"
cat "$out/probe.txt"
if [ "$status" -ne 0 ]; then
    echo "route-probe: the router exited with $status"
    exit 1
fi
ls "$out"/reports/5_2_route_drc.rpt* > /dev/null 2>&1 || { echo "route-probe: no marker report"; exit 1; }
