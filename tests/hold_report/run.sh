#!/bin/sh
# The hold report is written from the final layout, and refuses a missing, stale or incomplete parasitics file, a
# hold buffer class that it cannot read, a share figure that does not match its class, a hold buffer check that
# stopped early and a missing session. Against an earlier release's means it fails on a mean moved by 10 ps, and
# refuses a reference that it cannot read or that lacks a clock.
# usage: run.sh WORK_DIR, with PNR, HOLD_LAYOUT and HOLD_PARASITICS set, and HOLD_FUNC_SDC and HOLD_SHIFT_SDC where
# the level's constraints are not constraints/func.sdc and shift.sdc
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
  if [ "$1" = shift ]; then sdc=${HOLD_SHIFT_SDC:-constraints/shift.sdc}; else sdc=${HOLD_FUNC_SDC:-constraints/func.sdc}; fi
  env CHECK_LAYOUT="$HOLD_LAYOUT" CHECK_CORNER="$2" HOLD_MODE="$1" HOLD_SDC="$sdc" HOLD_SPEF="$3" \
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

# means of an earlier release: the sessions' own means pass, clk_dp 10 ps later at FF fails on the mean and moves
# every port on clk_dp by 10 ps, a line that does not parse, a clock without a reference mean, and sessions without
# the clock of each port
# reference_means OFFSET CLOCKS: the sessions' own means of CLOCKS, with OFFSET ps added to clk_dp at FF
reference_means() {
  echo "reference the sessions"
  echo "corners SS TT FF"
  for mode in func shift; do
    for clock in $(awk '$1 == "insertion" {print $2}' "$work/${mode}_SS.txt"); do
      case " $2 " in *" $clock "*) ;; *) continue ;; esac
      line="$mode $clock"
      for corner in SS TT FF; do
        mean=$(awk -v clock=$clock '$1 == "insertion" && $2 == clock {print $5}' "$work/${mode}_$corner.txt")
        if [ "$clock $corner" = "clk_dp FF" ]; then
          mean=$(awk -v mean=$mean -v offset=$1 'BEGIN { printf "%.2f", mean + offset }')
        fi
        line="$line $mean"
      done
      echo "$line 5.0"
    done
  done
}
all_clocks="clk_dp clk_lb clk_ring scan_clk"
reference_means 0 "$all_clocks" > "$work/input_means_own.txt"
reference_means 10 "$all_clocks" > "$work/input_means_late.txt"
sed 's/^corners .*/corners SS TT FF\nfunc clk_dp 1.0 2.0 three 5.0/' "$work/input_means_own.txt" > "$work/input_means_unparsed.txt"
reference_means 0 "clk_dp clk_lb clk_ring" > "$work/input_means_no_scan.txt"
with_means() {
  python3 scripts/hold_report.py --sessions $1 --hold-buffers "$work/input_hold_buffers.log" \
    --hold-buffers-status "$work/input_hold_buffers.status" --reference-means "$2" -o "$3"
}
expect pass means_own '^hold report: .*worst hold slack' with_means "$tables" "$work/input_means_own.txt" \
  "$work/hold_report_means_own.txt"
expect fail means_late '^MISS mean arrival of clk_dp in func at FF -10.0 ps from the sessions' with_means "$tables" \
  "$work/input_means_late.txt" "$work/hold_report_means_late.txt"
# counted from a mean 10 ps later, the band inputs gain 10 ps and the DAC outputs lose 10 ps in function mode
port_moved() {
  for row in "band A input" "band B input" "DAC output"; do
    awk -v row="$row" -v sign=$([ "$row" = "DAC output" ] && echo -1 || echo 1) '
      index($0, row) == 1 { n = split($0, words, / +/); func_own = words[n - 6]; func_late = words[n - 4];
        moved = func_late - func_own; if (moved * sign < 9.85 || moved * sign > 10.15) exit 1; found = 1 }
      END { exit !found }' "$work/hold_report_means_late.txt" || { echo "$row not moved by 10 ps"; return 1; }
  done
  echo "ports counted from the later mean: inputs +10 ps, outputs -10 ps"
}
expect pass means_ports_moved '^ports counted from the later mean' port_moved
reference_means 100 "$all_clocks" > "$work/input_means_far.txt"
expect fail means_port_miss '^MISS DAC output hold slack -[0-9.]+ ps in func at FF, counted from the mean of the sessions' \
  with_means "$tables" "$work/input_means_far.txt" "$work/hold_report_means_far.txt"
expect fail means_unparsed 'input_means_unparsed.txt:[0-9]+: unparsed line: func clk_dp 1.0 2.0 three' with_means \
  "$tables" "$work/input_means_unparsed.txt" "$work/hold_report_means_unparsed.txt"
expect fail means_clock_missing 'no mean of scan_clk in shift' with_means "$tables" "$work/input_means_no_scan.txt" \
  "$work/hold_report_means_no_scan.txt"
for table in $tables; do
  grep -v '^port_clock ' "$table" > "${table%.txt}_no_port_clock.txt"
done
expect fail means_no_port_clock 'no clock of port band_a' with_means "$(echo $tables | sed 's/\.txt/_no_port_clock.txt/g')" \
  "$work/input_means_own.txt" "$work/hold_report_means_no_port_clock.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
