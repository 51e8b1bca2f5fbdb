#!/usr/bin/env python3
"""LUT levels between registers of one unit, synthesised as flow/ooc.py does."""
import argparse
import collections
import json
import os
import re
import subprocess
import sys

CELLS = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'ecp5_synth_cells.v')

# inputs and outputs of the cells that lie between registers
COMBINATIONAL = {
    'LUT4': (('A', 'B', 'C', 'D'), ('Z',)),
    'CCU2C': (('A0', 'B0', 'C0', 'D0', 'A1', 'B1', 'C1', 'D1', 'CIN'), ('S0', 'S1', 'COUT')),
    'TRELLIS_DPR16X4': (('RAD[0]', 'RAD[1]', 'RAD[2]', 'RAD[3]'), ('DO[0]', 'DO[1]', 'DO[2]', 'DO[3]')),
}
CLOCKS = ('CLK', 'CLKW', 'CLKR', 'CLKA', 'CLKB', 'WCK')


def synthesise(top, sources, out):
    """The netlist of flow/ooc.py without the final renaming, and one from before LUT mapping,
    whose register names the first netlist no longer carries."""
    datdir = subprocess.run(['yosys-config', '--datdir'], capture_output=True, text=True).stdout.strip()
    read = (f'read_verilog -lib {CELLS}; read_slang {" ".join(sources)} --top {top} '
            f'-v {datdir}/ecp5/cells_bb.v --empty-blackboxes')
    netlist, names = f'{out}/{top}.json', f'{out}/{top}.names.json'
    scripts = [(netlist, f'{read}; synth_ecp5 -top {top} -nowidelut -run :check; '
                         f'blackbox =A:whitebox; write_json {netlist}'),
               (names, f'{read}; synth_ecp5 -top {top} -nowidelut -run :map_luts; '
                       f'blackbox =A:whitebox; write_json {names}')]
    runs = [subprocess.Popen(['yosys', '-q', '-l', f'{path}.log', '-p', script]) for path, script in scripts]
    if any(run.wait() for run in runs):
        sys.exit(f'synthesis of {top} failed')
    return netlist, names


def bit_names(module):
    names = {}
    for name, net in module['netnames'].items():
        if net.get('hide_name', 0):
            continue
        for index, bit in enumerate(net['bits']):
            if isinstance(bit, int):
                label = name if len(net['bits']) == 1 else f'{name}[{index}]'
                if bit not in names or len(label) < len(names[bit]):
                    names[bit] = label
    return names


def ports_of(cell):
    for port, bits in cell['connections'].items():
        if len(bits) == 1:
            yield port, port, bits[0]
        else:
            for index, bit in enumerate(bits):
                yield port, f'{port}[{index}]', bit


def levels(netlist, names_netlist, top):
    """Levels of logic in front of every register input and output port. A carry chain counts
    as one level where it is entered, and its carry adds none."""
    module = json.load(open(netlist))['modules'][top]
    register_names = {}
    if names_netlist:
        before = json.load(open(names_netlist))['modules'][top]
        labels = bit_names(before)
        for name, cell in before['cells'].items():
            q = cell['connections'].get('Q')
            if q and isinstance(q[0], int) and q[0] in labels:
                register_names[name] = labels[q[0]]
    labels = bit_names(module)

    driver, inputs, registers, endpoints = {}, {}, {}, []
    for name, cell in module['cells'].items():
        kind = cell['type']
        directions = cell['port_directions']
        if kind in COMBINATIONAL:
            ins, outs = COMBINATIONAL[kind]
            pins = {pin: bit for _, pin, bit in ports_of(cell)}
            for pin in outs:
                if pin in pins:
                    driver[pins[pin]] = name
            inputs[name] = [(pin, pins[pin]) for pin in ins if pin in pins]
            if kind == 'TRELLIS_DPR16X4':
                endpoints += [(name, pin, bit) for port, pin, bit in ports_of(cell)
                              if port in ('WAD', 'DI', 'WRE')]
            continue
        for port, pin, bit in ports_of(cell):
            if directions.get(port) == 'output':
                registers[bit] = name
            elif port not in CLOCKS and not (kind == 'TRELLIS_FF' and port == 'LSR'
                                             and cell['parameters'].get('SRMODE') == 'ASYNC'):
                endpoints.append((name, pin, bit))
    for port, info in module['ports'].items():
        for index, bit in enumerate(info['bits']):
            if info['direction'] == 'output':
                endpoints.append(('', f'{port}[{index}]', bit))
            else:
                registers[bit] = f'<{port}>'

    def label(cell):
        if cell.startswith('<') or cell not in module['cells']:
            return cell
        q = module['cells'][cell]['connections'].get('Q')
        if cell in register_names:
            return register_names[cell]
        if q and q[0] in labels:
            return labels[q[0]]
        source = module['cells'][cell]['attributes'].get('src', '').split('|')[0]
        return f'{module["cells"][cell]["type"]} at {os.path.basename(source)}'

    depth = {}
    sys.setrecursionlimit(100000)

    def level(bit):
        if not isinstance(bit, int):
            return None, None
        if bit not in driver:
            return 0, registers.get(bit, '?')
        if bit not in depth:
            cell = driver[bit]
            best = (0, '?')
            for pin, source in inputs[cell]:
                found, start = level(source)
                if found is None:
                    continue
                if module['cells'][cell]['type'] == 'CCU2C' and pin == 'CIN':
                    found -= 1
                best = max(best, (found + 1, start), key=lambda item: item[0])
            depth[bit] = best
        return depth[bit]

    rows = []
    for cell, pin, bit in endpoints:
        found, start = level(bit)
        if found is not None:
            rows.append((found, label(start), label(cell) if cell else '<output>', pin))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--top', required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--netlist', help='analyse this netlist instead of synthesising')
    parser.add_argument('--names', help='netlist from before LUT mapping, for register names')
    parser.add_argument('--show', type=int, default=20, help='deepest paths to list')
    parser.add_argument('--limit', type=int, help='fail when a path has more levels')
    parser.add_argument('sources', nargs='*')
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    if args.netlist:
        netlist, names = args.netlist, args.names
    else:
        if not args.sources:
            sys.exit('no sources')
        netlist, names = synthesise(args.top, args.sources, args.out)
    rows = levels(netlist, names, args.top)
    if not rows:
        sys.exit(f'no register inputs found in {netlist}')

    counts = collections.Counter(row[0] for row in rows)
    print(f'{args.top}: {len(rows)} register inputs, by levels: '
          + ', '.join(f'{n}: {counts[n]}' for n in sorted(counts)))
    shown = set()
    for found, start, end, pin in sorted(rows, key=lambda row: (-row[0], row[2])):
        key = (re.sub(r'\[\d+\]', '', start), re.sub(r'\[\d+\]', '', end), re.sub(r'\[\d+\]', '', pin))
        if key in shown:
            continue
        shown.add(key)
        if len(shown) > args.show:
            break
        print(f'{found:3d}  {start} -> {end} {pin}')
    worst = max(counts)
    if args.limit is not None and worst > args.limit:
        sys.exit(f'{args.top}: {counts[worst]} paths of {worst} levels, limit {args.limit}')


if __name__ == '__main__':
    main()
