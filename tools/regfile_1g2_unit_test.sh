#!/bin/sh
# The register file unit test on the speed grade's register file and DAC output register, with the mute's checks,
# in Verilator and then in Poppy in four states.
# REG_FILE_RTL and DAC_OUT_RTL can name scratch copies of the two units to run in their place.
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${OUT:-build/regfile_1g2/unit}
mkdir -p "$out"
out=$(cd "$out" && pwd)
reg_file_rtl=$(realpath "${REG_FILE_RTL:-rtl/dpd_reg_file_1g2.sv}")
dac_out_rtl=$(realpath "${DAC_OUT_RTL:-rtl/dpd_dac_out_1g2.sv}")

verilator --lint-only -Wall --top-module dpd_reg_file_1g2 -GMEMORY_DEPTH=2 "$reg_file_rtl" > /dev/null
verilator --lint-only -Wall --top-module dpd_dac_out_1g2 "$dac_out_rtl" > /dev/null

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module reg_file_tb -DREG_FILE_1G2 \
  -Mdir "$out/obj" -o reg_file_tb tests/regfile/reg_file_tb.sv "$reg_file_rtl" "$dac_out_rtl" > "$out/build.log"
"$out/obj/reg_file_tb" > "$out/run.log" 2>&1 || true
cat "$out/run.log"
grep -qx 'BENCH PASS' "$out/run.log"

# the same testbench in four states, so that an unknown mute or DAC output fails
poppy sim --top reg_file_tb --seed 1 --threads 2 -DREG_FILE_1G2 tests/regfile/reg_file_tb.sv "$reg_file_rtl" \
  "$dac_out_rtl" > "$out/poppy.log" 2>&1 || true
grep -qx 'BENCH PASS' "$out/poppy.log" || { tail -n 20 "$out/poppy.log"; exit 1; }
echo "four-state run: BENCH PASS"
