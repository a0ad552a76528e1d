#!/bin/sh
# The locked testbench under Verilator on the speed grade's engine at memory depth three, at the level's clk_dp
# period, and the update interval at three taps from its workload run against RLS_UPDATE_LIMIT.
# usage: RLS_UPDATE_LIMIT=N [OUT=DIR] tools/speed_grade_depth3.sh [run ...]; every run of the bench by default
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${OUT:-build/spurwing_dpd_1g2_m3/bench}
mkdir -p "$out"
out=$(cd "$out" && pwd)
limit=${RLS_UPDATE_LIMIT:?no update limit given}

# the level's sources with the depth-three top, under the derivative's bench
python3 - "$out/design.json" <<'DESIGN'
import json, sys
design = json.load(open("designs/spurwing_dpd_1g2.json"))
design["top"] = "spurwing_dpd_1g2_m3"
design["files"].append("rtl/spurwing_dpd_1g2_m3.sv")
design["bench"] = json.load(open("designs/spurwing_dpd_m3.json"))["bench"]
design["bench"]["defines"] = ["DPD_TOP=spurwing_dpd_1g2_m3"]
json.dump(design, open(sys.argv[1], "w"), indent=2)
DESIGN
period=$(python3 -c "import json; print(json.load(open('designs/spurwing_dpd_1g2.json'))['clocks'][0]['period_ns'])")
echo "clk_dp period $period ns"

rm -f "$out"/run_*.log
status=0
DESIGN_JSON="$out/design.json" OUT="$out" PERIOD_NS="$period" sh tools/bench.sh "$@" || status=$?
for log in "$out"/run_*.log; do
  grep -H -E '^(ERROR|BENCH FAIL|%Error)' "$log" | sed "s|^$out/|MISS |" || true
done

# the trainer's update interval is read at the end of the workload run, whatever the run's earlier checks gave
cycles=$(sed -n 's/^FIGURE rls_update_cycles \([0-9][0-9]*\)$/\1/p' "$out/run_workload.log" 2>/dev/null)
if [ -z "$cycles" ]; then
  echo "MISS rls_update_cycles_3taps: no update interval in the workload run"
  exit 1
fi
echo "FIGURE rls_update_cycles_3taps $cycles"
if [ "$cycles" -gt "$limit" ]; then
  echo "MISS rls_update_cycles_3taps $cycles against the limit of $limit"
  status=1
fi
exit $status
