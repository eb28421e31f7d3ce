#!/usr/bin/env bash
# Own checks in parallel
#
# usage: run_checks.sh JOBS LOG_DIR < LIST
#
# Each line of LIST is NAME|COMMAND. A line that is only "wait" lets every
# check above it end before the next starts. Up to JOBS checks run at once,
# each with its output in LOG_DIR/NAME.log. The summary names every check
# with its result and time, and the script fails if any check failed or if
# the list held no check.
set -uo pipefail
jobs_max=${1:?number of checks at once}
log_dir=${2:?log folder}
mkdir -p "$log_dir"
rm -f "$log_dir"/*.status
names=()

# Start one check in the background
start_check() {
    local name=$1 command=$2
    (
        started=$(date +%s)
        bash -c "$command" > "$log_dir/$name.log" 2>&1
        status=$?
        echo "$status $(( $(date +%s) - started ))" > "$log_dir/$name.status"
    ) &
    echo "checks: started $name"
}

# Read the list
while IFS= read -r line; do
    [ -z "$line" ] && continue
    if [ "$line" = wait ]; then
        wait
        continue
    fi
    name=${line%%|*}
    command=${line#*|}
    if [ "$name" = "$line" ] || [ -z "$name" ] || [ -z "$command" ]; then
        echo "checks: line not understood: $line"
        wait
        exit 1
    fi
    while [ "$(jobs -rp | wc -l)" -ge "$jobs_max" ]; do
        wait -n
    done
    names+=("$name")
    start_check "$name" "$command"
done
wait

# Summarize
if [ ${#names[@]} -eq 0 ]; then
    echo "checks: no check in the list"
    exit 1
fi
failed=()
for name in "${names[@]}"; do
    if [ ! -f "$log_dir/$name.status" ]; then
        echo "checks: $name left no status"
        failed+=("$name")
        continue
    fi
    read -r status seconds < "$log_dir/$name.status"
    if [ "$status" -eq 0 ]; then
        echo "checks: $name passed in $seconds s"
    else
        echo "checks: $name FAILED (exit $status) in $seconds s; last lines of $log_dir/$name.log:"
        tail -n 15 "$log_dir/$name.log" | sed 's/^/    /'
        failed+=("$name")
    fi
done
echo "checks: $(( ${#names[@]} - ${#failed[@]} )) passed, ${#failed[@]} failed${failed[*]:+ (${failed[*]})}"
[ ${#failed[@]} -eq 0 ]
