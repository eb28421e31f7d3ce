#!/usr/bin/env bash
# Stage meter
#
# usage: meter.sh STAGE LAYOUT COMMAND [ARGS ...]
#
# Runs the command and adds its start, wall time and peak resident memory
# to build/backend/stages.txt as one line; exits with the command's status.
set -u
stage=$1
layout=$2
shift 2
mkdir -p build/backend
exec /usr/bin/time -a -o build/backend/stages.txt -f "$(date +%H:%M:%S) $layout $stage %e s %M KB" "$@"
