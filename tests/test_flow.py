"""Flow scripts: lint verdict, content-hashed stages, placement picture and timing summary."""
import json
import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..'))
sys.path.insert(0, os.path.join(ROOT, 'flow'))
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


def test_timing_summary_never_claims_hold(tmp_path):
    report = dict(fmax={'clk': dict(achieved=200.0, constraint=100.0)}, utilization={},
                  critical_paths=[])
    (tmp_path / 'report.json').write_text(json.dumps(report))
    (tmp_path / 'nextpnr.log').write_text('Info: Program finished normally.\n')
    summary = pnr.summarise(str(tmp_path), 60.0, 1)
    assert summary['hold_met'] is None and not summary['all_met']
    (tmp_path / 'nextpnr.log').write_text('Info: 1 Hold/min time violations (showing 10 worst paths):\n')
    assert pnr.summarise(str(tmp_path), 60.0, 1)['hold_met'] is False
    assert not pnr.summarise(str(tmp_path / 'missing'), 60.0, 1)['all_met']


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
