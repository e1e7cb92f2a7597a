import collections
import pathlib
import re
import sys

# A copy of the netlist and of its SDF that Icarus 13 can annotate in minutes, with the same cells,
# connections and delays.
#
# Its annotator splits an instance path at every dot, escaped or not, so the flat netlist's escaped names
# (u_core.u_buf0.u_macro) become plain identifiers. It stops at a COND with more than one term and supports
# neither conditional paths nor timing checks, so COND paths and TIMINGCHECK blocks are left out; every arc
# keeps its unconditional IOPATH. It stops at an IOPATH to one bit of a bus and gives a bus path one delay, so
# the SRAMs' 64 clock-to-DOUT paths become one, with the least minimum and the greatest maximum of the 64.
#
# It also finds each instance by a linear search of the top level's children in name order, about 10 ms
# here, which made a whole SDF take about an hour. So each cell's delays go into a file of its own, which the
# testbench annotates with the cell as scope (sdf_cells.vh), and only the wires are searched for. Cells are
# renamed c000000 and on, those on the most wires first, fill cells are left out, and so are the wires whose
# delays are all under half the simulation's 10 ps resolution (that of the kit's cell models), which would
# round to zero. The SRAMs keep their names, which the MBIST testbench uses.
# usage: icarus_copy.py NETLIST SDF OUT_FOLDER

ESCAPED = re.compile(r"\\(\S+)(?=\s)")
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*")
INSTANCE = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+)(\S+)(\s*\()")
PORTLESS = re.compile(r"^\s*[A-Za-z_]\w*\s+\S+\s*\(\s*\)\s*;\s*$")
PIN_PATH = re.compile(r"^((?:\\.|[^.\\])+)\.([^.\\]+)$")
BIT_PATH = re.compile(r"^(\s*)\(IOPATH (\S+) (\w+)\[\d+\] (\(.*?\)) (\(.*?\))\)$")
DELAY = re.compile(r"-?\d+\.\d+(?:e-?\d+)?")
RESOLUTION = 0.010
KEEP_NAMES = re.compile(r"^RM_IHPSG13_")

# The SRAM's Liberty has no arc from A_BIST_CLK to A_DOUT, and its model has a path of 1 ns that would win
# over the annotated one, since both clock pins are on one net. The BIST clock's path takes the A_CLK path's
# delays, as the macro has one read path behind its clock multiplexer.
SECOND_CLOCK = {("A_CLK", "A_DOUT"): "A_BIST_CLK"}


def fail(message):
    print(f"icarus copy: {message}")
    sys.exit(1)


def plain(name):
    text = "".join(c if c.isalnum() or c in "_$" else f"_{ord(c):02x}_" for c in name)
    return text if re.match(r"[A-Za-z_]", text) else "n_" + text


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


# the least of the minimum values and the greatest of the typical and maximum values of a list of triples
def merge(triples):
    merged = []
    slots = [triple.strip("()").split(":") for triple in triples]
    if any(len(slot) != 3 for slot in slots):
        fail(f"unread delay {triples[0]}")
    for position, pick in enumerate((min, max, max)):
        values = [float(slot[position]) for slot in slots if slot[position]]
        merged.append(f"{pick(values):.4f}" if values else "")
    return "(" + ":".join(merged) + ")"


def parens(line):
    text = re.sub(r"\\.", "", line)
    return text.count("(") - text.count(")")


def cell_blocks(lines):
    header = []
    index = 0
    while index < len(lines) and lines[index].strip() != "(CELL":
        header.append(lines[index])
        index += 1
    blocks = []
    while index < len(lines) and lines[index].strip() == "(CELL":
        depth = 0
        block = []
        while True:
            if index >= len(lines):
                fail("SDF ends inside a CELL")
            depth += parens(lines[index])
            block.append(lines[index])
            index += 1
            if depth == 0:
                break
        blocks.append(block)
    if [line.strip() for line in lines[index:] if line.strip()] != [")"]:
        fail(f"unread SDF line {index + 1}: {lines[index] if index < len(lines) else 'end of file'}")
    return header, blocks


def cell_lines(block, counts):
    out = []
    index = 0
    while index < len(block):
        line = block[index]
        stripped = line.strip()
        bit_path = BIT_PATH.match(line)
        if bit_path:
            indent, start, port = bit_path.group(1), bit_path.group(2), bit_path.group(3)
            rises, falls = [], []
            while bit_path and (bit_path.group(2), bit_path.group(3)) == (start, port):
                rises.append(bit_path.group(4))
                falls.append(bit_path.group(5))
                index += 1
                bit_path = BIT_PATH.match(block[index]) if index < len(block) else None
            delays = f"{merge(rises)} {merge(falls)}"
            out.append(f"{indent}(IOPATH {start} {port} {delays})")
            if (start, port) in SECOND_CLOCK:
                out.append(f"{indent}(IOPATH {SECOND_CLOCK[start, port]} {port} {delays})")
                counts["SRAM BIST clock paths added"] += 1
            counts["bus bit paths merged into one per bus"] += len(rises)
            continue
        if stripped.startswith("(COND "):
            following = block[index + 1].strip() if index + 1 < len(block) else ""
            if not (following.startswith("(IOPATH ") and following.endswith(")))")):
                fail(f"COND not followed by one IOPATH: {stripped}")
            counts["conditional IOPATH left out"] += 1
            index += 2
            continue
        if stripped == "(TIMINGCHECK":
            depth = 0
            while True:
                depth += parens(block[index])
                counts["timing checks left out"] += block[index].strip().startswith(
                    ("(SETUP", "(HOLD", "(RECOVERY", "(REMOVAL", "(WIDTH", "(SETUPHOLD", "(RECREM", "(PERIOD"))
                index += 1
                if depth <= 0:
                    break
            continue
        if stripped.startswith("(INSTANCE "):
            line = line[:line.index("(INSTANCE ")] + "(INSTANCE)"
        out.append(line)
        index += 1
    return out


def main():
    if len(sys.argv) != 4:
        fail("usage: icarus_copy.py NETLIST SDF OUT_FOLDER")
    netlist, sdf, out = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])
    for path in (netlist, sdf):
        if not path.is_file():
            fail(f"no file {path}")
    counts = collections.Counter()

    # SDF, read first for the wires
    header, blocks = cell_blocks(sdf.read_text().splitlines())
    top = [block for block in blocks if any(line.strip() == "(INSTANCE)" for line in block)]
    cells = [block for block in blocks if not any(line.strip() == "(INSTANCE)" for line in block)]
    if len(top) != 1:
        fail(f"{len(top)} top-level CELL entries, expected one")
    wires = []
    references = collections.Counter()
    for line in top[0]:
        stripped = line.strip()
        if not stripped.startswith("(INTERCONNECT "):
            continue
        fields = stripped.split(" ", 3)
        delays = [abs(float(value)) for value in DELAY.findall(fields[3])]
        if not delays:
            fail(f"no delay read in {stripped}")
        if max(delays) < RESOLUTION / 2:
            counts[f"wires under {RESOLUTION * 500:.0f} ps left out"] += 1
            continue
        ends = []
        for path in fields[1:3]:
            match = PIN_PATH.match(path)
            ends.append((unescape(match.group(1)), match.group(2)) if match else (None, path))
            if match:
                references[ends[-1][0]] += 1
        wires.append((line[:line.index("(INTERCONNECT ")], ends, fields[3]))

    # netlist: escaped names made plain, instances renamed in order of their wires
    text = netlist.read_text()
    names = {name: plain(name) for name in set(ESCAPED.findall(text))}
    lines = []
    instances = []
    for line in text.splitlines():
        if PORTLESS.match(line):
            counts["instances without ports left out"] += 1
            continue
        line = ESCAPED.sub(lambda match: names[match.group(1)], line)
        match = INSTANCE.match(line)
        if match and match.group(2) not in ("module", "input", "output", "inout", "wire", "assign"):
            instances.append((match.group(2), match.group(4)))
        lines.append(line)
    original = {new: old for old, new in names.items()}
    order = sorted((name for cell, name in instances if not KEEP_NAMES.match(cell)),
                   key=lambda name: (-references[original.get(name, name)], name))
    renamed = {name: f"c{rank:06d}" for rank, name in enumerate(order)}
    renamed.update({name: name for cell, name in instances if KEEP_NAMES.match(cell)})
    taken = set(IDENTIFIER.findall("\n".join(lines))) - set(renamed)
    if len(set(renamed.values())) != len(renamed) or taken & set(renamed.values()):
        fail("renaming is not one to one")
    for index, line in enumerate(lines):
        match = INSTANCE.match(line)
        if match and match.group(4) in renamed:
            lines[index] = INSTANCE.sub(lambda found: found.group(1) + found.group(2) + found.group(3) +
                                        renamed[found.group(4)] + found.group(5), line, count=1)
    out.mkdir(parents=True, exist_ok=True)
    (out / "netlist.v").write_text("\n".join(lines) + "\n")

    def new_name(name):
        plain_name = plain(name) if name in names else name
        if plain_name not in renamed:
            fail(f"SDF instance {name} not in the netlist")
        return renamed[plain_name]

    # wires, searched for from the top level
    wire_lines = [header_line for header_line in header]
    wire_lines += [" (CELL", top[0][1], "  (INSTANCE)", "  (DELAY", "   (ABSOLUTE"]
    for indent, ends, delays in wires:
        paths = [f"{new_name(name)}.{pin}" if name is not None else pin for name, pin in ends]
        wire_lines.append(f"{indent}(INTERCONNECT {paths[0]} {paths[1]} {delays}")
    wire_lines += ["   )", "  )", " )", ")"]
    (out / "wires.sdf").write_text("\n".join(wire_lines) + "\n")

    # one file a cell, annotated with the cell as scope
    folder = out / "cells"
    folder.mkdir(exist_ok=True)
    for old in folder.glob("*.sdf"):
        old.unlink()
    calls = []
    for block in cells:
        instance = next(line.strip()[len("(INSTANCE "):-1] for line in block if line.strip().startswith("(INSTANCE "))
        name = new_name(unescape(instance))
        (folder / f"{name}.sdf").write_text("\n".join(header + cell_lines(block, counts) + [")"]) + "\n")
        calls.append(f'$sdf_annotate("{folder}/{name}.sdf", dut.{name});\n')
    (out / "sdf_cells.vh").write_text("".join(calls))
    (out / "names.txt").write_text("".join(f"{renamed[plain(old) if old in names else old]} {old}\n"
                                           for old in sorted(set(original.get(name, name) for name in renamed))))

    summary = ", ".join(f"{count} {what}" for what, count in sorted(counts.items()))
    print(f"icarus copy: {len(cells)} cells in files of their own, {len(wires)} wires, {summary}")


main()
