#!/usr/bin/env python3
"""Copy a netlist with the gate before one register's data pin turned into its dual."""
import argparse
import re
import sys

DUALS = [("AOI", "OAI"), ("OAI", "AOI"), ("NAND", "NOR"), ("NOR", "NAND"),
         ("AO", "OA"), ("OA", "AO"), ("AND", "OR"), ("OR", "AND")]

parser = argparse.ArgumentParser()
parser.add_argument("--register", required=True)
parser.add_argument("--cells", required=True, help="file with the library's cell names")
parser.add_argument("netlist")
parser.add_argument("output")
args = parser.parse_args()

text = open(args.netlist).read()
cells = set(open(args.cells).read().split())
instance = re.compile(r"^(\s*)(\S+)(\s+(\S+)\s*\(([^;]*?)\);)", re.M | re.S)

# data net of the register
data = None
for match in instance.finditer(text):
    name = match.group(4).lstrip("\\")
    if name.startswith(args.register + "$") or name == args.register:
        pin = re.search(r"\.D\(([^)]+)\)", match.group(5))
        data = pin.group(1).strip() if pin else None
        break
if data is None:
    sys.exit(f"no register {args.register} with a data pin")

# its driver, turned into the dual cell
for match in instance.finditer(text):
    if not re.search(r"\.Y\(\s*" + re.escape(data) + r"\s*\)", match.group(5)):
        continue
    cell = match.group(2)
    for prefix, dual in DUALS:
        changed = dual + cell[len(prefix):]
        if cell.startswith(prefix) and changed in cells:
            break
    else:
        sys.exit(f"driver {cell} of {data} has no dual cell")
    start = match.start(2)
    open(args.output, "w").write(text[:start] + changed + text[start + len(cell):])
    print(f"{match.group(4)}: {cell} -> {changed}, before {args.register}")
    break
else:
    sys.exit(f"no gate drives {data}")
