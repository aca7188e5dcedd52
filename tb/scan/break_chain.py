#!/usr/bin/env python3
"""Copy of a gate netlist with broken scan chains, for the scan check's own test.

--bypass N takes the middle flop of chain N out of the chain, which is then one flop short.
--open N leaves the scan input of the middle flop of chain N unconnected.
"""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True, help="scan_chains.txt of the layout")
parser.add_argument("--bypass", type=int, action="append", default=[])
parser.add_argument("--open", type=int, action="append", default=[])
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.netlist).read()

# Instances: cell, name, pins and the span of the connection list
NET = r"(?:\\\S+\s|[^()\s]+)"
instance_pattern = re.compile(r"^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
pin_pattern = re.compile(r"\.(\w+)\(\s*(" + NET + r")\s*\)")
outputs = {"Q", "Q_N", "X", "Y", "GCLK", "HI", "LO"}

instances = {}
driver = {}
for match in instance_pattern.finditer(text):
    cell, name = match.group(1), match.group(2).strip()
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(match.group(3))}
    instances[name] = (cell, pins, match.span(3))
    for pin, net in pins.items():
        if pin in outputs:
            driver[net] = (name, pin)


def previous_flop(flop):
    """The flop that feeds the scan input of flop, through buffers and inverters, and the path's parity."""
    net = instances[flop][1]["SCD"]
    inverted = False
    for _ in range(64):
        if net not in driver:
            sys.exit(f"break_chain: {net} has no driver")
        name, pin = driver[net]
        cell, pins, _ = instances[name]
        if "SCD" in pins:
            return name, inverted
        if re.search(r"__(buf|clkbuf|dlygate|clkdlybuf|dlymetal|bufbuf)\w*_\d+$", cell):
            net = pins["A"]
        elif re.search(r"__(inv|clkinv)\w*_\d+$", cell):
            net = pins["A"]
            inverted = not inverted
        else:
            sys.exit(f"break_chain: scan path through {cell} {name}")
    sys.exit(f"break_chain: scan path into {flop} not traced")


# Last flop and length of each chain, as the stitch report names them
chains = {}
for line in open(args.chains):
    match = re.match(r"chain (\d+) .* length (\d+) first \S+ last (\S+)", line)
    if match:
        chains[int(match.group(1))] = (int(match.group(2)), "\\" + match.group(3).replace("\\", ""))


def middle(chain):
    """Walks back from the chain's last flop to its middle: the middle flop and the one it feeds."""
    length, last = chains[chain]
    if last not in instances:
        sys.exit(f"break_chain: last flop of chain {chain} ({last}) not in the netlist")
    later, flop = None, last
    for _ in range(length // 2):
        later = flop
        flop, _ = previous_flop(flop)
    return flop, later


# Edits on the connection list of each affected flop, applied from the end of the file backwards
edits = []
for chain in args.bypass:
    flop, later = middle(chain)
    _, inverted = previous_flop(later)
    if inverted:
        sys.exit(f"break_chain: the path from {flop} to {later} inverts")
    edits.append((later, instances[flop][1]["SCD"]))
    print(f"break_chain: chain {chain}: {flop} bypassed, {later} now shifts from {instances[flop][1]['SCD']}")
for chain in args.open:
    flop, _ = middle(chain)
    edits.append((flop, None))
    print(f"break_chain: chain {chain}: scan input of {flop} left open")

for name, net in sorted(edits, key=lambda edit: -instances[edit[0]][2][0]):
    start, end = instances[name][2]
    replacement = "" if net is None else net + (" " if net.startswith("\\") else "")
    pins, count = re.subn(r"\.SCD\(\s*" + NET + r"\s*\)", lambda _: f".SCD({replacement})", text[start:end])
    if count != 1:
        sys.exit(f"break_chain: {name} has {count} scan inputs")
    text = text[:start] + pins + text[end:]

with open(args.out, "w") as out:
    out.write(text)
