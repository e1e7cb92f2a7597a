#!/bin/bash
# usage: checks/sdf/run.sh DATABASE [OUT]
# DATABASE is a routed .odb with its extracted parasitics beside it (NAME.slow.spef, NAME.fast.spef). One SDF is
# written for each mode (shift, mbist) and corner (slow, fast), as OUT/cirt_chip.MODE.CORNER.sdf.
set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "$1"
  echo "SDF FAIL"
  exit 1
}

[ $# -ge 1 ] || fail "usage: checks/sdf/run.sh DATABASE [OUT]"
db="$1"
out="${2:-build/checks/sdf}"
[ -f "$db" ] || fail "no database $db"
command -v openroad > /dev/null || fail "openroad not found"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME not set"
for corner in slow fast; do
  [ -f "${db%.odb}.$corner.spef" ] || fail "no parasitics ${db%.odb}.$corner.spef"
done
for mode in shift mbist; do
  [ -f sdc/$mode.sdc ] || fail "no sdc/$mode.sdc"
done
mkdir -p $out

# two sessions at once, two threads each
status=0
for mode in shift mbist; do
  for corner in slow fast; do
    sdf=$out/cirt_chip.$mode.$corner.sdf
    rm -f $sdf
    FLOW_DIR=$PWD/flow FLOW_BLOCK=cirt FLOW_BUILD=$out FLOW_THREADS=2 SDF_MODE=$mode SDF_CORNER=$corner SDF_DB="$db" \
      SDF_SPEF="${db%.odb}.$corner.spef" SDF_FILE=$sdf \
      timeout 3600 openroad -exit -no_init -threads 2 checks/sdf/write_sdf.tcl > $out/$mode.$corner.log 2>&1 &
  done
  wait
done

for mode in shift mbist; do
  for corner in slow fast; do
    sdf=$out/cirt_chip.$mode.$corner.sdf
    log=$out/$mode.$corner.log
    if grep -q "^\[ERROR" $log || [ ! -s $sdf ] || ! grep -q "^sdf $mode $corner" $log; then
      tail -5 $log
      echo "$mode $corner: no SDF, see $log"
      status=1
      continue
    fi
    # a SPEF of another layout leaves most drivers without parasitics
    bare=$(sed -n 's/^Found \([0-9]*\) unannotated drivers\./\1/p' $log)
    nets=$(sed -n 's/^sdf .* nets \([0-9]*\) file .*/\1/p' $log)
    if [ -z "$bare" ] || [ -z "$nets" ] || [ $((bare * 20)) -gt $nets ]; then
      echo "$mode $corner: ${bare:-no count of} drivers without parasitics of ${nets:-unknown} nets, see $log"
      status=1
      continue
    fi
    cells=$(grep -c "(CELLTYPE" $sdf)
    paths=$(grep -c "(IOPATH" $sdf)
    wires=$(grep -c "(INTERCONNECT" $sdf)
    echo "$mode $corner: $cells cells, $paths IOPATH, $wires INTERCONNECT," \
      "$bare of $nets nets without parasitics, in $sdf"
    [ "$cells" -gt 0 ] && [ "$paths" -gt 0 ] && [ "$wires" -gt 0 ] || status=1
  done
done
[ $status -eq 0 ] || fail "see $out/*.log"
echo "SDF PASS"
