#!/bin/sh
# Lints the data path RTL and runs its unit testbench in Verilator, then in Poppy in four states.
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${OUT:-build/datapath/unit}
mkdir -p "$out"
out=$(cd "$out" && pwd)

# DATAPATH_UNITS=1g2 tests the speed grade's mixer and predistorter in place of the released ones
suffix=${DATAPATH_UNITS:+_$DATAPATH_UNITS}
files=tests/datapath/files$suffix.f

rtl=$(grep '^rtl/' $files)
for depth in 2 3 4; do
  verilator --lint-only -Wall --top-module dpd_predistorter$suffix -GMEMORY_DEPTH=$depth tests/datapath/cell_models.vlt $rtl tb/models/fakeram7_64x28.sv tests/trainer/icg_model.sv > /dev/null
done
for top in dpd_frame dpd_band_in dpd_nco dpd_mixer$suffix dpd_combine dpd_dac_out; do
  verilator --lint-only -Wall --top-module $top tests/datapath/cell_models.vlt $rtl tb/models/fakeram7_64x28.sv tests/trainer/icg_model.sv > /dev/null
done

verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module dpd_datapath_tb -f $files -Mdir "$out" -o dpd_datapath_tb > "$out/build.log"
"$out/dpd_datapath_tb" > "$out/run.log" 2>&1 || true
grep -v '^- ' "$out/run.log"
grep -q '^DATAPATH PASS' "$out/run.log"

# the same testbench in four states, so that an unknown value on a checked output fails
poppy sim -f $files --top dpd_datapath_tb --seed 1 > "$out/poppy.log" 2>&1 || true
grep -q '^DATAPATH PASS' "$out/poppy.log" || { tail -n 5 "$out/poppy.log"; exit 1; }
echo "four-state run: DATAPATH PASS"
