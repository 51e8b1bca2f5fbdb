"""Pin plan checks on the committed LPF and on broken copies of it."""

import json
import os
import re
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
BUILD = ROOT / 'build' / 'pins'
CHECKER = ROOT / 'scripts' / 'check_pins.py'
LPF = ROOT / 'constraints' / 'itof.lpf'
DOC = ROOT / 'doc' / 'pin_plan.rst'
CASES = sorted((ROOT / 'tests' / 'cases' / 'pins').glob('*.lpf'))

STATEMENT = re.compile(r'\s*(LOCATE COMP|IOBUF PORT|FREQUENCY PORT|FREQUENCY NET) "([^"]+)"')


@pytest.fixture(scope='module')
def build():
    # one folder a test process, because parallel processes write the same stub netlist
    folder = BUILD / os.environ.get('PYTEST_XDIST_WORKER', 'main')
    folder.mkdir(parents=True, exist_ok=True)
    return folder


def check_pins(*args):
    return subprocess.run([sys.executable, str(CHECKER), *map(str, args)],
                          capture_output=True, text=True, timeout=60)


def broken_lpf(case, build):
    """The committed LPF with the statements of the case replacing their own, and its expected message."""
    text = case.read_text()
    expect = re.search(r'^# expect: (.+)$', text, re.M)[1]
    removed = set(re.findall(r'^# remove: (\S+)$', text, re.M))
    replaced = set()
    for line in text.splitlines():
        match = STATEMENT.match(line)
        if match:
            replaced.add((match[1], match[2]))

    lines = []
    for line in LPF.read_text().splitlines():
        match = STATEMENT.match(line)
        if match and (match[2] in removed or (match[1], match[2]) in replaced):
            continue
        lines.append(line)
    lines += [line for line in text.splitlines() if not line.startswith('#')]

    path = build / case.name
    path.write_text('\n'.join(lines) + '\n')
    return path, expect


# committed plan

def test_committed_lpf_passes():
    result = check_pins(LPF)
    assert result.returncode == 0, result.stderr
    assert '285 ports on 297 balls, every check passed' in result.stdout


def test_doc_table_is_current():
    result = check_pins(LPF, '--rst')
    assert result.returncode == 0, result.stderr
    assert result.stdout.strip() in DOC.read_text(), 'bank table in the pin plan is stale'


# broken copies

@pytest.mark.parametrize('case', CASES, ids=[c.stem for c in CASES])
def test_broken_lpf_fails(case, build):
    path, expect = broken_lpf(case, build)
    result = check_pins(path)
    assert result.returncode == 1, result.stdout
    assert re.search(expect, result.stderr), result.stderr


def test_case_count():
    assert len(CASES) >= 6


def test_missing_database_fails(build):
    result = check_pins(LPF, '--iodb', build / 'no_such_iodb.json')
    assert result.returncode != 0
    assert 'cannot read the package database' in result.stderr


# port list from a netlist

def stub_top(build, extra=None, drop=None):
    """Yosys JSON of a top module with the interface ports, so the netlist path sees real Yosys output."""
    ports = json.loads(check_pins('-', '--list-ports').stdout)
    buses = {}
    for name, port in ports.items():
        match = re.fullmatch(r'(\w+)\[(\d+)\]', name)
        base, index = (match[1], int(match[2])) if match else (name, None)
        if base == drop:
            continue
        direction, high = buses.get(base, (port['direction'], -1))
        buses[base] = (direction, max(high, index if index is not None else -1))
    if extra:
        buses[extra] = ('output', -1)

    inputs = [b for b, (d, _) in buses.items() if d == 'input' and b != 'clk25']
    driven = [(b, d, h) for b, (d, h) in buses.items() if d != 'input']
    lines = ['module stub_top (']
    lines.append(',\n'.join(f'  {d} wire {f"[{h}:0] " if h >= 0 else ""}{b}' for b, (d, h) in buses.items()))
    lines.append(');')
    lines.append("  reg [63:0] state = 64'd1;")
    # a net named as the eth_rx clock of the image, for the LPF's constraint on it
    lines.append('  wire eth_rx_clk;')
    lines.append("  DCCA eth_rx_buffer (.CLKI(rgmii_rxd[0]), .CE(1'b1), .CLKO(eth_rx_clk));")
    lines.append('  reg rx_state = 1\'b0;')
    lines.append('  always @(posedge eth_rx_clk) rx_state <= ~rx_state ^ rgmii_rx_ctl;')
    lines.append('  wire mix = ^{' + ', '.join(inputs) + '} ^ rx_state;')
    lines.append('  always @(posedge clk25) state <= {state[62:0], state[63] ^ state[62] ^ mix};')
    bit = 0
    for base, direction, high in driven:
        width = high + 1 if high >= 0 else 1
        value = '{' + ', '.join(f'state[{(bit + i) % 64}]' for i in range(width)) + '}'
        bit += width
        enable = f'state[{bit % 64}]'
        if base.endswith(('_scl', '_sda')):
            lines.append(f"  assign {base} = {enable} ? 1'b0 : 1'bz;")
        elif direction == 'inout':
            lines.append(f"  assign {base} = {enable} ? {value} : {{{width}{{1'bz}}}};")
        else:
            lines.append(f'  assign {base} = {value};')
    lines.append('endmodule')

    tag = f'_{extra or ""}{drop or ""}'
    source = build / f'stub_top{tag}.v'
    netlist = build / f'stub_top{tag}.json'
    source.write_text('\n'.join(lines) + '\n')
    subprocess.run(['yosys', '-q', '-p', f'read_verilog {source}; synth_ecp5 -top stub_top -json {netlist}'],
                   check=True, capture_output=True, timeout=300)
    return netlist


def test_netlist_ports_pass(build):
    result = check_pins(LPF, '--netlist-ports', stub_top(build))
    assert result.returncode == 0, result.stderr


def test_netlist_extra_port_fails(build):
    result = check_pins(LPF, '--netlist-ports', stub_top(build, extra='debug_led'))
    assert result.returncode == 1
    assert 'netlist port debug_led is not a port of the interface document' in result.stderr


def test_netlist_missing_port_fails(build):
    result = check_pins(LPF, '--netlist-ports', stub_top(build, drop='phy_mdio'))
    assert result.returncode == 1
    assert 'interface port phy_mdio is missing from the netlist' in result.stderr


# nextpnr reading the same constraints

def place_and_route(lpf, build, name):
    log = build / f'{name}.log'
    result = subprocess.run(['nextpnr-ecp5', '--85k', '--package', 'CABGA756', '--speed', '8',
                             '--json', str(stub_top(build)), '--lpf', str(lpf),
                             '--textcfg', str(build / f'{name}.config'), '--log', str(log), '--quiet'],
                            capture_output=True, text=True, timeout=600)
    text = log.read_text() if log.exists() else result.stdout + result.stderr
    warnings = [line for line in text.splitlines() if line.startswith(('Warning:', 'ERROR:'))]
    return result.returncode, warnings


def test_nextpnr_accepts_lpf(build):
    returncode, warnings = place_and_route(LPF, build, 'stub')
    assert returncode == 0 and not warnings, warnings


@pytest.mark.parametrize('case, message', [
    ('bank_voltage', 'incompatible IO voltages'),
    ('drive_on_25', 'DRIVE can only be set on 3V3'),
])
def test_nextpnr_flags_broken_lpf(case, message, build):
    path, _ = broken_lpf(ROOT / 'tests' / 'cases' / 'pins' / f'{case}.lpf', build)
    returncode, warnings = place_and_route(path, build, f'stub_{case}')
    assert any(message in w for w in warnings), warnings
