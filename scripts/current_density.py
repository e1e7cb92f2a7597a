#!/usr/bin/env python3

import argparse
import csv
import math
import re
import sys
from pathlib import Path

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]
BUCKET = 50000
VIA_REACH = 5000


class Failure(Exception):
    pass


def read_limits(path):
    """Layer types, DCCURRENTDENSITY AVERAGE (mA/um for routing layers, mA a cut for cut layers) and vias."""
    kinds, limits, vias = {}, {}, {}
    layer = via = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 2 and layer is None and via is None:
            layer = words[1]
        elif words[0] == "VIA" and len(words) >= 2 and layer is None and via is None:
            via = words[1]
            vias[via] = {}
            current = None
        elif words[0] == "END" and len(words) == 2 and words[1] in (layer, via):
            layer = via = None
        elif layer and words[0] == "TYPE":
            kinds[layer] = words[1]
        elif layer and words[0] == "DCCURRENTDENSITY":
            if len(words) < 3 or words[1] != "AVERAGE":
                raise Failure(f"{path}: DCCURRENTDENSITY of {layer} is not a plain AVERAGE figure: {line.strip()}")
            limits[layer] = float(words[2].rstrip(";"))
        elif via and words[0] == "LAYER":
            current = words[1]
            vias[via].setdefault(current, 0)
        elif via and words[0] == "RECT" and current:
            vias[via][current] += 1
            box = [float(word) for word in words[1:5]]
            vias[via].setdefault("box", box)
            vias[via]["box"] = [min(vias[via]["box"][0], box[0]), min(vias[via]["box"][1], box[1]),
                                max(vias[via]["box"][2], box[2]), max(vias[via]["box"][3], box[3])]
    if not limits:
        raise Failure(f"{path}: no DCCURRENTDENSITY")
    return kinds, limits, vias


def def_statements(text, section):
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
    if not match:
        raise Failure(f"DEF has no {section} section")
    return [statement.strip() for statement in match[1].split(";") if statement.strip()]


def read_vias(text, kinds, lef_vias, units):
    """Each via of the DEF and the LEF: (bottom, cut, top, cuts, half width, half height)."""
    vias = {}
    for name, layers in lef_vias.items():
        cut = [layer for layer in layers if kinds.get(layer) == "CUT"]
        metal = [layer for layer in layers if kinds.get(layer) == "ROUTING"]
        if len(cut) == 1 and len(metal) == 2 and "box" in layers:
            x0, y0, x1, y1 = (round(value * units) for value in layers["box"])
            vias[name] = (metal[0], cut[0], metal[1], layers[cut[0]], max(-x0, x1), max(-y0, y1))
    for statement in def_statements(text, "VIAS"):
        name = statement.split()[1]
        if "+ LAYERS" in statement:
            if re.search(r"\+ (ORIGIN|OFFSET|PATTERN)", statement):
                raise Failure(f"DEF via {name}: unparsed '{statement[:80]}'")
            bottom, cut, top = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement).groups()
            size = [int(value) for value in re.search(r"\+ CUTSIZE (\d+) (\d+)", statement).groups()]
            spacing = [int(value) for value in re.search(r"\+ CUTSPACING (\d+) (\d+)", statement).groups()]
            enclosure = [int(value) for value in re.search(r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", statement).groups()]
            rows = re.search(r"\+ ROWCOL (\d+) (\d+)", statement)
            rows, columns = (int(rows[1]), int(rows[2])) if rows else (1, 1)
            cuts = rows * columns
            half_x = (columns * size[0] + (columns - 1) * spacing[0]) // 2 + max(enclosure[0], enclosure[2])
            half_y = (rows * size[1] + (rows - 1) * spacing[1]) // 2 + max(enclosure[1], enclosure[3])
        else:
            rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
            if not rects or len(rects) != statement.count("+ RECT"):
                raise Failure(f"DEF via {name}: unparsed '{statement[:80]}'")
            cut_layers = {rect[0] for rect in rects if kinds.get(rect[0]) == "CUT"}
            metal = sorted({rect[0] for rect in rects if kinds.get(rect[0]) == "ROUTING"})
            if len(cut_layers) != 1 or len(metal) != 2:
                raise Failure(f"DEF via {name}: not one cut layer between two metals")
            cut = cut_layers.pop()
            bottom, top = metal
            cuts = sum(rect[0] == cut for rect in rects)
            half_x = max(max(-int(rect[1]), int(rect[3])) for rect in rects)
            half_y = max(max(-int(rect[2]), int(rect[4])) for rect in rects)
        vias[name] = (bottom, cut, top, cuts, half_x, half_y)
    return vias


def read_supplies(text, nets, kinds, vias):
    """Supply wires as (layer, x0, y0, x1, y1, shape) and vias as ((x, y), name, via)."""
    wires, placed = {}, {}
    found = set()
    for statement in def_statements(text, "SPECIALNETS"):
        name = statement.split()[1]
        if name not in nets:
            continue
        found.add(name)
        wires[name], placed[name] = [], []
        for part in re.split(r"\+ (?:ROUTED|FIXED|COVER) |\bNEW ", statement)[1:]:
            words = part.replace("(", " ( ").replace(")", " ) ").split()
            layer, width = words[0], words[1]
            if kinds.get(layer) != "ROUTING" or not width.isdigit():
                raise Failure(f"SPECIALNETS {name}: unparsed wire '{' '.join(words[:6])}'")
            width = int(width)
            shape = "STRIPE"
            points, index = [], 2
            while index < len(words):
                word = words[index]
                if word == "+" and words[index + 1] == "SHAPE":
                    shape = words[index + 2]
                    index += 3
                elif word == "+" and words[index + 1] in ("MASK", "STYLE"):
                    index += 3
                elif word == "+" and words[index + 1] == "USE":
                    break
                elif word == "(":
                    x = points[-1][0] if words[index + 1] == "*" else int(words[index + 1])
                    y = points[-1][1] if words[index + 2] == "*" else int(words[index + 2])
                    if words[index + 3] != ")":
                        raise Failure(f"SPECIALNETS {name}: unparsed point near '{' '.join(words[index:index + 5])}'")
                    points.append((x, y))
                    index += 4
                elif word in vias:
                    placed[name].append((points[-1], word, vias[word]))
                    index += 1
                else:
                    raise Failure(f"SPECIALNETS {name}: unparsed word '{word}' in '{' '.join(words[:8])}'")
            half = width // 2
            for (xa, ya), (xb, yb) in zip(points, points[1:]):
                if xa != xb and ya != yb:
                    raise Failure(f"SPECIALNETS {name}: diagonal wire on {layer}")
                if ya == yb:
                    wires[name].append((layer, min(xa, xb), ya - half, max(xa, xb), ya + half, shape))
                else:
                    wires[name].append((layer, xa - half, min(ya, yb), xa + half, max(ya, yb), shape))
    if missing := sorted(set(nets) - found):
        raise Failure(f"SPECIALNETS has no {', '.join(missing)}")
    return wires, placed


def index(boxes):
    """boxes of (key, x0, y0, x1, y1, ...) in buckets of BUCKET by key."""
    buckets = {}
    for box in boxes:
        key, x0, y0, x1, y1 = box[:5]
        for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
            for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                buckets.setdefault((key, bx, by), []).append(box)
    return buckets


def holding(buckets, key, points, margin=0):
    return [box for box in buckets.get((key, points[0][0] // BUCKET, points[0][1] // BUCKET), [])
            if all(box[1] - margin <= x <= box[3] + margin and box[2] - margin <= y <= box[4] + margin for x, y in points)]


def carrier(buckets, layer, a, b):
    """The supply wire on layer that carries the segment a-b, whether it runs along it, and its width there.

    A straight segment runs along the narrowest wire that holds it lengthwise, else across any that holds
    it. The solver also joins cell pins to the wires by slanted segments, which count at the wire's
    narrower side where a wire holds both ends."""
    found = holding(buckets, layer, (a, b))
    if a[0] != b[0] and a[1] != b[1]:
        width = lambda wire: min(wire[3] - wire[1], wire[4] - wire[2])
        chosen, along = found, False
    else:
        horizontal = a[1] == b[1]
        width = lambda wire: wire[4] - wire[2] if horizontal else wire[3] - wire[1]
        lengthwise = [wire for wire in found if (wire[3] - wire[1] >= wire[4] - wire[2]) == horizontal]
        chosen, along = lengthwise or found, bool(lengthwise)
    if not chosen and a[0] != b[0] and a[1] != b[1]:
        return None, False, None
    if not chosen:
        # a straight segment from one wire into another that it joins, judged at the narrower
        ends = [holding(buckets, layer, (point,)) for point in (a, b)]
        if not all(ends):
            return None, False, None
        chosen, along = ends[0] + ends[1], False
    wire = min(chosen, key=width)
    return wire, along, width(wire)


def peak(spans):
    """The largest sum of currents over any point covered by the spans (start, end, current)."""
    events = sorted([(start, 1, current) for start, end, current in spans] + [(end, 0, -current) for start, end, current in spans])
    total = best = 0.0
    for _, _, current in events:
        total += current
        best = max(best, total)
    return best


def judge(def_path, folder, lef, scale, nets):
    kinds, limits, lef_vias = read_limits(lef)
    text = Path(def_path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Failure(f"{def_path}: no UNITS DISTANCE MICRONS")
    units = int(units[1])
    vias = read_vias(text, kinds, lef_vias, units)
    wires, placed = read_supplies(text, nets, kinds, vias)
    rings = [wire for net in nets for wire in wires[net] if wire[5] == "RING"]
    if not rings:
        raise Failure("no RING wires in the supply nets")
    outer = (min(w[1] for w in rings), min(w[2] for w in rings), max(w[3] for w in rings), max(w[4] for w in rings))
    failed = False
    for net in nets:
        path = Path(folder) / f"{net}.current.csv"
        if not path.is_file():
            raise Failure(f"missing {path}")
        wire_buckets = index(wires[net])
        via_boxes = [(f"{via[0]}-{via[2]}", x - via[4], y - via[5], x + via[4], y + via[5], name, via)
                     for (x, y), name, via in placed[net]]
        via_buckets = index(via_boxes)
        spans, through, results, skipped, count = {}, {}, [], {}, 0
        with open(path, newline="") as stream:
            reader = csv.reader(stream)
            if next(reader, None) != HEADER:
                raise Failure(f"{path}: header is not {','.join(HEADER)}")
            for number, row in enumerate(reader, 2):
                try:
                    if len(row) != 7 or row[0] not in kinds or row[3] not in kinds:
                        raise ValueError
                    a = (round(float(row[1]) * units), round(float(row[2]) * units))
                    b = (round(float(row[4]) * units), round(float(row[5]) * units))
                    amperes = float(row[6])
                    if not math.isfinite(amperes) or amperes < 0:
                        raise ValueError
                except ValueError:
                    raise Failure(f"{path} line {number}: unparsed '{','.join(row)}'")
                count += 1
                milliamperes = amperes * 1e3 * scale
                if row[0] == row[3]:
                    if a == b:
                        continue
                    wire, along, width = carrier(wire_buckets, row[0], a, b)
                    if wire is None:
                        skipped[row[0]] = max(skipped.get(row[0], (0.0,)), (milliamperes, a, b))
                    elif along:
                        axis = 0 if a[1] == b[1] else 1
                        spans.setdefault(wire, []).append((min(a[axis], b[axis]), max(a[axis], b[axis]), milliamperes))
                    else:
                        results.append((wire, milliamperes, width, a))
                else:
                    pair = f"{row[0]}-{row[3]}"
                    # the solver joins each via to the wire nodes around it, a few um outside its array at most
                    found = next((boxes for margin, points in ((0, (a, b)), (0, (a,)), (0, (b,)), (VIA_REACH, (a,)), (VIA_REACH, (b,)))
                                  for key in (pair, f"{row[3]}-{row[0]}") if (boxes := holding(via_buckets, key, points, margin))), None)
                    if not found:
                        skipped[pair] = max(skipped.get(pair, (0.0,)), (milliamperes, a, b))
                        continue
                    through[found[0]] = through.get(found[0], 0.0) + milliamperes
        if not count:
            raise Failure(f"{path}: no segments")

        # a wire carries at each point the sum of its segments there, spread over its width; a via array
        # carries the sum of its segments, shared by its cuts
        worst = {}
        for wire, milliamperes, width, where in results + [(wire, peak(items), None, None) for wire, items in spans.items()]:
            layer = wire[0]
            if layer not in limits:
                raise Failure(f"no DCCURRENTDENSITY for {layer}")
            width = width or min(wire[3] - wire[1], wire[4] - wire[2])
            allowed = limits[layer] * width / units
            outside = wire[1] < outer[0] or wire[2] < outer[1] or wire[3] > outer[2] or wire[4] > outer[3]
            if wire[5] == "RING":
                group = "ring"
            elif outside:
                group = "straps and stubs outside the ring"
            else:
                group = f"{layer} {wire[5].lower()}s"
            box = f"{layer} ({wire[1] / units:g}, {wire[2] / units:g}) to ({wire[3] / units:g}, {wire[4] / units:g}), {width / units:g} um wide"
            worst.setdefault(group, []).append((milliamperes / allowed, milliamperes, allowed, box))
        for via_box, milliamperes in through.items():
            _, x0, y0, x1, y1, name, via = via_box
            cut, cuts = via[1], via[3]
            if cut not in limits:
                raise Failure(f"no DCCURRENTDENSITY for {cut}")
            allowed = limits[cut] * cuts
            group = f"{cut} pad straps" if name.startswith("pad_strap") else f"{cut} vias"
            box = f"{name} at ({(x0 + x1) / 2 / units:g}, {(y0 + y1) / 2 / units:g}), {cuts} cuts"
            worst.setdefault(group, []).append((milliamperes / allowed, milliamperes, allowed, box))
        for group in sorted(worst, key=lambda name: -max(worst[name])[0]):
            for usage, milliamperes, allowed, box in worst[group]:
                if usage > 1:
                    failed = True
                    print(f"FAIL {net} {group}: {milliamperes:.3f} mA over {allowed:.3f} mA, {box}")
            usage, milliamperes, allowed, box = max(worst[group])
            print(f"{net} {group}: {len(worst[group])} judged, worst {milliamperes:.3f} mA of {allowed:.3f} mA, "
                  f"{100 * usage:.1f}%, {box}")
        for name in sorted(skipped):
            print(f"{net} {name}: on no supply wire or via of the DEF (cell pins), up to {skipped[name][0]:.3f} mA "
                  f"from ({skipped[name][1][0] / units:g}, {skipped[name][1][1] / units:g}) to "
                  f"({skipped[name][2][0] / units:g}, {skipped[name][2][1] / units:g}), not judged")
    return failed


def main():
    parser = argparse.ArgumentParser(description="Supply-grid current density at the design load against the "
                                     "technology LEF's DCCURRENTDENSITY, from sign-off's per-segment currents")
    parser.add_argument("def_file", metavar="DEF", help="the database's DEF, for its supply wires and vias")
    parser.add_argument("ir_folder", metavar="IR_FOLDER", help="sign-off's ir folder with NET.current.csv in amperes")
    parser.add_argument("lef", metavar="TECH_LEF", help="technology LEF with DCCURRENTDENSITY per layer")
    parser.add_argument("--scale", type=float, default=1.25, help="design load over the solved load")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    args = parser.parse_args()
    try:
        failed = judge(args.def_file, args.ir_folder, args.lef, args.scale, args.nets)
    except (Failure, OSError) as error:
        print(f"FAIL {error}")
        print("CURRENT DENSITY FAIL")
        return 1
    except (AttributeError, IndexError, ValueError) as error:
        print(f"FAIL unparsed input ({type(error).__name__}: {error})")
        print("CURRENT DENSITY FAIL")
        return 1
    print(f"CURRENT DENSITY {'FAIL' if failed else 'PASS'} at {args.scale:g} times the solved load")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
