#!/usr/bin/env bash
# Four-state reset check of the RTL in Icarus
set -euo pipefail
cd "$(dirname "$0")/.."

out=${XCHECK_OUT:-build/xcheck}
rtl=${XCHECK_RTL:-rtl}
rm -rf "$out"
mkdir -p "$out"

# Extract the kit's clock-gate model at run time
cells=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
test -f "$cells"
{
    sed -n '/^primitive altos_latch (/,/^endprimitive/{p;/^endprimitive/q}' "$cells"
    sed -n '/^module ICGx2_ASAP7_75t_R (/,/^endmodule/p' "$cells" \
        | sed '/specify/,/endspecify/d' \
        | sed -e 's/ICGx2_ASAP7_75t_R/ICGx2_ASAP7_75t_L/' -e 's/delayed_\(ENA\|SE\|CLK\)/\1/g' -e '/^\s*wire ENA, SE, CLK;/d'
} > "$out/icg_model.v"
grep -q "module ICGx2_ASAP7_75t_L" "$out/icg_model.v"

echo "xcheck: compiling $rtl with Icarus"
iverilog -g2012 -o "$out/xcheck.vvp" -s l2x_xcheck_tb \
    tb/l2x_xcheck_tb.v "$rtl"/*.v sim/fakeram_256x128.v sim/fakeregfile_64x64.v "$out/icg_model.v" \
    > "$out/compile.log" 2>&1 || { cat "$out/compile.log"; exit 1; }

echo "xcheck: simulating"
timeout 300 vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || true
cat "$out/run.log"
grep -qx "1 passed, 0 failed" "$out/run.log"
