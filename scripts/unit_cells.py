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
depth_limit = int(sys.argv[3]) if len(sys.argv) > 3 else 3

def family(module):
    return re.sub(r"(__[0-9a-f]{8}|\$v?\d+)+$", "", module)

def total(count):
    return count["register"] + count["logic"]

# Hierarchy down to the depth limit; what a level holds itself is shown as (own logic)
print(f"{'unit':56} {'module':22} {'cells':>8} {'registers':>10}")
by_module = defaultdict(lambda: [0, 0, 0])

def show(module, depth):
    own = defaultdict(int)
    for cell, instance in modules[module]:
        if cell in modules:
            count = leaves(cell)
            by_module[family(cell)][0] += 1
            if depth < depth_limit:
                name = instance.strip().lstrip("\\")
                print(f"{'  ' * depth + name:56} {family(cell):22} {total(count):8d} {count['register']:10d}")
            show(cell, depth + 1)
        elif cell not in ("input", "output", "wire", "inout", "assign"):
            own["register" if re.search(r"__s?e?df|__dl", cell) else "logic"] += 1
    nested = any(cell in modules for cell, _ in modules[module])
    if nested and total(own) and depth < depth_limit:
        print(f"{'  ' * depth + '(own logic)':56} {'':22} {total(own):8d} {own['register']:10d}")
    by_module[family(module)][1] += total(own)
    by_module[family(module)][2] += own["register"]

whole = leaves(top)
print(f"{top:56} {top:22} {total(whole):8d} {whole['register']:10d}")
show(top, 1)
print()
print(f"{'module':24} {'instances':>9} {'own cells':>10} {'registers':>10}")
for module, (instances, cells, registers) in sorted(by_module.items(), key=lambda item: -item[1][1]):
    print(f"{module:24} {instances:9d} {cells:10d} {registers:10d}")
