#!/usr/bin/env python3
"""Keep the supply feed points in the sign-off configuration equal to those that the grid stage wrote."""
import argparse
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--sources", required=True, help="power_sources.toml of the grid stage")
parser.add_argument("--config", required=True)
parser.add_argument("--write", action="store_true", help="replace the configuration's list instead of comparing")
args = parser.parse_args()

built_text = open(args.sources).read()
built = tomllib.loads(built_text)["power"]["sources"]
config_text = open(args.config).read()
committed = tomllib.loads(config_text).get("power", {}).get("sources", {})

# The list stands in the configuration, since an include of a built file would stop every run on a clean checkout.
block = re.compile(r"^\[power\.sources\]\n(?:[A-Z]\w* = .*\n)*", re.M)
if args.write:
    if block.search(config_text):
        config_text = block.sub(lambda match: built_text.rstrip("\n") + "\n", config_text)
    else:
        config_text = config_text.rstrip("\n") + "\n\n" + built_text.rstrip("\n") + "\n"
    open(args.config, "w").write(config_text)
    print(f"power sources: {sum(len(points) for points in built.values())} feed points written to {args.config}")
elif committed != built:
    print(f"FAIL  {args.config} has other feed points than {args.sources}; run scripts/power_sources.py with --write")
    sys.exit(1)
else:
    print(f"pass  power sources: {sum(len(points) for points in built.values())} feed points as built")
