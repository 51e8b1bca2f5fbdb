#!/usr/bin/env python3
"""Resource use per unit of a placed or routed netlist, against the requirements' estimates."""
import argparse
import collections
import json
import re
import sys

# unit, instance pattern, instances, and the estimated LUTs, EBRs and multipliers of one
UNITS = [
    ('LVDS receiver and framing', r'head\d\.rx\.', 4, 900, 2, 0),
    ('Tap calibration and packing', r'head\d\.cal\.', 4, 1500, 4, 2),
    ('SDRAM controller and arbiter', r'head\d\.memory\.', 4, 2200, 6, 0),
    ('Phasor solve', r'head\d\.pipe\.phasor\.', 4, 4600, 8, 18),
    ('Motion, opening and delay line', r'head\d\.pipe\.', 4, 2500, 6, 6),
    ('Head FIFOs, counters and restart', r'head\d\.', 4, 0, 0, 0),
    ('Gigabit MAC and UDP output', r'eth\.', 1, 3500, 16, 0),
    ('Control, I2C, flash, illumination', r'(regs|control)\.', 1, 2500, 4, 0),
    ('Clocks and resets', r'(clocks|reset_eth_tx|reset_eth_rx)\.', 1, 0, 0, 0),
]
KINDS = {'TRELLIS_COMB': 'lut', 'DP16KD': 'ebr', 'MULT18X18D': 'mult', 'TRELLIS_FF': 'ff'}

# Source files of a single unit. A file used in more than one unit maps to None, and its
# cells are attributed by name instead.
HEAD = 'Head FIFOs, counters and restart'
SOURCES = [
    (r'rtl/sdram/sdram_ram\.sv', None),
    (r'rtl/eth/eth_crc32\.sv', None),
    (r'rtl/common/stream_register\.sv', HEAD),
    (r'rtl/common/\w+\.sv', None),
    (r'rtl/rx/\w+\.sv', 'LVDS receiver and framing'),
    (r'rtl/cal/\w+\.sv', 'Tap calibration and packing'),
    (r'rtl/sdram/\w+\.sv', 'SDRAM controller and arbiter'),
    (r'rtl/solve/\w+\.sv', 'Phasor solve'),
    (r'rtl/pipe/\w+\.sv', 'Motion, opening and delay line'),
    (r'rtl/eth/\w+\.sv', 'Gigabit MAC and UDP output'),
    (r'rtl/ctrl/head_counters\.sv', HEAD),
    (r'rtl/ctrl/\w+\.sv', 'Control, I2C, flash, illumination'),
    (r'rtl/top/(itof_head|head_restart|result_queue)\.sv', HEAD),
    (r'rtl/top/itof_clocks\.sv', 'Clocks and resets'),
    (r'rtl/top/itof_top\.sv', None),
]

# Units of the top-level pins, for I/O cells
PINS = [
    (r'head\d_(clk|lane)', 'LVDS receiver and framing'),
    (r'head\d_', 'Control, I2C, flash, illumination'),
    (r'sd\d_', 'SDRAM controller and arbiter'),
    (r'rgmii_', 'Gigabit MAC and UDP output'),
    (r'(phy|flash)_', 'Control, I2C, flash, illumination'),
    (r'clk25$', 'Clocks and resets'),
]

# nextpnr's constant drivers feed every unit, so they are booked with the clocks
CONSTANTS = {'$PACKER_VCC', '$PACKER_GND'}
CONSTANT_UNIT = 'Clocks and resets'

# a name that starts with an instance path, as Yosys gives flattened cells
HIERARCHICAL = re.compile(r'[A-Za-z_][\w\[\]]*\.')


class UnitError(Exception):
    pass


def unit_of_path(path, units):
    return next((unit for unit, pattern, *_ in units if re.match(pattern, path)), None)


def pin_unit(name):
    return next((unit for pattern, unit in PINS if re.match(pattern, name)), None)


def source_units(attributes, sources=SOURCES):
    """Units of the design files in a cell's src attribute; UnitError for a file not listed."""
    found = set()
    for entry in attributes.get('src', '').split('|'):
        design_file = re.search(r'(?:^|/)(rtl/\w+/\w+\.sv):', entry)
        if not design_file:
            continue
        name = design_file.group(1)
        match = next((unit for pattern, unit in sources if re.fullmatch(pattern, name)), False)
        if match is False:
            raise UnitError(f'{name} has no entry in the source table')
        found.add(match)
    return found


def attribute(module, units=UNITS, sources=SOURCES):
    """Unit of every cell, how it was found, and the counted cells left without one."""
    cells = module['cells']
    result, method = {}, {}
    unmatched = {}

    # design file, then instance name
    deferred = []
    for name, cell in cells.items():
        found = source_units(cell['attributes'], sources) - {None}
        if len(found) == 1:
            result[name], method[name] = found.pop(), 'source'
        elif name in CONSTANTS:
            result[name], method[name] = CONSTANT_UNIT, 'name'
        elif cell['type'] == 'TRELLIS_IO' and pin_unit(name):
            result[name], method[name] = pin_unit(name), 'pin'
        elif HIERARCHICAL.match(name):
            unit = unit_of_path(name, units)
            if unit is None:
                unmatched[name] = 'no unit matches its instance path'
            else:
                result[name], method[name] = unit, 'name'
        else:
            deferred.append(name)

    # The rest are nextpnr's own cells, I/O cells and cells named after top-level nets. Each
    # takes the unit of the cells its outputs drive, or failing that of the cells driving
    # its inputs, in rounds, so that a carry chain or an I/O path is resolved from its
    # known end. Clock and constant nets reach every unit and are left out.
    drivers = collections.defaultdict(list)
    sinks = collections.defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell['connections'].items():
            table = drivers if cell['port_directions'].get(port) == 'output' else sinks
            for bit in bits:
                if isinstance(bit, int):
                    table[bit].append(name)
    shared = set()
    for name, net in module['netnames'].items():
        if name.startswith(('$glbnet$', '$PACKER_')):
            shared.update(bit for bit in net['bits'] if isinstance(bit, int))

    def neighbours(name, direction):
        cell = cells[name]
        table = sinks if direction == 'output' else drivers
        found = []
        for port, bits in cell['connections'].items():
            if cell['port_directions'].get(port) != direction:
                continue
            for bit in bits:
                if isinstance(bit, int) and bit not in shared:
                    found += [other for other in table[bit] if other != name]
        return found

    order = [unit for unit, *_ in units]
    while deferred:
        decided = {}
        for name in deferred:
            for direction in ('output', 'input'):
                votes = collections.Counter(result[other] for other in neighbours(name, direction)
                                            if other in result)
                if votes:
                    decided[name] = min(votes, key=lambda unit: (-votes[unit], order.index(unit)))
                    break
        if not decided:
            break
        for name, unit in decided.items():
            result[name], method[name] = unit, 'nets'
        deferred = [name for name in deferred if name not in decided]
    for name in deferred:
        unmatched[name] = 'no attributed cell on its nets'

    counted = {name for name, cell in cells.items() if cell['type'] in KINDS}
    return ({name: unit for name, unit in result.items() if name in counted},
            {name: how for name, how in method.items() if name in counted},
            {name: reason for name, reason in unmatched.items() if name in counted})


def boundary_luts(module, result, method):
    """LUT4s attributed by name whose outputs mainly drive cells that their source files
    place in another unit, a measure of how far names can be trusted at unit boundaries."""
    cells = module['cells']
    sinks = collections.defaultdict(list)
    for name, cell in cells.items():
        for port, bits in cell['connections'].items():
            if cell['port_directions'].get(port) != 'output':
                for bit in bits:
                    sinks[bit].append(name)
    count = 0
    for name, unit in result.items():
        cell = cells[name]
        if method[name] != 'name' or cell['type'] != 'TRELLIS_COMB':
            continue
        votes = collections.Counter()
        for port, bits in cell['connections'].items():
            if cell['port_directions'].get(port) == 'output':
                votes.update(result[other] for bit in bits for other in sinks[bit]
                             if method.get(other) == 'source')
        if votes and votes.most_common(1)[0][0] != unit:
            count += 1
    return count


def tally(module, result, units=UNITS):
    counts = {unit: collections.Counter() for unit, *_ in units}
    for name, unit in result.items():
        counts[unit][KINDS[module['cells'][name]['type']]] += 1
    return counts


def check_totals(module, counts, report=None):
    """Errors where the units' totals differ from the netlist or from nextpnr's report."""
    errors = []
    in_netlist = collections.Counter(cell['type'] for cell in module['cells'].values())
    used = json.load(open(report))['utilization'] if report else {}
    for kind_type, kind in KINDS.items():
        total = sum(count[kind] for count in counts.values())
        if total != in_netlist[kind_type]:
            errors.append(f'{kind_type}: units hold {total}, the netlist {in_netlist[kind_type]}')
        if report and used.get(kind_type, {}).get('used') != total:
            errors.append(f'{kind_type}: units hold {total}, the report '
                          f"{used.get(kind_type, {}).get('used')}")
    return errors


def load(path):
    modules = list(json.load(open(path))['modules'].values())
    tops = [module for module in modules if int(module.get('attributes', {}).get('top', '0'), 2)]
    if len(modules) != 1 and len(tops) != 1:
        raise UnitError(f'{path}: no single top module')
    module = tops[0] if tops else modules[0]
    comb = [cell for cell in module['cells'].values() if cell['type'] == 'TRELLIS_COMB']
    if not comb or any('NEXTPNR_BEL' not in cell['attributes'] for cell in comb):
        raise UnitError(f'{path}: not a placed netlist (no placed TRELLIS_COMB cells)')
    return module


def table(counts, units=UNITS):
    lines = ['| Unit | LUT4 used | estimate | EBR used | estimate | MULT18 used | estimate | FF used |',
             '|---|---|---|---|---|---|---|---|']
    total = collections.Counter()
    estimate = collections.Counter()
    for unit, _, copies, luts, ebrs, mults in units:
        count = counts[unit]
        total.update(count)
        estimate.update(lut=luts * copies, ebr=ebrs * copies, mult=mults * copies)
        lines.append(f"| {unit} | {count['lut']:,} | {luts * copies:,} | {count['ebr']} | {ebrs * copies} | "
                     f"{count['mult']} | {mults * copies} | {count['ff']:,} |")
    lines.append(f"| Total | {total['lut']:,} | {estimate['lut']:,} | {total['ebr']} | {estimate['ebr']} | "
                 f"{total['mult']} | {estimate['mult']} | {total['ff']:,} |")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('--report', help="nextpnr's report, whose cell counts the totals must equal")
    args = parser.parse_args()
    try:
        module = load(args.netlist)
        result, method, unmatched = attribute(module)
    except (OSError, ValueError, KeyError, UnitError) as error:
        sys.exit(f'unit_use: {error}')
    counts = tally(module, result)
    print('\n'.join(table(counts)))
    methods = collections.Counter(method.values())
    print(f"\nCells attributed by source file {methods['source']:,}, by instance name {methods['name']:,}, "
          f"by their nets {methods['nets']:,}. LUT4s attributed by name that mainly drive "
          f"another unit's cells: {boundary_luts(module, result, method):,}.")

    errors = [f'{name} ({module["cells"][name]["type"]}): {reason}'
              for name, reason in sorted(unmatched.items())]
    try:
        errors += check_totals(module, counts, args.report)
    except (OSError, ValueError, KeyError) as error:
        errors.append(f'report: {error}')
    if errors:
        for line in errors[:40]:
            print(f'unit_use: {line}', file=sys.stderr)
        sys.exit(f'unit_use: {len(unmatched)} cells not attributed, {len(errors) - len(unmatched)} '
                 f'total errors')


if __name__ == '__main__':
    main()
