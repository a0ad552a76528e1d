#!/bin/sh
# ring node unit test in Verilator; run from the repository root
# RING_NODE_RTL and REG_BRIDGE_RTL can name scratch copies of the two units, to show the test failing on them
set -e
out=${OUT:-build/ring_test}
ring_node_rtl=${RING_NODE_RTL:-rtl/dpd_ring_node.sv}
reg_bridge_rtl=${REG_BRIDGE_RTL:-rtl/dpd_reg_bridge.sv}
mkdir -p "$out"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module ring_node_tb \
  --Mdir "$out" -o ring_node_tb \
  tests/ring/ring_node_tb.sv "$ring_node_rtl" "$reg_bridge_rtl" rtl/dpd_sync.sv > "$out/build.log"
"$out/ring_node_tb" | tee "$out/run.log"
grep -qx "BENCH PASS" "$out/run.log"
