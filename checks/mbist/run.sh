#!/bin/bash
# MBIST over all eleven SRAMs through the ring, clean and with a DOUT bit stuck on a memory
# usage: checks/mbist/run.sh [NETLIST]   (without an argument the RTL in Verilator)
# Every simulation checks a clean pass of all eleven memories first, then a stuck bit on one memory.
# MBIST_FAULTS lists the memories, one simulation each (default all eleven), "none" for the clean pass alone.
# MBIST_OUT sets the output folder.
# MBIST_SDF names an SDF of the netlist (checks/sdf/run.sh) to annotate, with MBIST_DELAYS = min, typ or max
# (default max) selecting its values; the netlist and the SDF are then simulated as copies with plain instance
# names (checks/sdf/icarus_copy.py). MBIST_GROUPS=1 ends each run after the first group (both buffers and the
# state memory), and the stuck bits are then placed on those memories only.
set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "$1"
  echo "MBIST FAIL"
  [ -d "${out:-}" ] && printf '%s\nMBIST FAIL\n' "$1" >> $out/report.txt
  exit 1
}

kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
out=${MBIST_OUT:-build/checks/mbist}
mkdir -p $out
rm -f $out/report.txt $out/fault_*.log $out/fault_*.stderr
sram=$kit/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_256x64_c2_bm_bist.v $kit/sg13g2_io/verilog/sg13g2_io.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
stdcell=$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
for file in $models $stdcell checks/mbist/cirt_mbist_tb.sv; do
  [ -f "$file" ] || fail "missing $file"
done

if [ $# -gt 0 ]; then
  [ -f "$1" ] || fail "no netlist $1"
  [ -f checks/scan/bondpad_70x70.v ] || fail "missing checks/scan/bondpad_70x70.v"
  command -v iverilog > /dev/null || fail "iverilog not found"
  command -v vvp > /dev/null || fail "vvp not found"
  obj=$out/netlist
  mkdir -p $obj
  rm -f $obj/sim.vvp

  if [ -z "${MBIST_SDF:-}" ]; then
    # Icarus, with a copy of the cell models that gives Q 100 ps: with zero clock-to-Q a flop behind more
    # clock buffers than the flop feeding it takes that flop's new Q in the same time step
    sed 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #(0.1) (Q, int_fwire_IQ);/' $stdcell > $obj/sg13g2_stdcell_q_delay.v
    [ "$(grep -c 'buf #(0.1) (Q, int_fwire_IQ);' $obj/sg13g2_stdcell_q_delay.v)" -ge 4 ] || fail "Q delay not applied"
    iverilog -g2012 -DFUNCTIONAL -DNETLIST -s cirt_mbist_tb -o $obj/sim.vvp $models $obj/sg13g2_stdcell_q_delay.v \
      checks/scan/bondpad_70x70.v "$1" checks/mbist/cirt_mbist_tb.sv > $out/build.log 2>&1
    build_status=$?
    timing=""
  else
    # The kit's own models with their specify paths, the SRAMs' included, which have no timescale and would
    # count their path delays in seconds, so a timescale comes first
    [ -s "$MBIST_SDF" ] || fail "missing SDF $MBIST_SDF"
    case "${MBIST_DELAYS:-max}" in min|typ|max) ;; *) fail "MBIST_DELAYS must be min, typ or max" ;; esac
    python3 checks/sdf/icarus_copy.py "$1" "$MBIST_SDF" $obj/copy | tee $out/copy.log
    [ ${PIPESTATUS[0]} -eq 0 ] || fail "no copy of the netlist and SDF for Icarus"
    echo '`timescale 1ns/10ps' > $obj/timescale.v
    iverilog -g2012 -gspecify -ginterconnect -T${MBIST_DELAYS:-max} -DPLAIN_NAMES -DTIMED -I$obj/copy -s cirt_mbist_tb \
      -o $obj/sim.vvp $obj/timescale.v $models $stdcell checks/scan/bondpad_70x70.v $obj/copy/netlist.v \
      checks/mbist/cirt_mbist_tb.sv > $out/build.log 2>&1
    build_status=$?
    timing="+sdf=$obj/copy/wires.sdf -sdf-warn"
  fi
  if [ $build_status -ne 0 ] || [ ! -s $obj/sim.vvp ]; then
    grep "error" $out/build.log | head -20
    fail "build failed, see $out/build.log"
  fi
  sim="vvp -n $obj/sim.vvp"
else
  command -v verilator > /dev/null || fail "verilator not found"
  design="$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")" \
    || fail "no file list in design.json"
  obj=$out/rtl
  timeout 1800 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-ASSIGNIN -DFUNCTIONAL --top-module cirt_mbist_tb --Mdir $obj \
    -o sim -j 3 $models $stdcell $design checks/mbist/cirt_mbist_tb.sv > $out/build.log 2>&1 \
    || { tail -20 $out/build.log; fail "build failed, see $out/build.log"; }
  sim="$obj/sim"
fi

groups=${MBIST_GROUPS:-3}
[ "$groups" = 1 ] || [ "$groups" = 3 ] || fail "MBIST_GROUPS must be 1 or 3"
[ "$groups" = 1 ] && all="0 1 10" || all="0 1 2 3 4 5 6 7 8 9 10"
status=0
for memory in ${MBIST_FAULTS:-$all}; do
  [ "$memory" = none ] && fault=-1 || fault=$memory
  start=$SECONDS
  if [ -z "${timing:-}" ]; then
    timeout -k 30 ${MBIST_TIMEOUT:-3600} $sim +fault=$fault +groups=$groups > $out/fault_$memory.log 2>&1
    run_status=$?
  else
    timeout -k 30 ${MBIST_TIMEOUT:-3600} $sim +fault=$fault +groups=$groups $timing > $out/fault_$memory.log \
      2> $out/fault_$memory.stderr
    run_status=$?
  fi
  echo "memory $memory: simulation $((SECONDS - start)) s" | tee -a $out/report.txt
  if [ $run_status -eq 124 ] || [ $run_status -eq 137 ]; then
    echo "memory $memory: simulation timed out" | tee -a $out/report.txt
    status=1
  fi
  if [ -n "${timing:-}" ]; then
    python3 checks/sdf/annotation.py $out/fault_$memory.log $out/fault_$memory.stderr | tee -a $out/report.txt
    [ ${PIPESTATUS[0]} -eq 0 ] || { echo "memory $memory: SDF not annotated" | tee -a $out/report.txt; status=1; }
    grep "^buffer 0 DOUT changes" $out/fault_$memory.log | tee -a $out/report.txt
    earliest=$(sed -n 's/^buffer 0 DOUT changes \([0-9.]*\) to .*/\1/p' $out/fault_$memory.log)
    awk -v delay="${earliest:-0}" 'BEGIN { exit !(delay >= 1.5) }' || \
      { echo "memory $memory: SRAM clock-to-DOUT under 1.5 ns, delays not in effect" | tee -a $out/report.txt
        status=1; }
  fi
  line=$(grep -E "^MBIST (PASS|FAIL)" $out/fault_$memory.log | tail -1)
  clean=$(grep 'clean run.*: fail flags' $out/fault_$memory.log | sed 's/.*flags //')
  faulty=$(grep 'fault on memory' $out/fault_$memory.log | sed 's/.*flags //')
  echo "stuck bit on memory $memory: clean flags ${clean:-none}, flags with the fault ${faulty:-none}," \
    "${line:-MBIST FAIL: no verdict}" | tee -a $out/report.txt
  [ "$line" = "MBIST PASS" ] || status=1
done
[ $status -eq 0 ] || fail "see $out/fault_*.log"
echo "MBIST PASS" | tee -a $out/report.txt
