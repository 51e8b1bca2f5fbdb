#!/usr/bin/env python3
"""Resource use per unit of a placed netlist, against the requirements' estimates."""
import argparse
import collections
import json
import re

# (unit, name pattern of its cells, estimated LUTs, EBRs and multipliers of one instance)
UNITS = [
    ('LVDS receiver and framing', r'head\d\.rx\.', 900, 2, 0),
    ('Tap calibration and packing', r'head\d\.cal\.', 1500, 4, 2),
    ('SDRAM controller and arbiter', r'head\d\.memory\.', 2200, 6, 0),
    ('Phasor solve', r'head\d\.pipe\.phasor\.', 4600, 8, 18),
    ('Motion, opening and delay line', r'head\d\.pipe\.', 2500, 6, 6),
    ('Head FIFOs and stages', r'head\d\.', 0, 0, 0),
    ('Gigabit MAC and UDP output', r'eth\.', 3500, 16, 0),
    ('Control, I2C, flash, illumination', r'(regs|control)\.', 2500, 4, 0),
]
KINDS = {'TRELLIS_COMB': 'lut', 'DP16KD': 'ebr', 'MULT18X18D': 'mult', 'TRELLIS_FF': 'ff'}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    args = parser.parse_args()
    module = next(iter(json.load(open(args.netlist))['modules'].values()))
    counts = collections.defaultdict(collections.Counter)
    for name, cell in module['cells'].items():
        kind = KINDS.get(cell['type'])
        if not kind:
            continue
        unit = next((u for u, pattern, *_ in UNITS if re.match(pattern, name)), 'Not attributed by name')
        counts[unit][kind] += 1
    print('| Unit | LUT4 used (4 heads) | estimate | EBR used | estimate | MULT18 used | estimate | FF used |')
    print('|---|---|---|---|---|---|---|---|')
    for unit, _, luts, ebrs, mults in UNITS + [('Not attributed by name', None, 0, 0, 0)]:
        c = counts[unit]
        copies = 4 if unit not in ('Gigabit MAC and UDP output', 'Control, I2C, flash, illumination') else 1
        print(f"| {unit} | {c['lut']:,} | {luts * copies:,} | {c['ebr']} | {ebrs * copies} | "
              f"{c['mult']} | {mults * copies} | {c['ff']:,} |")
    total = collections.Counter()
    for c in counts.values():
        total.update(c)
    print(f"| Total | {total['lut']:,} | 52,800 | {total['ebr']} | 124 | {total['mult']} | 104 | {total['ff']:,} |")


if __name__ == '__main__':
    main()
