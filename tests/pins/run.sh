#!/bin/sh
# The pin order check passes on the layout's DEF, and fails on copies with two converter pins swapped, with a pin
# statement it cannot read, and with a pin order file whose clocks stand one quad east of the centre.
# usage: run.sh DEF WORK_DIR
set -u
def=$1
work=$2
pins=constraints/converter_edge.pins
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

# edit_def OUT SCRIPT: a copy of the DEF with its pins section changed by a Python expression on PINS (name -> text)
edit_def() {
  python3 - "$def" "$1" "$2" <<'EOF'
import re
import sys

source, target, change = sys.argv[1:]
text = open(source).read()
start = text.index("\nPINS ")
end = text.index("\nEND PINS", start)
section = text[start:end]
PINS = {match.group(1): match.group(0) for match in re.finditer(r"    - (\S+) .*?;\n", section, re.S)}
exec(change)
for name, statement in PINS.items():
    section = re.sub(r"    - " + re.escape(name) + r" .*?;\n", lambda _: statement, section, count=1, flags=re.S)
open(target, "w").write(text[:start] + section + text[end:])
EOF
}

expect pass placed '^pin order: PASS' python3 scripts/check_pin_order.py --pins $pins --def "$def"

# dac_data[3] and the loopback bit beside it trade places
edit_def "$work/swapped.def" '
place = lambda name: re.search(r"\+ FIXED \( -?\d+ -?\d+ \) \w+", PINS[name]).group(0)
first, second = place("dac_data[3]"), place("lb_data[9]")
PINS["dac_data[3]"] = PINS["dac_data[3]"].replace(first, second)
PINS["lb_data[9]"] = PINS["lb_data[9]"].replace(second, first)'
expect fail swapped '^FAIL south: DEF order equals the file order: lb_data\[9\] at .* where dac_data\[3\] belongs' \
  python3 scripts/check_pin_order.py --pins $pins --def "$work/swapped.def"
grep '^MISS' "$work/swapped.log"

# a pin statement without its placement
edit_def "$work/unplaced.def" 'PINS["band_b_valid"] = re.sub(r"\+ FIXED \( -?\d+ -?\d+ \) \w+", "", PINS["band_b_valid"])'
expect fail unplaced 'unparsed pin band_b_valid' python3 scripts/check_pin_order.py --pins $pins --def "$work/unplaced.def"

# the clocks listed after the quad of dac_data[16]
grep -v -E ' clk_(dp|lb)$' $pins | sed 's/^south lb_data\[50\]$/south lb_data[50]\nsouth clk_dp\nsouth clk_lb/' \
  > "$work/clocks_east.pins"
expect fail clocks_east 'MISS pin_order file DAC and loopback: the clocks stand after 68 pins' \
  python3 scripts/check_pin_order.py --pins "$work/clocks_east.pins" --def "$def"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
