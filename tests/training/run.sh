#!/bin/sh
# top-level training testbench in Verilator; run from the repository root
# TOP names the level (spurwing_dpd or spurwing_dpd_1g2) and RTL the folder of its RTL
set -e
out=${OUT:-build/training_test}
top=${TOP:-spurwing_dpd}
rtl=${RTL:-rtl}
case $top in
  spurwing_dpd) design=design.json ;;
  spurwing_dpd_1g2) design=designs/spurwing_dpd_1g2.json ;;
  *) echo "no level named $top" >&2; exit 1 ;;
esac
mkdir -p "$out"
python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$design" \
  | sed "s|^rtl/|$rtl/|" > "$out/files.f"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module training_tb \
  -DDPD_TOP=$top --Mdir "$out" -o training_tb -f "$out/files.f" \
  tb/models/fakeram7_64x28.sv tb/models/fakeram7_128x64.sv tb/models/fakeregfile_128x64.sv \
  tb/models/fakeregfile_64x64.sv tb/tb_ring_host.sv tests/trainer/icg_model.sv tests/training/training_tb.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
"$out/training_tb" | tee "$out/run.log"
grep -qx "BENCH PASS" "$out/run.log"
