# net activity of the flattened netlist, from Verilator, as pin activity of the routed netlist for
# read_saif -scope cirt_tb/dut
# usage: activity.py NETLIST SIM_SAIF FROM_NS TO_NS OUT_SAIF

import os
import re
import sys

netlist_path, saif_path, from_ns, to_ns, out_path = sys.argv[1:6]
duration = round((float(to_ns) - float(from_ns)) * 1000)
if duration <= 0:
    sys.exit("ACTIVITY FAIL: empty window")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# Verilator writes every net of the flat module, and the activity counts only inside the dump window,
# but its DURATION and T0 run from time zero. Only T1 and TC are taken.
nets = {}
depth = 0
scope = []
net_pattern = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB \d+\) \(TC (\d+)\)\)")
with open(saif_path) as saif:
    for line in saif:
        stripped = line.strip()
        if stripped.startswith("(INSTANCE "):
            scope.append((stripped.split()[1], depth))
        elif [name for name, _ in scope] == ["cirt_tb", "dut"]:
            match = net_pattern.match(line)
            if match:
                high, unknown, toggles = int(match.group(3)), int(match.group(4)) + int(match.group(5)), int(match.group(6))
                nets[unescape(match.group(1))] = (high, unknown, toggles)
                continue
        depth += line.count("(") - line.count(")")
        while scope and depth <= scope[-1][1]:
            scope.pop()

if not nets:
    sys.exit(f"ACTIVITY FAIL: no net of cirt_tb/dut in {saif_path}")

# instance pins of the routed netlist
instance_pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)$", re.S)
pin_pattern = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*(\\\S+\s|[^()\s{}]+|\{[^{}]*\})\s*\)")
instances = []
with open(netlist_path) as netlist:
    text = netlist.read()
for statement in text.split(";"):
    match = instance_pattern.match(statement.strip("\n"))
    if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
        continue
    pins = []
    for pin, net in pin_pattern.findall(match.group(3)):
        if not net.startswith("{"):
            pins.append((pin, net.strip()))
            continue

        # The SRAM buses are connected by concatenation, most significant bit first.
        bits = [bit.strip() for bit in net[1:-1].split(",")]
        for index, bit in enumerate(bits):
            if "'" in bit:
                sys.exit(f"ACTIVITY FAIL: constant {bit} in a concatenation on {match.group(2)}.{pin}")
            pins.append((f"{pin}[{len(bits) - 1 - index}]", bit))
    instances.append((unescape(match.group(2)), pins))

header = re.search(r"module\s+\w+\s*\(([^)]*)\)", text)
ports = [name.strip() for name in header.group(1).split(",")] if header else []
widths = dict((name, (int(high), int(low))) for high, low, name in re.findall(r"(?:input|output|inout)\s+\[(\d+):(\d+)\]\s+(\w+)", text))

# A pin's activity is that of its own port in the flat module, else of its net's name, else of another cell
# pin on the net, since the flat module drops most of the netlist's net names (checks/power/flatten.ys).
net_pins = {}
for instance, pins in instances:
    for pin, net in pins:
        net_pins.setdefault(unescape(net), []).append(f"{instance}.{pin}")


def activity_of(instance, pin, name):
    for key in [f"{instance}.{pin}", name] + net_pins.get(name, []):
        if key in nets:
            return nets[key]
    return None


annotated = 0
missing = 0
unknown_pins = 0
disagreeing = 0


def record(activity):
    high, unknown, toggles = activity
    low = max(0, duration - high - unknown)
    return f"(T0 {low}) (T1 {high}) (TX {unknown}) (TC {toggles})"


def saif_id(name):
    # the routed database keeps bus brackets of flattened names escaped
    return name.replace("[", "\\[").replace("]", "\\]")


with open(out_path + ".part", "w") as out:
    out.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(PROGRAM_NAME \"checks/power/activity.py\")\n")
    out.write(f"(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {duration})\n")
    out.write("(INSTANCE cirt_tb\n(INSTANCE dut\n(NET\n")
    for port in ports:
        bits = [port] if port not in widths else [f"{port}[{bit}]" for bit in range(min(widths[port]), max(widths[port]) + 1)]
        for bit in bits:
            if bit in nets:
                out.write(f"({saif_id(bit)} {record(nets[bit])})\n")
    out.write(")\n")
    for instance, pins in instances:
        lines = []
        for pin, net in pins:
            if re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                continue
            name = unescape(net)
            activity = activity_of(instance, pin, name)
            if name in nets and activity != nets[name]:
                disagreeing += 1
                if disagreeing <= 20:
                    print(f"{instance}/{pin} disagrees with its net {name}")
            if activity is None:
                missing += 1
                if missing <= 20:
                    print(f"no activity for {instance}/{pin} on net {name}")
                continue
            if activity[1]:
                unknown_pins += 1
            annotated += 1
            lines.append(f"({saif_id(pin)} {record(activity)})")
        if lines:
            out.write(f"(INSTANCE {saif_id(instance)}\n(NET\n" + "\n".join(lines) + "\n)\n)\n")
    out.write(")\n)\n)\n")

print(f"ACTIVITY nets {len(nets)} instances {len(instances)} pins {annotated} missing {missing} unknown {unknown_pins} "
      f"window_ps {duration} disagreeing {disagreeing}")
if annotated == 0 or missing > 0.05 * (annotated + missing):
    sys.exit("ACTIVITY FAIL: most pins have no activity")
if disagreeing:
    sys.exit("ACTIVITY FAIL: a net name of the netlist stands for another net in the simulation")

os.replace(out_path + ".part", out_path)
