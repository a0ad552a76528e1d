#!/bin/sh
# The floorplan check must pass on the placed design, and fail on a copy whose table channel is narrowed, on one
# whose die is a site wider than the frozen outline, on one that lacks a spare cluster and, where every spare input
# has a tie of its own, on one with two spare inputs on one tie net.
set -u
placed=$1
work=$(dirname "$placed")/test_floorplan
mkdir -p "$work"

if ! CHECK_DB=$placed $PNR scripts/check_floorplan.tcl > "$work/placed.log" 2>&1; then
  grep FAIL "$work/placed.log"
  tail -5 "$work/placed.log"
  echo "floorplan test: the check fails on the placed design"
  echo "0 passed, 1 failed"
  exit 1
fi

if ! SOURCE_DB=$placed BAD_DB=$work/narrow_channel.odb $PNR tests/floorplan/narrow_channel.tcl > "$work/narrow_channel.log" 2>&1; then
  tail -5 "$work/narrow_channel.log"
  echo "floorplan test: the bad input could not be made"
  echo "0 passed, 1 failed"
  exit 1
fi

if CHECK_DB=$work/narrow_channel.odb $PNR scripts/check_floorplan.tcl > "$work/bad.log" 2>&1; then
  echo "floorplan test: the check passes a channel narrowed to 11 um"
  echo "0 passed, 1 failed"
  exit 1
fi
if ! grep -q "^FAIL .*facing macro pairs" "$work/bad.log"; then
  tail -5 "$work/bad.log"
  echo "floorplan test: the check fails, but not on the narrowed channel"
  echo "0 passed, 1 failed"
  exit 1
fi
grep "^FAIL" "$work/bad.log"

if ! SOURCE_DB=$placed BAD_DB=$work/wrong_outline.odb $PNR tests/floorplan/wrong_outline.tcl > "$work/wrong_outline.log" 2>&1; then
  tail -5 "$work/wrong_outline.log"
  echo "floorplan test: the wider die could not be made"
  echo "1 passed, 1 failed"
  exit 1
fi
if CHECK_DB=$work/wrong_outline.odb $PNR scripts/check_floorplan.tcl > "$work/bad_outline.log" 2>&1; then
  echo "floorplan test: the check passes a die one site wider than the frozen outline"
  echo "1 passed, 1 failed"
  exit 1
fi
if ! grep -q "^FAIL die " "$work/bad_outline.log"; then
  tail -5 "$work/bad_outline.log"
  echo "floorplan test: the check fails, but not on the die"
  echo "1 passed, 1 failed"
  exit 1
fi
grep "^FAIL" "$work/bad_outline.log"

if ! SOURCE_DB=$placed BAD_DB=$work/missing_spares.odb $PNR tests/floorplan/missing_spares.tcl \
    > "$work/missing_spares.log" 2>&1; then
  tail -5 "$work/missing_spares.log"
  echo "floorplan test: the copy without a spare cluster could not be made"
  echo "2 passed, 1 failed"
  exit 1
fi
if CHECK_DB=$work/missing_spares.odb $PNR scripts/check_floorplan.tcl > "$work/bad_spares.log" 2>&1; then
  echo "floorplan test: the check passes a layout that lacks the spare cluster in the south-west corner"
  echo "2 passed, 1 failed"
  exit 1
fi
if ! grep -q "^FAIL .*within .* um of a spare cluster" "$work/bad_spares.log"; then
  tail -5 "$work/bad_spares.log"
  echo "floorplan test: the check fails, but not on the spare clusters' reach"
  echo "2 passed, 1 failed"
  exit 1
fi
grep "^FAIL" "$work/bad_spares.log"

if ! SOURCE_DB=$placed BAD_DB=$work/shared_tie.odb $PNR tests/floorplan/shared_tie.tcl \
    > "$work/shared_tie.log" 2>&1; then
  tail -5 "$work/shared_tie.log"
  echo "floorplan test: the copy with a shared spare tie could not be made"
  echo "3 passed, 1 failed"
  exit 1
fi
if grep -q "^no tie on each spare input" "$work/shared_tie.log"; then
  echo "floorplan test: the spares of this level share one tie net a cluster, so the shared tie case does not apply"
  echo "3 passed, 0 failed"
  exit 0
fi
if CHECK_DB=$work/shared_tie.odb $PNR scripts/check_floorplan.tcl > "$work/bad_tie.log" 2>&1; then
  echo "floorplan test: the check passes a cluster with two spare inputs on one tie net"
  echo "3 passed, 1 failed"
  exit 1
fi
if ! grep -q "^FAIL spare inputs each on a tie net of their own" "$work/bad_tie.log"; then
  tail -5 "$work/bad_tie.log"
  echo "floorplan test: the check fails, but not on the shared tie net"
  echo "3 passed, 1 failed"
  exit 1
fi
grep "^FAIL" "$work/bad_tie.log"
echo "4 passed, 0 failed"
