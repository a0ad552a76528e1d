#!/bin/sh
# The view check passes the handed-off abstract and the slow model of each mode, and fails on a moved pin, a model of
# the wrong corner or mode, a model with an arc removed and inputs that it cannot read.
# usage: run.sh HANDOFF_DIR WORK_DIR FINAL_DEF DESIGN, after make check-views has written the flat timing tables
set -u
handoff=$1
work=$2/test_views
layout_def=$3
design=$4
mkdir -p "$work"
lef=$handoff/$design.lef
slow_model=$handoff/${design}_func_SS.lib
fast_model=$handoff/${design}_func_FF.lib
slow_flat=$2/flat_func_SS.txt
shift_slow_model=$handoff/${design}_shift_SS.lib
shift_fast_model=$handoff/${design}_shift_FF.lib
shift_slow_flat=$2/flat_shift_SS.txt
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

expect pass views_good '^check views: PASS' \
  python3 scripts/check_views.py --lef "$lef" --def "$layout_def" --timing "$slow_model" "$slow_flat" \
  --timing "$shift_slow_model" "$shift_slow_flat"

# band_a_data[0] moved one M5 track (0.048 um) east in a copy of the abstract
awk '$1 == "PIN" && $2 == "band_a_data[0]" { inside = 1 }
     inside && $1 == "RECT" { $2 += 0.048; $4 += 0.048; $0 = "        " $0; inside = 0 }
     { print }' "$lef" > "$work/moved_pin.lef"
expect fail views_moved_pin 'pin band_a_data\[0\] shapes differ' \
  python3 scripts/check_views.py --lef "$work/moved_pin.lef" --def "$layout_def"

# the fast model of each mode held to slow flat timing of that mode, and the functional model to shift mode
expect fail views_wrong_corner \
  "func_FF.lib against flat timing in func mode at SS: [0-9]+ arcs compared, [1-9][0-9]* outside" \
  python3 scripts/check_views.py --timing "$fast_model" "$slow_flat"
expect fail views_shift_wrong_corner \
  "shift_FF.lib against flat timing in shift mode at SS: [0-9]+ arcs compared, [1-9][0-9]* outside" \
  python3 scripts/check_views.py --timing "$shift_fast_model" "$shift_slow_flat"
expect fail views_wrong_mode 'func_SS.lib against flat timing in shift mode at SS: 0 arcs compared' \
  python3 scripts/check_views.py --timing "$slow_model" "$shift_slow_flat"

# the hold check of scan_in[7], the port with the least hold slack in shift mode, taken out of the slow shift model
awk '/pin\("scan_in\[7\]"\)/ { inside = 1 }
     inside && /^ *timing\(\) *\{/ { group = $0; depth = 1; next }
     group != "" { group = group "\n" $0; depth += gsub(/\{/, "{") - gsub(/\}/, "}")
                   if (depth > 0) next
                   if (group ~ /timing_type : hold_rising/) inside = 0; else print group
                   group = ""; next }
     { print }' "$shift_slow_model" > "$work/hold_removed.lib"
expect fail views_arc_removed 'flat timing has check hold scan_in\[7\] scan_clk rise = .*the model has no such arc' \
  python3 scripts/check_views.py --timing "$work/hold_removed.lib" "$shift_slow_flat"

# inputs that cannot be read: a model cut short, a flat table with a line of another form, a missing abstract
head -c 300000 "$slow_model" > "$work/cut_short.lib"
expect fail views_cut_short 'cannot check: .*cut_short.lib' \
  python3 scripts/check_views.py --timing "$work/cut_short.lib" "$slow_flat"
{ cat "$slow_flat"; echo "check setup band_a_valid clk_dp"; } > "$work/unparsed_flat.txt"
expect fail views_unparsed_flat 'unparsed line' \
  python3 scripts/check_views.py --timing "$slow_model" "$work/unparsed_flat.txt"
expect fail views_no_abstract 'cannot read .*missing.lef' \
  python3 scripts/check_views.py --lef "$work/missing.lef" --def "$layout_def"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
