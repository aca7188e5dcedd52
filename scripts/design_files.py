#!/usr/bin/env python3
"""Prints the RTL files of the design description, one a line."""
import json
import sys

with open(sys.argv[1] if len(sys.argv) > 1 else "design.json") as handle:
    design = json.load(handle)
print("\n".join(design["files"]))
