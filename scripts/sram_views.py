#!/usr/bin/env python3
"""Run-time copies of the SRAM views for the flow (never committed)."""
import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
out = Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# Liberty without the 0.04 ns slew limit on the address and mask pins, which no cell meets and which would stop repair.
# The limit is answered by a listed exception in the sign-off configuration.
text = Path(args.lib).read_text()
lines = text.split("\n")
kept = [line for line in lines if not re.match(r"\s*max_transition\s*:\s*0\.04\s*;", line)]
if len(lines) - len(kept) == 0:
    raise SystemExit(f"{args.lib}: no 0.04 ns slew limit found")
(out / Path(args.lib).name).write_text("\n".join(kept))

# LEF with a gate area on every signal input, so that antenna repair protects the nets into the macro.
text = Path(args.lef).read_text()
pattern = re.compile(r"(PIN (\S+)\n\s+DIRECTION INPUT ;\n)(?!\s+ANTENNAGATEAREA)")
text, count = pattern.subn(lambda match: match.group(1) + "      ANTENNAGATEAREA 0.06 ;\n", text)
if count == 0:
    raise SystemExit(f"{args.lef}: no input pin found")
(out / Path(args.lef).name).write_text(text)
print(f"sram views: {len(lines) - len(kept)} slew limits dropped, {count} input pins given a gate area")
