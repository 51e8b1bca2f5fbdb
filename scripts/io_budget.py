#!/usr/bin/env python3
"""Timing budgets of the SDRAM, head link and RGMII pins, which nextpnr does not time."""

import argparse
import json
import math
import re
import sys
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
DEFAULT_TERMS = ROOT / 'constraints' / 'io_budget.json'
DEFAULT_TRELLIS = Path('/usr/local/share/trellis/database/ECP5/timing/speed_8/cells.json')

REFERENCE_MHZ = 25.0
RGMII_PERIOD = 8.0
LVDS_UI = 1000.0 / 600.0
PHASE_STEPS = 8
BURST = 8
CAPTURES = (3.0, 3.5, 4.0, 4.5, 5.0)
RECEIVE_CAPTURES = ('fixed', 'tree', 'calibrated')

TERMS = {
    'oreg_out', 'oddr_out', 'tristate_out', 'pad_out_33', 'pad_enable_33', 'pad_in_33',
    'pad_out_25', 'pad_in_25', 'ireg_setup', 'ireg_hold', 'iddr_setup', 'iddr_hold',
    'slow_slew', 'mem_jitter', 'mem_phase_error', 'mem_skew', 'mem_skew_banks',
    'sdram_trace', 'sdram_trace_bank3', 'sdram_access', 'sdram_output_hold', 'sdram_setup',
    'sdram_hold', 'sdram_high_z', 'sdram_low_z', 'lvds_window_setup', 'lvds_window_hold',
    'head_jitter', 'head_cable_isi', 'head_clock_duty', 'delay_tap', 'delay_drift',
    'eth_jitter', 'eth_skew', 'eth_duty', 'eth_rx_reference', 'eth_rx_feedback', 'eth_rx_tree',
    'eth_rx_tap_feedback', 'eth_rx_tap_cells', 'eth_rx_tap_skew', 'eth_rx_cell_skew', 'eth_rx_drift',
    'rgmii_trace', 'rgmii_receive_trace', 'rgmii_transmit_setup', 'rgmii_transmit_hold', 'rgmii_receive_setup',
    'rgmii_receive_hold', 'rgmii_duty', 'rgmii_rxc_jitter', 'rgmii_duty_drift', 'rgmii_rxc_continuity',
}

# Settings read from the RTL and the LPF, which --set and the proposal may override
SETTINGS = {
    'mem_ext_phase_deg': 'pll_mem CLKOS against CLKOP in itof_clocks',
    'read_capture': 'CAS + READ_EXTRA of sdram_head, half a cycle more when READ_FALLING samples on the falling edge',
    'sdram_slew': 'SLEWRATE of the SDRAM outputs other than the clock, in the LPF',
    'eth_tx90_phase_deg': 'pll_eth_tx CLKOS against CLKOP in itof_clocks',
    'eth_rx_phase_deg': 'pll_eth_rx output of eth_rx against its CLKOP feedback, in itof_clocks',
    'eth_rx_capture': 'fixed PLL 4 phase, fixed phase with the feedback through the clock tree (tree), '
                      'or the eye search of eth_rx_align stepping PLL 4 (calibrated)',
}

LINK_SOURCE = 'Interface of the four-head iToF image, Head link'


class BudgetError(Exception):
    pass


@dataclass
class Term:
    name: str
    low: float
    high: float
    label: str
    source: str
    assumed: str
    trellis: dict
    requirement: str = ''

    @property
    def citation(self):
        return f'assumed: {self.assumed}' if self.assumed else self.source


@dataclass
class Row:
    text: str
    value: float
    source: str


@dataclass
class Check:
    interface: str
    name: str
    rows: list
    fixes: str
    corner: str = ''

    @property
    def margin(self):
        return sum(r.value for r in self.rows)


# Terms

def number(entry, key, name):
    value = entry.get(key)
    if isinstance(value, bool) or not isinstance(value, (int, float)) or not math.isfinite(value):
        raise BudgetError(f'term {name}: {key} is not a number: {value!r}')
    return float(value)


def load_json(path):
    try:
        return json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        raise BudgetError(f'cannot read {path}: {error}')


def load_terms(path):
    data = load_json(path)
    if not isinstance(data.get('terms'), dict) or not isinstance(data.get('derate'), dict):
        raise BudgetError(f'{path}: needs a "terms" table and a "derate" entry')

    terms = {}
    for name, entry in data['terms'].items():
        if not isinstance(entry, dict):
            raise BudgetError(f'term {name}: not a table')
        if 'value' in entry:
            low = high = number(entry, 'value', name)
        else:
            low, high = number(entry, 'min', name), number(entry, 'max', name)
        if low > high:
            raise BudgetError(f'term {name}: min {low} is above max {high}')
        if low < 0:
            raise BudgetError(f'term {name}: negative figure {low}')
        source = entry.get('source', '')
        assumed = entry.get('assumed', '')
        if bool(source) == bool(assumed):
            raise BudgetError(f'term {name}: needs either a source or an assumed reason')
        if not entry.get('label'):
            raise BudgetError(f'term {name}: no label')
        # A requirement on the PHY is our own assumption until a part is chosen.
        requirement = entry.get('requirement', '')
        if requirement and not assumed:
            raise BudgetError(f'term {name}: a requirement on a part must be marked assumed')
        terms[name] = Term(name, low, high, entry['label'], source, assumed, entry.get('trellis', {}), requirement)

    missing = sorted(TERMS - set(terms))
    unknown = sorted(set(terms) - TERMS)
    if missing:
        raise BudgetError(f'{path}: terms missing: {", ".join(missing)}')
    if unknown:
        raise BudgetError(f'{path}: terms not used by any budget: {", ".join(unknown)}')

    derate = data['derate']
    value = number(derate, 'value', 'derate')
    if not 0 <= value < 0.5 or bool(derate.get('assumed')) == bool(derate.get('source')):
        raise BudgetError(f'{path}: derate must lie in 0 to 0.5 and carry a source or an assumed reason')
    terms['derate'] = Term('derate', value, value, derate.get('label', 'derate'),
                           derate.get('source', ''), derate.get('assumed', ''), {})
    return terms


def load_proposal(path):
    entries = load_json(path).get('proposal')
    if not isinstance(entries, dict) or not entries.get('reason'):
        raise BudgetError(f'{path}: needs a "proposal" table with a reason')
    return [f'{key}={value}' for key, value in entries.items() if key != 'reason']


def check_trellis(terms, database):
    """Compare every term that names a Trellis cell with the database figures."""
    cells = load_json(database)
    compared = 0
    for term in terms.values():
        if not term.trellis:
            continue
        reference = term.trellis
        entries = cells.get(reference.get('cell'))
        if entries is None:
            raise BudgetError(f'term {term.name}: no cell {reference.get("cell")} in {database}')
        found = None
        for entry in entries:
            if 'from' in reference and entry.get('type') == 'IOPath' \
                    and entry.get('from_pin') == reference['from'] and entry.get('to_pin') == reference['to']:
                found = entry['rising'] + entry['falling']
            for kind in ('setup', 'hold'):
                if kind in reference and entry.get('type') == 'SetupHold' and entry.get('pin') == reference[kind]:
                    found = entry[kind]
        if found is None:
            raise BudgetError(f'term {term.name}: no matching path in {reference["cell"]}')
        low, high = min(found) / 1000.0, max(found) / 1000.0
        if abs(low - term.low) > 0.0005 or abs(high - term.high) > 0.0005:
            raise BudgetError(f'term {term.name}: {term.low:.3f} to {term.high:.3f} ns, '
                              f'but the database gives {low:.3f} to {high:.3f} ns')
        compared += 1
    return compared


# Settings from the RTL and the LPF

def read(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise BudgetError(f'cannot read {path}: {error}')


def pll_parameters(text, instance):
    match = re.search(r'EHXPLLL\s*#\(((?:(?!EHXPLLL).)*?)\)\s*' + instance + r'\s*\(', text, re.S)
    if not match:
        raise BudgetError(f'no EHXPLLL instance {instance} in itof_clocks')
    parameters = {}
    for key, value in re.findall(r'\.(\w+)\(\s*("?[\w.]*"?)\s*\)', match[1]):
        parameters[key] = int(value) if value.isdigit() else value.strip('"')
    return parameters


def pll_phase(parameters, instance, output, reference=REFERENCE_MHZ):
    """Lag of an output against CLKOP, the PLL phase step and the output period, in ns."""
    try:
        if parameters['FEEDBK_PATH'] != 'CLKOP':
            raise BudgetError(f'{instance}: feedback is {parameters["FEEDBK_PATH"]}, the budget takes CLKOP')
        if parameters[f'{output}_DIV'] != parameters['CLKOP_DIV']:
            raise BudgetError(f'{instance}: {output} divider differs from CLKOP')
        vco = reference * parameters['CLKFB_DIV'] / parameters['CLKI_DIV'] * parameters['CLKOP_DIV']
        periods = (parameters[f'{output}_CPHASE'] + parameters[f'{output}_FPHASE'] / PHASE_STEPS) \
            - (parameters['CLKOP_CPHASE'] + parameters['CLKOP_FPHASE'] / PHASE_STEPS)
        divider = parameters['CLKOP_DIV']
    except KeyError as missing:
        raise BudgetError(f'{instance}: parameter {missing} not found')
    vco_period = 1000.0 / vco
    return periods * vco_period, vco_period / PHASE_STEPS, vco_period * divider


def parameter_default(text, name, module):
    match = re.search(r'parameter\s+int\s+' + name + r'\s*=\s*(\d+)', text)
    if not match:
        raise BudgetError(f'parameter {name} not found in {module}')
    return int(match[1])


def sdram_slew(lpf):
    """SLEWRATE of the SDRAM outputs, after checking the clock and drive settings the budget takes."""
    ports = {}
    for port, settings in re.findall(r'^IOBUF PORT "(sd\d_[^"]+)"([^;]*);', lpf, re.M):
        ports[port] = dict(re.findall(r'(\w+)=(\w+)', settings))
    if len(ports) != 4 * 56:
        raise BudgetError(f'expected 224 SDRAM ports in the LPF, found {len(ports)}')
    clock_slews = {ports.get(f'sd{c}_clk', {}).get('SLEWRATE') for c in range(4)}
    other_slews = {settings.get('SLEWRATE') for port, settings in ports.items() if not port.endswith('_clk')}
    drives = {settings.get('DRIVE') for settings in ports.values()}
    if clock_slews != {'FAST'}:
        raise BudgetError(f'the budget takes a fast SDRAM clock, the LPF has {sorted(map(str, clock_slews))}')
    if len(other_slews) != 1 or None in other_slews:
        raise BudgetError(f'SDRAM outputs mix slew settings {sorted(map(str, other_slews))}')
    if drives != {'8'}:
        raise BudgetError(f'the budget takes DRIVE=8 on every SDRAM pin, the LPF has {sorted(map(str, drives))}')
    return other_slews.pop()


def design_settings(rtl, lpf_path):
    rtl = Path(rtl)
    clocks = read(rtl / 'top' / 'itof_clocks.sv')
    engine = read(rtl / 'sdram' / 'sdram_engine.sv')
    head = read(rtl / 'sdram' / 'sdram_head.sv')
    pins = read(rtl / 'sdram' / 'sdram_io.sv')
    top_head = read(rtl / 'top' / 'itof_head.sv')
    train = read(rtl / 'rx' / 'head_rx_train.sv')
    settings = {}

    lag, step, period = pll_phase(pll_parameters(clocks, 'pll_mem'), 'pll_mem', 'CLKOS')
    settings['mem_period'] = period
    settings['mem_phase_step'] = step
    settings['mem_ext_phase_deg'] = lag / period * 360.0

    lag, _, period = pll_phase(pll_parameters(clocks, 'pll_eth_tx'), 'pll_eth_tx', 'CLKOS')
    if abs(period - RGMII_PERIOD) > 1e-6:
        raise BudgetError(f'pll_eth_tx gives {period:.3f} ns, RGMII needs 8 ns')
    settings['eth_tx90_phase_deg'] = lag / period * 360.0

    # eth_rx leaves CLKOP or CLKOS of PLL 4 with CLKOP as feedback. With the
    # dynamic phase on CLKOS and its step driven by the eye search, the budget
    # takes the calibrated capture, else the fixed phase.
    receive = pll_parameters(clocks, 'pll_eth_rx')
    output = next((name for name in ('CLKOP', 'CLKOS') if re.search(rf'\.{name}\(eth_rx_clk\)', clocks)), None)
    if receive.get('FEEDBK_PATH') != 'CLKOP' or output is None:
        raise BudgetError('pll_eth_rx must drive eth_rx from CLKOP or CLKOS with CLKOP feedback')
    lag, step, period = pll_phase(receive, 'pll_eth_rx', output, 1000.0 / RGMII_PERIOD)
    if abs(period - RGMII_PERIOD) > 1e-6:
        raise BudgetError(f'pll_eth_rx gives {period:.3f} ns, RGMII needs 8 ns')
    settings['eth_rx_phase_deg'] = lag / period * 360.0
    settings['eth_rx_step'] = step
    dynamic = receive.get('DPHASE_SOURCE') == 'ENABLED' and output == 'CLKOS' \
        and re.search(r'\.PHASESEL1\(1\'b0\),\s*\.PHASESEL0\(1\'b0\)', clocks) \
        and re.search(r'\.PHASESTEP\(eth_rx_phase_step\)', clocks) \
        and re.search(r'\.PHASEDIR\(eth_rx_phase_earlier\)', clocks)
    # The search counts only if eth_core runs it and itof_top takes its step
    # to PLL 4, else PHASESTEP is left open and the phase stays where it is.
    core = read(rtl / 'eth' / 'eth_core.sv')
    top = read(rtl / 'top' / 'itof_top.sv')
    wired = re.search(r'eth_rx_align\b[^;]*\.phase_step\s*\(\s*rx_phase_step\s*\)', core) \
        and re.search(r'itof_clocks\b[^;]*\.eth_rx_phase_step\b[^;]*\.eth_rx_phase_earlier\b', top)
    settings['eth_rx_capture'] = 'fixed'
    if dynamic and wired:
        align = read(rtl / 'eth' / 'eth_rx_align.sv')
        steps = parameter_default(align, 'STEPS', 'eth_rx_align')
        if steps != round(period / step):
            raise BudgetError(f'eth_rx_align searches {steps} steps, PLL 4 has {round(period / step)} in a period')
        settings['eth_rx_capture'] = 'calibrated'

    # The command leaves three registers after the engine applies it (code_q,
    # code_q2, the I/O register) and READ_DELAY counts the same three, so the
    # I/O cells must hand each word over on the rising edge after CAS + READ_EXTRA
    # mem edges past the command's own pad edge. They sample it on that edge, or
    # half a cycle later in IDDRX1F when READ_FALLING is set.
    if not re.search(r'localparam\s+int\s+READ_DELAY\s*=\s*CAS\s*\+\s*3\s*\+\s*READ_EXTRA\s*;', engine):
        raise BudgetError('READ_DELAY in sdram_engine is no longer CAS + 3 + READ_EXTRA; review the read model')
    if not re.search(r'code_q2\s*<=\s*code_q\s*;', engine) \
            or not re.search(r'assign\s+pin_cs_n\s*=\s*code_q2', engine) \
            or not re.search(r'CMD_READ:\s*code_q\s*<=', engine):
        raise BudgetError('command pipeline of sdram_engine changed; review the read model')
    if not re.search(r'read_shift\s*<=\s*\{read_shift\[READ_DELAY-2:0\],\s*command\s*==\s*CMD_READ\}', engine):
        raise BudgetError('read return of sdram_engine no longer counts from the applied command')
    if not re.search(r'assign\s+read_data\s*=\s*pin_dq_in\s*;', engine):
        raise BudgetError('sdram_engine no longer takes read data as the I/O cells hand them over')
    cas = parameter_default(engine, 'CAS', 'sdram_engine')
    extra = parameter_default(head, 'READ_EXTRA', 'sdram_head')
    falling = re.search(r"parameter\s+bit\s+READ_FALLING\s*=\s*1'b([01])", head)
    if falling is None:
        raise BudgetError('parameter READ_FALLING not found in sdram_head')
    falling = falling[1] == '1'
    if not re.search(r'sdram_core\s*#\([^;]*\.READ_EXTRA\(READ_EXTRA\)[^;]*\)\s*core\s*\(', head) \
            or not re.search(r'sdram_io\s*#\(\s*\.READ_FALLING\(READ_FALLING\)\s*\)\s*io\s*\(', head):
        raise BudgetError('sdram_head does not pass READ_EXTRA and READ_FALLING to its core and I/O cells')
    instance = re.search(r'sdram_head\s*#\(([^;]*?)\)\s*\w+\s*\(', top_head)
    if instance is None:
        raise BudgetError('no sdram_head instance in itof_head')
    for name in ('READ_EXTRA', 'READ_FALLING'):
        if name in instance[1]:
            raise BudgetError(f'itof_head sets {name} of sdram_head, which the budget does not read')
    falling_cell = re.search(r'if\s*\(\s*READ_FALLING\s*\)\s*begin\s*:\s*\w+\s*'
                             r'IDDRX1F\s+\w+\s*\(\s*\.SCLK\(clk\)[^;]*\.Q1\(pin_dq_in\[i\]\)\s*\)\s*;', pins)
    rising_cell = re.search(r'IFS1P3IX\s+\w+\s*\(\s*\.SCLK\(clk\)[^;]*\.Q\(sample\)\s*\)\s*;', pins) \
        and re.search(r'word\s*<=\s*sample\s*;', pins) and re.search(r'assign\s+pin_dq_in\[i\]\s*=\s*word\s*;', pins)
    if falling_cell is None or not rising_cell:
        raise BudgetError('read data cells of sdram_io changed (IDDRX1F Q1 on the falling edge, '
                          'IFS1P3IX and a register on the rising edge); review the read model')
    settings['cas'] = cas
    settings['read_capture'] = float(cas + extra) + (0.5 if falling else 0.0)

    # A write follows a read by CAS + BL + T_TURN cycles and a read follows a write
    # by BL cycles, at least.
    settings['turn'] = parameter_default(engine, 'T_TURN', 'sdram_engine')
    if not re.search(r'write_gap\s*<=\s*(spacing\(|4\'\()CAS\s*\+\s*BL\s*\+\s*T_TURN\b', engine):
        raise BudgetError('read-to-write gap of sdram_engine changed; review the turnaround model')
    if not re.search(r'read_gap\s*<=\s*(spacing\(BL\)|4\'\(BL\s*-\s*1\))', engine):
        raise BudgetError('write-to-read gap of sdram_engine changed; review the turnaround model')

    taps = re.search(r'localparam\s+int\s+TAPS\s*=\s*(\d+)', train)
    minimum = re.search(r'localparam\s+int\s+EYE_MINIMUM\s*=\s*(\d+)', train)
    if not taps or not minimum:
        raise BudgetError('TAPS or EYE_MINIMUM not found in head_rx_train')
    settings['taps'] = int(taps[1])
    settings['eye_minimum'] = int(minimum[1])

    settings['sdram_slew'] = sdram_slew(read(lpf_path))
    return settings


def apply_settings(settings, items):
    for item in items:
        key, _, value = item.partition('=')
        if key not in SETTINGS or not value:
            raise BudgetError(f'a setting is one of {", ".join(sorted(SETTINGS))} as NAME=VALUE, not {item!r}')
        if key == 'sdram_slew':
            if value.upper() not in ('FAST', 'SLOW'):
                raise BudgetError(f'sdram_slew is FAST or SLOW, not {value!r}')
            settings[key] = value.upper()
            continue
        if key == 'eth_rx_capture':
            if value not in RECEIVE_CAPTURES:
                raise BudgetError(f'eth_rx_capture is one of {", ".join(RECEIVE_CAPTURES)}, not {value!r}')
            settings[key] = value
            continue
        try:
            settings[key] = float(value)
        except ValueError:
            raise BudgetError(f'setting {key}: {value!r} is not a number')
        if key == 'read_capture' and settings[key] not in CAPTURES:
            raise BudgetError(f'read_capture is one of {", ".join(f"{c:g}" for c in CAPTURES)} mem cycles')
        if key == 'mem_ext_phase_deg':
            steps = settings[key] / 360.0 * settings['mem_period'] / settings['mem_phase_step']
            count = round(settings['mem_period'] / settings['mem_phase_step'])
            if abs(steps - round(steps)) > 1e-6 or not 0 <= round(steps) < count:
                raise BudgetError(f'mem_ext_phase_deg {value} is not a PLL step of '
                                  f'{360.0 / count:g} degrees within one period')


# Budgets

class Corner:
    """FPGA cell delays at the fast or slow figure, early paths derated down and late paths up."""

    def __init__(self, terms, name):
        self.terms = terms
        self.name = name
        self.derate = terms['derate'].low

    def cell(self, name, late):
        term = self.terms[name]
        base = term.high if self.name == 'slow' else term.low
        return base * (1 + self.derate) if late else base * (1 - self.derate)

    def worst(self, name, late):
        term = self.terms[name]
        return term.high if late else term.low

    def row(self, text, value, *names):
        sources = []
        for name in names:
            if self.terms[name].citation not in sources:
                sources.append(self.terms[name].citation)
        return Row(text, value, '; '.join(sources))


def sdram_checks(corner, settings, channel3=False):
    period = settings['mem_period']
    phase = settings['mem_ext_phase_deg'] / 360.0 * period
    capture = settings['read_capture']
    cas = settings['cas']
    slow = settings['sdram_slew'] == 'SLOW'
    skew = 'mem_skew_banks' if channel3 else 'mem_skew'
    phase_source = f'design setting: {SETTINGS["mem_ext_phase_deg"]}'
    capture_source = f'design setting: {SETTINGS["read_capture"]}'
    phase_text = f'mem_ext lag ({settings["mem_ext_phase_deg"]:.1f} degrees)'
    where = 'channel 3 command pins in bank 3' if channel3 else 'all channels'

    def uncertainty():
        return [corner.row('PLL 1 jitter', -corner.worst('mem_jitter', True), 'mem_jitter'),
                corner.row('PLL 1 CLKOS offset', -corner.worst('mem_phase_error', True), 'mem_phase_error'),
                corner.row('mem against mem_ext at the I/O cells', -corner.worst(skew, True), skew)]

    def command_out(late):
        names = ['oreg_out', 'pad_out_33'] + (['slow_slew'] if slow else []) + ['sdram_trace'] \
            + (['sdram_trace_bank3'] if channel3 else [])
        value = sum(corner.cell(n, late) if n in ('oreg_out', 'pad_out_33') else corner.worst(n, late)
                    for n in names)
        text = 'command out, ' + ('late' if late else 'early') + (', slow slew' if slow else '')
        return corner.row(text, value if not late else -value, *names)

    def clock_out(late):
        value = corner.cell('oddr_out', late) + corner.cell('pad_out_33', late) + corner.worst('sdram_trace', late)
        text = 'sd_clk out, ' + ('late' if late else 'early')
        return value, text, ('oddr_out', 'pad_out_33', 'sdram_trace')

    clock_early, early_text, clock_names = clock_out(False)
    clock_late, late_text, _ = clock_out(True)
    checks = []

    # command, address, masks and write data at the SDRAM
    rows = [Row(phase_text, phase, phase_source),
            corner.row(early_text, clock_early, *clock_names),
            command_out(True),
            corner.row('SDRAM tIS', -corner.worst('sdram_setup', True), 'sdram_setup')] + uncertainty()
    checks.append(Check('SDRAM', f'command and write data setup, {where}', rows, 'mem_ext phase'))

    rows = [Row('one mem period', period, phase_source),
            Row(phase_text, -phase, phase_source),
            command_out(False),
            corner.row(late_text, -clock_late, *clock_names),
            corner.row('SDRAM tIH', -corner.worst('sdram_hold', True), 'sdram_hold')] + uncertainty()
    checks.append(Check('SDRAM', f'command and write data hold, {where}', rows, 'mem_ext phase'))

    if channel3:
        return checks

    # Read word 0 is driven tAC after the SDRAM edge CAS - 1 cycles after the
    # read and held tOH after the edge CAS cycles after it. A capture half a
    # cycle off the rising edge is the falling-edge sample of IDDRX1F.
    data_late = corner.cell('pad_in_33', True) + corner.worst('sdram_trace', True)
    data_early = corner.cell('pad_in_33', False) + corner.worst('sdram_trace', False)
    capture_text = f'capture edge, {capture:g} mem cycles after the command'
    falling = capture % 1 != 0
    register = 'IDDRX1F' if falling else 'input register'
    setup_term, hold_term = ('iddr_setup', 'iddr_hold') if falling else ('ireg_setup', 'ireg_hold')
    rows = [Row(capture_text, capture * period, capture_source),
            Row(f'SDRAM edge before the word, CAS - 1 = {cas - 1} cycles', -(cas - 1) * period, capture_source),
            Row(phase_text, -phase, phase_source),
            corner.row(late_text, -clock_late, *clock_names),
            corner.row('SDRAM tAC', -corner.worst('sdram_access', True), 'sdram_access'),
            corner.row('DQ trace and input buffer, late', -data_late, 'sdram_trace', 'pad_in_33'),
            corner.row(f'{register} setup', -corner.cell(setup_term, True), setup_term)] + uncertainty()
    checks.append(Check('SDRAM', 'read data setup', rows, 'mem_ext phase, read capture edge'))

    rows = [Row(f'SDRAM edge ending the word, CAS = {cas} cycles', cas * period, capture_source),
            Row(capture_text, -capture * period, capture_source),
            Row(phase_text, phase, phase_source),
            corner.row(early_text, clock_early, *clock_names),
            corner.row('SDRAM tOH', corner.worst('sdram_output_hold', False), 'sdram_output_hold'),
            corner.row('DQ trace and input buffer, early', data_early, 'sdram_trace', 'pad_in_33'),
            corner.row(f'{register} hold', -corner.cell(hold_term, True), hold_term)] + uncertainty()
    checks.append(Check('SDRAM', 'read data hold', rows, 'mem_ext phase, read capture edge'))

    # read to write: the SDRAM lets go tHZ after the edge ending the last word
    gap = cas + BURST + settings['turn']
    last = cas + BURST - 1
    enable_early = corner.cell('tristate_out', False) + corner.cell('pad_enable_33', False) \
        + corner.worst('sdram_trace', False)
    rows = [Row(f'write {gap} cycles after the read, last word ends {last} cycles after it',
                (gap - last) * period, 'design setting: T_TURN of sdram_engine'),
            Row(phase_text, -phase, phase_source),
            corner.row(late_text, -clock_late, *clock_names),
            corner.row('SDRAM tHZ', -corner.worst('sdram_high_z', True), 'sdram_high_z'),
            corner.row('DQ output enable, early', enable_early, 'tristate_out', 'pad_enable_33', 'sdram_trace')] \
        + uncertainty()
    checks.append(Check('SDRAM', 'read to write, SDRAM off before the FPGA drives', rows, 'T_TURN'))

    # read to write inside the FPGA: its own write data reach its input cell
    # through the pad only after the last read word has been taken
    taken = capture + BURST - 1
    own_early = corner.cell('tristate_out', False) + corner.cell('pad_enable_33', False) \
        + corner.cell('pad_in_33', False)
    rows = [Row(f'write {gap} cycles after the read, last word taken {taken:g} cycles after it',
                (gap - taken) * period, 'design setting: T_TURN of sdram_engine, read capture edge'),
            corner.row('own DQ output enable to the input cell, early', own_early,
                       'tristate_out', 'pad_enable_33', 'pad_in_33'),
            corner.row(f'{register} hold', -corner.cell(hold_term, True), hold_term)]
    checks.append(Check('SDRAM', 'read to write, last word taken before the FPGA drives', rows,
                        'T_TURN, read capture edge'))

    # write to read: the FPGA lets go after the last write word, the SDRAM drives
    # from tLZ after the edge CAS - 1 cycles after the read
    enable_late = corner.cell('tristate_out', True) + corner.cell('pad_enable_33', True) \
        + corner.worst('sdram_trace', True)
    rows = [Row(f'read {BURST} cycles after the write, driven from {cas - 1} cycles after the read',
                (cas - 1) * period, 'design setting: read_gap of sdram_engine'),
            Row(phase_text, phase, phase_source),
            corner.row(early_text, clock_early, *clock_names),
            corner.row('SDRAM tLZ', corner.worst('sdram_low_z', False), 'sdram_low_z'),
            corner.row('DQ output disable, late', -enable_late, 'tristate_out', 'pad_enable_33', 'sdram_trace')] \
        + uncertainty()
    checks.append(Check('SDRAM', 'write to read, FPGA off before the SDRAM drives', rows, 'read_gap'))
    return checks


def lvds_checks(corner, settings):
    source = 'design setting: TAPS and EYE_MINIMUM of head_rx_train'
    window = ('lvds_window_setup', 'lvds_window_hold')

    # Training centres each lane between the two taps where sampling fails, so
    # setup and hold share what the closure and the receiver window leave.
    eye = [Row('one unit interval at 600 Mb/s', LVDS_UI, LINK_SOURCE),
           corner.row('head jitter', -corner.worst('head_jitter', True), 'head_jitter'),
           corner.row('cable ISI and crosstalk', -corner.worst('head_cable_isi', True), 'head_cable_isi'),
           corner.row('clock duty distortion', -corner.worst('head_clock_duty', True), 'head_clock_duty'),
           corner.row('receiver setup and hold window',
                      -sum(corner.worst(n, True) for n in window), *window)]
    narrowest = sum(r.value for r in eye)
    rows = [Row(f'half of the {r.text}' if i == 0 else f'{r.text}, half', r.value / 2, r.source)
            for i, r in enumerate(eye)]
    rows += [corner.row('centre error, one DELAYF step', -corner.worst('delay_tap', True), 'delay_tap'),
             corner.row('drift after training', -corner.worst('delay_drift', True), 'delay_drift')]
    checks = [Check('Head link', 'lane sample setup', rows, 'DELAYF training'),
              Check('Head link', 'lane sample hold', list(rows), 'DELAYF training')]

    # The sweep must hold one whole eye, which can be UI less the receiver window long.
    span = (settings['taps'] - 1) * corner.worst('delay_tap', False)
    rows = [Row(f'sweep of {settings["taps"] - 1} DELAYF steps, short steps', span, source),
            Row('one unit interval', -LVDS_UI, LINK_SOURCE),
            corner.row('longest eye, unit interval less the receiver window',
                       -(LVDS_UI - sum(corner.worst(n, False) for n in window)), *window)]
    checks.append(Check('Head link', 'sweep holds a whole eye', rows, 'TAPS'))

    rows = [Row('narrowest eye, unit interval less closure and window', narrowest, 'terms of the sample checks'),
            Row(f'EYE_MINIMUM of {settings["eye_minimum"]} steps, long steps',
                -settings['eye_minimum'] * corner.worst('delay_tap', True), source)]
    checks.append(Check('Head link', 'narrowest eye passes EYE_MINIMUM', rows, 'EYE_MINIMUM'))
    return checks


def rgmii_checks(corner, settings):
    transmit_lag = settings['eth_tx90_phase_deg'] / 360.0 * RGMII_PERIOD
    receive_lag = settings['eth_rx_phase_deg'] / 360.0 * RGMII_PERIOD
    transmit_source = f'design setting: {SETTINGS["eth_tx90_phase_deg"]}'
    receive_source = f'design setting: {SETTINGS["eth_rx_phase_deg"]}'

    def out(late):
        return corner.cell('oddr_out', late) + corner.cell('pad_out_25', late)

    def shared():
        return [corner.row('eth_tx against eth_tx90', -corner.worst('eth_skew', True), 'eth_skew'),
                corner.row('half-period distortion', -corner.worst('eth_duty', True), 'eth_duty'),
                corner.row('PLL 3 jitter', -corner.worst('eth_jitter', True), 'eth_jitter'),
                corner.row('trace mismatch', -corner.worst('rgmii_trace', True), 'rgmii_trace')]

    checks = []
    rows = [Row(f'TXC lag ({settings["eth_tx90_phase_deg"]:.1f} degrees)', transmit_lag, transmit_source),
            corner.row('TXC out, early', out(False), 'oddr_out', 'pad_out_25'),
            corner.row('TXD out, late', -out(True), 'oddr_out', 'pad_out_25'),
            corner.row('PHY TsetupR', -corner.worst('rgmii_receive_setup', True), 'rgmii_receive_setup')] + shared()
    checks.append(Check('RGMII', 'transmit setup at the PHY', rows, 'eth_tx90 phase'))
    rows = [Row('half period less the TXC lag', RGMII_PERIOD / 2 - transmit_lag, transmit_source),
            corner.row('TXD out, early', out(False), 'oddr_out', 'pad_out_25'),
            corner.row('TXC out, late', -out(True), 'oddr_out', 'pad_out_25'),
            corner.row('PHY TholdR', -corner.worst('rgmii_receive_hold', True), 'rgmii_receive_hold')] + shared()
    checks.append(Check('RGMII', 'transmit hold at the PHY', rows, 'eth_tx90 phase'))

    # the shortest, the nominal and the longest RXC high time that RGMII allows
    limit = corner.worst('rgmii_duty', True)
    for duty_offset in (-limit, 0.0, limit):
        checks += receive_checks(corner, settings, duty_offset)
    return checks


def receive_checks(corner, settings, duty_offset):
    """Receive setup and hold with the falling edge of RXC duty_offset ns after the middle of the
    period, each the worse of the two halves."""
    capture = settings['eth_rx_capture']
    fixes = 'eye search' if capture == 'calibrated' else 'eth_rx phase, clock tree, PHY choice'
    duty = f'{50.0 + duty_offset / RGMII_PERIOD * 100.0:g}'
    duty_source = corner.terms['rgmii_duty'].citation
    buffers = corner.cell('pad_in_25', True) - corner.cell('pad_in_25', False)
    checks = []

    if capture == 'calibrated':
        # The search parks the sample in the middle of the phases at which every
        # pin of both halves is taken right, so the clock tree, the PLL and the
        # board drop out. What is left is half of the common window of the two
        # halves and the five pins, less the step, the jitter and the drift.
        for kind in ('setup', 'hold'):
            spread = buffers + corner.worst('rgmii_receive_trace', True) + corner.worst('eth_rx_cell_skew', True)
            register = corner.cell('iddr_setup', True) + corner.cell('iddr_hold', True)
            rows = [corner.row('half the PHY window, (TsetupT + TholdT) / 2',
                               (corner.worst('rgmii_transmit_setup', False)
                                + corner.worst('rgmii_transmit_hold', False)) / 2,
                               'rgmii_transmit_setup', 'rgmii_transmit_hold'),
                    Row(f'half the RXC falling edge offset at {duty} % duty', -abs(duty_offset) / 2, duty_source),
                    corner.row('half the eth_rx half-period distortion', -corner.worst('eth_duty', True) / 2,
                               'eth_duty'),
                    corner.row('half the IDDRX1F setup and hold', -register / 2, 'iddr_setup', 'iddr_hold'),
                    corner.row('half the spread of the five pins (buffers, traces, cell clocks)', -spread / 2,
                               'pad_in_25', 'rgmii_receive_trace', 'eth_rx_cell_skew'),
                    corner.row('PLL 4 jitter', -corner.worst('eth_jitter', True), 'eth_jitter'),
                    corner.row('RXC jitter that PLL 4 does not follow', -corner.worst('rgmii_rxc_jitter', True),
                               'rgmii_rxc_jitter'),
                    corner.row('RXC phase steps against the data', -corner.worst('rgmii_rxc_continuity', True),
                               'rgmii_rxc_continuity'),
                    Row(f'centring error, one PLL 4 step of {settings["eth_rx_step"] * 1000:.0f} ps',
                        -settings['eth_rx_step'], f'design setting: {SETTINGS["eth_rx_phase_deg"]}, VCO period / 8'),
                    corner.row('drift after the search', -corner.worst('eth_rx_drift', True), 'eth_rx_drift'),
                    corner.row('RXC duty drift after the search', -corner.worst('rgmii_duty_drift', True),
                               'rgmii_duty_drift')]
            checks.append(Check('RGMII', f'receive {kind}, {duty} % RXC duty', rows, fixes))
        return checks

    receive_lag = settings['eth_rx_phase_deg'] / 360.0 * RGMII_PERIOD
    receive_source = f'design setting: {SETTINGS["eth_rx_phase_deg"]}'
    for kind in ('setup', 'hold'):
        sign = 1 if kind == 'setup' else -1
        late = kind == 'hold'
        figure = 'rgmii_transmit_setup' if kind == 'setup' else 'rgmii_transmit_hold'
        register = 'iddr_setup' if kind == 'setup' else 'iddr_hold'
        halves = []
        for edge in ('rising', 'falling'):
            rows = [corner.row(f'PHY T{kind}T, {edge} half', corner.worst(figure, False), figure),
                    Row(f'eth_rx lag against RXC ({settings["eth_rx_phase_deg"]:.1f} degrees)',
                        sign * receive_lag, receive_source),
                    corner.row('RXC to the PLL reference, ' + ('late' if late else 'early'),
                               sign * corner.cell('eth_rx_reference', late), 'eth_rx_reference')]
            if capture == 'fixed':
                # The feedback leaves CLKOP on general routing, not through the
                # tree, so eth_rx reaches the cells later than RXC reaches the PLL
                # by the tree less the feedback route.
                rows += [corner.row('PLL feedback route, ' + ('early' if late else 'late'),
                                    -sign * corner.cell('eth_rx_feedback', not late), 'eth_rx_feedback'),
                         corner.row('DCC and clock tree, ' + ('late' if late else 'early'),
                                    sign * corner.worst('eth_rx_tree', late), 'eth_rx_tree')]
            else:
                # The feedback taps the same primary clock net near the cells, so
                # the tree drops out but for the last hops and the skew of the taps.
                rows += [corner.row('feedback tap hop less cell tap hop, ' + ('early' if late else 'late'),
                                    -sign * (corner.cell('eth_rx_tap_feedback', not late)
                                             - corner.cell('eth_rx_tap_cells', late)),
                                    'eth_rx_tap_feedback', 'eth_rx_tap_cells'),
                         corner.row('skew of the two tree taps', -corner.worst('eth_rx_tap_skew', True),
                                    'eth_rx_tap_skew')]
            rows += [corner.row('trace mismatch', -corner.worst('rgmii_trace', True), 'rgmii_trace'),
                     corner.row('RXD and RXC input buffers apart', -buffers, 'pad_in_25'),
                     corner.row(f'IDDRX1F {kind}', -corner.cell(register, True), register),
                     corner.row('PLL 4 jitter', -corner.worst('eth_jitter', True), 'eth_jitter'),
                     corner.row('RXC jitter that PLL 4 does not follow', -corner.worst('rgmii_rxc_jitter', True),
                                'rgmii_rxc_jitter'),
                     corner.row('RXC phase steps against the data', -corner.worst('rgmii_rxc_continuity', True),
                                'rgmii_rxc_continuity')]
            if edge == 'falling':
                # Data of this half are centred on RXC's own falling edge, which
                # the PLL does not follow.
                rows += [Row(f'RXC falling edge offset at {duty} % duty', -sign * duty_offset, duty_source),
                         corner.row('eth_rx half-period distortion', -corner.worst('eth_duty', True), 'eth_duty')]
            halves.append(Check('RGMII', f'receive {kind}, {duty} % RXC duty', rows, fixes))
        checks.append(min(halves, key=lambda check: check.margin))
    return checks


def evaluate(terms, settings):
    """Every check at both corners, keeping the worse corner of each."""
    by_corner = []
    for name in ('fast', 'slow'):
        corner = Corner(terms, name)
        checks = sdram_checks(corner, settings) + sdram_checks(corner, settings, channel3=True) \
            + lvds_checks(corner, settings) + rgmii_checks(corner, settings)
        for check in checks:
            check.corner = name
        by_corner.append(checks)
    return [fast if fast.margin <= slow.margin else slow for fast, slow in zip(*by_corner)]


def sweep(terms, settings):
    """For each read capture edge, the mem_ext PLL steps at which every SDRAM margin is positive."""
    count = round(settings['mem_period'] / settings['mem_phase_step'])
    degrees = 360.0 / count
    results = []
    for capture in CAPTURES:
        best, passing = None, []
        for step in range(count):
            trial = dict(settings, read_capture=capture, mem_ext_phase_deg=step * degrees)
            smallest = min(c.margin for c in evaluate(terms, trial) if c.interface == 'SDRAM')
            if best is None or smallest > best[1]:
                best = (step, smallest)
            if smallest >= 0:
                passing.append(step)
        results.append((capture, best[0] * degrees, best[1],
                        (passing[0] * degrees, passing[-1] * degrees) if passing else None))
    return results


# Output

def text_report(checks, settings, terms):
    lines = ['Settings']
    for key in SETTINGS:
        value = settings[key]
        lines.append(f'  {key} = {value if isinstance(value, str) else f"{value:g}"}')
    lines.append('')
    for check in checks:
        lines.append(f'{check.interface}: {check.name} ({check.corner} corner)')
        for r in check.rows:
            lines.append(f'  {r.value:+8.3f}  {r.text}  [{r.source}]')
        lines.append(f'  {check.margin:+8.3f}  margin{"  NEGATIVE" if check.margin < 0 else ""}')
        lines.append('')
    lines.append('Summary')
    for check in checks:
        lines.append(f'  {check.margin:+8.3f} ns  {check.interface}: {check.name}')
    assumed = sum(1 for term in terms.values() if term.assumed)
    lines.append(f'  {len(terms)} terms, {assumed} of them assumed')
    lines.append('')
    lines.append('Requirements on parts not yet chosen (assumed, check against the data sheet)')
    for term in terms.values():
        if term.requirement:
            lines.append(f'  {term.name}: {term.requirement}')
    return '\n'.join(lines)


def rst_table(title, header, rows, widths):
    lines = [f'.. list-table:: {title}', '   :header-rows: 1', f'   :widths: {" ".join(map(str, widths))}', '']
    for cells in [header] + rows:
        lines.append(f'   * - {cells[0]}')
        lines += [f'     - {cell}' for cell in cells[1:]]
    return '\n'.join(lines)


INTERFACE_TERMS = {
    'SDRAM': ['oreg_out', 'oddr_out', 'tristate_out', 'pad_out_33', 'pad_enable_33', 'pad_in_33',
              'ireg_setup', 'ireg_hold', 'iddr_setup', 'iddr_hold', 'slow_slew', 'mem_jitter', 'mem_phase_error', 'mem_skew',
              'mem_skew_banks', 'sdram_trace', 'sdram_trace_bank3', 'sdram_access', 'sdram_output_hold',
              'sdram_setup', 'sdram_hold', 'sdram_high_z', 'sdram_low_z', 'derate'],
    'Head link': ['lvds_window_setup', 'lvds_window_hold', 'head_jitter', 'head_cable_isi',
                  'head_clock_duty', 'delay_tap', 'delay_drift'],
    'RGMII': ['oddr_out', 'pad_out_25', 'pad_in_25', 'iddr_setup', 'iddr_hold', 'eth_jitter', 'eth_skew',
              'eth_duty', 'eth_rx_reference', 'eth_rx_feedback', 'eth_rx_tree', 'rgmii_trace', 'rgmii_receive_trace',
              'eth_rx_tap_feedback', 'eth_rx_tap_cells', 'eth_rx_tap_skew', 'eth_rx_cell_skew', 'eth_rx_drift',
              'rgmii_transmit_setup', 'rgmii_transmit_hold',
              'rgmii_receive_setup', 'rgmii_receive_hold', 'rgmii_duty', 'rgmii_rxc_jitter',
              'rgmii_rxc_continuity', 'rgmii_duty_drift', 'derate'],
}


def figure(value):
    return f'{value:.3f}' if abs(value * 1000 - round(value * 1000)) < 1e-9 else f'{value:.4f}'


ATTEMPT_TITLES = {
    'fixed': 'Fixed phase, feedback on general routing',
    'tree': 'Fixed phase, feedback through the tree',
    'calibrated': 'Eye search',
}


def rst_tables(terms, built, proposed, swept, attempts):
    """Tables of the interface timing document, keyed by the name of their marker."""
    tables = {}
    for interface in INTERFACE_TERMS:
        rows = []
        for name in INTERFACE_TERMS[interface]:
            term = terms[name]
            value = figure(term.low) if term.low == term.high else f'{figure(term.low)} to {figure(term.high)}'
            if name == 'derate':
                value = f'{term.low * 100:g} %'
            rows.append([term.label, value, term.citation])
        key = interface.lower().replace(' ', '-')
        tables[f'{key}-terms'] = rst_table(f'{interface} terms, ns', ['Term', 'Value', 'Source'], rows,
                                           [38, 14, 48])
        rows = [[a.name, f'{a.margin:+.2f}', f'{b.margin:+.2f}', a.fixes]
                for a, b in zip(built, proposed) if a.interface == interface]
        tables[f'{key}-margins'] = rst_table(f'{interface} margins, ns', ['Check', 'As built', 'Proposed', 'Set by'],
                                             rows, [44, 12, 12, 32])
    sweep_rows = []
    for capture, best, smallest, span in swept:
        sweep_rows.append([f'{capture:g}', f'{best:.0f}', f'{smallest:+.2f}',
                           f'{span[0]:.0f} to {span[1]:.0f}' if span else 'none'])
    names = [c.name for c in attempts['calibrated'] if c.name.startswith('receive')]
    rows = []
    for name in names:
        margins = [next(c.margin for c in attempts[mode] if c.name == name) for mode in RECEIVE_CAPTURES]
        rows.append([name[len('receive '):]] + [f'{m:+.2f}' for m in margins])
    tables['rgmii-attempts'] = rst_table('RGMII receive margins of the three clockings, ns',
                                         ['Check'] + [ATTEMPT_TITLES[m] for m in RECEIVE_CAPTURES], rows,
                                         [28, 24, 24, 24])
    tables['sdram-sweep'] = rst_table('Read capture edge against mem_ext phase',
                                      ['Capture, mem cycles', 'Best phase, degrees', 'Smallest margin, ns',
                                       'Phases that pass, degrees'], sweep_rows, [22, 22, 22, 34])
    return tables


def rst_output(tables):
    return '\n\n'.join(f'.. generated: {key}\n\n{text}\n\n.. end generated: {key}' for key, text in tables.items())


BLOCK = re.compile(r'^\.\. generated: (\S+)\n(.*?)^\.\. end generated: \1$', re.M | re.S)


def doc_blocks(text):
    blocks = {match[1]: match[2].strip() for match in BLOCK.finditer(text)}
    if len(blocks) != len(re.findall(r'^\.\. generated: ', text, re.M)):
        raise BudgetError('a generated block of the document is unterminated or repeated')
    return blocks


def check_doc(path, tables):
    """Names of the generated blocks of the document that differ from the tables."""
    blocks = doc_blocks(read(path))
    if set(blocks) != set(tables):
        raise BudgetError(f'{path}: generated blocks {sorted(blocks)} do not match the tables {sorted(tables)}')
    return [key for key in tables if blocks[key] != tables[key].strip()]


def write_doc(path, tables):
    text = read(path)
    if set(doc_blocks(text)) != set(tables):
        raise BudgetError(f'{path}: generated blocks do not match the tables {sorted(tables)}')
    text = BLOCK.sub(lambda m: f'.. generated: {m[1]}\n\n{tables[m[1]]}\n\n.. end generated: {m[1]}', text)
    Path(path).write_text(text)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--terms', default=str(DEFAULT_TERMS), help='JSON table of budget terms')
    parser.add_argument('--rtl', default=str(ROOT / 'rtl'), help='RTL folder the settings are read from')
    parser.add_argument('--lpf', default=str(ROOT / 'constraints' / 'itof.lpf'))
    parser.add_argument('--proposal', action='store_true', help='apply the proposal of the terms file')
    parser.add_argument('--set', action='append', default=[], metavar='NAME=VALUE',
                        help=f'override a design setting: {", ".join(SETTINGS)}')
    parser.add_argument('--trellis', metavar='CELLS_JSON', nargs='?', const=str(DEFAULT_TRELLIS),
                        help='first compare the terms that name a Trellis cell with the timing database')
    parser.add_argument('--sweep', action='store_true', help='SDRAM margins for every mem_ext PLL step')
    parser.add_argument('--rst', action='store_true', help='print the tables of the interface timing document')
    parser.add_argument('--doc', metavar='RST', help='check the generated tables of this document, 1 when stale')
    parser.add_argument('--write-doc', metavar='RST', help='rewrite the generated tables of this document')
    args = parser.parse_args(argv)

    try:
        terms = load_terms(args.terms)
        if args.trellis:
            print(f'{check_trellis(terms, args.trellis)} terms agree with {args.trellis}')
        settings = design_settings(args.rtl, args.lpf)
        proposed_settings = dict(settings)
        apply_settings(proposed_settings, load_proposal(args.terms))
        if args.proposal:
            settings = dict(proposed_settings)
        apply_settings(settings, args.set)
        checks = evaluate(terms, settings)

        if args.sweep:
            for capture, best, smallest, span in sweep(terms, settings):
                passing = f'{span[0]:.0f} to {span[1]:.0f} degrees pass' if span else 'no phase passes'
                print(f'capture {capture:g}: best {best:.0f} degrees, smallest margin {smallest:+.3f} ns, {passing}')
            return 0
        if args.rst or args.doc or args.write_doc:
            attempts = {mode: evaluate(terms, dict(settings, eth_rx_capture=mode)) for mode in RECEIVE_CAPTURES}
            tables = rst_tables(terms, checks, evaluate(terms, proposed_settings), sweep(terms, settings), attempts)
            if args.write_doc:
                write_doc(args.write_doc, tables)
            if args.doc:
                stale = check_doc(args.doc, tables)
                for key in stale:
                    print(f'io_budget: table {key} of {args.doc} is stale', file=sys.stderr)
                if stale:
                    return 1
                print(f'{len(tables)} generated tables of {args.doc} are current')
            if args.rst:
                print(rst_output(tables))
            return 0
        print(text_report(checks, settings, terms))
    except BudgetError as error:
        print(f'io_budget: {error}', file=sys.stderr)
        return 2

    negative = [c for c in checks if c.margin < 0]
    for check in negative:
        print(f'io_budget: negative margin {check.margin:+.3f} ns: {check.interface}: {check.name}', file=sys.stderr)
    if negative:
        return 1
    print('every margin is positive')
    return 0


if __name__ == '__main__':
    sys.exit(main())
