# a copy of NETLIST whose report-valid flop drives its net through an inverter, so rpt_valid is high
# whenever the chip sends nothing
# usage: power_inverted_valid.py NETLIST OUT

import re
import sys

netlist_path, out_path = sys.argv[1:3]
with open(netlist_path) as netlist:
    text = netlist.read()

flop = re.search(r"\n\s*sg13g2_\w*df\w*\s+\\u_core\.u_formatter\.valid_q\S*\s*\((.*?)\);", text, re.S)
if not flop:
    sys.exit("no report-valid flop u_core.u_formatter.valid_q in " + netlist_path)
output = re.search(r"\.Q\((\\\S+ |[^()\s]+)\s*\)", flop.group(1))
if not output:
    sys.exit("the report-valid flop has no Q connection")

net = output.group(1).strip()
start = flop.start(1) + output.start(1)
inverter = f"\n  wire power_case_q;\n  sg13g2_inv_1 power_case_inverter (\n    .A(power_case_q),\n    .Y({net} )\n  );"
with open(out_path, "w") as out:
    out.write(text[:flop.start()] + inverter + text[flop.start():start] + "power_case_q"
              + text[start + len(output.group(1)):])
print(f"inverted {net}")
