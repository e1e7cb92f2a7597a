# power of the idle, anchor and workload runs against the specification's budgets, and the workload at the
# slow corner
# usage: report.py FOLDER IDLE_LIMIT_PCT ANCHOR_LIMIT_PCT

import re
import sys

folder, idle_limit, anchor_limit = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
rows = [("idle", "typical", "idle"), ("anchor", "typical", "anchor"), ("workload", "typical", "workload"),
        ("workload", "slow", "workload.slow")]
groups = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
supplies = {"VDD", "VSS", "IOVDD", "IOVSS"}
problems = []
power = {}

for run, corner, log in rows:
    try:
        text = open(f"{folder}/{log}.power.log").read()
    except OSError:
        problems.append(f"{run} at {corner}: no power report")
        continue
    figures = {}
    for group in groups:
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s", text, re.M)
        if match:
            figures[group] = [float(value) * 1e3 for value in match.groups()]
    annotated = re.search(r"^saif\s+(\d+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    read_corner = re.search(r"^CORNER (\S+) ", text, re.M)
    unused = re.search(r"^UNUSED pins (\d+) dout_pins (\d+)", text, re.M)
    dout = re.search(r"^DOUT SWITCHING (\S+) mW", text, re.M)
    if len(figures) != len(groups) or not unannotated or not unused or not dout:
        problems.append(f"{run} at {corner}: power report not parsed")
        continue
    if not read_corner or read_corner.group(1) != corner:
        problems.append(f"{run} at {corner}: the power report is not of that corner")
        continue

    # OpenSTA leaves out the saif line when it annotated nothing
    annotated = int(annotated.group(1)) if annotated else 0
    unannotated = int(unannotated.group(1))

    figures["annotated"] = annotated
    figures["unannotated"] = unannotated
    figures["annotated_pct"] = 100.0 * annotated / max(1, annotated + unannotated)
    listed = re.search(r"^Unannotated pins:\n((?: \S+\n)*)", text, re.M)
    names = listed.group(1).split() if listed else []
    figures["no_net_loads"] = len([name for name in names if re.fullmatch(r"clkload\d+/[AXY]", name)])
    figures["unused"] = int(unused.group(1))
    figures["dout_pins"] = int(unused.group(2))
    figures["dout_mw"] = float(dout.group(1))
    power[(run, corner)] = figures

for (run, corner), figures in power.items():
    activity = open(f"{folder}/{run}.activity.log").read()
    match = re.search(r"ACTIVITY nets (\d+) instances (\d+) pins (\d+) missing (\d+) unknown (\d+) window_ps (\d+)", activity)
    given = re.search(r"ACTIVITY FILE (\S+) window_ps (\d+)", activity)
    if match:
        pins, missing = int(match.group(3)), int(match.group(4))
        figures["pins"] = pins
        figures["missing"] = missing
        figures["missing_supply"] = len([net for net in re.findall(r"^no activity for \S+ on net (\S+)$", activity, re.M)
                                         if net in supplies])
        figures["window_us"] = int(match.group(6)) / 1e6
        if pins < 0.95 * (pins + missing):
            problems.append(f"{run}: only {pins} of the netlist's {pins + missing} pins have activity")
    elif given:
        figures["pins"] = 0
        figures["window_us"] = int(given.group(2)) / 1e6
    else:
        problems.append(f"{run}: activity summary not parsed")
        continue
    if figures["annotated_pct"] < 90.0:
        problems.append(f"{run} at {corner}: OpenSTA annotated only {figures['annotated_pct']:.1f}% of its pins")

if problems:
    for problem in problems:
        print(problem)
    print("POWER FAIL")
    sys.exit(1)


def cells(figures):
    return sum(figures[group][3] for group in ["Sequential", "Combinational", "Clock"])


print(f"{'run':10} {'corner':8} {'window us':>9} {'pins':>7} {'cells mW':>9} {'clock mW':>9} {'SRAM mW':>9} {'pads mW':>9} "
      f"{'total mW':>9}")
for run, corner, _ in rows:
    figures = power[(run, corner)]
    print(f"{run:10} {corner:8} {figures['window_us']:9.2f} {figures['pins']:7d} {cells(figures):9.3f} "
          f"{figures['Clock'][3]:9.3f} {figures['Macro'][3]:9.3f} {figures['Pad'][3]:9.3f} {figures['Total'][3]:9.3f}")
print("cells include the clock network; pads draw from the I/O supply into the SDC's output loads")

# pins of each run's activity file against the netlist's, and what OpenSTA made of them
print(f"{'coverage':10} {'corner':8} {'activity file pins':>18} {'OpenSTA annotated':>18} {'no net':>7} {'unreached':>9} "
      f"{'DOUT mW':>8}")
for run, corner, _ in rows:
    figures = power[(run, corner)]
    given = f"{figures['pins']} of {figures['pins'] + figures['missing']}" if "missing" in figures else "given"
    annotated = f"{figures['annotated']} of {figures['annotated'] + figures['unannotated']}"
    print(f"{run:10} {corner:8} {given:>18} {annotated:>18} {figures['no_net_loads']:7d} {figures['unused']:9d} "
          f"{figures['dout_mw']:8.3f}")
full = power[("workload", "typical")]
if "missing" in full:
    print(f"activity file: of the netlist's pins, {full['missing']} have no activity, "
          f"{full['missing_supply']} of them bond pads on supply nets")
print(f"OpenSTA: {full['unannotated']} pins without activity, {full['no_net_loads']} of them outputs of clock-tree "
      f"load cells that drive no net")
print(f"unreached: annotated pins that OpenSTA's propagation never visits, {full['dout_pins']} SRAM DOUT pins and "
      f"the pins on their nets; the switching of those nets (DOUT mW, an estimate from the activity file's toggles) "
      f"is not in the power table")

full = power[("workload", "typical")]
slow = power[("workload", "slow")]
idle_pct = 100.0 * cells(power[("idle", "typical")]) / cells(full)
anchor = power[("anchor", "typical")]
anchor_pct = 100.0 * (cells(anchor) + anchor["Macro"][3]) / (cells(full) + full["Macro"][3])
print(f"FIGURE full_load_power_mw {full['Total'][3]:.3f}")
print(f"FIGURE full_load_core_power_mw {cells(full) + full['Macro'][3]:.3f}")
print(f"FIGURE full_load_power_slow_mw {slow['Total'][3]:.3f}")
print(f"FIGURE full_load_core_power_slow_mw {cells(slow) + slow['Macro'][3]:.3f}")
print(f"FIGURE idle_cell_power_pct {idle_pct:.2f}")
print(f"FIGURE anchor_core_power_pct {anchor_pct:.2f}")

verdicts = [("idle standard-cell power", idle_pct, idle_limit), ("one anchor's core power", anchor_pct, anchor_limit)]
for label, value, limit in verdicts:
    print(f"{'PASS' if value <= limit else 'FAIL'} {label} {value:.2f}% of full load, limit {limit:g}%")
if all(value <= limit for _, value, limit in verdicts):
    print("BUDGETS PASS")
else:
    print("POWER FAIL")
    sys.exit(1)
