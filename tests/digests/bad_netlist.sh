#!/bin/sh
# the netlist digest check must fail on a copy of the level's netlist with one cell renamed, and on a missing netlist
set -e
level=$1
netlist=$2
work=$3
make=${MAKE:-make}
mkdir -p "$work"
renamed="$work/netlist_renamed_cell.v"
test -f "$netlist" || { echo "FAIL test-netlist-digest: no netlist $netlist to copy"; exit 1; }

awk -v out="$renamed" '
  !done && $1 ~ /_ASAP7_75t_/ && match($2, /^_[0-9]+_/) {
    name = substr($2, RSTART, RLENGTH)
    sub(name, "renamed" name)
    print "renamed: cell " name " to renamed" name
    done = 1
  }
  { print > out }
  END { if (!done) exit 1 }' "$netlist" \
  || { echo "FAIL test-netlist-digest: no numbered cell to rename in $netlist"; exit 1; }

if $make --no-print-directory check-netlist-digest LEVEL="$level" DIGEST_NETLIST="$renamed" \
    > "$work/netlist_renamed_cell.log" 2>&1; then
  cat "$work/netlist_renamed_cell.log"
  echo "FAIL test-netlist-digest: the check passed a netlist with one cell renamed"
  exit 1
fi
grep '^FAIL' "$work/netlist_renamed_cell.log" || { cat "$work/netlist_renamed_cell.log"; \
  echo "FAIL test-netlist-digest: the check failed without its own FAIL line"; exit 1; }

if $make --no-print-directory check-netlist-digest LEVEL="$level" DIGEST_NETLIST="$work/no_netlist.v" \
    > "$work/netlist_missing.log" 2>&1; then
  cat "$work/netlist_missing.log"
  echo "FAIL test-netlist-digest: the check passed a missing netlist"
  exit 1
fi
grep '^FAIL' "$work/netlist_missing.log" || { cat "$work/netlist_missing.log"; \
  echo "FAIL test-netlist-digest: the check failed without its own FAIL line"; exit 1; }
echo "PASS test-netlist-digest: the check fails on a netlist with one cell renamed and on a missing one"
