#!/bin/sh
# Recoded carry-save product: lint, then its testbench in Verilator and in Poppy in four states.
# PRODUCT_RTL can name a scratch copy of the product to run in its place.
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${OUT:-build/product/unit}
mkdir -p "$out"
out=$(cd "$out" && pwd)
product_rtl=$(realpath "${PRODUCT_RTL:-rtl/dpd_product_1g2.sv}")

for shape in "33 19 53" "32 19 53" "16 16 32" "16 14 30" "3 5 8"; do
  set -- $shape
  verilator --lint-only -Wall --top-module dpd_product_1g2 -GA_WIDTH=$1 -GB_WIDTH=$2 -GWIDTH=$3 "$product_rtl"
done

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module product_tb -Mdir "$out/obj" \
  "$product_rtl" tests/product/product_tb.sv > "$out/build.log"
"$out/obj/Vproduct_tb" > "$out/run.log" 2>&1 || true
cat "$out/run.log"
grep -q '^PRODUCT PASS' "$out/run.log"

# the same testbench in four states, so that an unknown bit of sum or carry fails
poppy sim --top product_tb --seed 1 --threads 2 +samples=20000 "$product_rtl" tests/product/product_tb.sv \
  > "$out/poppy.log" 2>&1 || true
grep -q '^PRODUCT PASS' "$out/poppy.log" || { tail -n 20 "$out/poppy.log"; exit 1; }
echo "four-state run: PRODUCT PASS"
