#!/bin/bash
# idle, one anchor and full-load power from gate-level activity of the final netlist, and the static IR maps
# usage: checks/power/run.sh [NETLIST] [DATABASE]
# POWER_SPEF=file takes parasitics from a sign-off run instead of extracting them from the database.
# POWER_SLOW_SPEF=file takes the slow corner's parasitics from the flow (PREFIX.slow.spef) instead of extracting them.
# POWER_OUT=folder writes elsewhere than build/checks/power.
# POWER_SAIF_IDLE, POWER_SAIF_ANCHOR or POWER_SAIF_WORKLOAD=file takes that run's pin activity from a file.
# POWER_IR=folder draws the maps at sign-off's feed points from a sign-off run's ir folder instead of this script's
# own solution there.
# POWER_IDLE_LIMIT_PCT and POWER_ANCHOR_LIMIT_PCT may tighten the specification's 15% and 40%.
# POWER_BENCH_ONLY=1 stops after the bench's runs and their activity files, which need no DATABASE.
set -u
cd "$(dirname "$0")/../.."

fail() {
  echo "$1"
  echo "POWER FAIL"
  exit 1
}

NETLIST="${1:-build/flow/6_final.v}"
DATABASE="${2:-build/flow/6_final.odb}"
THREADS="${POWER_THREADS:-3}"
IDLE_LIMIT="${POWER_IDLE_LIMIT_PCT:-15}"
ANCHOR_LIMIT="${POWER_ANCHOR_LIMIT_PCT:-40}"
OUT=${POWER_OUT:-build/checks/power}
SIM=$OUT/sim

for tool in verilator yosys openroad python3; do
  command -v $tool > /dev/null || fail "$tool not found"
done
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME not set"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT not set"
awk "BEGIN { exit !($IDLE_LIMIT <= 15 && $ANCHOR_LIMIT <= 40) }" || fail "limits may only be tightened"

KIT=$FLOW_HOME/platforms/ihp-sg13g2
SRAM_MODELS="$KIT/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v $KIT/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
  $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
BENCH_ONLY="${POWER_BENCH_ONLY:-}"
[ -n "$BENCH_ONLY" ] || [ -f "$DATABASE" ] || fail "missing $DATABASE"
for file in "$NETLIST" $SRAM_MODELS $KIT/lib/sg13g2_stdcell_typ_1p20V_25C.lib $KIT/rcx_patterns.rules \
  $KIT/lib/sg13g2_stdcell_slow_1p08V_125C.lib $KIT/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib flow/cirt/extract.tcl \
  tb/cirt_tb.sv sdc/func.sdc signoff/cirt.toml checks/power/cells.sv checks/power/power_window.sv \
  checks/power/flatten.ys checks/power/activity.py checks/power/extract.tcl checks/power/power.tcl \
  checks/power/report.py checks/power/ir_map.py checks/power/ir.tcl scripts/power_sources.tcl; do
  [ -f "$file" ] || fail "missing $file"
done

mkdir -p $SIM
rm -rf $OUT/*.log $OUT/*.saif $OUT/*.png $OUT/report.txt $OUT/sources.txt $OUT/ir

# run windows in ns: the idle run's 60 us of clocks after reset, and whole window periods of traffic
# after 20 us, when the engine has filled (74 windows at line rate, 18 anchor slots of four windows)
declare -A FROM=([idle]=10000 [anchor]=20000 [workload]=20000)
declare -A TO=([idle]=60000 [anchor]=117494.08 [workload]=120201.92)
RUNS="idle anchor workload"
start=$SECONDS

# gate-level bench, rebuilt only when the netlist, this script, the bench or the models change
need_bench=0
for run in $RUNS; do
  variable=POWER_SAIF_${run^^}
  [ -n "${!variable:-}" ] || need_bench=1
done
if [ $need_bench -eq 1 ]; then
  sha256sum "$NETLIST" checks/power/run.sh tb/cirt_tb.sv checks/power/cells.sv checks/power/power_window.sv \
    checks/power/flatten.ys $SRAM_MODELS $KIT/lib/sg13g2_stdcell_typ_1p20V_25C.lib | sed 's/ .*\// /' > $SIM/inputs.sha.new
  if ! cmp -s $SIM/inputs.sha.new $SIM/inputs.sha || [ ! -x $SIM/obj/bench ]; then
    rm -rf $SIM/obj $SIM/inputs.sha

    # cell models from the typical Liberty; the clock gate, pads and bond pads are in cells.sv
    TMPDIR=/tmp yosys -q -l $SIM/cells.log -p "read_liberty -ignore_miss_func $KIT/lib/sg13g2_stdcell_typ_1p20V_25C.lib;
      write_verilog -noattr $SIM/liberty_cells.v" > /dev/null 2>&1 || fail "cell models failed, see $SIM/cells.log"

    # One flat module keeps every net of the netlist under its own name in the trace. Verilator fails
    # on the trace of 120,000 cell instances.
    sed -e "s|@KIT@|$KIT|g" -e "s|@SIM@|$SIM|g" -e "s|@NETLIST@|$NETLIST|g" checks/power/flatten.ys > $SIM/flatten.ys
    TMPDIR=/tmp yosys -q -l $SIM/flatten.log $SIM/flatten.ys > /dev/null 2>&1 || fail "flattening failed, see $SIM/flatten.log"

    # Behind a clock tree, zero-delay flops take a neighbour's new value in the same time step, so every flop
    # of the flat netlist gets a 100 ps clock-to-Q, as checks/fourstate and checks/scan give the kit's models.
    # Yosys drops delays, so they go into the flattened copy.
    sed -i 's/^\(\s*\(if (.*) \|else \)\?\S\+\s\+\)<= /\1<= #0.1 /' $SIM/flat.v
    delayed=$(grep -c '<= #0.1 ' $SIM/flat.v)
    [ "$delayed" -gt 0 ] && [ "$delayed" -eq "$(grep -c '<=' $SIM/flat.v)" ] || fail "Q delay not applied to every flop"

    verilator --binary --timing --trace-saif --trace-underscore --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      -Wno-UNOPTFLAT -Wno-MODDUP -DFUNCTIONAL --Mdir $SIM/obj --top-module cirt_tb -o bench -j $THREADS \
      -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O0" --output-split 20000 --output-split-cfuncs 1000 \
      $SRAM_MODELS $SIM/flat.v tb/cirt_tb.sv checks/power/power_window.sv > $SIM/build.log 2>&1
    [ -x $SIM/obj/bench ] || fail "bench build failed, see $SIM/build.log"
    mv $SIM/inputs.sha.new $SIM/inputs.sha
  fi
fi
echo "bench ready after $((SECONDS - start)) s"

# activity of each run's window, as pin activity of the netlist
for run in $RUNS; do
  (
    variable=POWER_SAIF_${run^^}
    if [ -n "${!variable:-}" ]; then
      [ -f "${!variable}" ] || { echo "missing ${!variable}" > $OUT/$run.activity.log; exit 1; }
      cp "${!variable}" $OUT/$run.saif
      awk -v from=${FROM[$run]} -v to=${TO[$run]} -v file="${!variable}" \
        'BEGIN { printf "ACTIVITY FILE %s window_ps %d\n", file, (to - from) * 1000 }' > $OUT/$run.activity.log
      exit 0
    fi
    run_start=$SECONDS
    $SIM/obj/bench +test=$run +period_ns=8.68 +power_from_ns=${FROM[$run]} +power_to_ns=${TO[$run]} \
      +power_saif=$SIM/$run.saif > $OUT/$run.sim.log 2>&1
    summary=$(grep -m 1 "reports received" $OUT/$run.sim.log)
    echo "${summary:-$run: no summary}, simulated in $((SECONDS - run_start)) s" > $OUT/$run.bench.log
    grep -m 8 "^BENCH FAIL .* at " $OUT/$run.sim.log >> $OUT/$run.bench.log
    grep -E "^BENCH (PASS|FAIL \w+:)" $OUT/$run.sim.log >> $OUT/$run.bench.log
    grep -q "^POWER WINDOW" $OUT/$run.sim.log || { echo "$run ended before its window, see $OUT/$run.sim.log" > $OUT/$run.activity.log; exit 1; }
    grep -q "^BENCH PASS" $OUT/$run.sim.log || { echo "$run: no BENCH PASS, see $OUT/$run.sim.log" > $OUT/$run.activity.log; exit 1; }
    python3 checks/power/activity.py "$NETLIST" $SIM/$run.saif ${FROM[$run]} ${TO[$run]} $OUT/$run.saif > $OUT/$run.activity.log 2>&1
  ) &
done
wait
missing=""
for run in $RUNS; do
  cat $OUT/$run.bench.log 2> /dev/null
  [ -f $OUT/$run.saif ] || { cat $OUT/$run.activity.log; missing="$missing $run"; }
done
[ -z "$missing" ] || fail "no activity for$missing"
echo "activity ready after $((SECONDS - start)) s"
if [ -n "$BENCH_ONLY" ]; then
  echo "POWER BENCH PASS"
  exit 0
fi

# parasitics at the slow corner as the flow extracts them, beside the typical extraction
SLOW_SPEF="${POWER_SLOW_SPEF:-}"
slow_extraction=
if [ -z "$SLOW_SPEF" ]; then
  SLOW_SPEF=$OUT/final.slow.spef
  rm -f $OUT/final.*.spef
  FLOW_DIR=$PWD/flow FLOW_BLOCK=cirt FLOW_BUILD=$OUT/flow FLOW_THREADS=1 EXTRACT_DB="$DATABASE" EXTRACT_SPEF=$OUT/final \
    openroad -no_splash -no_init -threads 1 -exit flow/cirt/extract.tcl > $OUT/extract_slow.log 2>&1 &
  slow_extraction=$!
fi

# parasitics
SPEF="${POWER_SPEF:-}"
if [ -z "$SPEF" ]; then
  SPEF=$OUT/typical.spef
  POWER_ODB="$DATABASE" POWER_SPEF=$SPEF openroad -no_splash -no_init -threads 1 -exit checks/power/extract.tcl \
    > $OUT/extract.log 2>&1
  grep -q "^EXTRACTED" $OUT/extract.log || fail "extraction failed, see $OUT/extract.log"
fi
[ -f "$SPEF" ] || fail "missing $SPEF"
echo "parasitics from $SPEF"
if [ -n "$slow_extraction" ]; then
  wait $slow_extraction || fail "slow extraction failed, see $OUT/extract_slow.log"
  rm -f $OUT/final.fast.spef
fi
[ -f "$SLOW_SPEF" ] || fail "missing $SLOW_SPEF"
head -20 "$SLOW_SPEF" | grep -q '^\*C_UNIT 1.12 PF' || fail "$SLOW_SPEF is not at maximum RC (no '*C_UNIT 1.12 PF')"
echo "slow-corner parasitics from $SLOW_SPEF"

# sign-off's feed points from its configuration, and a note where this database's supply pads face the ring
# elsewhere (scripts/power_sources.tcl finds them as the configuration's were found)
SOURCES=$(python3 -c "
import tomllib
with open('signoff/cirt.toml', 'rb') as stream:
    sources = tomllib.load(stream)['power']['sources']
for net in ('VDD', 'VSS'):
    for layer, x, y in sources[net]:
        print(net, layer, x, y, end=' ')") || fail "no [power] sources for VDD and VSS in signoff/cirt.toml"
FLOW_DIR=$PWD/flow FLOW_BLOCK=cirt FLOW_BUILD=$OUT/flow FLOW_THREADS=1 FLOW_SDC=sdc/func.sdc CHECK_DB="$DATABASE" \
  openroad -no_splash -no_init -threads 1 -exit scripts/power_sources.tcl > $OUT/sources.log 2>&1
[ $(grep -c "^sources" $OUT/sources.log) -eq 2 ] || fail "no feed points of this database, see $OUT/sources.log"
grep "^sources" $OUT/sources.log | while read -r line; do
  grep -qF "$line" signoff/cirt.toml || echo "note: signoff/cirt.toml does not hold this database's feed points: $line"
done > $OUT/sources.txt

# power of each run, and the grid at the workload's power
for run in $RUNS; do
  if [ $run = workload ]; then
    mkdir -p $OUT/ir
    export POWER_IR_FOLDER=$OUT/ir
  else
    unset POWER_IR_FOLDER
  fi
  POWER_CORNER=typical POWER_ODB="$DATABASE" POWER_SDC=sdc/func.sdc POWER_SPEF="$SPEF" POWER_SAIF=$OUT/$run.saif \
    openroad -no_splash -no_init -threads 1 -exit checks/power/power.tcl > $OUT/$run.power.log 2>&1 &
done
unset POWER_IR_FOLDER

# the workload at the slow corner starts when a typical run ends, to keep within the thread count
while [ $(jobs -rp | wc -l) -ge $THREADS ]; do
  wait -n
done
POWER_CORNER=slow POWER_ODB="$DATABASE" POWER_SDC=sdc/func.sdc POWER_SPEF="$SLOW_SPEF" POWER_SAIF=$OUT/workload.saif \
  openroad -no_splash -no_init -threads 1 -exit checks/power/power.tcl > $OUT/workload.slow.power.log 2>&1 &
wait
echo "power ready after $((SECONDS - start)) s"

python3 checks/power/report.py $OUT $IDLE_LIMIT $ANCHOR_LIMIT > $OUT/report.txt 2>&1
power_status=$?

# Static drop of each rail at the workload's power, in sessions of their own (checks/power/ir.tcl says why),
# fed at sign-off's feed points on the ring and at the supply pads' bond pads. From the bond pads the current
# also crosses the pad cells, the pad ring's supply bus and the ring's stubs, which sign-off's feed points
# leave out. Static drop is linear in the current, so the maps scale the solution to 1.25 times full load.
SUPPLY=1.2
ir_status=0
cat $OUT/sources.txt >> $OUT/report.txt
if grep "^IR POWER" $OUT/workload.power.log >> $OUT/report.txt; then
  for feed in sources pads; do
    for net in VDD VSS; do
      POWER_ODB="$DATABASE" POWER_IR_FOLDER=$OUT/ir POWER_IR_NET=$net POWER_IR_FEED=$feed POWER_IR_VOLTS=$SUPPLY \
        POWER_IR_SOURCES="$SOURCES" openroad -no_splash -no_init -threads 1 -exit checks/power/ir.tcl \
        > $OUT/ir/$net.$feed.log 2>&1 &
    done
    wait
  done
else
  echo "IR FAIL: no power table for the grid, see $OUT/workload.power.log" >> $OUT/report.txt
  ir_status=1
fi
for net in VDD VSS; do
  for feed in sources pads; do
    voltages=$OUT/ir/$net.$feed.voltage.csv
    title="sign-off's feed points"
    [ $feed = pads ] && title="fed at the supply pads' bond pads"
    if [ $feed = sources ] && [ -n "${POWER_IR:-}" ]; then
      voltages=$POWER_IR/$net.voltage.csv
      title="sign-off's solution"
      echo $SOURCES | xargs -n 4 | awk -v net=$net '$1 == net { printf "%s %.3f %.3f %.3f %.3f\n", $2, $3 - 5, $4 - 5, $3 + 5, $4 + 5 }' \
        > $OUT/ir/$net.$feed.feeds
    elif ! grep -q "^IR SOLVED" $OUT/ir/$net.$feed.log; then
      echo "IR FAIL: no solution for $net fed at $feed, see $OUT/ir/$net.$feed.log" >> $OUT/report.txt
      ir_status=1
      continue
    fi
    key=ir_drop_${net,,}
    [ $feed = pads ] && key=${key}_pads
    python3 checks/power/ir_map.py $voltages $OUT/ir/$net.$feed.feeds $net 1.25 $SUPPLY 2.0 \
      $OUT/ir_$net$([ $feed = pads ] && echo _pads).png ${key}_pct "$title" >> $OUT/report.txt 2>&1 || ir_status=1
  done
done

# each supply pad's current at full load, fed at the bond pads (checks/power/pad_currents.py)
for net in VDD VSS; do
  applied=$(awk '/^IR APPLIED/ { print $3 }' $OUT/ir/$net.pads.log 2>/dev/null)
  if [ -z "$applied" ] || [ ! -f $OUT/ir/$net.pads.current.csv ]; then
    echo "PAD CURRENTS FAIL: no solution with segment currents for $net fed at the bond pads" >> $OUT/report.txt
    ir_status=1
    continue
  fi
  python3 checks/power/pad_currents.py $OUT/ir/$net.pads.feeds $OUT/ir/$net.pads.current.csv $net \
    $(python3 -c "print($applied / $SUPPLY)") >> $OUT/report.txt 2>&1 || ir_status=1
done

cat $OUT/report.txt
[ $power_status -eq 0 ] || { grep -q "^POWER FAIL" $OUT/report.txt || echo "POWER FAIL"; exit 1; }
[ $ir_status -eq 0 ] || fail "IR maps failed"
echo "took $((SECONDS - start)) s"
echo "POWER PASS"
