#!/bin/sh
# scalar unit test in Verilator; run from the repository root
# UNIT names the unit under test (dpd_scalar_unit or dpd_scalar_unit_1g2), SCALAR_RTL can name a copy of its file
set -e
out=${OUT:-build/scalar_test}
unit=${UNIT:-dpd_scalar_unit}
case $unit in
  dpd_scalar_unit)
    rtl=${SCALAR_RTL:-rtl/dpd_scalar_unit.sv}
    products=rtl/dpd_scaler.sv ;;
  dpd_scalar_unit_1g2)
    rtl=${SCALAR_RTL:-rtl/dpd_scalar_unit_1g2.sv}
    products=rtl/dpd_product_1g2.sv ;;
  *)
    echo "no scalar unit named $unit" >&2
    exit 1 ;;
esac
mkdir -p "$out"
rm -f "$out/run.log"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module scalar_unit_tb -DUNIT=$unit \
  --Mdir "$out" -o scalar_unit_tb \
  tests/scalar/scalar_unit_tb.sv "$rtl" $products > "$out/build.log"
"$out/scalar_unit_tb" | tee "$out/run.log"
grep -qx "BENCH PASS" "$out/run.log"
