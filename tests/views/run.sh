#!/bin/sh
# The view check passes the handed-off abstract and slow model, and fails on a moved pin, a model of the wrong
# corner and inputs that it cannot read.
# usage: run.sh HANDOFF_DIR WORK_DIR FINAL_DEF DESIGN, after make check-views has written the flat timing tables
set -u
handoff=$1
work=$2/test_views
layout_def=$3
design=$4
mkdir -p "$work"
lef=$handoff/$design.lef
slow_model=$handoff/${design}_SS.lib
fast_model=$handoff/${design}_FF.lib
slow_flat=$2/flat_SS.txt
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
  python3 scripts/check_views.py --lef "$lef" --def "$layout_def" --timing "$slow_model" "$slow_flat"

# band_a_data[0] moved one M5 track (0.048 um) east in a copy of the abstract
awk '$1 == "PIN" && $2 == "band_a_data[0]" { inside = 1 }
     inside && $1 == "RECT" { $2 += 0.048; $4 += 0.048; $0 = "        " $0; inside = 0 }
     { print }' "$lef" > "$work/moved_pin.lef"
expect fail views_moved_pin 'pin band_a_data\[0\] shapes differ' \
  python3 scripts/check_views.py --lef "$work/moved_pin.lef" --def "$layout_def"

# the fast model held to slow flat timing
expect fail views_wrong_corner "_FF.lib against flat timing at SS: [0-9]+ arcs compared, [1-9][0-9]* outside" \
  python3 scripts/check_views.py --timing "$fast_model" "$slow_flat"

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
