#!/bin/sh
# four-state reset check: no control output is unknown after every reset at its minimum length
# usage: tests/xcheck/run.sh [DESIGN_JSON [OUT_DIR]], by default design.json into build/xcheck/<top>
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
design=$(cd "$(dirname "${1:-$root/design.json}")" && pwd)/$(basename "${1:-design.json}")
cd "$root"
top=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['top'])" "$design")
out=${2:-$root/build/xcheck/$top}
mkdir -p "$out"

# kit clock gate for simulation only; the sign-off runs bring their own cell models
cat > "$out/icg_cell.sv" <<'CELL'
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule
CELL

# the level's top goes to the bench as DPD_TOP
python3 - "$design" > "$out/files.f" <<'LIST'
import json, sys
design = json.load(open(sys.argv[1]))
print(f"+define+DPD_TOP={design['top']}")
print("\n".join(design["files"]))
LIST
ls tb/models/*.sv >> "$out/files.f"
echo "$out/icg_cell.sv" >> "$out/files.f"
echo tests/xcheck/xcheck_tb.sv >> "$out/files.f"

echo "four-state reset check of $top ($design), log in $out/run.log"
tools/four_state_sim.sh "$out/files.f" xcheck_tb "$out/run.log"
grep -qx "XCHECK PASS" "$out/run.log"
