#!/bin/sh
# Top-level testbench under Verilator: build once, then the named runs (all by default), four at a time.
# usage: [DESIGN_JSON=designs/LEVEL.json] [OUT=DIR] [PERIOD_NS=NS] tools/bench.sh [run ...]; logs in OUT/run_<name>.log
# DESIGN_JSON defaults to design.json, OUT to build/bench/<top> and PERIOD_NS, the clk_dp period, to 0.941.
# EXTRA_FILES adds files to the build.
set -eu
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
design=${DESIGN_JSON:-design.json}
top=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['top'])" "$design")
out=${OUT:-$root/build/bench/$top}
mkdir -p "$out"

python3 - "$design" > "$out/files.f" <<'LIST'
import json, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
for define in design.get("defines", []) + bench.get("defines", []):
    print(f"+define+{define}")
print("\n".join(design["files"] + bench["files"]))
LIST
echo tests/trainer/icg_model.sv >> "$out/files.f"
for file in ${EXTRA_FILES:-}; do echo "$file" >> "$out/files.f"; done

start=$(date +%s)
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module spurwing_dpd_tb -Itb \
  -Mdir "$out/obj" -f "$out/files.f" > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }
echo "build $(( $(date +%s) - start )) s"

runs=${*:-$(python3 -c "import json, sys; print(' '.join(p.split('=')[1] for p in json.load(open(sys.argv[1]))['bench']['plusargs']))" "$design")}
for run in $runs; do echo "$run"; done | xargs -P 4 -I{} sh -c \
  '"$1/obj/Vspurwing_dpd_tb" +test={} +period_ns=$2 > "$1/run_{}.log" 2>&1; echo "{}: $(tail -n 5 "$1/run_{}.log" | grep BENCH)"' \
  sh "$out" "${PERIOD_NS:-0.941}"
! grep -L "^BENCH PASS" $(for run in $runs; do echo "$out/run_$run.log"; done) | grep -q .
