#!/usr/bin/env bash
# Heap trim check
#
# usage: trim_check.sh LIBRARY [TRIM_SECONDS]
#
# Runs tests/cases/trim_probe.c with LIBRARY preloaded and L2X_TRIM_SECONDS
# set to TRIM_SECONDS (default 1), and passes only if the probe's resident
# memory falls to under a quarter of what it held after its frees, within
# three seconds. With TRIM_SECONDS 0 (no trim thread) it must fail, and
# scripts/trim_check.sh's self-test in make trim-selftest runs it so. It
# also fails when the library does not reject a malformed setting.
set -euo pipefail
library=${1:?usage: trim_check.sh LIBRARY [TRIM_SECONDS]}
seconds=${2:-1}
test -f "$library" || { echo "trim-check: no $library"; exit 1; }
probe=build/backend/trim_probe
mkdir -p build/backend
gcc -O2 -Wall -Wextra -Werror -o "$probe" tests/cases/trim_probe.c

# A malformed setting must stop the program that loads the library
if L2X_TRIM_SECONDS=soon LD_PRELOAD="$(realpath "$library")" /bin/true 2> /dev/null; then
    echo "trim-check: the library accepted L2X_TRIM_SECONDS=soon"
    exit 1
fi

line=$(L2X_TRIM_SECONDS=$seconds LD_PRELOAD="$(realpath "$library")" "$probe" 3)
echo "$line"
read -r before after < <(echo "$line" | sed -n 's/^trim_probe: resident \([0-9]*\) kB after the frees, \([0-9]*\) kB after 3 s$/\1 \2/p')
if [ -z "${before:-}" ] || [ -z "${after:-}" ]; then
    echo "trim-check: could not read the probe's line"
    exit 1
fi
if [ "$before" -lt 200000 ]; then
    echo "trim-check: the probe held only $before kB after its frees, so the check cannot judge the trim"
    exit 1
fi
if [ $((after * 4)) -ge "$before" ]; then
    echo "trim-check: FAIL, resident memory $before kB fell only to $after kB"
    exit 1
fi
echo "trim-check: pass, resident memory fell from $before to $after kB"
