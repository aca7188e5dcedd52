#!/usr/bin/env python3
"""Share of the standard-cell area taken by hold buffers in a DEF; exits 1 over the limit."""
import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--limit", type=float, required=True)
parser.add_argument("--pattern", default=r"hold\d+", help="instance names of hold buffers")
args = parser.parse_args()

sizes = {}
for path in args.lef:
    for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", open(path).read(), re.S | re.M):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
        if size:
            sizes[match.group(1)] = float(size.group(1)) * float(size.group(2))

text = open(args.def_file).read()
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
hold_name = re.compile(args.pattern)
cell_area = 0.0
hold_area = 0.0
hold_cells = Counter()
unknown = set()
for name, master in re.findall(r"^\s*- (\S+) (\S+)", components, re.M):
    if not master.startswith("sky130_fd_sc_hd__"):
        continue
    # Fill and decap cells hold no logic.
    if re.match(r"sky130_fd_sc_hd__(fill|decap)_", master):
        continue
    if master not in sizes:
        unknown.add(master)
        continue
    cell_area += sizes[master]
    if hold_name.fullmatch(name):
        hold_area += sizes[master]
        hold_cells[master] += 1
if unknown:
    sys.exit(f"hold_share: no LEF size for {' '.join(sorted(unknown))}")
if cell_area == 0:
    sys.exit("hold_share: no standard cells found")

share = hold_area / cell_area
print(f"hold buffers: {sum(hold_cells.values())} cells, {hold_area:.0f} um2 of {cell_area:.0f} um2 ({100 * share:.2f}%, limit {100 * args.limit:.1f}%)")
for master, count in hold_cells.most_common():
    print(f"  {count:6d} {master}")
if share > args.limit:
    print("FAIL  hold buffer share over the limit")
    sys.exit(1)
print("pass  hold buffer share")
