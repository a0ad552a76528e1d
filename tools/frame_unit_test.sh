#!/bin/sh
# frame timer unit test in poppy, four-state; run from the repository root
# FRAME_RTL can name a scratch copy of the frame timer to run in its place
set -e
out=${OUT:-build/frame_unit_test}
mkdir -p "$out"
root=$(pwd)
frame_rtl=$(realpath "${FRAME_RTL:-rtl/dpd_frame.sv}")
cd "$out"
poppy sim --top frame_tb --seed 1 --threads 2 \
  "$root/tests/frame/frame_tb.sv" "$frame_rtl" > run.log 2>&1 || { cat run.log; exit 1; }
cat run.log
grep -qx "BENCH PASS" run.log
