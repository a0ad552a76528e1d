#!/bin/sh
# The four-state reset check must fail on a level whose NCO phase accumulator has no reset (design review R11).
# usage: tests/xcheck/bad_input.sh [DESIGN_JSON [OUT_DIR]], by default design.json into build/xcheck/<top>_bad_input
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
design=$(cd "$(dirname "${1:-$root/design.json}")" && pwd)/$(basename "${1:-design.json}")
cd "$root"
top=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['top'])" "$design")
out=${2:-$root/build/xcheck/${top}_bad_input}
mkdir -p "$out"

# the accumulator's reset line dropped from a copy of the NCO
sed '/^      phase <= .0;$/d' rtl/dpd_nco.sv > "$out/dpd_nco.sv"
if [ "$(diff rtl/dpd_nco.sv "$out/dpd_nco.sv" | grep -c '^<')" != 1 ]; then
  echo "xcheck bad input: the phase reset of rtl/dpd_nco.sv was not found once"
  exit 1
fi

python3 - "$design" "$out/dpd_nco.sv" > "$out/design.json" <<'COPY'
import json, sys
design = json.load(open(sys.argv[1]))
design["files"] = [sys.argv[2] if name == "rtl/dpd_nco.sv" else name for name in design["files"]]
print(json.dumps(design, indent=2))
COPY

if sh tests/xcheck/run.sh "$out/design.json" "$out/check" > "$out/check.log" 2>&1; then
  echo "xcheck bad input: the check passes $top with the NCO phase left without reset"
  exit 1
fi
if ! grep -q "XCHECK FAIL" "$out/check/run.log"; then
  tail -5 "$out/check.log"
  echo "xcheck bad input: the check fails, but not on unknown outputs"
  exit 1
fi
grep -m 3 "^unknown" "$out/check/run.log"
grep "XCHECK FAIL" "$out/check/run.log"
echo "xcheck bad input: the check fails on $top with the NCO phase left without reset, as it must"
