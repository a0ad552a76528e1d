#!/bin/sh
# the start check must stop on a copy of the start layout in which one cell has moved by one site
set -e
digest=$1
start=$2
work=$3
mkdir -p "$work"
moved="$work/start_moved_cell.def"

python3 - "$start" "$moved" <<'PYTHON'
import re, sys
source, target = sys.argv[1:]
done = False
with open(source) as stream, open(target, 'w') as out:
    for line in stream:
        if not done:
            match = re.match(r'^(    - \S+ (?!FILLER|DECAP)\S+ \+ (?:PLACED|FIXED) \( )(\d+)( .*)$', line)
            if match:
                line = '%s%d%s\n' % (match.group(1), int(match.group(2)) + 54, match.group(3))
                print('moved: %s' % line.split()[1])
                done = True
        out.write(line)
if not done:
    sys.exit('no placed cell to move')
PYTHON

if python3 scripts/layout_digest.py --check "$digest" "$moved" > "$work/start_moved_cell.log" 2>&1; then
  cat "$work/start_moved_cell.log"
  echo "FAIL test-eco-start: the start check passed a layout with one cell moved"
  exit 1
fi
grep -E '^(FAIL|layout digest: cells)' "$work/start_moved_cell.log"
echo "PASS test-eco-start: the start check stops on a layout with one cell moved"
