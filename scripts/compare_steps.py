#!/usr/bin/env python3
"""Count what an ECO changed between two routed DEFs of the block, and check what it must leave alone."""
import argparse
import re
import sys
from fnmatch import fnmatch

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="DEF of the step that the ECO starts from")
parser.add_argument("--after", required=True, help="DEF after the ECO")
parser.add_argument("--liberty", required=True, help="Liberty of the cells, to tell registers and clock gates")
parser.add_argument("--limit", type=int, default=3000, help="most instances added, resized or moved")
parser.add_argument("--move", type=float, default=10.0, help="longest move of one instance, in um")
parser.add_argument("--added", nargs="+", default=["sky130_fd_sc_hd__buf_*", "sky130_fd_sc_hd__clkbuf_*",
                    "sky130_fd_sc_hd__dlygate*", "sky130_fd_sc_hd__dlymetal*", "sky130_fd_sc_hd__clkdlybuf*",
                    "sky130_fd_sc_hd__diode_*"], help="masters that the ECO may add")
parser.add_argument("--fill", default=r"sky130_fd_sc_hd__fill_\d+", help="masters of filler cells, which are not counted")
args = parser.parse_args()


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = text.find(f"\nEND {name}", start.end()) if start else -1
    if not start or end < 0:
        sys.exit(f"compare_steps: no {name} section")
    return text[start.end():end]


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = re.search(r"^DIEAREA .*;", text, re.M).group(0)
    components = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section(text, "COMPONENTS"), re.M | re.S):
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", match.group(3))
        components[match.group(1)] = (match.group(2), int(place.group(2)), int(place.group(3)), place.group(4)) if place \
            else (match.group(2), None, None, None)
    clock_nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NETS"), re.M | re.S):
        body = match.group(2)
        head = body.split("+ ROUTED")[0]
        if re.search(r"\+ USE CLOCK", head):
            clock_nets[match.group(1)] = frozenset(re.findall(r"\( (\S+) (\S+) \)", head))
    return {
        "units": units,
        "die": die,
        "rows": sorted(re.findall(r"^ROW .*;", text, re.M)),
        "components": components,
        "pins": section(text, "PINS"),
        "special": section(text, "SPECIALNETS"),
        "clock_nets": clock_nets,
    }


def sequential_cells(path):
    cells = set()
    text = open(path).read()
    starts = [(match.start(), match.group(1)) for match in re.finditer(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)]
    for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
        if re.search(r"^\s*(ff|latch|ff_bank|latch_bank)\s*\(|clock_gating_integrated_cell", text[start:end], re.M):
            cells.add(name)
    return cells


before = read_def(args.before)
after = read_def(args.after)
sequential = sequential_cells(args.liberty)
um = before["units"]
fill = re.compile(args.fill)
faults = []

# Instances added, resized and moved; fillers come and go with every ECO
old = {name: value for name, value in before["components"].items() if not fill.fullmatch(value[0])}
new = {name: value for name, value in after["components"].items() if not fill.fullmatch(value[0])}
added = sorted(name for name in new if name not in old)
removed = sorted(name for name in old if name not in new)
resized = sorted(name for name in new if name in old and new[name][0] != old[name][0])
moved = sorted(name for name in new if name in old and new[name][0] == old[name][0] and new[name][1:] != old[name][1:])
largest, largest_name = 0.0, "none"
for name in resized + moved:
    if old[name][1] is None or new[name][1] is None:
        continue
    distance = (abs(new[name][1] - old[name][1]) + abs(new[name][2] - old[name][2])) / um
    if distance > largest:
        largest, largest_name = distance, name
total = len(added) + len(resized) + len(moved)
resized_and_moved = sum(1 for name in resized if new[name][1:3] != old[name][1:3])

print(f"added    {len(added):6d}")
print(f"resized  {len(resized):6d}   ({resized_and_moved} of them also moved)")
print(f"moved    {len(moved):6d}")
print(f"total    {total:6d}   limit {args.limit}")
print(f"largest move {largest:.2f} um ({largest_name}), limit {args.move:g} um")
masters = {}
for name in added:
    masters[new[name][0]] = masters.get(new[name][0], 0) + 1
for master, count in sorted(masters.items(), key=lambda item: -item[1]):
    print(f"  added {count:5d} {master}")

if total > args.limit:
    faults.append(f"count: {total} instances added, resized or moved, limit {args.limit}")
if largest > args.move:
    faults.append(f"move: {largest_name} moved {largest:.2f} um, limit {args.move:g} um")
if removed:
    faults.append(f"removed: {len(removed)} instances, such as {' '.join(removed[:5])}")
other = [name for name in added if not any(fnmatch(new[name][0], pattern) for pattern in args.added)]
if other:
    faults.append(f"added: {len(other)} cells that are no buffer, delay cell or diode, such as {' '.join(other[:5])}")

# Frozen objects: macros, registers and clock gates, the clock tree, pins, the supply grid and the outline
macros = [name for name, value in old.items() if not value[0].startswith("sky130_fd_sc_hd__")]
changed = [name for name in macros if new.get(name) != old[name]]
if changed:
    faults.append(f"macro: {len(changed)} changed, such as {' '.join(changed[:5])}")
registers = [name for name, value in old.items() if value[0] in sequential]
changed = [name for name in registers if new.get(name) != old[name]]
if changed:
    faults.append(f"register: {len(changed)} flops, latches or clock gates changed, such as {' '.join(changed[:5])}")

clock_cells = {inst for pins in before["clock_nets"].values() for inst, pin in pins
               if inst in old and old[inst][0] not in sequential and inst not in macros}
changed = sorted(name for name in clock_cells if new.get(name) != old[name])
nets_changed = sorted(name for name in set(before["clock_nets"]) | set(after["clock_nets"])
                      if before["clock_nets"].get(name) != after["clock_nets"].get(name))
if changed:
    faults.append(f"clock tree: {len(changed)} cells changed, such as {' '.join(changed[:5])}")
if nets_changed:
    faults.append(f"clock tree: {len(nets_changed)} clock nets connected otherwise, such as {' '.join(nets_changed[:5])}")
if before["pins"] != after["pins"]:
    faults.append("pins: the PINS section differs")
if before["special"] != after["special"]:
    faults.append("supply: the SPECIALNETS section differs")
if before["die"] != after["die"] or before["rows"] != after["rows"]:
    faults.append("outline: the die or the rows differ")

print(f"frozen: {len(macros)} macros, {len(registers)} registers and clock gates, {len(clock_cells)} clock-tree cells, "
      f"{len(before['clock_nets'])} clock nets, pins, supply and outline")
for fault in faults:
    print(f"FAIL  {fault}")
if faults:
    sys.exit(1)
print("pass  compare_steps")
