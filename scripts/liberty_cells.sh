#!/usr/bin/env bash
# Cell models from the kit's typical Liberty, for Verilator
set -euo pipefail

# Usage: scripts/liberty_cells.sh OUTPUT
output=$1
work=$output.d
lib_dir=/opt/orfs/flow/platforms/asap7/lib/NLDM
kit_verilog=/opt/orfs/flow/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rm -rf "$work"
mkdir -p "$work"

# Unpack the libraries of each flavour and let Yosys write their functions
for flavour in RVT:R LVT:L SLVT:SL; do
    vt=${flavour%%:*}
    suffix=${flavour##*:}
    libraries=""
    for name in INVBUF_${vt}_TT_nldm_220122.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz AO_${vt}_TT_nldm_211120.lib.gz \
                OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
        test -f "$lib_dir/asap7sc7p5t_$name" || { echo "liberty_cells: missing $lib_dir/asap7sc7p5t_$name"; exit 1; }
        zcat -f "$lib_dir/asap7sc7p5t_$name" > "$work/${name%.gz}"
        libraries="$libraries $work/${name%.gz}"
    done
    yosys -q -p "read_liberty -ignore_miss_func $libraries; write_verilog -noattr $work/$vt.v" > "$work/$vt.log" 2>&1 \
        || { cat "$work/$vt.log"; exit 1; }

    # Liberty gives the clock gates no function, so write them here
    for gate in $(sed -n 's/^module \(ICG[A-Za-z0-9]*\)_ASAP7_75t_R .*/\1/p' "$kit_verilog"); do
        cat >> "$work/$vt.v" <<MODEL
module ${gate}_ASAP7_75t_${suffix} (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latched;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
MODEL
    done
done
cat "$work/RVT.v" "$work/LVT.v" "$work/SLVT.v" > "$output"

# Check the flops and clock gates of every flavour
for suffix in R L SL; do
    for cell in SDFHx1 DFFHQNx1 ICGx2; do
        grep -q "^module ${cell}_ASAP7_75t_$suffix\b" "$output" || { echo "liberty_cells: no model of ${cell}_ASAP7_75t_$suffix"; exit 1; }
    done
done
echo "liberty_cells: $(grep -c '^module ' "$output") cell models in $output"
