#!/bin/sh
# The hold report is written from the final layout, and refuses a missing, stale or incomplete parasitics file, a
# hold buffer class that it cannot read, a share figure that does not match its class, a hold buffer check that
# stopped early and a missing session.
# usage: run.sh WORK_DIR, with PNR, HOLD_LAYOUT and HOLD_PARASITICS set
set -u
work=$1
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

# session MODE CORNER SPEF TABLE
session() {
  env CHECK_LAYOUT="$HOLD_LAYOUT" CHECK_CORNER="$2" HOLD_MODE="$1" HOLD_SDC="constraints/$1.sdc" HOLD_SPEF="$3" \
    HOLD_TABLE="$4" $PNR scripts/hold_slack.tcl
}

# the good report
tables=""
for mode in func shift; do
  for corner in SS TT FF; do
    expect pass "session_${mode}_$corner" '^hold slack: ' \
      session $mode $corner "$HOLD_PARASITICS/$corner.spef" "$work/${mode}_$corner.txt"
    tables="$tables $work/${mode}_$corner.txt"
  done
done
status=0
env CHECK_LAYOUT="$HOLD_LAYOUT" $PNR scripts/hold_buffers.tcl > "$work/input_hold_buffers.log" 2>&1 || status=$?
echo $status > "$work/input_hold_buffers.status"
report() {
  python3 scripts/hold_report.py --sessions $1 --hold-buffers "$2" --hold-buffers-status "$3" -o "$work/hold_report.txt"
}
expect pass report '^hold report: .*worst hold slack' \
  report "$tables" "$work/input_hold_buffers.log" "$work/input_hold_buffers.status"

# parasitics: a folder without them, a file older than the layout, and one without the net of band_a_data[0]
expect fail missing_spef "no parasitics $work/no_parasitics/TT.spef" \
  session func TT "$work/no_parasitics/TT.spef" "$work/missing_spef.txt"
: > "$work/input_stale.spef"
touch -d 2000-01-01 "$work/input_stale.spef"
expect fail stale_spef 'older than the layout' session func TT "$work/input_stale.spef" "$work/stale_spef.txt"
awk '/^\*D_NET \*3 / { skip = 1 } !skip { print } /^\*END/ { skip = 0 }' "$HOLD_PARASITICS/TT.spef" > "$work/input_one_net_less.spef"
expect fail one_net_less '1 loaded nets without parasitics, such as \{?band_a_data\[0\]' \
  session func TT "$work/input_one_net_less.spef" "$work/one_net_less.txt"

# hold buffers: a class line that does not read as count and area, a share figure that its class does not give,
# and a check cut off before its figures
sed 's/^\(scan  *[0-9]*\) buffers/\1 cells/' "$work/input_hold_buffers.log" > "$work/input_class_unparsed.log"
expect fail class_unparsed 'unparsed hold buffer class: scan' \
  report "$tables" "$work/input_class_unparsed.log" "$work/input_hold_buffers.status"
sed 's/^\(FIGURE hold_buffer_area_pct_cross_domain\) .*/\1 0.05/' "$work/input_hold_buffers.log" \
  > "$work/input_share_changed.log"
expect fail share_changed 'the cross_domain share does not match its class' \
  report "$tables" "$work/input_share_changed.log" "$work/input_hold_buffers.status"
sed '/^FIGURE hold_buffer_area_pct_cross/,$d' "$work/input_hold_buffers.log" > "$work/input_hold_buffers_cut.log"
echo 1 > "$work/input_hold_buffers_cut.status"
expect fail hold_buffers_cut 'hold buffer check did not finish' \
  report "$tables" "$work/input_hold_buffers_cut.log" "$work/input_hold_buffers_cut.status"

# a session that is missing, and one with a line that does not parse
expect fail session_missing 'no hold slack table' \
  report "$(echo $tables | sed "s|$work/shift_TT.txt|$work/absent.txt|")" "$work/input_hold_buffers.log" \
  "$work/input_hold_buffers.status"
sed 's/^hold_tns .*/hold_tns n\/a/' "$work/func_SS.txt" > "$work/input_func_SS_unparsed.txt"
expect fail session_unparsed 'unparsed line: hold_tns' \
  report "$(echo $tables | sed "s|$work/func_SS.txt|$work/input_func_SS_unparsed.txt|")" "$work/input_hold_buffers.log" \
  "$work/input_hold_buffers.status"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
