#!/usr/bin/env python3
"""Holds the flow gate's failures to signoff/pending.

Each "FAIL  ITEM: detail" line of a gate log fails unless signoff/pending has a
row keyed flow/ITEM, or a row keyed as --also maps the item (PATTERN=KEY, where
PATTERN matches the item as a shell pattern), for a fault that the sign-off's
own row already lists. The log must hold at least --items verdict lines and no
error, or the gate did not run.
"""
import argparse
import fnmatch
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--pending", required=True)
parser.add_argument("--items", type=int, required=True)
parser.add_argument("--also", action="append", default=[], metavar="PATTERN=KEY")
parser.add_argument("log")
arguments = parser.parse_args()

with open(arguments.pending) as stream:
    listed = {line.split()[0] for line in stream if line.strip() and not line.startswith("#")}
with open(arguments.log) as stream:
    text = stream.read()

verdicts = re.findall(r"^(pass|FAIL)\s+(\S+): (.*)$", text, re.M)
problems = []
if len(verdicts) < arguments.items:
    problems.append(f"{len(verdicts)} verdicts in {arguments.log}, expected {arguments.items}")
if re.search(r"^(Error|\[ERROR)", text, re.M):
    problems.append(f"{arguments.log} holds an error")
aliases = []
for entry in arguments.also:
    pattern, separator, key = entry.partition("=")
    if not separator or not pattern or not key:
        sys.exit(f"--also wants PATTERN=KEY, not {entry!r}")
    aliases.append((pattern, key))
for verdict, item, detail in verdicts:
    if verdict == "FAIL":
        keys = [f"flow/{item}"] + [key for pattern, key in aliases if fnmatch.fnmatchcase(item, pattern)]
        listed_as = [key for key in keys if key in listed]
        if listed_as:
            print(f"listed  {item}: {detail} (as {listed_as[0]})")
        else:
            problems.append(f"{item}: {detail}")
    else:
        print(f"pass    {item}: {detail}")
for problem in problems:
    print(f"FAIL    {problem}")
sys.exit(1 if problems else 0)
