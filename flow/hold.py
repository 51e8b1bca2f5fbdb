#!/usr/bin/env python3
"""Hold check of a routed design: nextpnr's own delays, timed by OpenSTA."""
import argparse
import json
import os
import re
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

# Skew between branches of the primary clock network in ns, which nextpnr times at 0 ns, so
# every hold path of a global clock takes it as clock uncertainty. It is tSKEW_PRI at speed
# grade 8 in the ECP5 and ECP5-5G Family Data Sheet, section DC and Switching
# Characteristics, as we recall it. Assumed, because the document was not at hand to check.
CLOCK_SKEW = 0.420

# Clock polarity of a register arc that has no check on its clock, by cell parameter
EDGE_PARAMETER = {('TRELLIS_FF', 'CLK'): 'CLKMUX', ('DP16KD', 'CLKA'): 'CLKAMUX',
                  ('DP16KD', 'CLKB'): 'CLKBMUX'}


class HoldError(Exception):
    pass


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


def write_constraints(path, clocks, module, drivers, skew):
    lines = []
    nets = module['netnames']
    for net, frequency in sorted(clocks.items()):
        if net not in nets or len(nets[net]['bits']) != 1 or nets[net]['bits'][0] not in drivers:
            raise HoldError(f'clock net {net} has no driver in the netlist')
        cell, port = drivers[nets[net]['bits'][0]]
        pin = tcl_name(sta_name((cell, port)))
        clock = tcl_name(net)
        if pin is None or clock is None:
            raise HoldError(f'clock net {net} has a name that Tcl cannot quote')
        lines.append(f'create_clock -name {clock} -period {1000.0 / frequency:.4f} [get_pins {pin}]')
        # A clock left on fabric routing carries its skew in the routed delays.
        if module['cells'][cell]['type'] == 'DCCA' and skew:
            lines.append(f'set_clock_uncertainty -hold {skew:.3f} [get_clocks {clock}]')
    lines.append('set_propagated_clock [all_clocks]')
    with open(path, 'w') as f:
        f.write('\n'.join(lines) + '\n')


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

foreach clock [all_clocks] {{
  set name [get_name $clock]
  foreach end [find_timing_paths -path_delay min -from $clock -to $clock -group_path_count 1 -sort_by_slack] {{
    puts "same\t$name\t[get_property $end slack]\t[get_full_name [get_property $end startpoint]]\t[get_full_name [get_property $end endpoint]]"
  }}
  report_checks -path_delay min -from $clock -to $clock -group_path_count 3 -format full_clock > {paths}.[regsub -all {{[^A-Za-z0-9_]}} $name _].txt
}}
report_tns -min
puts "finished"
'''


def sta_name(name):
    """A pin name as OpenSTA's get_pins matches it."""
    cell, port = name
    return re.sub(r'([\[\]/\\*?])', r'\\\1', cell) + '/' + port


def run_sta(work, library, netlist, top, sdf, constraints, clocked, timeout):
    clock_pins = os.path.join(work, 'clock_pins.txt')
    with open(clock_pins, 'w') as f:
        f.write(''.join(sta_name(pin) + '\n' for pin in clocked))
    script = os.path.join(work, 'hold.tcl')
    with open(script, 'w') as f:
        f.write(STA_SCRIPT.format(library=library, netlist=netlist, top=top, sdf=sdf,
                                  constraints=constraints, clock_pins=clock_pins,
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

    worst = {}
    crossings = {}
    for line in text.splitlines():
        fields = line.split('\t')
        if fields[0] == 'same' and len(fields) == 5:
            worst[fields[1]] = dict(slack=float(fields[2]), start=fields[3], end=fields[4])
        elif fields[0] == 'crossing' and len(fields) == 4:
            crossings[fields[1]] = dict(start=fields[2], end=fields[3])
    return worst, crossings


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
                 sdf=os.path.join(out, 'hold.sdf'), constraints=os.path.join(out, 'clocks.sdc'))
    write_liberty(files['library'], variants, ports)
    write_sdf(sdf, files['sdf'], members, dropped)
    files['top'] = write_verilog(design, module, members, files['netlist'], out)
    write_constraints(files['constraints'], clocks, module, drivers, skew)
    return dict(clocks=clocks, module=module, drivers=drivers, interconnect=interconnect,
                clocked=clocked, idle=idle, library_cells=len(variants), skew=skew, files=files)


def check(routed_json, sdf, report, out, timeout=3600, design=None, skew=CLOCK_SKEW):
    """Worst same-clock hold slack of every clock, or HoldError."""
    start = time.time()
    if design is None:
        design = prepare(routed_json, sdf, report, out, skew)
    files = design['files']
    clocked = design['clocked']
    result = run_sta(out, files['library'], files['netlist'], files['top'], files['sdf'],
                     files['constraints'], clocked, timeout)
    worst, crossings = read_sta(result, clocked)
    missing = sorted(set(design['clocks']) - set(worst))
    summary = dict(clocks=worst, crossings=crossings, registers=len({cell for cell, _ in clocked}),
                   clock_pins=len(clocked), idle=sorted(f'{cell}/{pin}' for cell, pin in design['idle']),
                   cells=len(design['module']['cells']), clock_skew=design['skew'],
                   unchecked_clocks=missing, library_cells=design['library_cells'],
                   minutes=round((time.time() - start) / 60, 2))
    if not worst:
        raise HoldError('no hold path in any clock')
    summary['met'] = all(v['slack'] >= 0 for v in worst.values())
    return summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--json', required=True, help='routed netlist written by nextpnr --write')
    parser.add_argument('--sdf', required=True, help='SDF written by nextpnr --sdf')
    parser.add_argument('--report', required=True, help='nextpnr --report, for the clocks')
    parser.add_argument('--out', required=True)
    parser.add_argument('--clock-skew', type=float, default=CLOCK_SKEW,
                        help='hold uncertainty of a global clock in ns')
    args = parser.parse_args()
    try:
        summary = check(args.json, args.sdf, args.report, args.out, skew=args.clock_skew)
    except HoldError as error:
        sys.exit(f'hold: check failed: {error}')
    with open(os.path.join(args.out, 'hold.json'), 'w') as f:
        json.dump(summary, f, indent=1, sort_keys=True)
    for clock, worst in sorted(summary['clocks'].items()):
        print(f"hold: {clock}: worst slack {worst['slack']:.3f} ns ({worst['start']} -> {worst['end']})")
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
