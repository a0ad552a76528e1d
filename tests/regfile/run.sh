#!/bin/sh
# register file unit test in Verilator; run from the repository root
# REG_FILE_RTL can name a scratch copy of the register file to run in its place
set -e
out=${OUT:-build/regfile_test}
reg_file_rtl=${REG_FILE_RTL:-rtl/dpd_reg_file.sv}
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module reg_file_tb \
  --Mdir "$out" -o reg_file_tb \
  tests/regfile/reg_file_tb.sv "$reg_file_rtl" > "$out/build.log"
"$out/reg_file_tb" | tee "$out/run.log"
grep -qx "BENCH PASS" "$out/run.log"
