#!/bin/bash
# scripts/area_by_class.tcl on a placed database, and on bad inputs that must fail
# usage: tests/area_by_class.sh [DATABASE]
set -u
cd "$(dirname "$0")/.."

fail() {
  echo "$1"
  echo "AREA TEST FAIL"
  exit 1
}

db="${1:-build/flow/3_place.odb}"
report="$(dirname "$db")/reports/$(basename "$db" .odb).txt"
command -v openroad > /dev/null || fail "openroad not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME not set"
[ -f "$db" ] || fail "no database $db"
[ -f "$report" ] || fail "no stage report $report"
out=build/tests/area_by_class
mkdir -p $out

run() {
  local log="$1"
  shift
  env FLOW_DIR=$PWD/flow FLOW_BLOCK=cirt FLOW_BUILD=$out FLOW_SDC=sdc/func.sdc "$@" \
    timeout 900 openroad -exit -no_init -threads 2 scripts/area_by_class.tcl > $out/$log 2>&1
}

# the placed database: a verdict, and the stage report's utilization
run placed.log CHECK_DB="$db" || { tail -20 $out/placed.log; fail "placed database: nonzero status"; }
grep -q "^AREA BY CLASS PASS" $out/placed.log || fail "placed database: no pass in $out/placed.log"
measured=$(sed -n 's/^utilization \([0-9.]*\)% of the core.*/\1/p' $out/placed.log)
expected=$(sed -n 's/^utilization_pct //p' "$report")
[ -n "$measured" ] && [ "$measured" = "$expected" ] || fail "utilization ${measured:-missing} against the stage report's ${expected:-missing}"
echo "placed database: utilization $measured%, as the stage report"

# no database named
run unnamed.log CHECK_DB= && fail "no database named: passed"
grep -q "^AREA BY CLASS FAIL" $out/unnamed.log || fail "no database named: no failure verdict"
echo "no database named: fails"

# a file that is no database
run text.log CHECK_DB=tests/cases/area_not_a_database.txt && fail "text file: passed"
echo "text file: fails"

# a cell that no step of the flow names so
rm -f $out/unknown.odb
env FLOW_DIR=$PWD/flow FLOW_BLOCK=cirt FLOW_BUILD=$out AREA_DB="$db" AREA_OUT=$out/unknown.odb \
  timeout 600 openroad -exit -no_init -threads 2 tests/cases/area_unknown_cell.tcl > $out/unknown_make.log 2>&1
[ -f $out/unknown.odb ] || { tail -5 $out/unknown_make.log; fail "no database with an unknown cell"; }
run unknown.log CHECK_DB=$out/unknown.odb && fail "unknown cell: passed"
grep -q "^1 cells of no known origin, first: stray_buffer" $out/unknown.log || fail "unknown cell: not found"
grep -q "^AREA BY CLASS FAIL" $out/unknown.log || fail "unknown cell: no failure verdict"
echo "unknown cell: fails"
echo "AREA TEST PASS"
