#!/bin/bash
# MBIST over all eleven SRAMs through the ring, clean and with a DOUT bit stuck on each memory in turn.
# With a netlist argument the chip is that netlist; the kit's cell models stand in for its cells.
set -u
cd "$(dirname "$0")/../.."
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
out=build/mbist
mkdir -p $out
command -v verilator > /dev/null || { echo "MBIST FAIL: no verilator"; exit 1; }
if [ $# -gt 0 ]; then
  [ -f "$1" ] || { echo "MBIST FAIL: no netlist $1"; exit 1; }
  design="$1"
  obj=$out/netlist
else
  design="$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")"
  obj=$out/rtl
fi
models="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v $kit/sg13g2_io/verilog/sg13g2_io.v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
timeout 1800 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-ASSIGNIN -DFUNCTIONAL -DUNIT_DELAY= --top-module cirt_mbist_tb --Mdir $obj -o sim -j 4 \
  $models $design checks/mbist/cirt_mbist_tb.sv > $out/build.log 2>&1 || { tail -20 $out/build.log; echo "MBIST FAIL: build"; exit 1; }
status=0
for memory in ${MBIST_FAULTS:-0 1 2 3 4 5 6 7 8 9 10}; do
  timeout 600 $obj/sim +fault=$memory > $out/fault_$memory.log 2>&1
  line=$(grep -E "^MBIST (PASS|FAIL)" $out/fault_$memory.log | tail -1)
  echo "memory $memory: $(grep 'fail flags' $out/fault_$memory.log | tail -1 | sed 's/.*flags //') ${line:-MBIST FAIL: no verdict}"
  [ "$line" = "MBIST PASS" ] || status=1
done
[ $status -eq 0 ] && echo "MBIST PASS" || echo "MBIST FAIL"
exit $status
