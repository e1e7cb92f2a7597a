#!/bin/bash
# scan shift of a pseudo-random pattern and a flush through every chain, from win_data[7:0] to rpt_data[7:0]
# usage: checks/scan/run.sh NETLIST [SEED]
# Each chain must deliver the pattern after exactly its length, which the flow's scan report gives when its logs
# lie beside the netlist, and the netlist's own connections otherwise. SCAN_LENGTHS="l0 ... l7" overrides the
# expected lengths, and SCAN_OUT the output folder.
# SCAN_SDF names an SDF of the netlist (checks/sdf/run.sh) to annotate, with SCAN_DELAYS = min, typ or max
# (default max) selecting its values; the netlist and the SDF are then simulated as copies with plain instance
# names (checks/sdf/icarus_copy.py). The shift clock is 40 ns at the clk_core pin, the scan inputs may change
# from 15 to 20 ns after each rising edge, and the outputs are strobed 10 ns before the next.
set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "$1"
  echo "SCAN FAIL"
  [ -d "${OUT:-}" ] && printf '%s\nSCAN FAIL\n' "$1" >> $OUT/report.txt
  exit 1
}

[ $# -ge 1 ] || fail "usage: checks/scan/run.sh NETLIST [SEED]"
NETLIST="$1"
SEED="${2:-1}"
[ -f "$NETLIST" ] || fail "missing $NETLIST"
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
command -v python3 > /dev/null || fail "python3 not found"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"

LIB=$PDK_ROOT/ihp-sg13g2/libs.ref
SRAM=$LIB/sg13g2_sram/verilog
STDCELL=$LIB/sg13g2_stdcell/verilog/sg13g2_stdcell.v
for file in $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v $LIB/sg13g2_io/verilog/sg13g2_io.v \
  $LIB/sg13g2_stdcell/verilog/sg13g2_udp.v $STDCELL checks/scan/cirt_scan_tb.sv checks/scan/scan_chains.py \
  checks/scan/bondpad_70x70.v; do
  [ -f "$file" ] || fail "missing $file"
done

OUT=${SCAN_OUT:-build/checks/scan}
mkdir -p $OUT
rm -f $OUT/sim.vvp $OUT/sim.log $OUT/report.txt

# chains
python3 checks/scan/scan_chains.py "$NETLIST" > $OUT/trace.log 2>&1
trace_status=$?
cp $OUT/trace.log $OUT/report.txt
cat $OUT/trace.log
LENGTHS=$(sed -n 's/^LENGTHS //p' $OUT/trace.log)
LENGTHS="${SCAN_LENGTHS:-$LENGTHS}"
read -r -a length <<< "$LENGTHS"
[ ${#length[@]} -eq 8 ] || fail "no length for every chain"

if [ -z "${SCAN_SDF:-}" ]; then
  # The kit's flops have zero clock-to-Q, and a flop behind more clock buffers than its neighbour would take
  # the neighbour's new Q in the same time step and a bit would be lost. A copy of the models gives Q 100 ps.
  MODELS=$OUT/sg13g2_stdcell_q_delay.v
  sed 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #(0.1) (Q, int_fwire_IQ);/' $STDCELL > $MODELS
  [ "$(grep -c 'buf #(0.1) (Q, int_fwire_IQ);' $MODELS)" -ge 4 ] || fail "Q delay not applied to the models"
  TIMING=""
  SDF_ARGS=""
  SIM_NETLIST="$NETLIST"
else
  # The kit's own models, whose specify paths take the SDF's delays. The SRAM models have no timescale and
  # would count their path delays in seconds, so a timescale comes first.
  [ -s "$SCAN_SDF" ] || fail "missing SDF $SCAN_SDF"
  case "${SCAN_DELAYS:-max}" in min|typ|max) ;; *) fail "SCAN_DELAYS must be min, typ or max" ;; esac
  MODELS=$STDCELL
  python3 checks/sdf/icarus_copy.py "$NETLIST" "$SCAN_SDF" $OUT/copy | tee -a $OUT/report.txt
  [ ${PIPESTATUS[0]} -eq 0 ] || fail "no copy of the netlist and SDF for Icarus"
  echo '`timescale 1ns/10ps' > $OUT/timescale.v
  TIMING="-gspecify -ginterconnect -T${SCAN_DELAYS:-max} -DTIMED -I$OUT/copy $OUT/timescale.v"
  SDF_ARGS="+sdf=$OUT/copy/wires.sdf -sdf-warn"
  SIM_NETLIST=$OUT/copy/netlist.v
fi

iverilog -g2012 $TIMING -s cirt_scan_tb -o $OUT/sim.vvp $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v $LIB/sg13g2_io/verilog/sg13g2_io.v \
  $LIB/sg13g2_stdcell/verilog/sg13g2_udp.v $MODELS checks/scan/bondpad_70x70.v "$SIM_NETLIST" \
  checks/scan/cirt_scan_tb.sv > $OUT/build.log 2>&1
status=$?
if [ $status -ne 0 ] || [ ! -s $OUT/sim.vvp ]; then
  grep -e "error:" -e "syntax error" -e "error(s)" $OUT/build.log | head -20
  fail "compile failed, see $OUT/build.log"
fi

plusargs="+seed=$SEED"
for chain in 0 1 2 3 4 5 6 7; do
  plusargs="$plusargs +length$chain=${length[$chain]}"
done
start=$SECONDS
if [ -z "$SDF_ARGS" ]; then
  timeout -k 30 ${SCAN_TIMEOUT:-1800} vvp -n $OUT/sim.vvp $plusargs > $OUT/sim.log 2>&1
  status=$?
else
  timeout -k 30 ${SCAN_TIMEOUT:-1800} vvp -n $OUT/sim.vvp $plusargs $SDF_ARGS > $OUT/sim.log 2> $OUT/sim.stderr
  status=$?
fi
echo "simulation $((SECONDS - start)) s" | tee -a $OUT/report.txt
if [ $status -eq 124 ] || [ $status -eq 137 ]; then
  fail "simulation timed out"
fi
[ $status -ne 0 ] && fail "simulation exited with $status"
if [ -n "$SDF_ARGS" ]; then
  python3 checks/sdf/annotation.py $OUT/sim.log $OUT/sim.stderr | tee -a $OUT/report.txt
  [ ${PIPESTATUS[0]} -eq 0 ] || fail "SDF not annotated, see $OUT/sim.log"
  grep "^rpt_data changes" $OUT/sim.log | tee -a $OUT/report.txt
  earliest=$(sed -n 's/^rpt_data changes \([0-9.]*\) to .*/\1/p' $OUT/sim.log)
  awk -v delay="${earliest:-0}" 'BEGIN { exit !(delay >= 1.0) }' || \
    fail "outputs change within 1 ns of the clock edge, delays not in effect"
fi
grep -E "^chain [0-7] length" $OUT/sim.log | tee -a $OUT/report.txt
[ "$(grep -c '^chain [0-7] length' $OUT/sim.log)" -eq 8 ] || fail "not every chain reported, see $OUT/sim.log"
grep -q "^SCAN PASS" $OUT/sim.log || fail "shift failed, see $OUT/sim.log"
[ $trace_status -eq 0 ] || fail "chain structure differs from the flow's scan report"
echo "SCAN PASS" | tee -a $OUT/report.txt
