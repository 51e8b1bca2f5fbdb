"""Flow scripts: lint verdict, content-hashed stages, placement picture, timing summary, use per unit and logic depth."""
import glob
import json
import os
import re
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..'))
sys.path.insert(0, os.path.join(ROOT, 'flow'))
import cdc  # noqa: E402
import hold  # noqa: E402
import pnr  # noqa: E402
import synth  # noqa: E402
import unit_use  # noqa: E402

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


def test_timing_summary_takes_hold_and_crossings_from_the_checks_alone(tmp_path):
    report = dict(fmax={'clk': dict(achieved=200.0, constraint=100.0)}, utilization={},
                  critical_paths=[])
    (tmp_path / 'report.json').write_text(json.dumps(report))
    (tmp_path / 'nextpnr.log').write_text('Info: Program finished normally.\n')
    met = dict(met=True, clocks={'clk': dict(slack=0.2, start='a/Q', end='b/DI')})
    crossings = dict(met=True, crossings=[], unformed=[])
    summary = pnr.summarise(str(tmp_path), 60.0, 1)
    assert summary['hold_met'] is None and summary['cdc_met'] is None and not summary['all_met']
    assert pnr.summarise(str(tmp_path), 60.0, 1, met, crossings)['all_met']
    assert not pnr.summarise(str(tmp_path), 60.0, 1, met)['all_met']
    assert not pnr.summarise(str(tmp_path), 60.0, 1, met, dict(met=False))['all_met']
    assert not pnr.summarise(str(tmp_path), 60.0, 1, met, dict(crossings, error='pairs differ'))['all_met']
    assert not pnr.summarise(str(tmp_path), 60.0, 1, dict(met=False), crossings)['all_met']
    assert not pnr.summarise(str(tmp_path), 60.0, 1, dict(error='no SDF'), crossings)['all_met']
    (tmp_path / 'nextpnr.log').write_text('Info: 1 Hold/min time violations (showing 10 worst paths):\n')
    assert pnr.summarise(str(tmp_path), 60.0, 1, met, crossings)['hold_met'] is False
    assert not pnr.summarise(str(tmp_path / 'missing'), 60.0, 1, met, crossings)['all_met']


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


def hold_check(work, sdf_text, name, skew=hold.CLOCK_SKEW, netlist=None):
    sdf = work / f'{name}.sdf'
    sdf.write_text(sdf_text)
    return hold.check(str(netlist or work / 'routed.json'), str(sdf), str(work / 'report.json'),
                      str(work / name), skew=skew)


def moved(work, name, places):
    """The routed netlist with cells placed in other tiles, '*' standing for every other cell."""
    design = json.load(open(work / 'routed.json'))
    top = [m for m in design['modules'].values() if m.get('attributes', {}).get('top')][0]
    for cell_name, cell in top['cells'].items():
        place = places.get(cell_name, places.get('*'))
        bel = cell['attributes'].get('NEXTPNR_BEL')
        if place and bel:
            cell['attributes']['NEXTPNR_BEL'] = f'X{place[0]}/Y{place[1]}/' + bel.split('/', 2)[2]
    path = work / f'{name}.json'
    path.write_text(json.dumps(design))
    return path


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
    result = hold_check(routed, sdf, 'clean', skew=0)
    registers = sdf.count('(TIMINGCHECK')
    assert result['met'] and result['registers'] == registers >= 30
    assert set(result['clocks']) == set(json.load(open(routed / 'report.json'))['fmax'])
    assert not result['unchecked_clocks'] and not result['idle']
    name = {clock: [c for c in result['clocks'] if clock in c][0] for clock in ('clk_global', 'clk_fabric')}
    assert list(result['crossings']) == [f'{name["clk_global"]} -> {name["clk_fabric"]}']


def test_clock_tree_spreads_the_device_skew():
    tree = hold.ClockTree(hold.CLOCK_SKEW)
    assert hold.CLOCK_SKEW == 0.42
    assert tree.arrival(*tree.earliest) == 0
    assert abs(tree.arrival(*tree.latest) - hold.CLOCK_SKEW) < 1e-9
    arrivals = [tree.arrival(x, y) for x in range(tree.width) for y in range(tree.height)]
    assert min(arrivals) == 0 and abs(max(arrivals) - hold.CLOCK_SKEW) < 1e-9
    # along the branch of row 30 right of the tap at column 13
    branch = [tree.arrival(x, 30) for x in range(13, 22)]
    assert branch == sorted(branch) and branch[0] < branch[-1]
    with pytest.raises(hold.HoldError):
        tree.arrival(tree.width, 0)


def test_clock_tree_fails_without_the_database(tmp_path, monkeypatch):
    monkeypatch.setenv('TRELLIS_DB', str(tmp_path))
    with pytest.raises(hold.HoldError):
        hold.ClockTree(hold.CLOCK_SKEW)


def test_hold_check_models_skew_on_global_clocks_only(routed):
    sdf = (routed / 'routed.sdf').read_text()
    plain = hold_check(routed, sdf, 'no_skew', skew=0)
    modelled = hold_check(routed, sdf, 'skew')
    assert modelled['clock_skew'] == hold.CLOCK_SKEW
    assert [c for c in modelled['global_clocks'] if 'clk_fabric' in c] == []
    assert len(modelled['global_clocks']) == 1 and modelled['tree_sinks'] >= 30
    for clock, worst in plain['clocks'].items():
        figures = modelled['clocks'][clock]
        assert figures['zero_skew'] == worst['slack']
        if 'clk_global' in clock:
            assert worst['slack'] - hold.CLOCK_SKEW <= figures['slack'] <= worst['slack']
            assert figures['blanket'] == round(worst['slack'] - hold.CLOCK_SKEW, 3)
        else:
            assert figures['slack'] == worst['slack'] and 'blanket' not in figures


def test_hold_check_fails_on_a_short_path_between_far_branches(routed):
    sdf = (routed / 'routed.sdf').read_text()
    tree = hold.ClockTree(hold.CLOCK_SKEW)
    plain = hold_check(routed, sdf, 'no_skew', skew=0)
    clock = [c for c in plain['clocks'] if 'clk_global' in c][0]
    worst = plain['clocks'][clock]
    assert 0 < worst['slack'] < hold.CLOCK_SKEW
    # every cell in the latest tile of the device, the launch of the worst path in the earliest
    far = moved(routed, 'far', {'*': tree.latest, worst['start'].rpartition('/')[0]: tree.earliest})
    result = hold_check(routed, sdf, 'far', netlist=far)
    assert not result['met'] and list(result['below_zero']) == [clock]
    assert abs(result['clocks'][clock]['slack'] - (worst['slack'] - hold.CLOCK_SKEW)) < 0.002
    assert {path['start'] for path in result['worst_below'][clock]} == {worst['start']}
    assert hold_check(routed, sdf, 'far_no_skew', skew=0, netlist=far)['met']


def test_hold_check_charges_no_skew_in_one_tile_and_gives_no_credit(routed):
    sdf = (routed / 'routed.sdf').read_text()
    tree = hold.ClockTree(hold.CLOCK_SKEW)
    plain = hold_check(routed, sdf, 'no_skew', skew=0)
    clock = [c for c in plain['clocks'] if 'clk_global' in c][0]
    worst = plain['clocks'][clock]
    # every register in the tile farthest from the centre, where a blanket skew would fail
    together = hold_check(routed, sdf, 'together', netlist=moved(routed, 'together', {'*': tree.latest}))
    assert together['met'] and together['clocks'][clock]['blanket'] < 0
    for name, figures in plain['clocks'].items():
        assert together['clocks'][name]['slack'] == figures['slack'], name
    # the launch of the worst path arrives last and its capture first: the path keeps its slack
    late = moved(routed, 'late_launch', {'*': tree.earliest, worst['start'].rpartition('/')[0]: tree.latest})
    result = hold_check(routed, sdf, 'late_launch', netlist=late)
    assert result['clocks'][clock]['slack'] == worst['slack']
    assert (result['clocks'][clock]['start'], result['clocks'][clock]['end']) == (worst['start'], worst['end'])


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


# Crossing check on a small design with every form of the clock and reset plan
CDC_CASE = os.path.join(ROOT, 'tests/cases/cdc')
CDC_SOURCES = [os.path.join(CDC_CASE, 'cdc_demo.sv')] + [
    os.path.join(ROOT, 'rtl/common', name) for name in ('cdc_fifo.sv', 'cdc_handshake.sv', 'sync_bit.sv',
                                                        'reset_sync.sv')]


def place_and_route(work, plant):
    subprocess.run(['yosys', '-q', '-p',
                    f'read_slang {" ".join(CDC_SOURCES)} --top cdc_demo -G PLANT={plant} '
                    f'-v {synth.DATDIR}/ecp5/cells_bb.v --empty-blackboxes; '
                    f'synth_ecp5 -top cdc_demo -json {work}/demo.json'], check=True)
    subprocess.run(['nextpnr-ecp5', '--85k', '--package', 'CABGA756', '--speed', '8',
                    '--json', f'{work}/demo.json', '--lpf', f'{CDC_CASE}/cdc_demo.lpf',
                    '--lpf-allow-unconstrained', '--write', f'{work}/routed.json',
                    '--sdf', f'{work}/routed.sdf', '--report', f'{work}/report.json', '--seed', '1',
                    '--log', f'{work}/nextpnr.log', '-q'], check=True, capture_output=True)
    return work


@pytest.fixture(scope='module')
def crossings(tmp_path_factory):
    return place_and_route(tmp_path_factory.mktemp('cdc'), 0)


def cdc_check(work, sdf_text, name):
    sdf = work / f'{name}.sdf'
    sdf.write_text(sdf_text)
    return cdc.check(str(work / 'routed.json'), str(sdf), str(work / 'report.json'), str(work / name))


def delayed(sdf_text, delay, source=None, sink=None):
    """The SDF with one routed connection, picked by its source or sink pin, later by delay ps."""
    forms = dict(hold.LINE_FORMS)
    lines = sdf_text.splitlines(keepends=True)
    moved = 0
    for number, line in enumerate(lines):
        match = forms['interconnect'].match(line.strip())
        if not match:
            continue
        pins = ['/'.join(hold.split_pin(match.group(i))) for i in (1, 2)]
        if pins[0] != (source or pins[0]) or pins[1] != (sink or pins[1]):
            continue
        values = [int(float(v)) + delay for v in match.groups()[2:]]
        head = line[:line.index(match.group(2)) + len(match.group(2))]
        lines[number] = (f'{head} ({values[0]}:{values[1]}:{values[2]}) '
                         f'({values[3]}:{values[4]}:{values[5]}))\n')
        moved += 1
    assert moved == 1
    return ''.join(lines)


def by_name(result):
    return {(c['form'], c['name']): c for c in result['crossings']}


def test_crossing_check_bounds_every_form(crossings):
    result = cdc_check(crossings, (crossings / 'routed.sdf').read_text(), 'clean')
    assert result['met'] and not result['unformed'], cdc.report_lines(result)
    found = by_name(result)
    expected = {('gray', 'fifo.wr_to_rd'), ('gray', 'fifo.rd_to_wr'), ('handshake', 'word_crossing'),
                ('reset', 'b_reset'), ('divider', 'divider_reset_a'), ('sync', 'toggle_sync'),
                ('sync', 'count_sync'), ('sync', 'word_crossing.request_sync'),
                ('sync', 'word_crossing.acknowledge_sync'), ('sync', 'word_crossing.dst_reset_sync'),
                ('sync', 'fifo.clear_sync'), ('sync', 'fifo.want_sync'), ('sync', 'fifo.ack_sync'),
                ('sync', 'fifo.wr_reset_sync'), ('sync', 'fifo.rd_reset_sync')}
    assert set(found) == expected
    assert found[('gray', 'fifo.wr_to_rd')]['bits'] == 3 and found[('handshake', 'word_crossing')]['bits'] == 4
    # one source period, two destination periods, one destination period, eight source periods
    assert found[('gray', 'fifo.wr_to_rd')]['bound'] == 10.0
    assert found[('gray', 'fifo.rd_to_wr')]['bound'] == 12.5
    assert found[('handshake', 'word_crossing')]['bound'] == 25.0
    assert found[('reset', 'b_reset')]['bound'] == 12.5
    assert found[('divider', 'divider_reset_a')]['bound'] == 80.0
    # half a destination period to settle, with the route, clock to output and setup before it
    sync = found[('sync', 'toggle_sync')]
    assert sync['bound'] == 6.25 and 0.3 < sync['figure'] - sync['route'] < 0.5
    assert found[('gray', 'fifo.wr_to_rd')]['sync_bound'] == 6.25
    assert found[('gray', 'fifo.rd_to_wr')]['sync_bound'] == 5.0
    assert found[('reset', 'b_reset')]['sync_bound'] == 6.25
    assert len(cdc.report_lines(result)) == len(expected)


@pytest.mark.parametrize('form, name, delay', [
    ('gray', 'fifo.wr_to_rd', 10000),           # one pointer bit a source period late
    ('handshake', 'word_crossing', 25000),      # one data bit two destination periods late
    ('reset', 'b_reset', 12500),                # one flop of the bridge released a period late
    ('divider', 'divider_reset_a', 80000),      # a divided-clock flop released as its clock runs
])
def test_crossing_check_fails_on_a_late_route(crossings, form, name, delay):
    sdf = (crossings / 'routed.sdf').read_text()
    clean = by_name(cdc_check(crossings, sdf, 'clean'))[(form, name)]
    result = cdc_check(crossings, delayed(sdf, delay, sink=clean['ends'][0]), f'late_{form}')
    late = by_name(result)[(form, name)]
    assert not result['met'] and not late['met'] and late['figure'] >= late['bound']
    assert late['figure'] - clean['figure'] > delay / 1000.0 - 2.5
    assert [c for c in result['crossings'] if not c['met']] == [late]


def test_crossing_check_fails_on_a_long_synchroniser_route(crossings):
    sdf = (crossings / 'routed.sdf').read_text()
    clean = by_name(cdc_check(crossings, sdf, 'clean'))[('sync', 'toggle_sync')]
    # the route takes all but 0.1 ns of the half period
    delay = int((clean['bound'] - clean['figure'] + 0.1) * 1000)
    first = clean['ends'][0].rpartition('/')[0] + '/Q'
    result = cdc_check(crossings, delayed(sdf, delay, source=first), 'long_sync')
    sync = by_name(result)[('sync', 'toggle_sync')]
    assert not result['met'] and not sync['met'] and sync['bound'] < sync['figure'] < sync['bound'] + 0.11
    assert [c for c in result['crossings'] if not c['met']] == [sync]


def renamed_copy(crossings, work, keep_source=True):
    """The clean design with the handshake's destination flops named after another net."""
    work.mkdir(parents=True, exist_ok=True)
    design = json.loads((crossings / 'routed.json').read_text())
    module = [m for m in design['modules'].values() if m['attributes'].get('top')][0]
    renamed = {}
    for name, cell in module['cells'].items():
        if name.startswith('word_crossing.dst_data_TRELLIS_FF'):
            name = name.replace('word_crossing.dst_data', 'handshake_word')
            if not keep_source:
                cell['attributes']['src'] = 'tests/cases/cdc/cdc_demo.sv:1.1'
        renamed[name] = cell
    assert len(renamed) == len(module['cells']) and any(n.startswith('handshake_word_') for n in renamed)
    module['cells'] = renamed
    (work / 'routed.json').write_text(json.dumps(design))
    shutil.copy(crossings / 'report.json', work / 'report.json')
    sdf = (crossings / 'routed.sdf').read_text().replace('word_crossing.dst_data_TRELLIS_FF', 'handshake_word_TRELLIS_FF')
    return work, sdf


def test_crossing_check_finds_handshake_data_by_source_file(crossings, tmp_path):
    work, sdf = renamed_copy(crossings, tmp_path / 'renamed')
    result = cdc_check(work, sdf, 'renamed')
    assert result['met'] and not result['unformed'], cdc.report_lines(result)
    handshake = by_name(result)[('handshake', 'word_crossing')]
    assert handshake['bits'] == 4 and all(end.startswith('handshake_word_') for end in handshake['ends'])

    # the same flops from another source file are of no form
    work, sdf = renamed_copy(crossings, tmp_path / 'foreign', keep_source=False)
    result = cdc_check(work, sdf, 'foreign')
    assert not result['met'] and ('handshake', 'word_crossing') not in by_name(result)
    assert len(result['unformed']) == 4 and all(u['end'].startswith('handshake_word_') for u in result['unformed'])


@pytest.fixture(scope='module')
def planted(tmp_path_factory):
    return place_and_route(tmp_path_factory.mktemp('cdc_planted'), 1)


def test_crossing_check_fails_on_logic_and_on_a_crossing_of_no_form(planted):
    result = cdc_check(planted, (planted / 'routed.sdf').read_text(), 'planted')
    assert not result['met']
    reasons = {u['end'].rpartition('/')[0]: u['reason'] for u in result['unformed']}
    mixed = [reason for end, reason in reasons.items() if end.startswith('planted.mixed_sync.chain')]
    taken = [reason for end, reason in reasons.items() if end.startswith('planted.taken')]
    assert mixed == ['not a synchroniser: logic joins 2 source flops before the first flop']
    assert len(taken) == 4 and all('goes elsewhere than one second flop' in r for r in taken)
    assert len(reasons) == 5
    assert ('sync', 'toggle_sync') in by_name(result)


def test_crossing_check_fails_on_paths_it_cannot_read(tmp_path):
    (tmp_path / 'pair.1.json').write_text('{"checks": [')
    with pytest.raises(cdc.CdcError):
        cdc.read_paths(str(tmp_path), [('1', 'a', 'b')])
    with pytest.raises(cdc.CdcError):
        cdc.read_paths(str(tmp_path), [('2', 'a', 'b')])


def test_divider_release_lead_is_the_monitors():
    text = open(os.path.join(ROOT, 'rtl/rx/head_rx_monitor.sv')).read()
    assert re.search(r'localparam int START_DELAY\s*=\s*(\d+);', text).group(1) == str(cdc.RELEASE_LEAD)


# Synchroniser inputs in the elaborated RTL
PACKAGE = os.path.join(ROOT, 'rtl/common/itof_pkg.sv')
RTL_SOURCES = [PACKAGE] + [p for p in sorted(glob.glob(os.path.join(ROOT, 'rtl/*/*.sv'))) if p != PACKAGE]
FLOP = re.compile(r'^\$(a?l?dffe?|adffe?|sdffc?e?|dffsre?)$')


def synchroniser_inputs(work, top, sources):
    """Every sync_bit of the elaborated design, with the cell that drives its input."""
    netlist = work / f'{top}.json'
    subprocess.run(['yosys', '-q', '-p', f'read_verilog -lib {synth.CELLS}; '
                    f'read_slang {" ".join(sources)} --top {top} '
                    f'-v {synth.DATDIR}/ecp5/cells_bb.v --empty-blackboxes; '
                    f'proc; flatten; opt_clean; write_json {netlist}'], check=True)
    module = [m for m in json.load(open(netlist))['modules'].values() if m['attributes'].get('top')][0]
    drivers = {}
    for name, cell in module['cells'].items():
        for port, bits in cell['connections'].items():
            if cell['port_directions'].get(port) == 'output':
                drivers.update((bit, cell['type']) for bit in bits)
    drivers.update((bit, 'pin') for port in module['ports'].values() for bit in port['bits'])
    found = {}
    for name, net in module['netnames'].items():
        if name.endswith('.chain') and net['attributes'].get('async_reg'):
            instance = name[:-len('.chain')]
            found[instance] = drivers.get(module['netnames'][instance + '.d']['bits'][0])
    return found


def test_every_synchroniser_takes_a_flop_or_a_pin(tmp_path):
    found = synchroniser_inputs(tmp_path, 'itof_top', RTL_SOURCES)
    assert len(found) > 500
    assert {instance: kind for instance, kind in found.items()
            if kind != 'pin' and not FLOP.match(kind or '')} == {}
    assert found['head0.enable_sync'] and found['head0.rx.core.trained_sync']


def test_synchroniser_inputs_show_logic_before_a_synchroniser(tmp_path):
    core = os.path.join(ROOT, 'rtl/rx/head_rx_core.sv')
    text = open(core).read()
    line = re.search(r'sync_bit trained_sync +\(\.clk\(mem_clk\), \.d\(trained\), +\.q\(trained_seen\)\);', text)
    planted = tmp_path / 'head_rx_core.sv'
    planted.write_text(text.replace(line.group(0), line.group(0).replace('.d(trained)', '.d(trained && byte_valid)')))
    sources = [str(planted) if path == core else path for path in RTL_SOURCES]
    found = synchroniser_inputs(tmp_path, 'head_rx_core', sources)
    assert found['trained_sync'] == '$logic_and'
    assert all(kind == 'pin' or FLOP.match(kind) for instance, kind in found.items() if instance != 'trained_sync')


# Use per unit on a small routed design whose instances carry the image's unit names
UNITS_CASE = os.path.join(ROOT, 'tests/cases/units')
CONTROL = 'Control, I2C, flash, illumination'
RECEIVER = 'LVDS receiver and framing'


def routed_units(work, plant):
    sources = [os.path.join(UNITS_CASE, 'units_demo.sv')] + sorted(glob.glob(os.path.join(UNITS_CASE,
                                                                                        'rtl/*/*.sv')))
    subprocess.run(['yosys', '-q', '-p', f'read_slang {" ".join(sources)} --top units_demo -G PLANT={plant}; '
                    f'synth_ecp5 -top units_demo -json {work}/demo.json'], check=True)
    subprocess.run(['nextpnr-ecp5', '--85k', '--package', 'CABGA756', '--speed', '8',
                    '--json', f'{work}/demo.json', '--lpf', f'{UNITS_CASE}/units_demo.lpf',
                    '--lpf-allow-unconstrained', '--write', f'{work}/routed.json',
                    '--report', f'{work}/report.json', '--seed', '1', '--log', f'{work}/nextpnr.log', '-q'],
                   check=True, capture_output=True)
    return work


def run_unit_use(netlist, report=None):
    command = [sys.executable, os.path.join(ROOT, 'flow/unit_use.py'), str(netlist)]
    if report:
        command += ['--report', str(report)]
    return subprocess.run(command, capture_output=True, text=True, timeout=300)


@pytest.fixture(scope='module')
def units_demo(tmp_path_factory):
    return routed_units(tmp_path_factory.mktemp('units'), 0)


def test_unit_use_attributes_every_cell(units_demo):
    result = run_unit_use(units_demo / 'routed.json', units_demo / 'report.json')
    assert result.returncode == 0, result.stdout + result.stderr
    module = unit_use.load(str(units_demo / 'routed.json'))
    units, method, unmatched = unit_use.attribute(module)
    assert unmatched == {}
    counts = unit_use.tally(module, units)
    assert unit_use.check_totals(module, counts, str(units_demo / 'report.json')) == []

    # the multiplier and the EBR by their source files, whatever Yosys named them after
    assert counts['Phasor solve']['mult'] == 1
    assert counts['Gigabit MAC and UDP output']['ebr'] == 1
    assert counts[RECEIVER]['ff'] == 18 and counts[CONTROL]['ff'] == 9

    # nextpnr's carry cells go with the adder or counter whose chain they start
    added = {name: units[name] for name in units if name.startswith('$nextpnr_')}
    assert added and set(added.values()) <= {RECEIVER, CONTROL}
    assert all(method[name] == 'nets' for name in added)
    assert units['flash_io[0]$tr_io$invert_T'] == CONTROL


def test_unit_use_fails_on_a_cell_of_no_unit(tmp_path):
    work = routed_units(tmp_path, 1)
    result = run_unit_use(work / 'routed.json', work / 'report.json')
    assert result.returncode == 1
    assert 'planted.stray.count_TRELLIS_FF_Q (TRELLIS_FF): no unit matches its instance path' in result.stderr
    _, _, unmatched = unit_use.attribute(unit_use.load(str(work / 'routed.json')))
    assert unmatched and all(name.startswith(('planted.stray.', '$nextpnr_')) for name in unmatched)


def test_unit_use_fails_on_totals_unlike_the_report_and_on_an_unplaced_netlist(units_demo, tmp_path):
    report = json.load(open(units_demo / 'report.json'))
    report['utilization']['TRELLIS_COMB']['used'] += 1
    (tmp_path / 'report.json').write_text(json.dumps(report))
    result = run_unit_use(units_demo / 'routed.json', tmp_path / 'report.json')
    assert result.returncode == 1 and 'TRELLIS_COMB: units hold' in result.stderr

    result = run_unit_use(units_demo / 'demo.json')
    assert result.returncode == 1 and 'not a placed netlist' in result.stderr
    result = run_unit_use(tmp_path / 'missing.json')
    assert result.returncode == 1


def test_unit_use_takes_source_file_then_name_then_nets():
    def cell(kind, src='', **ports):
        return dict(type=kind, attributes=dict(src=src, NEXTPNR_BEL='X1/Y1/SLICEA'), parameters={},
                    port_directions={port: 'output' if port in ('F', 'Q', 'O') else 'input' for port in ports},
                    connections={port: [bit] for port, bit in ports.items()})
    module = dict(ports={}, netnames={}, cells={
        # a flop named after a net of the MAC, from a file of the control unit
        'eth.word_TRELLIS_FF_Q': cell('TRELLIS_FF', 'rtl/ctrl/ctrl_regs.sv:10.3|/usr/cells_map.v:1.1', Q=2),
        'head0_trig_TRELLIS_FF_Q': cell('TRELLIS_FF', 'rtl/ctrl/ctrl_head_io.sv:20.3', Q=3),
        # a shared file gives way to the instance name
        'head1.memory.sync_TRELLIS_FF_Q': cell('TRELLIS_FF', 'rtl/common/sync_bit.sv:5.3', Q=4),
        'head0.rx.word_LUT4_Z': cell('TRELLIS_COMB', A=5, F=6),
        '$nextpnr_CCU2C_0$CCU2_COMB0': cell('TRELLIS_COMB', F=5),
        '$nextpnr_CCU2C_0$CCU2_COMB1': cell('TRELLIS_COMB', A=6, F=7),
        # a constant pin driver reaches a unit only through its pin
        'flash_io[2]$tr_io$invert_T': cell('TRELLIS_COMB', F=8),
        'flash_io[2]$tr_io': cell('TRELLIS_IO', T=8),
    })
    units, method, unmatched = unit_use.attribute(module)
    assert unmatched == {}
    assert units == {'eth.word_TRELLIS_FF_Q': CONTROL, 'head0_trig_TRELLIS_FF_Q': CONTROL,
                     'head1.memory.sync_TRELLIS_FF_Q': 'SDRAM controller and arbiter',
                     'head0.rx.word_LUT4_Z': RECEIVER, '$nextpnr_CCU2C_0$CCU2_COMB0': RECEIVER,
                     '$nextpnr_CCU2C_0$CCU2_COMB1': RECEIVER, 'flash_io[2]$tr_io$invert_T': CONTROL}
    assert [method[name] for name in units] == ['source', 'source', 'name', 'name', 'nets', 'nets', 'nets']

    # a design file missing from the source table, and a cell with nothing to go by
    module['cells']['head0.rx.word_LUT4_Z']['attributes']['src'] = 'rtl/newer/thing.sv:1.1'
    with pytest.raises(unit_use.UnitError, match='rtl/newer/thing.sv'):
        unit_use.attribute(module)
    del module['cells']['head0.rx.word_LUT4_Z']
    _, _, unmatched = unit_use.attribute(module)
    assert set(unmatched) == {'$nextpnr_CCU2C_0$CCU2_COMB0', '$nextpnr_CCU2C_0$CCU2_COMB1'}


def test_unit_use_source_table_lists_every_design_file():
    for path in sorted(glob.glob(os.path.join(ROOT, 'rtl/*/*.sv'))):
        if path.endswith('itof_pkg.sv'):
            continue
        unit_use.source_units({'src': f'{os.path.relpath(path, ROOT)}:1.1'})


DEPTH_DEMO = """module depth_demo (
  input  logic       clk,
  input  logic [7:0] a,
  output logic       parity,
  output logic       low
);
  logic [7:0] held;
  always_ff @(posedge clk) begin
    held   <= a;
    parity <= ^held;
    low    <= held[0];
  end
endmodule
"""


def logic_depth(tmp_path, *options):
    source = tmp_path / 'depth_demo.sv'
    source.write_text(DEPTH_DEMO)
    return subprocess.run([sys.executable, os.path.join(ROOT, 'flow/logic_depth.py'), '--top', 'depth_demo',
                           '--out', str(tmp_path / 'out'), *options, str(source)],
                          capture_output=True, text=True, timeout=300)


def test_logic_depth_counts_levels_and_fails_above_its_limit(tmp_path):
    result = logic_depth(tmp_path, '--limit', '2')
    assert result.returncode == 0, result.stderr
    assert re.search(r'by levels: 0: \d+, 2: 1$', result.stdout, re.MULTILINE), result.stdout
    assert re.search(r'^\s+2  held\[\d\] -> parity DI$', result.stdout, re.MULTILINE), result.stdout
    assert logic_depth(tmp_path, '--limit', '1').returncode != 0


# Crossing table of one run, generated for the clock and reset plan
def crossing_summary(path, crossings, unformed=(), **cdc_fields):
    path.write_text(json.dumps(dict(cdc=dict(crossings=list(crossings), unformed=list(unformed), **cdc_fields))))
    return path


SYNC = dict(form='sync', name='head0.enable_sync', source='eth_tx_clk', target='mem_clk', figure=2.543,
            bound=3.75, met=True)
GRAY = dict(form='gray', name='head2.rx.core.samples.wr_to_rd', source='$glbnet$head2.rx.sclk',
            target='mem_clk', figure=1.673, bound=6.666, met=True, sync_path=1.2, sync_bound=3.75,
            sync_met=True)
LATE = dict(form='handshake', name='eth.core.counters_sync', source='eth_rx_clk', target='eth_tx_clk',
            figure=16.5, bound=16.0, met=False)


def crossing_table(*arguments):
    return subprocess.run([sys.executable, os.path.join(ROOT, 'flow/cdc_table.py'), *map(str, arguments)],
                          capture_output=True, text=True, timeout=60)


def test_crossing_table_in_rst_lists_every_crossing_of_one_run(tmp_path):
    import docutils.core
    summary = crossing_summary(tmp_path / 'summary.json', [SYNC, LATE, GRAY])
    result = crossing_table('--rst', 'seed 3 of the demo run', f'3={summary}')
    assert result.returncode == 0, result.stderr
    assert result.stdout.startswith(".. Generated by ``python3 flow/cdc_table.py --rst 'seed 3 of the demo run'")
    tree = docutils.core.publish_doctree(result.stdout, settings_overrides=dict(report_level=5))
    rows = [[entry.astext() for entry in row.children] for row in tree.findall(docutils.nodes.row)]
    assert rows[0][:4] == ['Form', 'Crossing', 'From', 'To']
    assert rows[1:] == [
        ['Gray pointer', 'head2.rx.core.samples.wr_to_rd', 'rx2', 'mem', '1.673', '6.666', '1.200', '3.750', 'yes'],
        ['handshake data', 'eth.core.counters_sync', 'eth_rx', 'eth_tx', '16.500', '16.000', '', '', 'no'],
        ['synchroniser', 'head0.enable_sync', 'eth_tx', 'mem', '2.543', '3.750', '', '', 'yes']]
    assert 'Every endpoint between two clocks in seed 3 of the demo run has a form.' in result.stdout

    unformed = dict(end='eth.core.snapshot_aligned', reason='not a synchroniser: "held", from logic')
    crossing_summary(summary, [SYNC], [unformed])
    result = crossing_table('--rst', 'the demo run', f'3={summary}')
    assert result.returncode == 0, result.stderr
    tree = docutils.core.publish_doctree(result.stdout, settings_overrides=dict(report_level=5))
    rows = [[entry.astext() for entry in row.children] for row in tree.findall(docutils.nodes.row)]
    assert ['eth.core.snapshot_aligned', 'not a synchroniser: "held", from logic'] in rows
    assert 'has a form' not in result.stdout


def test_crossing_table_fails_on_a_run_it_cannot_show(tmp_path):
    good = crossing_summary(tmp_path / 'good.json', [SYNC])
    assert crossing_table('--rst', 'run', f'1={good}', f'2={good}').returncode != 0
    (tmp_path / 'none.json').write_text(json.dumps(dict(cdc=dict(error='OpenSTA stopped'))))
    assert 'no crossing figures' in crossing_table('--rst', 'run', f'1={tmp_path / "none.json"}').stderr
    failed = crossing_summary(tmp_path / 'failed.json', [SYNC], error="clock pairs differ from the hold check's")
    for options in (['--rst', 'run'], []):
        result = crossing_table(*options, f'1={failed}')
        assert result.returncode != 0 and 'the crossing check failed' in result.stderr
    broken = crossing_summary(tmp_path / 'broken.json', [dict(SYNC, figure=None)])
    assert crossing_table('--rst', 'run', f'1={broken}').returncode != 0
    assert crossing_table('--rst', 'run', f'1={tmp_path / "missing.json"}').returncode != 0

    # the Markdown table of several seeds is kept
    result = crossing_table(f'1={good}', f'2={crossing_summary(tmp_path / "late.json", [LATE])}')
    assert result.returncode == 0, result.stderr
    assert '| handshake | `eth.core.counters_sync` | eth_rx_clk, eth_tx_clk | 16.000 | absent | **16.500** |' \
        in result.stdout


# Use of the floorplan regions, on the small routed design of the unit attribution
def region_use(netlist, *options):
    return subprocess.run([sys.executable, os.path.join(ROOT, 'scripts/region_use.py'), str(netlist),
                           '--run', 'the demo run', *options], capture_output=True, text=True, timeout=300)


def test_region_use_counts_what_the_floorplan_constrains(units_demo):
    import docutils.core
    result = region_use(units_demo / 'routed.json')
    assert result.returncode == 0, result.stderr
    tree = docutils.core.publish_doctree(result.stdout, settings_overrides=dict(report_level=5))
    rows = {row[0]: row for row in ([entry.astext() for entry in row.children]
                                    for row in tree.findall(docutils.nodes.row))}
    assert set(rows) == {'Region', 'head1', 'head0', 'head3', 'head2', 'eth', 'control.flash',
                         'left to the placer'}

    # cells by their own names, placed inside head 0's rectangle or not
    cells = unit_use.load(str(units_demo / 'routed.json'))['cells']
    fabric = {name: cell for name, cell in cells.items() if cell['type'] in ('TRELLIS_COMB', 'TRELLIS_FF')}
    head0 = [name for name in fabric if name.startswith('head0.')]
    outside = 0
    for name in head0:
        x, y = map(int, re.match(r'X(\d+)/Y(\d+)/', fabric[name]['attributes']['NEXTPNR_BEL']).groups())
        outside += not (0 <= x <= 66 and 44 <= y <= 95)
    luts = sum(fabric[name]['type'] == 'TRELLIS_COMB' for name in head0)
    assert rows['head0'][1] == '0 to 66, 44 to 95'
    assert rows['head0'][2].startswith(f'{luts:,} LUT') and rows['head0'][3] == str(outside)
    assert rows['head1'][2] == 'none'
    assert re.fullmatch(r'[\d,]+ of 23,920 \(\d+%\)', rows['head0'][4])
    free = sum(1 for name, cell in fabric.items() if cell['type'] == 'TRELLIS_COMB'
               and not name.startswith(('head0.', 'eth.', 'control.flash.')))
    assert rows['left to the placer'][2].startswith(f'{free:,} LUT')


def test_region_use_fails_on_an_unplaced_netlist_or_an_unknown_region(units_demo, tmp_path):
    result = region_use(units_demo / 'demo.json')
    assert result.returncode != 0 and 'has no placement' in result.stderr
    floorplan = tmp_path / 'floorplan.py'
    floorplan.write_text("ctx.createRectangularRegion('head0', 0, 0, 10, 10)\n"
                         "for name, cell in ctx.cells:\n"
                         "    ctx.constrainCellToRegion(name, 'head9')\n")
    result = region_use(units_demo / 'routed.json', '--floorplan', str(floorplan))
    assert result.returncode != 0 and 'head9' in result.stderr
    floorplan.write_text('pass\n')
    result = region_use(units_demo / 'routed.json', '--floorplan', str(floorplan))
    assert result.returncode != 0 and 'creates no region' in result.stderr
