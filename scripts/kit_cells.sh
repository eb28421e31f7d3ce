#!/usr/bin/env bash
# Kit cell models for gate-level simulation
set -euo pipefail

# Usage: scripts/kit_cells.sh OUTPUT
output=$1
kit=/opt/orfs/flow/platforms/asap7/verilog/stdcell
sources="$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v
    $kit/asap7sc7p5t_AO_RVT_TT_201020.v $kit/asap7sc7p5t_OA_RVT_TT_201020.v $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v"
for source in $sources; do
    test -f "$source" || { echo "kit_cells: missing $source"; exit 1; }
done

# Copy the RVT models once for each flavour. The timing checks are removed
# with their gates and delayed inputs. Every flop and latch output gets
# 20 ps, so that a flop behind a clock gate or buffer still samples its
# neighbour's old value in a zero-delay simulation.
mkdir -p "$(dirname "$output")"
: > "$output"
for flavour in R L SL; do
    for source in $sources; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
            -e '/^\s*\/\/ Timing/,/^\s*endspecify/d' \
            -e '/^\s*wire delayed_[A-Za-z]\+\(, delayed_[A-Za-z]\+\)*;/d' \
            -e 's/delayed_\([A-Za-z]\+\)\b/\1/g' \
            -e 's/^\(\s*\)buf (\(QN\?\), \(int_fwire_IQN\?\));/\1buf #(0.02) (\2, \3);/' \
            "$source" >> "$output"
    done
done

# Check that the flops were given their delay
count=$(grep -c 'buf #(0.02) (QN\?, int_fwire_IQN\?)' "$output" || true)
if [ "$count" -lt 30 ]; then
    echo "kit_cells: only $count flop outputs delayed in $output"
    exit 1
fi
if grep -q 'specify\|\$setuphold\|delayed_[A-Za-z]\+\b' "$output"; then
    echo "kit_cells: timing checks left in $output"
    exit 1
fi
echo "kit_cells: $(grep -c '^module ' "$output") cell models in $output"
