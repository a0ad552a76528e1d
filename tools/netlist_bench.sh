#!/bin/sh
# The top-level testbench on a netlist, with the cells' functions and no delays, from a random start state: build
# once, then one run for each name given, four at a time. A run passes on exit 0 with its last line BENCH PASS.
# usage: netlist_bench.sh FILE_LIST OUT_DIR RUN ...; logs in OUT_DIR/run_<name>.log
set -u
files=$1
out=$2
shift 2
mkdir -p "$out"

start=$(date +%s)
# Poppy's Verilator form runs the bench in the order of same-time events that it is written for. In the event-driven
# form (poppy sim) the run workload counts 3,999 valid samples in its window of 4,000 cycles, on the RTL too.
rm -rf "$out/obj"
poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  -DFUNCTIONAL -DUNIT_DELAY= --top-module spurwing_dpd_tb -Mdir "$out/obj" -f "$files" > "$out/build.log" 2>&1 \
  || { tail -20 "$out/build.log"; exit 1; }
echo "build $(( $(date +%s) - start )) s"

for run in "$@"; do echo "$run"; done | xargs -P 4 -I{} sh -c '
  "$1/obj/Vspurwing_dpd_tb" +verilator+rand+reset+2 +verilator+seed+1 +test={} +period_ns=0.941 > "$1/run_{}.log" 2>&1
  echo $? > "$1/run_{}.status"' sh "$out"

failed=0
for run in "$@"; do
  status=$(cat "$out/run_$run.status" 2>/dev/null || echo missing)
  last=$(grep -v -e '^- ' -e '^$' "$out/run_$run.log" | tail -n 1)
  if [ "$status" = 0 ] && [ "$last" = "BENCH PASS" ]; then
    echo "$run: BENCH PASS"
  else
    echo "$run: FAIL, exit $status"
    grep -E '^(ERROR|BENCH FAIL|%Error)' "$out/run_$run.log" | head -5 | sed 's/^/    /'
    failed=$((failed + 1))
  fi
done
echo "netlist bench: $failed of $# runs failed"
[ "$failed" -eq 0 ]
