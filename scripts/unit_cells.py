#!/usr/bin/env python3
"""Cell counts by unit from a netlist synthesized with its modules kept."""
import re
import sys
from collections import defaultdict

text = open(sys.argv[1]).read()
modules = {}
for name, body in re.findall(r"^module\s+(\S+?)\s*\(.*?;(.*?)^endmodule", text, re.S | re.M):
    modules[name] = re.findall(r"^[ \t]+([A-Za-z_]\S*)[ \t]+(\\\S+[ \t]|[^\s(]+)[ \t]*\(", body, re.M)

def leaves(module):
    count = defaultdict(int)
    for cell, _ in modules[module]:
        if cell in modules:
            for kind, number in leaves(cell).items():
                count[kind] += number
        elif cell not in ("input", "output", "wire", "inout", "assign"):
            kind = "register" if re.search(r"__s?e?df|__dl", cell) else "macro" if "sram" in cell else "logic"
            count[kind] += 1
    return count

top = sys.argv[2] if len(sys.argv) > 2 else "nru"
rows = []
glue = defaultdict(int)
for cell, instance in modules[top]:
    if cell in modules:
        rows.append((instance.strip().lstrip("\\"), re.sub(r"(__[0-9a-f]{8}|\$\d+)$", "", cell), leaves(cell)))
    elif cell not in ("input", "output", "wire", "inout", "assign"):
        glue["register" if re.search(r"__s?e?df|__dl", cell) else "logic"] += 1
rows.append(("(top level)", top, glue))

def total(count):
    return count["register"] + count["logic"]

print(f"{'unit':48} {'module':16} {'cells':>8} {'registers':>10}")
for instance, module, count in sorted(rows, key=lambda row: row[0]):
    print(f"{instance:48} {module:16} {total(count):8d} {count['register']:10d}")
by_module = defaultdict(lambda: [0, 0, 0])
for _, module, count in rows:
    by_module[module][0] += 1
    by_module[module][1] += total(count)
    by_module[module][2] += count["register"]
print()
print(f"{'module':24} {'instances':>9} {'cells':>8} {'registers':>10}")
for module, (instances, cells, registers) in sorted(by_module.items(), key=lambda item: -item[1][1]):
    print(f"{module:24} {instances:9d} {cells:8d} {registers:10d}")
print(f"{'all':24} {'':9} {sum(row[1] for row in by_module.values()):8d} {sum(row[2] for row in by_module.values()):10d}")
