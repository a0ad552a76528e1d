#!/bin/sh
# Trainer unit test: vectors from the bit-exact model, then the testbench under Verilator.
# RLS_UPDATE_LIMIT is the most cycles allowed from one update start to the next.
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${OUT:-build/trainer/unit}
mkdir -p "$out"
out=$(cd "$out" && pwd)
limit=${RLS_UPDATE_LIMIT:?no update limit given}

python3 tests/trainer/trainer_golden.py "$out/vectors"

# TRAINER names the trainer under test: dpd_trainer, or dpd_trainer_1g2 with the speed grade's own units
trainer=${TRAINER:-dpd_trainer}
case $trainer in
  dpd_trainer)
    units="rtl/dpd_trainer.sv rtl/dpd_mac_lane.sv rtl/dpd_scalar_unit.sv rtl/dpd_complex_multiplier.sv
      rtl/dpd_scaler.sv" ;;
  dpd_trainer_1g2)
    units="rtl/dpd_trainer_1g2.sv rtl/dpd_mac_lane_1g2.sv rtl/dpd_scalar_unit_1g2.sv
      rtl/dpd_complex_multiplier_1g2.sv rtl/dpd_product_1g2.sv" ;;
  *)
    echo "no trainer named $trainer" >&2
    exit 1 ;;
esac

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
  --top-module trainer_unit_tb -Mdir "$out/obj" -DTRAINER=$trainer \
  $units rtl/dpd_regressor.sv rtl/dpd_reciprocal.sv rtl/dpd_refill.sv \
  rtl/dpd_rf_64x64.sv rtl/dpd_clock_gate.sv tb/models/fakeregfile_64x64.sv \
  tests/trainer/icg_model.sv tests/trainer/covariance_clock_check.sv tests/trainer/trainer_unit_tb.sv \
  > "$out/build.log"

status=0
"$out/obj/Vtrainer_unit_tb" +vectors="$out/vectors" +update_limit="$limit" > "$out/run.log" 2>&1 || status=$?
cat "$out/run.log"
grep -q "^FIGURE rls_update_cycles_3taps [0-9]" "$out/run.log"
grep -q "^TRAINER UNIT PASS" "$out/run.log"
exit $status
