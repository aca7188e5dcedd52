#!/usr/bin/env python3
"""Resistance and capacitance per micron of routed wire, from a DEF and an extracted SPEF of the same layout."""
import argparse
import re
import sys

SEGMENT = re.compile(r'(?:NEW|ROUTED|FIXED|COVER)\s+(\w+)(?:\s+TAPER(?:RULE\s+\S+)?)?\s+((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*(?:\w+\s*)?)+)')
POINT = re.compile(r'\(\s*([-\d*]+)\s+([-\d*]+)')


def def_lengths(path):
    """Routed length in microns and use (CLOCK or SIGNAL) of every net."""
    lengths, uses = {}, {}
    units = 1000.0
    in_nets = False
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith('UNITS DISTANCE MICRONS'):
                units = float(line.split()[3])
            if line.startswith('NETS '):
                in_nets = True
                continue
            if in_nets and line.startswith('END NETS'):
                break
            if in_nets:
                text.append(line)
                if line.rstrip().endswith(';'):
                    statement = ' '.join(text)
                    text = []
                    name = statement.split()[1]
                    uses[name] = 'CLOCK' if '+ USE CLOCK' in statement else 'SIGNAL'
                    total = 0.0
                    for layer, points in SEGMENT.findall(statement):
                        coords = POINT.findall(points)
                        x0 = y0 = None
                        for x, y in coords:
                            x = x0 if x == '*' else int(x)
                            y = y0 if y == '*' else int(y)
                            if x0 is not None:
                                total += abs(x - x0) + abs(y - y0)
                            x0, y0 = x, y
                    lengths[name] = total / units
    return lengths, uses


def spef_values(path):
    """Total capacitance (pF) and summed resistance (ohm) of every net."""
    names, caps, ress = {}, {}, {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            if line.startswith('*NAME_MAP'):
                section = 'map'
                continue
            if section == 'map' and re.match(r'\*\d+\s', line):
                key, value = line.split(None, 1)
                names[key] = value.strip().replace('\\', '')
            elif line.startswith('*D_NET'):
                section = 'net'
                _, key, cap = line.split()[:3]
                net = names.get(key, key)
                caps[net] = float(cap)
                ress[net] = 0.0
            elif line.startswith('*RES'):
                section = 'res'
            elif line.startswith('*CAP') or line.startswith('*CONN'):
                section = 'net'
            elif line.startswith('*END'):
                section = None
            elif section == 'res' and line.strip():
                fields = line.split()
                ress[net] += float(fields[3])
    return caps, ress


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--def', dest='def_path', required=True)
    parser.add_argument('--spef', required=True)
    parser.add_argument('--least', type=float, default=20.0, help='shortest net counted, in microns')
    args = parser.parse_args()

    lengths, uses = def_lengths(args.def_path)
    caps, ress = spef_values(args.spef)
    totals = {}
    for name, length in lengths.items():
        key = name.replace('\\', '')
        if length < args.least or key not in caps:
            continue
        entry = totals.setdefault(uses[name], [0.0, 0.0, 0.0, 0])
        entry[0] += length
        entry[1] += caps[key]
        entry[2] += ress[key]
        entry[3] += 1
    if not totals:
        sys.exit('wire_rc: no routed net matched the SPEF')
    for use, (length, cap, res, count) in sorted(totals.items()):
        # Values in the units of set_wire_rc: kohm and pF per micron
        print(f'{use:6s} nets {count:6d} length {length / 1000:9.1f} mm  '
              f'resistance {res / length / 1000:.6f} kohm/um  capacitance {cap / length:.6f} pF/um')


if __name__ == '__main__':
    main()
