#!/usr/bin/env python3
"""Chain lengths for the scan bench, from the stitch report, checked against the netlist's flops."""

import argparse
import re
import sys

CHAINS = 32

parser = argparse.ArgumentParser()
parser.add_argument("--chains", required=True, help="scan_chains.txt of the layout")
parser.add_argument("--netlist", required=True, help="gate netlist written from the layout")
parser.add_argument("--out", required=True, help="lengths file for the bench")
args = parser.parse_args()

lengths = {}
clocks = {}
with open(args.chains) as report:
    for line in report:
        match = re.match(r"chain (\d+) clock (\S+) inverted \d+ length (\d+) ", line)
        if match:
            index = int(match.group(1))
            if index in lengths:
                sys.exit(f"chain_lengths: chain {index} listed twice")
            lengths[index] = int(match.group(3))
            clocks[index] = match.group(2)

missing = sorted(set(range(CHAINS)) - set(lengths))
extra = sorted(set(lengths) - set(range(CHAINS)))
if missing or extra:
    sys.exit(f"chain_lengths: chains missing {missing}, unexpected {extra}")

# Every flop must sit in a chain: plain flops and a count that differs from the chains' total fail.
cells = re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s", open(args.netlist).read(), re.MULTILINE)
scan_flops = sum(1 for cell in cells if re.match(r"sky130_fd_sc_hd__s\w*df\w+_\d+$", cell))
plain_flops = sorted({cell for cell in cells if re.match(r"sky130_fd_sc_hd__e?df\w+_\d+$", cell)})
total = sum(lengths.values())
if plain_flops:
    sys.exit(f"chain_lengths: flops without scan in the netlist: {' '.join(plain_flops)}")
if scan_flops != total:
    sys.exit(f"chain_lengths: the netlist has {scan_flops} scan flops and the chains list {total}")

with open(args.out, "w") as out:
    for index in range(CHAINS):
        out.write(f"{index} {lengths[index]}\n")

ring = [index for index in range(CHAINS) if clocks[index] != "clk"]
print(f"chain_lengths: {CHAINS} chains, {total} scan flops, longest {max(lengths.values())}, "
      f"chains on other clocks {' '.join(f'{index} ({clocks[index]})' for index in ring)}")
