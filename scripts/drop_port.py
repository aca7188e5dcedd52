#!/usr/bin/env python3
"""Turns one output port of a module in a flat netlist into an internal wire.

Usage: drop_port.py MODULE PORT < netlist.v > netlist_without_port.v
"""
import re
import sys

module, port = sys.argv[1], sys.argv[2]
text = sys.stdin.read()
start = re.search(rf"\bmodule\s+{re.escape(module)}\s*\(", text)
if not start:
    sys.exit(f"drop_port: module {module} not found")
end = text.index(");", start.end())
header = text[start.end():end]
names = [name.strip() for name in header.split(",")]
if port not in names:
    sys.exit(f"drop_port: {module} has no port {port}")
header = ", ".join(name for name in names if name != port)
body_end = text.index("endmodule", end)
body = text[end:body_end]
body, count = re.subn(rf"\boutput(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;", rf"wire\1{port};", body)
if count != 1:
    sys.exit(f"drop_port: found {count} declarations of output {port}")
sys.stdout.write(text[:start.end()] + header + body + text[body_end:])
