#!/bin/sh
# The hold loss comparison against its floor on the boundary, and on a floor that the settings do not give as a number,
# a flow table with a line that does not parse, a sign-off table that is missing, cut short or without an end, and
# sign-off timing older than the layout.
# usage: run.sh FLOW_TABLE SIGNOFF_TIMING_DIR LAYOUT LEVEL WORK_DIR
set -u
flow=$1
signoff=$2
layout=$3
level=$4
work=$5
mkdir -p "$work"
passed=0
failed=0

# expect pass|fail NAME PATTERN COMMAND...: the command's exit status and a line of its log must agree
expect() {
  outcome=$1
  name=$2
  pattern=$3
  shift 3
  log=$work/$name.log
  if "$@" > "$log" 2>&1; then status=pass; else status=fail; fi
  if [ "$status" = "$outcome" ] && grep -q -E "$pattern" "$log"; then
    passed=$((passed + 1))
    echo "ok    $name: $(grep -m1 -E "$pattern" "$log")"
  else
    failed=$((failed + 1))
    echo "WRONG $name: expected $outcome and '$pattern', see $log"
    tail -3 "$log"
  fi
}

# loss FLOW SIGNOFF LAYOUT [OPTIONS...]
loss() {
  table=$1
  timing=$2
  timed=$3
  shift 3
  python3 scripts/hold_loss.py --flow "$table" --flow-ceiling 40 --signoff "$timing" --layout "$timed" --level "$level" \
    -o "$work/hold_loss.txt" "$@"
}

# the floor at the largest loss plus 2 ps, and 0.01 ps under it
loss "$flow" "$signoff" "$layout" --floor 1000 > "$work/measure.log" 2>&1
largest=$(sed -n 's/^hold loss: largest loss: \([-+0-9.]*\) ps at \([^ ]*\) in \([a-z]*_[A-Z]*\)$/\1/p' "$work/measure.log")
end=$(sed -n 's/^hold loss: largest loss: [-+0-9.]* ps at \([^ ]*\) in .*/\1/p' "$work/measure.log")
if [ -z "$largest" ]; then
  echo "WRONG measure: no largest loss, see $work/measure.log"
  exit 1
fi
at=$(awk -v loss="$largest" 'BEGIN { printf "%.2f", loss + 2 }')
under=$(awk -v loss="$largest" 'BEGIN { printf "%.2f", loss + 1.99 }')
expect pass floor_at "^hold loss: the floor is 2.00 ps over" loss "$flow" "$signoff" "$layout" --floor "$at"
expect fail floor_under "^hold loss: FAIL the ECO hold floor $under ps is under" \
  loss "$flow" "$signoff" "$layout" --floor "$under"
expect fail floor_5 "^hold loss: FAIL the ECO hold floor 5.00 ps is under" loss "$flow" "$signoff" "$layout" --floor 5
expect pass floor_settings "^hold loss: ECO hold floor: [0-9.]+ ps \(flow/" loss "$flow" "$signoff" "$layout"

# a floor that the level's settings compute
mkdir -p "$work/flow"
cp flow/settings.tcl flow/level_*.tcl "$work/flow/"
sed -i 's/^set eco_hold_floor .*/set eco_hold_floor [expr {$eco_hold_margin - 1}]/' "$work/flow/settings.tcl"
expect fail floor_unparsed 'unparsed setting of the floor' \
  loss "$flow" "$signoff" "$layout" --settings "$work/flow/settings.tcl"

# the flow's table with a slack that does not read as a number
sed '2s/,[^,]*$/,n\/a/' "$flow" > "$work/input_flow_unparsed.slack"
expect fail flow_unparsed 'input_flow_unparsed.slack:2: unparsed line' \
  loss "$work/input_flow_unparsed.slack" "$signoff" "$layout"

# sign-off's tables: shift mode missing, function mode cut short, and the end of the largest loss left out
mkdir -p "$work/signoff_no_shift/func/FF" "$work/signoff_cut/func/FF" "$work/signoff_cut/shift/FF" \
  "$work/signoff_one_less/func/FF" "$work/signoff_one_less/shift/FF"
cp "$signoff/func/FF/sta.tsv" "$work/signoff_no_shift/func/FF/"
expect fail signoff_missing 'no sign-off timing table' loss "$flow" "$work/signoff_no_shift" "$layout"
head -n 40000 "$signoff/func/FF/sta.tsv" > "$work/signoff_cut/func/FF/sta.tsv"
cp "$signoff/shift/FF/sta.tsv" "$work/signoff_cut/shift/FF/"
expect fail signoff_cut 'sta.tsv: incomplete, without' loss "$flow" "$work/signoff_cut" "$layout"
for mode in func shift; do
  awk -F '\t' -v end="$end" '!($1 == "slack" && $2 == "min" && $6 == end)' "$signoff/$mode/FF/sta.tsv" \
    > "$work/signoff_one_less/$mode/FF/sta.tsv"
done
expect fail signoff_one_less "FAIL .* has no hold slack at sign-off" loss "$flow" "$work/signoff_one_less" "$layout"

# a layout newer than sign-off's timing
: > "$work/input_newer_layout.def"
expect fail layout_newer 'older than the layout' loss "$flow" "$signoff" "$work/input_newer_layout.def"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
