"""Flow scripts: lint verdict, content-hashed stages, placement picture and timing summary."""
import json
import os
import re
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..'))
sys.path.insert(0, os.path.join(ROOT, 'flow'))
import hold  # noqa: E402
import pnr  # noqa: E402
import synth  # noqa: E402

CLEAN = ('%Warning-UNUSEDSIGNAL: rtl/x.sv:1:1: Signal is not used\n'
         '- V e r i l a t i o n   R e p o r t: Verilator 5.046\n')


def lint(tmp_path, text):
    log = tmp_path / 'lint.log'
    log.write_text(text)
    return subprocess.run([sys.executable, os.path.join(ROOT, 'flow/check_lint.py'), str(log)],
                          capture_output=True, text=True)


def test_lint_passes_a_clean_log(tmp_path):
    assert lint(tmp_path, CLEAN).returncode == 0


def test_lint_fails_on_a_latch_an_error_or_no_output(tmp_path):
    assert lint(tmp_path, CLEAN + '%Warning-LATCH: rtl/x.sv:3:3: Latch inferred\n').returncode != 0
    assert lint(tmp_path, CLEAN + '%Error: rtl/x.sv:3:3: syntax error\n').returncode != 0
    assert lint(tmp_path, '').returncode != 0


def stage(tmp_path, *command):
    return subprocess.run([sys.executable, os.path.join(ROOT, 'flow/stage.py'), 'demo',
                           '--inputs', 'input.txt', '--outputs', 'output.txt', '--', *command],
                          cwd=tmp_path, capture_output=True, text=True)


def test_stage_reruns_on_content_not_dates(tmp_path):
    (tmp_path / 'input.txt').write_text('one')
    command = ('cp input.txt output.txt',)
    assert 'cp input.txt' in stage(tmp_path, *command).stdout
    os.utime(tmp_path / 'input.txt', (1, 1))
    assert 'kept' in stage(tmp_path, *command).stdout
    (tmp_path / 'input.txt').write_text('two')
    assert 'cp input.txt' in stage(tmp_path, *command).stdout
    assert (tmp_path / 'output.txt').read_text() == 'two'


def test_stage_fails_on_a_failing_command_or_missing_output(tmp_path):
    (tmp_path / 'input.txt').write_text('one')
    assert stage(tmp_path, 'false').returncode != 0
    assert stage(tmp_path, 'true').returncode != 0
    (tmp_path / 'input.txt').unlink()
    assert stage(tmp_path, 'cp input.txt output.txt').returncode != 0


def test_timing_summary_takes_hold_from_the_check_alone(tmp_path):
    report = dict(fmax={'clk': dict(achieved=200.0, constraint=100.0)}, utilization={},
                  critical_paths=[])
    (tmp_path / 'report.json').write_text(json.dumps(report))
    (tmp_path / 'nextpnr.log').write_text('Info: Program finished normally.\n')
    met = dict(met=True, clocks={'clk': dict(slack=0.2, start='a/Q', end='b/DI')})
    summary = pnr.summarise(str(tmp_path), 60.0, 1)
    assert summary['hold_met'] is None and not summary['all_met']
    assert pnr.summarise(str(tmp_path), 60.0, 1, met)['all_met']
    assert not pnr.summarise(str(tmp_path), 60.0, 1, dict(met=False))['all_met']
    assert not pnr.summarise(str(tmp_path), 60.0, 1, dict(error='no SDF'))['all_met']
    (tmp_path / 'nextpnr.log').write_text('Info: 1 Hold/min time violations (showing 10 worst paths):\n')
    assert pnr.summarise(str(tmp_path), 60.0, 1, met)['hold_met'] is False
    assert not pnr.summarise(str(tmp_path / 'missing'), 60.0, 1, met)['all_met']


# Hold check on a small design, placed and routed by nextpnr in a few seconds
HOLD_CASE = os.path.join(ROOT, 'tests/cases/hold')


@pytest.fixture(scope='module')
def routed(tmp_path_factory):
    work = tmp_path_factory.mktemp('hold')
    subprocess.run(['yosys', '-q', '-p', f'read_verilog -lib +/ecp5/cells_bb.v; '
                    f'read_verilog {HOLD_CASE}/hold_demo.v; '
                    f'synth_ecp5 -top hold_demo -json {work}/demo.json'], check=True)
    subprocess.run(['nextpnr-ecp5', '--85k', '--package', 'CABGA756', '--speed', '8',
                    '--json', f'{work}/demo.json', '--lpf', f'{HOLD_CASE}/hold_demo.lpf',
                    '--write', f'{work}/routed.json', '--sdf', f'{work}/routed.sdf',
                    '--report', f'{work}/report.json', '--seed', '1', '--log', f'{work}/nextpnr.log',
                    '-q'], check=True)
    return work


def hold_check(work, sdf_text, name):
    sdf = work / f'{name}.sdf'
    sdf.write_text(sdf_text)
    return hold.check(str(work / 'routed.json'), str(sdf), str(work / 'report.json'), str(work / name))


def late_clock(sdf_text, sink, delay):
    """The SDF with the clock of one register arriving later by delay picoseconds."""
    forms = dict(hold.LINE_FORMS)
    lines = sdf_text.splitlines(keepends=True)
    moved = 0
    for number, line in enumerate(lines):
        match = forms['interconnect'].match(line.strip())
        if not match or hold.split_pin(match.group(2)) not in (
                (sink.rpartition('/')[0], port) for port in ('CLK', 'WCK', 'CLKA', 'CLKB')):
            continue
        values = [int(float(v)) + delay for v in match.groups()[2:]]
        head = line[:line.index(match.group(2)) + len(match.group(2))]
        lines[number] = (f'{head} ({values[0]}:{values[1]}:{values[2]}) '
                         f'({values[3]}:{values[4]}:{values[5]}))\n')
        moved += 1
    assert moved == 1
    return ''.join(lines)


def test_hold_check_times_every_register(routed):
    sdf = (routed / 'routed.sdf').read_text()
    result = hold_check(routed, sdf, 'clean')
    registers = sdf.count('(TIMINGCHECK')
    assert result['met'] and result['registers'] == registers >= 30
    assert set(result['clocks']) == set(json.load(open(routed / 'report.json'))['fmax'])
    assert not result['unchecked_clocks'] and not result['idle']
    name = {clock: [c for c in result['clocks'] if clock in c][0] for clock in ('clk_global', 'clk_fabric')}
    assert list(result['crossings']) == [f'{name["clk_global"]} -> {name["clk_fabric"]}']


@pytest.mark.parametrize('clock', ['clk_fabric', 'clk_global'])
def test_hold_check_fails_on_a_late_capture_clock(routed, clock):
    sdf = (routed / 'routed.sdf').read_text()
    clean = hold_check(routed, sdf, 'clean')
    name = [c for c in clean['clocks'] if clock in c][0]
    worst = clean['clocks'][name]
    planted = late_clock(sdf, worst['end'], int(worst['slack'] * 1000) + 300)
    result = hold_check(routed, planted, f'late_{clock}')
    assert not result['met']
    assert -0.31 < result['clocks'][name]['slack'] < -0.29


def test_hold_check_fails_on_sdf_it_cannot_use(routed):
    sdf = (routed / 'routed.sdf').read_text()
    broken = {
        'unknown': sdf.replace('(TIMINGCHECK', '(TIMINGCHECK\n      (RECOVERY (posedge LSR) (posedge CLK) (1))', 1),
        'no_route': re.sub(r'\n\s*\(INTERCONNECT [^\n]*/DI [^\n]*', '', sdf, count=1),
        'no_check': re.sub(r'(CELLTYPE "TRELLIS_FF"\)\n(    [^\n]*\n)*?)    \(TIMINGCHECK\n(      [^\n]*\n)*    \)\n',
                           r'\1', sdf, count=1),
        'no_ram_check': re.sub(r'\n    \(TIMINGCHECK\n(      [^\n]*WCK[^\n]*\n)*    \)', '', sdf, count=1),
        'cut_short': sdf[:len(sdf) // 2],
        'no_cell': re.sub(r'\n  \(CELL\n    \(CELLTYPE "TRELLIS_FF"\)\n(    [^\n]*\n)*    \)', '', sdf, count=1),
    }
    for name, text in broken.items():
        assert text != sdf, name
        with pytest.raises(hold.HoldError):
            hold_check(routed, text, name)


def test_unit_figures_fold_instances(tmp_path):
    stat = {'modules': {
        '\\top': {'num_cells_by_type': {'LUT4': 1, 'TRELLIS_FF': 2, '\\child': 2}},
        '\\child': {'num_cells_by_type': {'LUT4': 3, 'CCU2C': 1, 'DP16KD': 1}},
    }}
    path = tmp_path / 'hier_stat.json'
    path.write_text(json.dumps(stat))
    figures = synth.unit_figures(str(path), 'top')
    assert figures['top'] == {'lut': 7, 'ff': 2, 'carry': 2, 'ebr': 2}
    assert figures['modules']['top']['children'] == {'child': 2}


TINY = """module tiny (input logic clk, input logic [3:0] d, output logic [7:0] q);
  logic [7:0] count;
  always_ff @(posedge clk) count <= count + 8'(d);
  assign q = count;
endmodule
"""

UNDRIVEN = """module leaf (input logic clk, input logic rst, input logic [7:0] a, input logic [7:0] b,
             output logic [7:0] q);
  always_ff @(posedge clk) q <= rst ? 8'd0 : q + (a & b);
endmodule
module tiny (input logic clk, input logic rst, input logic [3:0] d, output logic [7:0] q);
  leaf adder (.clk, .rst, .a(8'(d)), .q);
endmodule
"""


def run_synth(tmp_path, text):
    source = tmp_path / 'tiny.sv'
    source.write_text(text)
    out = tmp_path / 'out'
    result = subprocess.run([sys.executable, os.path.join(ROOT, 'flow/synth.py'), '--top', 'tiny',
                             '--out', str(out), str(source)],
                            capture_output=True, text=True, timeout=600)
    return result, out


def test_synthesis_writes_netlist_and_unit_figures(tmp_path):
    result, out = run_synth(tmp_path, TINY)
    assert result.returncode == 0, result.stdout[-2000:] + result.stderr[-2000:]
    assert (out / 'tiny.json').is_file()
    units = json.loads((out / 'units.json').read_text())
    assert units['top']['ff'] == 8 and units['top']['carry'] >= 4, units['top']


def test_synthesis_fails_on_an_undriven_net(tmp_path):
    result, _ = run_synth(tmp_path, UNDRIVEN)
    assert result.returncode != 0 and 'undriven or multiply driven' in result.stdout + result.stderr


def test_planted_fault_whose_check_times_out_fails(tmp_path, monkeypatch):
    import mutants
    monkeypatch.chdir(tmp_path)
    (tmp_path / 'unit.sv').write_text('assign y = a && b;\n')
    row = dict(id='1', file='unit.sv', line='assign y = a && b;', operator='and-or',
               original='&&', mutant='||', check='sleep 5', note='')
    _, state, _ = mutants.check_one(row, ['unit.sv'], timeout=1)
    assert state == 'undecided'
    assert mutants.verdict(row, state) == 'FAIL'
    assert mutants.verdict(dict(row, note='equivalent: same logic'), state) == 'FAIL'
    row['check'] = 'false'
    _, state, _ = mutants.check_one(row, ['unit.sv'], timeout=5)
    assert (state, mutants.verdict(row, state)) == ('caught', 'pass')


def test_hold_drops_only_idle_read_data_of_an_unclocked_ebr_port():
    import hold
    values = ((0.1, 0.1, 0.1),)
    # port A writes and reads on its clock; port B's clock is tied to ground and its read
    # data bit 7 goes nowhere, while bit 8 feeds a flop
    ebr = dict(type='DP16KD', parameters={},
               port_directions=dict(CLKA='input', CLKB='input', DIA0='input', DOA0='output',
                                    DOB0='output', DOB1='output'),
               connections=dict(CLKA=[2], CLKB=[9], DIA0=[3], DOA0=[4], DOB0=[7], DOB1=[8]))
    flop = dict(type='TRELLIS_FF', parameters={},
                port_directions=dict(CLK='input', DI='input', Q='output'),
                connections=dict(CLK=[2], DI=[4], Q=[5]))
    module = dict(cells=dict(ram=ebr, flop=flop), ports={},
                  netnames={'$PACKER_GND_NET': dict(bits=[9])})
    sdf = dict(ram=dict(type='DP16KD', checks=[('DIA0', 'hold', 'CLKA', 'posedge', values)],
                        iopaths=[('CLKA', 'DOA0', values), ('CLKB', 'DOB0', values)]),
               flop=dict(type='TRELLIS_FF', checks=[('DI', 'hold', 'CLK', 'posedge', values)],
                         iopaths=[('CLK', 'Q', values)]))
    dropped = hold.classify(sdf, module)[5]
    assert dropped == {('ram', 'CLKB', 'DOB0')}

    # the same port's data used by the flop is an error, not a dropped arc
    flop['connections']['DI'] = [8]
    sdf['ram']['iopaths'].append(('CLKB', 'DOB1', values))
    try:
        hold.classify(sdf, module)
    except hold.HoldError as error:
        assert 'DOB1 is used' in str(error)
    else:
        raise AssertionError('a used read port on a tied clock passed')
