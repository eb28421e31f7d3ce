#!/usr/bin/env bash
# Idle standard-cell power against the workload's, on a netlist
set -euo pipefail
cd "$(dirname "$0")/.."

database=${POWER_DB:-build/l2x_slice/3_5_repair.odb}
spef=${POWER_SPEF:-}
out=${POWER_OUT:-build/ownchecks/power}
fault=${POWER_FAULT:-}
log_fault=${POWER_LOG_FAULT:-}
reuse=${POWER_REUSE:-}
threads=${POWER_THREADS:-3}
# bench and memory models: this tree's, or the final revision's patched copy
src=${POWER_SRC:-.}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
limit_pct=15
period_ns=1.176

fail() {
    echo "power: $1"
    echo "0 passed, 1 failed"
    exit 1
}

rm -rf "$out"
mkdir -p "$out"
for tool in openroad verilator python3; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
test -f "$database" || fail "no database $database"
test -f "$src/tb/l2x_power_dump.sv" || fail "no bench in $src"
if [ -n "$spef" ]; then
    test -f "$spef" || fail "no parasitics $spef"
fi

# Copy the database first, so that a flow run that rewrites it meanwhile
# cannot give the simulation and the power report two different netlists
cp "$database" "$out/database.odb"
echo "$database" > "$out/source.txt"

if [ -n "$reuse" ]; then
    # Take the database copy, netlist and simulation from an earlier run
    echo "power: reusing the simulation in $reuse"
    for file in source.txt database.odb netlist.v pins.tsv workload.log activity.vcd; do
        test -f "$reuse/$file" || fail "no $file in $reuse"
        ln -sf "$(realpath "$reuse/$file")" "$out/$file"
    done
    database=$(cat "$out/source.txt")
else
    # Write the netlist and the pins of each net
    echo "power: writing the netlist of $database"
    NETLIST_DB=$out/database.odb NETLIST_OUT=$out/netlist.v NETLIST_PINS=$out/pins.tsv NETLIST_FAULT=$fault \
        timeout 600 openroad -no_init -no_splash -exit -threads "$threads" scripts/write_netlist.tcl \
        > "$out/netlist.log" 2>&1 || { tail -n 20 "$out/netlist.log"; fail "netlist not written"; }
    grep "^fault:" "$out/netlist.log" || true

    # Build the bench around the netlist. Only the slice's own nets are
    # traced: the cells, macros and reference model are left out.
    scripts/liberty_cells.sh "$out/cells.v" || fail "no cell models"
    cat > "$out/trace.vlt" <<EOF
\`verilator_config
tracing_off -file "*/cells.v"
tracing_off -file "*sim/fakeram_256x128.v"
tracing_off -file "*sim/fakeregfile_64x64.v"
tracing_off -file "*tb/l2x_ref_model.sv"
EOF
    echo "power: building the workload run on the netlist with Verilator"
    timeout 5400 verilator --binary --timing --trace --trace-underscore -j "$threads" \
        -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --top-module l2x_power_dump --Mdir "$out/obj" "$out/trace.vlt" \
        "$src/tb/l2x_ref_model.sv" "$src/tb/l2x_slice_tb.sv" "$src/tb/l2x_power_dump.sv" \
        "$out/netlist.v" "$(realpath "$out/cells.v")" "$(realpath "$src/sim/fakeram_256x128.v")" "$(realpath "$src/sim/fakeregfile_64x64.v")" \
        > "$out/build.log" 2>&1 || { grep -m 10 "%Error" "$out/build.log" || tail -n 20 "$out/build.log"; fail "build failed"; }

    echo "power: simulating +test=workload at $period_ns ns"
    timeout 3600 "$out/obj/Vl2x_power_dump" +test=workload +period_ns=$period_ns +dump="$out/activity.vcd" \
        > "$out/workload.log" 2>&1 || true
    grep "^FIGURE" "$out/workload.log" || true
    # Verilator's own report lines start with a dash
    verdict=$(grep -v '^- ' "$out/workload.log" | tail -n 1)
    if [ "$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$out/workload.log"; then
        tail -n 10 "$out/workload.log"
        fail "the workload run does not pass on the netlist"
    fi
    echo "power: BENCH PASS on the netlist, $(du -h "$out/activity.vcd" | cut -f 1) of activity"
fi

# Apply a planted fault to a copy of the run's log
cp "$out/workload.log" "$out/windows.log"
if [ -n "$log_fault" ]; then
    echo "power: applying $log_fault to the run's log"
    sed -i -f "$log_fault" "$out/windows.log"
fi

# Read both windows from the run's figures
figure() {
    local values count
    values=$(sed -n "s/^FIGURE $1 \([0-9.]\+\)$/\1/p" "$out/windows.log")
    count=$(printf '%s' "$values" | grep -c . || true)
    [ "$count" -eq 1 ] || fail "the run gives $count values of $1"
    printf -v "$2" '%s' "$values"
}
figure workload_start_ns workload_start
figure workload_end_ns workload_end
figure idle_start_ns idle_start
figure idle_end_ns idle_end
echo "power: workload window $workload_start to $workload_end ns, idle window $idle_start to $idle_end ns"

# Cut the windows out of the dump
python3 scripts/vcd_window.py "$out/activity.vcd" --scope l2x_power_dump.bench.dut --pins "$out/pins.tsv" \
    --window workload "$workload_start" "$workload_end" "$out/workload.vcd" \
    --window idle "$idle_start" "$idle_end" "$out/idle.vcd" || fail "windows not cut"

# Report the power of both windows at the typical corner
echo "power: reporting with OpenSTA"
POWER_DB=$out/database.odb POWER_SOURCE=$database POWER_SPEF=$spef POWER_FAULT=$fault POWER_SCOPE=dut \
    POWER_WINDOWS="workload $out/workload.vcd idle $out/idle.vcd" \
    timeout 1800 openroad -no_init -no_splash -exit -threads "$threads" scripts/idle_power.tcl \
    > "$out/power.log" 2>&1 || { tail -n 20 "$out/power.log"; fail "power report failed"; }
grep -E "^(parasitics|clock|power):|Annotated|^Group|^Sequential|^Combinational|^Clock|^Macro|^Pad|^Total|^POWER" "$out/power.log" || true

annotated=($(sed -n 's/^Annotated \([0-9]\+\) pin activities.*/\1/p' "$out/power.log"))
workload=$(grep "^POWER workload " "$out/power.log" || true)
idle=$(grep "^POWER idle " "$out/power.log" || true)
[ ${#annotated[@]} -eq 2 ] || fail "expected two activity annotations, found ${#annotated[@]}"
[ -n "$workload" ] && [ -n "$idle" ] || fail "power of a window missing from $out/power.log"

# Judge the ratio, once the dumps annotate nearly every pin
python3 - "$workload" "$idle" "${annotated[@]}" "$limit_pct" "$database" "${spef:-estimated from placement}" > "$out/result.txt" <<'EOF' || { cat "$out/result.txt"; exit 1; }
import sys
workload, idle, annotated_workload, annotated_idle, limit, database, spef = sys.argv[1:]

def fields(line):
    words = line.split()
    return {words[i]: float(words[i + 1]) for i in range(2, len(words) - 1, 2)}

workload = fields(workload)
idle = fields(idle)
pins = workload["pins"]
covered = min(int(annotated_workload), int(annotated_idle)) / pins
ratio = 100.0 * idle["cell_mw"] / workload["cell_mw"]
print(f"database {database}, parasitics {spef}")
print(f"annotated pins {min(int(annotated_workload), int(annotated_idle))} of {int(pins)} ({100 * covered:.1f}%)")
print(f"workload standard-cell power {workload['cell_mw']:.4f} mW (macros {workload['macro_mw']:.4f} mW)")
print(f"idle standard-cell power {idle['cell_mw']:.4f} mW (macros {idle['macro_mw']:.4f} mW)")
print(f"FIGURE idle_power_ratio_pct {ratio:.2f}")
if covered < 0.95:
    print("power: fewer than 95% of the pins annotated")
    print("0 passed, 1 failed")
    sys.exit(1)
if ratio <= float(limit):
    print(f"power: idle at {ratio:.2f}% of the workload's, within {limit}%")
    print("1 passed, 0 failed")
else:
    print(f"power: idle at {ratio:.2f}% of the workload's, above {limit}%")
    print("0 passed, 1 failed")
    sys.exit(1)
EOF
cat "$out/result.txt"
