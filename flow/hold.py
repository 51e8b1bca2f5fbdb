#!/usr/bin/env python3
"""Hold check of a routed design: nextpnr's own delays, timed by OpenSTA."""
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from collections import defaultdict

# Clock pins of the cell types that hold state. A connected clock pin must carry hold
# checks in the SDF. The ECLK of an I/O cell gearbox is left out: nextpnr has no timing for
# that side of the gearbox, a fixed path inside the I/O cell that the lane budget covers.
CLOCK_PINS = {'TRELLIS_FF': ('CLK',), 'TRELLIS_COMB': ('WCK',), 'DP16KD': ('CLKA', 'CLKB'),
              'IOLOGIC': ('CLK',), 'SIOLOGIC': ('CLK',),
              'MULT18X18D': ('CLK0', 'CLK1', 'CLK2', 'CLK3')}
STATELESS = {'TRELLIS_RAMW', 'TRELLIS_IO', 'DCCA', 'EHXPLLL', 'CLKDIVF', 'ECLKSYNCB',
             'TRELLIS_ECLKBUF', 'DELAYF', 'USRMCLK'}
CONSTANT_NETS = ('$PACKER_GND_NET', '$PACKER_VCC_NET')

# Primary clock skew between the earliest and the latest load of the device in ns, which
# nextpnr times at 0 ns. It is tSKEW_PRI at speed grade 8 in the ECP5 and ECP5-5G Family
# Data Sheet, section DC and Switching Characteristics, as we recall it. Assumed, because
# the document was not at hand to check. ClockTree spreads it over the loads.
CLOCK_SKEW = 0.420

DEVICE = 'LFE5U-85F'

# Clock polarity of a register arc that has no check on its clock, by cell parameter
EDGE_PARAMETER = {('TRELLIS_FF', 'CLK'): 'CLKMUX', ('DP16KD', 'CLKA'): 'CLKAMUX',
                  ('DP16KD', 'CLKB'): 'CLKBMUX'}


class HoldError(Exception):
    pass


def trellis_globals(device=DEVICE):
    """The clock structure of the device in the Trellis database that ecppack uses."""
    root = os.environ.get('TRELLIS_DB')
    if not root:
        ecppack = shutil.which('ecppack')
        if not ecppack:
            raise HoldError('no TRELLIS_DB and no ecppack, so no Trellis database')
        root = os.path.join(os.path.dirname(os.path.dirname(os.path.realpath(ecppack))),
                            'share', 'trellis', 'database')
    path = os.path.join(root, 'ECP5', device, 'globals.json')
    if not os.path.isfile(path):
        raise HoldError(f'{path} not found')
    return json.load(open(path))


class ClockTree:
    """Arrival of the primary clock at each tile, as modelled for the hold check.

    Assumed model: the clock leaves the centre mux for the spine of its quadrant at the
    tile's tap, runs along the tap to the tile's row and along the row's branch to its
    column. The arrival grows linearly with that distance, and the scale puts the earliest
    and the latest tile of the device exactly skew apart. Tiles at one distance arrive
    together, whatever their branch, because we know of no figure for the mismatch of two
    branch drivers.
    """

    def __init__(self, skew, structure=None):
        structure = structure or trellis_globals()
        self.quadrants = structure['quadrants']
        self.taps = structure['taps']
        self.spines = structure['spines']
        upper_left = self.quadrants['UL']
        self.centre = (upper_left['x1'] + 0.5, upper_left['y1'] + 0.5)
        self.width = max(q['x1'] for q in self.quadrants.values()) + 1
        self.height = max(q['y1'] for q in self.quadrants.values()) + 1
        distances = {(x, y): self.distance(x, y) for x in range(self.width) for y in range(self.height)}
        self.nearest = min(distances.values())
        spread = max(distances.values()) - self.nearest
        self.scale = skew / spread
        self.earliest = min(distances, key=distances.get)
        self.latest = max(distances, key=distances.get)

    def distance(self, x, y):
        quadrants = [name for name, q in self.quadrants.items()
                     if q['x0'] <= x <= q['x1'] and q['y0'] <= y <= q['y1']]
        taps = [name for name, t in self.taps.items() if t['lx0'] <= x <= t['rx1']]
        if len(quadrants) != 1 or len(taps) != 1:
            raise HoldError(f'tile X{x}/Y{y} lies in quadrants {quadrants} and taps {taps}')
        spine = self.spines.get(quadrants[0] + taps[0][1:])
        tap = self.taps[taps[0]]
        if spine is None or not tap['lx1'] == spine['x'] == tap['rx0'] - 1:
            raise HoldError(f'no spine at the tap {taps[0]} of quadrant {quadrants[0]}')
        column = spine['x'] + 0.5
        return (abs(self.centre[0] - column) + abs(self.centre[1] - spine['y'])
                + abs(y - spine['y']) + abs(x - column))

    def arrival(self, x, y):
        return self.scale * (self.distance(x, y) - self.nearest)


def tile(cell, name):
    match = re.match(r'X(\d+)/Y(\d+)/', cell['attributes'].get('NEXTPNR_BEL', ''))
    if not match:
        raise HoldError(f'{name} has no placement')
    return int(match.group(1)), int(match.group(2))


def unescape(name):
    return re.sub(r'\\(.)', r'\1', name)


# SDF as nextpnr-ecp5 writes it, one statement a line
TRIPLE = r'\((-?[\d.e+-]+):(-?[\d.e+-]+):(-?[\d.e+-]+)\)'
NAME = r'((?:[^\s()\\]|\\.)+)'
LINE_FORMS = [
    ('open', re.compile(r'\(DELAYFILE$')),
    ('header', re.compile(r'\((SDFVERSION|DESIGN|VENDOR|PROGRAM) "[^"]*"\)$')),
    ('divider', re.compile(r'\(DIVIDER (.)\)$')),
    ('timescale', re.compile(r'\(TIMESCALE 1ps\)$')),
    ('cell', re.compile(r'\(CELL$')),
    ('celltype', re.compile(r'\(CELLTYPE "([^"]+)"\)$')),
    ('instance', re.compile(r'\(INSTANCE ?' + NAME + r'?\)$')),
    ('block', re.compile(r'\((DELAY|ABSOLUTE|TIMINGCHECK)$')),
    ('interconnect', re.compile(r'\(INTERCONNECT ' + NAME + ' ' + NAME + ' ' + TRIPLE + ' ' + TRIPLE + r'\)$')),
    ('iopath', re.compile(r'\(IOPATH ' + NAME + ' ' + NAME + ' ' + TRIPLE + ' ' + TRIPLE + r'\)$')),
    ('setuphold', re.compile(r'\(SETUPHOLD \((posedge|negedge) ' + NAME + r'\) \((posedge|negedge) ' + NAME
                             + r'\) ' + TRIPLE + ' ' + TRIPLE + r'\)$')),
    ('close', re.compile(r'\)$')),
]


def split_pin(text):
    name = unescape(text)
    cell, _, port = name.rpartition('/')
    if not cell or not port:
        raise HoldError(f'SDF pin without a cell: {text}')
    return cell, port


def parse_sdf(path):
    """Cells with their arcs and checks, and the interconnect, from nextpnr's SDF."""
    cells = {}
    interconnect = []
    cell = None
    depth = 0
    with open(path) as f:
        for number, line in enumerate(f, 1):
            text = line.strip()
            if not text:
                continue
            for kind, form in LINE_FORMS:
                match = form.match(text)
                if match:
                    break
            else:
                raise HoldError(f'{path}:{number}: line not understood: {text[:120]}')
            depth += {'open': 1, 'cell': 1, 'block': 1, 'close': -1}.get(kind, 0)
            if depth < 1 and kind != 'close' or depth < 0:
                raise HoldError(f'{path}:{number}: statement outside the file')
            if kind in ('celltype', 'instance', 'iopath', 'setuphold') and cell is None:
                raise HoldError(f'{path}:{number}: statement outside a cell')
            if kind == 'divider' and match.group(1) != '/':
                raise HoldError(f'{path}:{number}: divider {match.group(1)}')
            elif kind == 'cell':
                cell = dict(type=None, name=None, iopaths=[], checks=[])
            elif kind == 'celltype':
                cell['type'] = match.group(1)
            elif kind == 'instance':
                cell['name'] = unescape(match.group(1)) if match.group(1) else ''
                if cell['name']:
                    if cell['name'] in cells:
                        raise HoldError(f'{path}:{number}: instance {cell["name"]} twice')
                    cells[cell['name']] = cell
            elif kind == 'interconnect':
                values = [float(v) for v in match.groups()[2:]]
                interconnect.append((split_pin(match.group(1)), split_pin(match.group(2)), values))
            elif kind == 'iopath':
                values = [float(v) for v in match.groups()[2:]]
                cell['iopaths'].append((unescape(match.group(1)), unescape(match.group(2)), values))
            elif kind == 'setuphold':
                data_edge, data, clock_edge, clock = match.groups()[:4]
                values = [float(v) for v in match.groups()[4:]]
                cell['checks'].append((unescape(data), data_edge, unescape(clock), clock_edge, values))
    if depth:
        raise HoldError(f'{path}: ends inside a statement, so it was cut short')
    if not cells:
        raise HoldError(f'{path}: no cells')
    return cells, interconnect


def load_netlist(path):
    design = json.load(open(path))
    tops = [m for m in design['modules'].values() if m.get('attributes', {}).get('top')] \
        or list(design['modules'].values())
    if len(tops) != 1:
        raise HoldError(f'{path}: {len(tops)} top modules')
    return design, tops[0]


def net_drivers(module):
    """Driver pin of every net bit, from the cells' port directions."""
    drivers = {}
    for name, cell in module['cells'].items():
        for port, bits in cell['connections'].items():
            if cell['port_directions'].get(port) == 'output':
                for bit in bits:
                    drivers[bit] = (name, port)
    return drivers


def net_users(module):
    users = defaultdict(int)
    for cell in module['cells'].values():
        for port, bits in cell['connections'].items():
            if cell['port_directions'].get(port) != 'output':
                for bit in bits:
                    users[bit] += 1
    for port in module['ports'].values():
        if port['direction'] != 'input':
            for bit in port['bits']:
                users[bit] += 1
    return users


def constant_bits(module):
    return {bit for name in CONSTANT_NETS for bit in module['netnames'].get(name, {}).get('bits', [])}


def classify(sdf_cells, module):
    """Group the instances by their arcs and checks, one library cell a group."""
    variants = {}
    members = {}
    ports = defaultdict(dict)
    clocked = []
    idle = []
    dropped = set()
    constants = constant_bits(module)
    users = net_users(module)

    def driven(cell, pin):
        bits = cell['connections'].get(pin, [])
        return bool(bits) and not isinstance(bits[0], str) and bits[0] not in constants

    def loaded(cell, pin):
        bits = cell['connections'].get(pin, [])
        return bool(bits) and not isinstance(bits[0], str) and users[bits[0]] > 0

    for name, cell in module['cells'].items():
        kind = cell['type']
        if kind not in CLOCK_PINS and kind not in STATELESS:
            raise HoldError(f'cell type {kind} ({name}) has no hold rule')
        if name not in sdf_cells:
            raise HoldError(f'{name} is not in the SDF')
        timed = sdf_cells[name]
        if timed['type'] != kind:
            raise HoldError(f'{name} is {kind} in the netlist and {timed["type"]} in the SDF')
        for port, direction in cell['port_directions'].items():
            if ports[kind].setdefault(port, direction) != direction:
                raise HoldError(f'{kind}.{port} changes direction')

        edges = {}
        checks = set()
        for data, _, clock, clock_edge, values in timed['checks']:
            if edges.setdefault(clock, clock_edge) != clock_edge:
                raise HoldError(f'{name}: {clock} checked on both edges')
            checks.add((data, clock, clock_edge))
        combinational = set()
        registered = set()
        for source, sink, values in timed['iopaths']:
            if source in CLOCK_PINS.get(kind, ()) and not driven(cell, source):
                # An EBR port used for writes alone still has its read data arcs in the SDF,
                # from a clock pin tied off. They are dropped where the data goes nowhere.
                if loaded(cell, sink):
                    raise HoldError(f'{name}: {sink} is used and its clock {source} is not connected')
                dropped.add((name, source, sink))
                continue
            if source in CLOCK_PINS.get(kind, ()) or source in edges:
                edge = edges.get(source)
                if edge is None:
                    parameter = EDGE_PARAMETER.get((kind, source))
                    if parameter is None:
                        raise HoldError(f'{name}: no clock edge for {source} -> {sink}')
                    edge = 'negedge' if cell['parameters'].get(parameter) == 'INV' else 'posedge'
                registered.add((source, edge, sink))
            else:
                combinational.add((source, sink))

        for pin in CLOCK_PINS.get(kind, ()):
            if driven(cell, pin) and pin not in edges:
                raise HoldError(f'{name} ({kind}) has {pin} connected and no hold check on it')
        unknown = set(edges) - set(CLOCK_PINS.get(kind, ()))
        if unknown:
            raise HoldError(f'{name} ({kind}) has checks on {sorted(unknown)}, which is not a clock pin here')
        for clock in sorted(set(edges) | {source for source, _, _ in registered}):
            data = [pin for pin, related, _ in checks if related == clock]
            outputs = [pin for related, _, pin in registered if related == clock]
            if all(not driven(cell, pin) for pin in data) and not any(loaded(cell, pin) for pin in outputs):
                idle.append((name, clock))
            else:
                clocked.append((name, clock))

        signature = (kind, frozenset(combinational), frozenset(registered), frozenset(checks))
        if signature not in variants:
            variants[signature] = f'{kind}_{sum(1 for s in variants if s[0] == kind)}'
        members[name] = variants[signature]
    return variants, members, ports, clocked, idle, dropped


def check_interconnect(interconnect, module, drivers):
    """Every routed connection of the netlist has its own INTERCONNECT line."""
    cells = module['cells']
    seen = set()
    for (source_cell, source_port), (sink_cell, sink_port), _ in interconnect:
        for cell, port in ((source_cell, source_port), (sink_cell, sink_port)):
            if cell not in cells or port not in cells[cell]['connections']:
                raise HoldError(f'INTERCONNECT names {cell}/{port}, which the netlist does not have')
        seen.add((sink_cell, sink_port))
    missing = []
    for name, cell in cells.items():
        for port, bits in cell['connections'].items():
            if cell['port_directions'].get(port) != 'input' or len(bits) != 1:
                continue
            if bits[0] in drivers and (name, port) not in seen:
                missing.append(f'{name}/{port}')
    if missing:
        raise HoldError(f'{len(missing)} connections without delay, e.g. {missing[:3]}')


def check_pads(module):
    """Every top-level port bit reaches one pad and nothing else."""
    users = defaultdict(list)
    for name, cell in module['cells'].items():
        for port, bits in cell['connections'].items():
            for bit in bits:
                users[bit].append((cell['type'], port))
    for name, port in module['ports'].items():
        for bit in port['bits']:
            if isinstance(bit, str):
                continue
            if users[bit] and users[bit] != [('TRELLIS_IO', 'B')]:
                raise HoldError(f'port {name} drives {users[bit]} besides its pad')


def scalar(value='0'):
    return f'(scalar) {{ values ("{value}") ; }}'


def write_liberty(path, variants, ports):
    lines = ['library (nextpnr_ecp5) {', '  delay_model : table_lookup ;',
             '  time_unit : "1ns" ;', '  voltage_unit : "1V" ;', '  current_unit : "1mA" ;',
             '  capacitive_load_unit (1, pf) ;', '  pulling_resistance_unit : "1kohm" ;',
             '  nom_process : 1 ;', '  nom_voltage : 1.2 ;', '  nom_temperature : 85 ;',
             '  input_threshold_pct_rise : 50 ;', '  input_threshold_pct_fall : 50 ;',
             '  output_threshold_pct_rise : 50 ;', '  output_threshold_pct_fall : 50 ;',
             '  slew_lower_threshold_pct_rise : 20 ;', '  slew_upper_threshold_pct_rise : 80 ;',
             '  slew_lower_threshold_pct_fall : 20 ;', '  slew_upper_threshold_pct_fall : 80 ;',
             '  slew_derate_from_library : 1 ;']
    for (kind, combinational, registered, checks), name in sorted(variants.items(), key=lambda v: v[1]):
        clocks = {clock for clock, _, _ in registered} | {clock for _, clock, _ in checks}
        lines.append(f'  cell ({name}) {{')
        for port, direction in sorted(ports[kind].items()):
            lines.append(f'    pin ({port}) {{')
            lines.append(f'      direction : {direction} ;')
            if port in clocks:
                lines.append('      clock : true ;')
            if direction != 'output':
                lines.append('      capacitance : 0 ;')
            for source, sink in sorted(combinational):
                if sink == port:
                    lines += [f'      timing () {{', f'        related_pin : "{source}" ;',
                              '        timing_sense : non_unate ;',
                              f'        cell_rise {scalar()}', f'        cell_fall {scalar()}',
                              f'        rise_transition {scalar()}', f'        fall_transition {scalar()}',
                              '      }']
            for clock, edge, sink in sorted(registered):
                if sink == port:
                    kind_name = 'rising_edge' if edge == 'posedge' else 'falling_edge'
                    lines += [f'      timing () {{', f'        related_pin : "{clock}" ;',
                              f'        timing_type : {kind_name} ;',
                              f'        cell_rise {scalar()}', f'        cell_fall {scalar()}',
                              f'        rise_transition {scalar()}', f'        fall_transition {scalar()}',
                              '      }']
            for data, clock, edge in sorted(checks):
                if data == port:
                    suffix = 'rising' if edge == 'posedge' else 'falling'
                    for check in ('setup', 'hold'):
                        lines += [f'      timing () {{', f'        related_pin : "{clock}" ;',
                                  f'        timing_type : {check}_{suffix} ;',
                                  f'        rise_constraint {scalar()}', f'        fall_constraint {scalar()}',
                                  '      }']
            lines.append('    }')
        lines.append('  }')
    lines.append('}')
    with open(path, 'w') as f:
        f.write('\n'.join(lines) + '\n')


def escape(name):
    return re.sub(r'([^A-Za-z0-9_])', r'\\\1', name)


def escape_pin(text):
    cell, port = split_pin(text)
    return escape(cell) + '/' + escape(port)


def write_sdf(source, path, members, dropped):
    """nextpnr's SDF with each cell type renamed to its library cell.

    Names are escaped again, because nextpnr leaves the dots of flattened names bare and
    OpenSTA reads a bare dot as a syntax error. The hold requirement of every check is
    raised to the largest of its three values, because OpenSTA reads the smallest value
    of each triple in a min-delay analysis.
    """
    forms = dict(LINE_FORMS)
    pending = None
    instance = ''
    with open(source) as f, open(path, 'w') as out:
        for line in f:
            indent = line[:len(line) - len(line.lstrip())]
            text = line.strip()
            if text.startswith('(CELLTYPE'):
                pending = line
                continue
            if pending is not None:
                name = forms['instance'].match(text).group(1)
                instance = unescape(name) if name else ''
                if name:
                    cell_indent = pending[:len(pending) - len(pending.lstrip())]
                    out.write(f'{cell_indent}(CELLTYPE "{members[unescape(name)]}")\n')
                    line = f'{indent}(INSTANCE {escape(unescape(name))})\n'
                else:
                    out.write(pending)
                pending = None
            elif text.startswith('(INTERCONNECT'):
                match = forms['interconnect'].match(text)
                rest = text[len('(INTERCONNECT ') + len(match.group(1)) + len(match.group(2)) + 2:]
                line = f'{indent}(INTERCONNECT {escape_pin(match.group(1))} {escape_pin(match.group(2))} {rest}\n'
            elif text.startswith('(IOPATH'):
                match = forms['iopath'].match(text)
                if (instance, unescape(match.group(1)), unescape(match.group(2))) in dropped:
                    continue
                rest = text[len('(IOPATH ') + len(match.group(1)) + len(match.group(2)) + 2:]
                line = (f'{indent}(IOPATH {escape(unescape(match.group(1)))} '
                        f'{escape(unescape(match.group(2)))} {rest}\n')
            elif text.startswith('(SETUPHOLD'):
                match = forms['setuphold'].match(text)
                data_edge, data, clock_edge, clock = match.groups()[:4]
                setup = ':'.join(match.groups()[4:7])
                worst = max(match.groups()[7:], key=float)
                line = (f'{indent}(SETUPHOLD ({data_edge} {escape(unescape(data))}) '
                        f'({clock_edge} {escape(unescape(clock))}) ({setup}) ({worst}:{worst}:{worst}))\n')
            out.write(line)


def write_verilog(design, module, members, path, work):
    top = [n for n, m in design['modules'].items() if m is module][0]
    stripped = dict(ports=module['ports'], cells={}, netnames={})
    for name, cell in module['cells'].items():
        stripped['cells'][name] = dict(type=members[name], hide_name=cell.get('hide_name', 0),
                                       parameters={}, attributes={},
                                       port_directions=cell['port_directions'],
                                       connections=cell['connections'])
    for name, net in module['netnames'].items():
        stripped['netnames'][name] = dict(hide_name=net.get('hide_name', 0), bits=net['bits'],
                                          attributes={})
    reduced = os.path.join(work, 'netlist.json')
    with open(reduced, 'w') as f:
        json.dump(dict(creator='hold', modules={top: stripped}), f)
    code = subprocess.call(['yosys', '-q', '-l', os.path.join(work, 'yosys.log'), '-p',
                            f'read_json {reduced}; write_verilog -noattr -noexpr -norename {path}'])
    if code:
        raise HoldError(f'yosys could not write the netlist ({code})')
    return top


def tcl_name(name):
    return None if re.search(r'[{}]', name) else '{' + name + '}'


def write_constraints(path, clocks, module, drivers):
    """Clocks on the drivers of their nets, and the drivers of the global ones."""
    lines = []
    nets = module['netnames']
    buffers = set()
    for net, frequency in sorted(clocks.items()):
        if net not in nets or len(nets[net]['bits']) != 1 or nets[net]['bits'][0] not in drivers:
            raise HoldError(f'clock net {net} has no driver in the netlist')
        cell, port = drivers[nets[net]['bits'][0]]
        pin = tcl_name(sta_name((cell, port)))
        clock = tcl_name(net)
        if pin is None or clock is None:
            raise HoldError(f'clock net {net} has a name that Tcl cannot quote')
        lines.append(f'create_clock -name {clock} -period {1000.0 / frequency:.4f} [get_pins {pin}]')
        if module['cells'][cell]['type'] == 'DCCA':
            buffers.add((cell, port))
    lines.append('set_propagated_clock [all_clocks]')
    with open(path, 'w') as f:
        f.write('\n'.join(lines) + '\n')
    return buffers


def write_tree_sdf(path, interconnect, module, buffers, tree):
    """The connections of the global clocks, each later by the modelled arrival at its sink.

    A clock left on fabric routing carries its skew in its routed delays and is not here.
    """
    lines = ['(DELAYFILE', '  (SDFVERSION "3.0")', '  (DIVIDER /)', '  (TIMESCALE 1ps)', '  (CELL',
             '    (CELLTYPE "top")', '    (INSTANCE )', '    (DELAY', '      (ABSOLUTE']
    sinks = 0
    for source, sink, values in interconnect:
        if source not in buffers:
            continue
        late = 1000.0 * tree.arrival(*tile(module['cells'][sink[0]], sink[0]))
        rise, fall = (':'.join(f'{v + late:.1f}' for v in values[i:i + 3]) for i in (0, 3))
        lines.append(f'        (INTERCONNECT {escape(source[0])}/{escape(source[1])} '
                     f'{escape(sink[0])}/{escape(sink[1])} ({rise}) ({fall}))')
        sinks += 1
    lines += ['      )', '    )', '  )', ')']
    with open(path, 'w') as f:
        f.write('\n'.join(lines) + '\n')
    return sinks


STA_SCRIPT = r'''
read_liberty {library}
read_verilog {netlist}
link_design {top}
read_sdf {sdf}
source {constraints}
report_annotated_delay -report_unannotated -max_lines 20
report_annotated_check -setup -hold -report_unannotated -max_lines 20
check_setup -verbose -loops -generated_clocks

set found 0
set unclocked 0
set list [open {clock_pins}]
while {{[gets $list name] >= 0}} {{
  set pins [get_pins $name]
  if {{[llength $pins] != 1}} {{
    puts "missing\t$name"
    continue
  }}
  incr found
  if {{[llength [get_property $pins clocks]] == 0}} {{
    puts "unclocked\t$name"
    incr unclocked
  }}
}}
close $list
puts "clock pins $found, $unclocked without a clock"

# Crossings are listed by clock pair only. Their clocks are unrelated, so OpenSTA finds
# no common period (message 1010) and its slack means nothing.
suppress_msg 1010
foreach clock [all_clocks] {{
  set others [lsearch -all -inline -not -exact [all_clocks] $clock]
  if {{[llength $others]}} {{
    foreach end [find_timing_paths -path_delay min -from $clock -to $others -group_path_count 1] {{
      puts "crossing\t[get_name $clock] -> [get_name [get_property $end endpoint_clock]]\t[get_full_name [get_property $end startpoint]]\t[get_full_name [get_property $end endpoint]]"
    }}
  }}
}}
set groups {{}}
foreach clock [all_clocks] {{
  lappend groups -group $clock
}}
set_clock_groups -asynchronous {{*}}$groups

# Hold with the global clocks at nextpnr's 0 ns, and again with the modelled arrivals. A
# path's modelled slack is the smaller of its two, so a launch that the model has later
# than its capture earns no credit.
foreach scenario {{zero tree}} {{
  if {{$scenario eq "tree"}} {{
    read_sdf {tree_sdf}
  }}
  foreach clock [all_clocks] {{
    set name [get_name $clock]
    foreach end [find_timing_paths -path_delay min -from $clock -to $clock -group_path_count 1 -sort_by_slack] {{
      puts "same\t$scenario\t$name\t[get_property $end slack]\t[get_full_name [get_property $end startpoint]]\t[get_full_name [get_property $end endpoint]]"
    }}
    foreach end [find_timing_paths -path_delay min -from $clock -to $clock -slack_max 0 -group_path_count {limit}] {{
      puts "below\t$scenario\t$name\t[get_property $end slack]\t[get_full_name [get_property $end startpoint]]\t[get_full_name [get_property $end endpoint]]"
    }}
    report_checks -path_delay min -from $clock -to $clock -group_path_count 3 -format full_clock > {paths}.$scenario.[regsub -all {{[^A-Za-z0-9_]}} $name _].txt
  }}
}}
puts "finished"
'''


# endpoints below zero listed for each clock, more counts as a failure of the check
BELOW_LIMIT = 1000000


def sta_name(name):
    """A pin name as OpenSTA's get_pins matches it."""
    cell, port = name
    return re.sub(r'([\[\]/\\*?])', r'\\\1', cell) + '/' + port


def run_sta(work, files, clocked, timeout):
    clock_pins = os.path.join(work, 'clock_pins.txt')
    with open(clock_pins, 'w') as f:
        f.write(''.join(sta_name(pin) + '\n' for pin in clocked))
    script = os.path.join(work, 'hold.tcl')
    with open(script, 'w') as f:
        f.write(STA_SCRIPT.format(**files, clock_pins=clock_pins, limit=BELOW_LIMIT,
                                  paths=os.path.join(work, 'paths')))
    try:
        result = subprocess.run(['sta', '-no_init', '-no_splash', '-exit', script],
                                capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise HoldError(f'OpenSTA ran past {timeout} s')
    with open(os.path.join(work, 'sta.log'), 'w') as f:
        f.write(result.stdout + result.stderr)
    return result


def read_sta(result, clocked):
    text = result.stdout + result.stderr
    if result.returncode or 'finished' not in text.split():
        raise HoldError(f'OpenSTA failed ({result.returncode}): {text[-400:]}')
    problems = [line for line in text.splitlines() if re.match(r'\s*(Warning|Error)', line)]
    if problems:
        raise HoldError(f'OpenSTA: {problems[0]} ({len(problems)} in all)')

    # The nets between the top-level ports and their pads are not routed and carry no
    # delay, so OpenSTA lists them as unannotated. check_pads makes sure that nothing else
    # hangs on them.
    for label in ('cell arcs', 'internal net arcs', 'cell hold arcs', 'cell setup arcs'):
        match = re.search(r'^' + label + r'\s+\d+\s+\d+\s+(\d+)$', text, re.M)
        if match is None:
            raise HoldError(f'no "{label}" line in the annotation report')
        if int(match.group(1)):
            raise HoldError(f'{match.group(1)} {label} without SDF delay')

    match = re.search(r'^clock pins (\d+), (\d+) without a clock$', text, re.M)
    if match is None:
        raise HoldError('OpenSTA did not count the clock pins')
    found, unclocked = int(match.group(1)), int(match.group(2))
    if found != len(clocked) or unclocked:
        example = re.search(r'^(missing|unclocked)\t(.*)$', text, re.M)
        raise HoldError(f'{len(clocked) - found} register clock pins not found and {unclocked} '
                        f'without a clock, e.g. {example.group(2) if example else "?"}')

    worst = {'zero': {}, 'tree': {}}
    below = {'zero': defaultdict(list), 'tree': defaultdict(list)}
    crossings = {}
    for line in text.splitlines():
        fields = line.split('\t')
        if fields[0] in ('same', 'below') and len(fields) == 6 and fields[1] in worst:
            path = dict(slack=float(fields[3]), start=fields[4], end=fields[5])
            if fields[0] == 'same':
                worst[fields[1]][fields[2]] = path
            else:
                below[fields[1]][fields[2]].append(path)
        elif fields[0] == 'crossing' and len(fields) == 4:
            crossings[fields[1]] = dict(start=fields[2], end=fields[3])
        elif fields[0] in ('same', 'below', 'crossing'):
            raise HoldError(f'OpenSTA line not understood: {line[:120]}')
    for scenario, clocks in below.items():
        for clock, paths in clocks.items():
            if len(paths) >= BELOW_LIMIT:
                raise HoldError(f'{clock}: {len(paths)} endpoints below zero, the list may be cut short')
    return worst, below, crossings


def prepare(routed_json, sdf, report, out, skew=CLOCK_SKEW):
    """Library, netlist, SDF and clocks of a routed design for OpenSTA, after checking them."""
    os.makedirs(out, exist_ok=True)
    clocks = {name: v['constraint'] for name, v in json.load(open(report)).get('fmax', {}).items()}
    if not clocks:
        raise HoldError(f'{report}: no clocks')
    sdf_cells, interconnect = parse_sdf(sdf)
    design, module = load_netlist(routed_json)
    drivers = net_drivers(module)
    variants, members, ports, clocked, idle, dropped = classify(sdf_cells, module)
    extra = set(sdf_cells) - set(module['cells'])
    if extra:
        raise HoldError(f'{len(extra)} SDF cells not in the netlist, e.g. {sorted(extra)[:3]}')
    check_interconnect(interconnect, module, drivers)
    check_pads(module)

    files = dict(library=os.path.join(out, 'cells.lib'), netlist=os.path.join(out, 'netlist.v'),
                 sdf=os.path.join(out, 'hold.sdf'), constraints=os.path.join(out, 'clocks.sdc'),
                 tree_sdf=os.path.join(out, 'tree.sdf'))
    write_liberty(files['library'], variants, ports)
    write_sdf(sdf, files['sdf'], members, dropped)
    files['top'] = write_verilog(design, module, members, files['netlist'], out)
    buffers = write_constraints(files['constraints'], clocks, module, drivers)
    global_clocks = sorted(net for net in clocks
                           if drivers[module['netnames'][net]['bits'][0]] in buffers)
    sinks = write_tree_sdf(files['tree_sdf'], interconnect, module, buffers, ClockTree(skew))
    return dict(clocks=clocks, module=module, drivers=drivers, interconnect=interconnect,
                clocked=clocked, idle=idle, library_cells=len(variants), skew=skew, files=files,
                global_clocks=global_clocks, tree_sinks=sinks, flops=flop_timing(sdf_cells))


def flop_timing(sdf_cells):
    """Clock to Q and the setup time of each data pin of every flip-flop, the largest values."""
    flops = {}
    for name, cell in sdf_cells.items():
        if cell['type'] != 'TRELLIS_FF':
            continue
        outputs = [max(values) for source, sink, values in cell['iopaths'] if source == 'CLK' and sink == 'Q']
        setup = {}
        for data, _, clock, _, values in cell['checks']:
            if clock == 'CLK':
                setup[data] = max(setup.get(data, 0.0), max(values[:3]))
        flops[name] = dict(clock_to_out=max(outputs) / 1000.0 if outputs else None,
                           setup={pin: value / 1000.0 for pin, value in setup.items()})
    return flops


def check(routed_json, sdf, report, out, timeout=3600, design=None, skew=CLOCK_SKEW):
    """Worst same-clock hold slack of every clock under the clock tree model, or HoldError."""
    start = time.time()
    if design is None:
        design = prepare(routed_json, sdf, report, out, skew)
    clocked = design['clocked']
    result = run_sta(out, design['files'], clocked, timeout)
    worst, below, crossings = read_sta(result, clocked)
    if not worst['zero']:
        raise HoldError('no hold path in any clock')
    if set(worst['zero']) != set(worst['tree']):
        raise HoldError(f"clocks timed differ with the modelled skew: {sorted(worst['zero'])} "
                        f"and {sorted(worst['tree'])}")

    clocks = {}
    failing = {}
    for clock, flat in worst['zero'].items():
        tree = worst['tree'][clock]
        clocks[clock] = dict(tree if tree['slack'] < flat['slack'] else flat, zero_skew=flat['slack'])
        if clock in design['global_clocks']:
            clocks[clock]['blanket'] = round(flat['slack'] - design['skew'], 3)
        ends = {}
        for path in below['zero'][clock] + below['tree'][clock]:
            if path['end'] not in ends or path['slack'] < ends[path['end']]['slack']:
                ends[path['end']] = path
        if ends:
            failing[clock] = sorted(ends.values(), key=lambda p: p['slack'])
    summary = dict(clocks=clocks, crossings=crossings, registers=len({cell for cell, _ in clocked}),
                   clock_pins=len(clocked), idle=sorted(f'{cell}/{pin}' for cell, pin in design['idle']),
                   cells=len(design['module']['cells']), clock_skew=design['skew'],
                   global_clocks=design['global_clocks'], tree_sinks=design['tree_sinks'],
                   below_zero={clock: len(paths) for clock, paths in failing.items()},
                   worst_below={clock: paths[:10] for clock, paths in failing.items()},
                   unchecked_clocks=sorted(set(design['clocks']) - set(clocks)),
                   library_cells=design['library_cells'], minutes=round((time.time() - start) / 60, 2))
    summary['met'] = not failing and all(v['slack'] >= 0 for v in clocks.values())
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--json', required=True, help='routed netlist written by nextpnr --write')
    parser.add_argument('--sdf', required=True, help='SDF written by nextpnr --sdf')
    parser.add_argument('--report', required=True, help='nextpnr --report, for the clocks')
    parser.add_argument('--out', required=True)
    parser.add_argument('--clock-skew', type=float, default=CLOCK_SKEW,
                        help='primary clock skew between the earliest and latest load in ns')
    args = parser.parse_args()
    try:
        summary = check(args.json, args.sdf, args.report, args.out, skew=args.clock_skew)
    except HoldError as error:
        sys.exit(f'hold: check failed: {error}')
    with open(os.path.join(args.out, 'hold.json'), 'w') as f:
        json.dump(summary, f, indent=1, sort_keys=True)
    for clock, worst in sorted(summary['clocks'].items()):
        print(f"hold: {clock}: worst slack {worst['slack']:.3f} ns, {worst['zero_skew']:.3f} ns without "
              f"skew ({worst['start']} -> {worst['end']})")
    for clock, count in sorted(summary['below_zero'].items()):
        print(f"hold: {clock}: {count} endpoints below zero")
    for pair, example in sorted(summary['crossings'].items()):
        print(f"hold: crossing {pair} ({example['start']} -> {example['end']}), not timed")
    if summary['idle']:
        print(f"hold: {len(summary['idle'])} register clocks with constant data and no clock, "
              f"e.g. {summary['idle'][0]}")
    print(f"hold: {summary['registers']} registers of {summary['cells']} cells, "
          f"{'met' if summary['met'] else 'MISSED'}, {summary['minutes']:.1f} min")
    if not summary['met']:
        sys.exit(1)


if __name__ == '__main__':
    main()
