import collections
import pathlib
import re
import sys

# Messages of Icarus's SDF annotator in a simulation's output and error output, counted by kind. The
# annotation fails on any message but the two kinds named below, and when the testbench did not report the
# annotation as done.
# usage: annotation.py LOG STDERR

MESSAGE = re.compile(r"^SDF (ERROR|WARNING|INFO): (\S+?):(\d+): (.*)$")
PORT_WIRE = "wire from or to a top-level port not annotated"
BUS_PATH = "bus path takes its lowest bit's delay"
NO_NET = "Error: Could not find net. Did you run iverilog with '-ginterconnect'?"


def main():
    if len(sys.argv) != 3:
        print("sdf annotation: usage: annotation.py LOG STDERR")
        sys.exit(1)
    log, stderr = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
    for path in (log, stderr):
        if not path.is_file():
            print(f"sdf annotation: no file {path}")
            sys.exit(1)
    sources = {}
    kinds = collections.Counter()
    port_wires = set()
    annotated = False
    # once a failed port wire, and once a bus path
    for line in stderr.read_text(errors="replace").splitlines():
        if line.startswith("sorry: multi-bit module path delays"):
            kinds[BUS_PATH] += 1
        elif line not in (NO_NET, "     : using the LSB delay for all bits."):
            kinds[f"other: {line[:80]}"] += 1
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith("annotated "):
            annotated = True
            continue
        match = MESSAGE.match(line)
        if match:
            level, path, number, text = match.group(1), match.group(2), int(match.group(3)), match.group(4)
            if path not in sources:
                sources[path] = pathlib.Path(path).read_text().splitlines() if pathlib.Path(path).is_file() else []
            source = sources[path][number - 1].strip() if 0 < number <= len(sources[path]) else ""
            fields = source.split()
            if source.startswith("(INTERCONNECT ") and ("." not in fields[1] or "." not in fields[2]):
                port_wires.add((path, number))
                continue
            kinds[f"{level.lower()}: {re.sub(r'[^ ]*[0-9_.][^ ]*', 'N', text)}"] += 1
        elif line.startswith(("SDF ", "ERROR:", "Error:", "sorry:", "WARNING:", "VPI error")):
            kinds[f"other: {line[:80]}"] += 1
    if port_wires:
        kinds[PORT_WIRE] = len(port_wires)
    for kind, count in kinds.most_common():
        print(f"sdf annotation: {count} {kind}")
    failed = sum(count for kind, count in kinds.items() if kind not in (PORT_WIRE, BUS_PATH))
    if not annotated:
        print("sdf annotation: the testbench never reported the annotation as done")
    print(f"sdf annotation: {'passed' if annotated and failed == 0 else 'FAILED'}, {failed} messages of other kinds")
    sys.exit(0 if annotated and failed == 0 else 1)


main()
