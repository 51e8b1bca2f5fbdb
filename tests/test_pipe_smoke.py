"""Smoke tests of pixel_pipe against model/itof/pixel.py on short frames."""
import json
import os
import re
import subprocess
import sys

import pytest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tb', 'pipe'))
import pipe_case  # noqa: E402
import pipe_sim  # noqa: E402
import spatial_scene  # noqa: E402
from itof import pixel  # noqa: E402
from pipe_sim import BUILD, ROOT  # noqa: E402

ROWS = 8
SEED = 1
SLOT_CLOCKS = 20
SOLVE_LATENCY = 70          # the latency of rtl/solve, so the stand-in keeps the same slot phase


def make_case(rows, seed):
    folder = os.path.join(BUILD, f'case_rows{rows}_seed{seed}')
    generator = [os.path.join(ROOT, 'tb', 'pipe', 'pipe_case.py'),
                 os.path.join(ROOT, 'tb', 'pipe', 'spatial_scene.py'),
                 os.path.join(ROOT, 'model', 'itof', 'pixel.py')]
    with pipe_sim.Lock(folder):
        summary_path = os.path.join(folder, 'case.json')
        fresh = os.path.isfile(summary_path) and all(
            os.path.getmtime(summary_path) > os.path.getmtime(g) for g in generator)
        if not fresh:
            pipe_case.write_case(pipe_case.build(rows, seed), folder)
        summary = json.load(open(summary_path))
    summary['folder'] = folder
    summary['results'] = [int(line, 16) for line in open(os.path.join(folder, 'results.hex'))]
    summary['writeback'] = [int(line, 16) for line in open(os.path.join(folder, 'writeback.hex'))]
    return summary


@pytest.fixture(scope='module')
def case():
    return make_case(ROWS, SEED)


@pytest.fixture(scope='module')
def stub_bench():
    return [pipe_sim.build_verilator('verilator_stub', ROWS)]


def simulate(bench, case, name, **plusargs):
    return pipe_sim.run(bench, case['folder'], os.path.join(BUILD, 'runs', name), case, **plusargs)


def mismatches(case, run, first_result=0, first_writeback=0):
    rows, frames = case['rows'], case['frames']
    return (pipe_case.compare('results', case['results'][first_result:], run['results'], rows, frames)
            + pipe_case.compare('writeback', case['writeback'][first_writeback:], run['writeback'], rows, frames))


def frame_of_start(case):
    """Frame index of every solve start, in issue order."""
    starts = [f['offsets']['vector'] for f in case['frames']] + [case['vectors']]
    return [i for i in range(len(case['frames'])) for _ in range(starts[i], starts[i + 1])]


def schedule_problems(starts, frames):
    """Every start on the slot grid, and exactly one pixel a slot within a frame."""
    problems = []
    if len(starts) != len(frames):
        return [f'{len(starts)} solve starts, expected {len(frames)}']
    for i, (a, b) in enumerate(zip(starts, starts[1:])):
        if (b - a) % SLOT_CLOCKS:
            problems.append(f'start {i + 1} is {b - a} clocks after the last, off the slot grid')
        elif frames[i] == frames[i + 1] and b - a != SLOT_CLOCKS:
            problems.append(f'start {i + 1} is {b - a} clocks after the last within frame {frames[i]}')
    return problems


def flush_problems(run):
    """With no next frame, the last two rows leave through the flush slots. After the last
    input word at most two chunks wait, then the flush slots and the solve latency."""
    bound = (2 * 64 + pipe_case.DELAY_PIXELS + 2) * SLOT_CLOCKS + SOLVE_LATENCY + 64
    if not run['result_cycles'] or not run['writeback_cycles'] or run['summary'] is None:
        return ['no output to time']
    tail = max(run['result_cycles'][-1], run['writeback_cycles'][-1]) - run['summary']['last_input']
    if not 0 < tail <= bound:
        return [f'last word {tail} clocks after the input ended, bound {bound}']
    return []


def rebuilding_problems(observed, frames):
    """The status as published at each frame end, and raised at the first pixel of a cleared frame."""
    expected = ['1']
    for f in frames:
        if f['clear']:
            expected.append('1')
        expected.append(str(f['rebuilding']))
    expected = [v for i, v in enumerate(expected) if i == 0 or v != expected[i - 1]]
    values = [v for _, v in observed]
    values = [v for i, v in enumerate(values) if i == 0 or v != values[i - 1]]
    return [] if values == expected else [f'rebuilding went {values}, expected {expected}']


def coverage_problems(frames):
    """The spatial unwrap and the stepped rule, as the case must exercise them."""
    total = {}
    for f in frames:
        for name, n in f['spatial'].items():
            total[name] = total.get(name, 0) + n
    wanted = [f'position {i}, depth changed' for i in range(24)]
    wanted += ['top row', 'bottom row', 'left column', 'right column', 'no reference',
               'gate +, inside', 'gate +, outside', 'gate -, inside', 'gate -, outside',
               'gate across the wrap', 'invalid neighbour', 'failed neighbour', 'stepped', 'stepped, failed']
    return [f'nothing counted as {name!r}' for name in wanted if not total.get(name)]


# lint

def lint_findings(top, sources):
    done = subprocess.run(['verilator', '--lint-only', '--timing', '-Wall', '-Wno-DECLFILENAME',
                           '--top-module', top] + sources, capture_output=True, text=True)
    lines = done.stderr.splitlines()
    findings = [line for line in lines if re.match(r'%(Error|Warning)', line)
                and not re.match(r'%Warning-(UNUSEDSIGNAL|UNUSEDPARAM)', line)
                and not re.match(r'%Error: Exiting due to \d+ warning', line)]
    if done.returncode and not findings and not any('Exiting due to' in line for line in lines):
        findings.append(f'verilator ended with {done.returncode}: {done.stderr[-500:]}')
    return findings


@pytest.mark.parametrize('top', ['pixel_pipe', 'pipe_core'])
def test_lint(top):
    sources = [pipe_sim.PACKAGE] + pipe_sim.pipe_sources() + [pipe_sim.STUB]
    findings = lint_findings(top, sources)
    assert not findings, '\n'.join(findings)


# runs of the whole case

def test_full_rate(case, stub_bench):
    run = simulate(stub_bench, case, 'full_rate', latency=SOLVE_LATENCY)
    assert not pipe_sim.run_problems(run)
    assert not mismatches(case, run)
    assert not schedule_problems(run['starts'], frame_of_start(case))
    assert not flush_problems(run)
    assert not rebuilding_problems(run['rebuilding'], case['frames'])


def test_back_pressure(case, stub_bench):
    run = simulate(stub_bench, case, 'back_pressure', latency=SOLVE_LATENCY,
                   in_gap=45, res_stall=97, wb_stall=92, seed=3, timeout=4000000)
    assert not pipe_sim.run_problems(run)
    assert not mismatches(case, run)

    # the output streams held the schedule back, by whole slots
    gaps = [b - a for a, b in zip(run['starts'], run['starts'][1:])]
    assert all(g % SLOT_CLOCKS == 0 for g in gaps)
    stalled = sum(1 for g in gaps if SLOT_CLOCKS < g < 200)
    assert stalled > 1000, f'only {stalled} stalled slots'


@pytest.mark.parametrize('latency', [5, 128])
def test_solve_latency_full_rate(case, stub_bench, latency):
    """Full rate holds for any solve latency up to 128 clocks, where the result FIFO's room runs out."""
    run = simulate(stub_bench, case, f'latency_{latency}', latency=latency)
    assert not pipe_sim.run_problems(run)
    assert not mismatches(case, run)
    assert not schedule_problems(run['starts'], frame_of_start(case))


@pytest.mark.parametrize('latency', [5, 150])
def test_solve_latency_stalled(case, stub_bench, latency):
    run = simulate(stub_bench, case, f'latency_{latency}_stalled', latency=latency,
                   in_gap=20, res_stall=60, wb_stall=50, seed=latency)
    assert not pipe_sim.run_problems(run)
    assert not mismatches(case, run)


def test_reset_mid_traffic(case, stub_bench):
    """A reset in the middle of frame 5. The stream resumes at frame 6, in the first clock after reset."""
    resume = case['frames'][6]['offsets']
    reset_at = 420000
    run = simulate(stub_bench, case, 'reset', latency=SOLVE_LATENCY, reset_at=reset_at, reset_hold=4,
                   resume_word=resume['stream'], resume_vector=resume['vector'],
                   result_words=len(case['results']) - resume['result'],
                   writeback_words=len(case['writeback']) - resume['writeback'])
    assert not pipe_sim.run_problems(run)
    keep = [i for i, c in enumerate(run['result_cycles']) if c > reset_at]
    assert len(keep) < len(run['results']), 'no words left before the reset'
    run['results'] = [run['results'][i] for i in keep]
    run['writeback'] = [w for w, c in zip(run['writeback'], run['writeback_cycles']) if c > reset_at]
    assert not mismatches(case, run, resume['result'], resume['writeback'])


def test_cut_frame_then_full_frame(case, stub_bench, tmp_path):
    """A frame cut after its row 3, as a mem reset leaves it, and then whole frames. The
    pipeline takes its rows from the markers, so every later frame comes out right."""
    cut, cut_rows = case['frames'][2]['offsets'], 4
    resume = case['frames'][3]['offsets']
    stream = open(os.path.join(case['folder'], 'stream.hex')).read().split()
    vectors = open(os.path.join(case['folder'], 'solve.hex')).read().split()
    ends, stop = 0, cut['stream']
    while ends < cut_rows:
        ends += int(stream[stop], 16) >> 32 == pipe_case.TAG_ROW_END
        stop += 1
    folder = tmp_path / 'case'
    folder.mkdir()
    (folder / 'stream.hex').write_text('\n'.join(stream[:stop] + stream[resume['stream']:]) + '\n')
    (folder / 'solve.hex').write_text('\n'.join(vectors[:cut['vector'] + cut_rows * pipe_case.WIDTH]
                                               + vectors[resume['vector']:]) + '\n')

    # Stage 2 has run on the cut frame up to pixel (1, 317), two rows and two pixels behind
    # its last issued pixel, and the next frame's first pixel drops the rest.
    done = (cut_rows - 2) * pipe_case.WIDTH - 2
    results = (case['results'][:cut['result'] + done + 3]
               + case['results'][resume['result']:])
    writeback = (case['writeback'][:cut['writeback'] + 4 * done + 3]
                 + case['writeback'][resume['writeback']:])
    summary = dict(case, stream_words=len(stream) - (resume['stream'] - stop),
                   result_words=len(results), writeback_words=len(writeback))
    run = pipe_sim.run(stub_bench, str(folder), str(tmp_path / 'run'), summary, latency=SOLVE_LATENCY)
    assert not pipe_sim.run_problems(run)
    assert run['results'] == results, pipe_case.compare('results', results, run['results'],
                                                         case['rows'], case['frames'])
    assert run['writeback'] == writeback


def test_short_frames_scale():
    """Three-row frames: the opening, flush and row counts follow ROWS."""
    small = make_case(3, 2)
    bench = [pipe_sim.build_verilator('verilator_stub_rows3', 3)]
    run = simulate(bench, small, 'rows3', latency=SOLVE_LATENCY, res_stall=40, wb_stall=40, seed=5)
    assert not pipe_sim.run_problems(run)
    assert not mismatches(small, run)


def test_with_solve(case):
    """pixel_pipe with rtl/solve in place of the stand-in."""
    bench = [pipe_sim.build_verilator('verilator_solve', ROWS, solve='rtl')]
    run = simulate(bench, case, 'solve', in_gap=30, res_stall=80, wb_stall=70, seed=11)
    assert not pipe_sim.run_problems(run, stub=False)
    assert not mismatches(case, run)


def test_four_state(case):
    """Icarus: no unknown control output after reset, and the same words."""
    bench = ['vvp', '-n', pipe_sim.build_icarus('icarus_stub', ROWS)]
    run = simulate(bench, case, 'icarus', latency=SOLVE_LATENCY, in_gap=20, res_stall=50, wb_stall=50,
                   seed=9)
    assert not pipe_sim.run_problems(run)
    assert not mismatches(case, run)


def test_case_covers_spatial_paths(case):
    assert not coverage_problems(case['frames'])


# each check fails on a bad input

def test_coverage_check_catches_missing_case(case):
    frames = [dict(f, spatial={k: v for k, v in f['spatial'].items() if k != 'position 17, depth changed'})
              for f in case['frames']]
    assert coverage_problems(frames) == ["nothing counted as 'position 17, depth changed'"]


def test_scene_checks_catch_wrong_cells(case):
    cell = dict(kind='step', m=1, bump=4)
    a, b = spatial_scene.cell_taps(cell)
    s1 = pixel.stage1(a, b, 0, pixel.DEFAULTS)
    spatial_scene.check_cell(cell, s1)
    with pytest.raises(ValueError):
        spatial_scene.check_cell(dict(cell, kind='ref'), s1)

    layout = spatial_scene.layouts(ROWS, SEED)[0]
    layout.windows[5] = dict(layout.windows[5], expect=layout.windows[5]['expect'] + 1)
    taps, models = spatial_scene.frame_cells(layout, pixel.DEFAULTS)
    stage1 = [[pixel.stage1(*taps[r][c], models[r][c], pixel.DEFAULTS) for c in range(pipe_case.WIDTH)]
              for r in range(ROWS)]
    motion = pixel.opening([[p['raw_motion'] for p in row] for row in stage1])
    with pytest.raises(ValueError, match='picked'):
        pipe_case.check_windows(layout, stage1, motion, set())


# A fault planted in a copy of the RTL must change the output streams.
PLANTED = {
    'top edge': ('pipe_spatial.sv', "center_now.row + 10'(k - 2) >= 10'sd0",
                 "center_now.row + 10'(k - 2) >= -10'sd2"),
    'gate edge': ('pipe_spatial.sv', "difference[15:12] == 4'hF || difference == PHASE_GATE;",
                  "difference[15:12] == 4'hF;"),
    'newest neighbour': ('pipe_spatial.sv', 'found <= early_found || newest_hit;', 'found <= early_found;'),
    'stepped pixel': ('pipe_core.sv', 'delayed.lg_valid || stepped;', 'delayed.lg_valid;'),
    'row end flag': ('pipe_core.sv', 'row_ok         = delayed.row_valid && !end_invalid;',
                     'row_ok         = delayed.row_valid;'),
}


@pytest.mark.parametrize('fault', sorted(PLANTED))
def test_planted_fault_caught(case, fault):
    name = 'planted_' + fault.replace(' ', '_')
    bench = [pipe_sim.build_verilator(name, ROWS, fault=PLANTED[fault])]
    run = simulate(bench, case, name, latency=SOLVE_LATENCY)
    assert not pipe_sim.run_problems(run)
    assert mismatches(case, run)


# The schedule assertions of the spatial unit, each with a step of the back end moved.
MISTIMED = {
    'early write': ('pipe_core.sv', '.write(motion_done)', ".write(back_busy && back_count == 5'd2)",
                    ['pipe_spatial: newest word 1 clocks after the step']),
    'late write': ('pipe_core.sv', '.write(motion_done)', ".write(back_busy && back_count == 5'd7)",
                   ['pipe_core: stage 2 without the spatial reference']),
    'second step': ('pipe_core.sv', ".step(back_busy && back_count == 5'd1)",
                    ".step(back_busy && (back_count == 5'd1 || back_count == 5'd8))",
                    ['pipe_spatial: step while the next column is read']),
}


@pytest.mark.parametrize('fault', sorted(MISTIMED))
def test_spatial_assertions(case, fault):
    name = 'mistimed_' + fault.replace(' ', '_')
    bench = [pipe_sim.build_verilator(name, ROWS, fault=MISTIMED[fault][:3])]
    run = simulate(bench, case, name, latency=SOLVE_LATENCY, timeout=20000)
    for message in MISTIMED[fault][3]:
        assert message in run['output']
    assert pipe_sim.run_problems(run)


def test_comparison_catches_wrong_value(case, stub_bench):
    run = simulate(stub_bench, case, 'full_rate_again', latency=SOLVE_LATENCY)
    assert not mismatches(case, run)
    wrong = dict(case)
    wrong['results'] = list(case['results'])
    wrong['writeback'] = list(case['writeback'])
    wrong['results'][5 * (ROWS * 322) + 3 * 322 + 101] ^= 1 << 16
    wrong['writeback'][7 * (ROWS * 1282) + 7 * 1282 + 1280] ^= 1 << 31
    found = mismatches(wrong, run)
    assert len(found) == 2, found
    assert 'row 3 pixel 100' in found[0] and 'row 7 pixel 319 word 3' in found[1]


def test_solve_input_check_catches_bad_vector(case, stub_bench, tmp_path):
    broken = tmp_path / 'case'
    broken.mkdir()
    for name in ('stream.hex', 'case.json'):
        (broken / name).write_text(open(os.path.join(case['folder'], name)).read())
    vectors = open(os.path.join(case['folder'], 'solve.hex')).read().splitlines()
    vectors[40] = format(int(vectors[40], 16) ^ (1 << 300), '082x')
    (broken / 'solve.hex').write_text('\n'.join(vectors) + '\n')
    run = pipe_sim.run(stub_bench, str(broken), str(tmp_path / 'run'), case, latency=SOLVE_LATENCY,
                       timeout=20000)
    assert run['stub'] is not None and run['stub']['errors'] == 1
    assert pipe_sim.run_problems(run)


def test_truncated_run_fails(case, stub_bench):
    run = simulate(stub_bench, case, 'truncated', latency=SOLVE_LATENCY, timeout=100000)
    assert any('timeout' in p for p in pipe_sim.run_problems(run))
    assert mismatches(case, run)


def test_timing_checks_catch_bad_runs(case):
    frames = frame_of_start(case)
    starts = [SLOT_CLOCKS * i for i in range(len(frames))]
    assert not schedule_problems(starts, frames)
    starts[10:] = [t + SLOT_CLOCKS for t in starts[10:]]
    assert len(schedule_problems(starts, frames)) == 1
    starts[20:] = [t + 1 for t in starts[20:]]
    assert len(schedule_problems(starts, frames)) == 2

    late = dict(summary=dict(last_input=1000), result_cycles=[1000 + 20000], writeback_cycles=[1000])
    assert flush_problems(late)

    published = [(6, '1'), (100, '0')]
    assert not rebuilding_problems(published, case['frames'])
    assert rebuilding_problems(published[:1], case['frames'])


def test_lint_catches_width_error(tmp_path):
    source = tmp_path / 'broken.sv'
    source.write_text('module broken (input logic [3:0] a, output logic [1:0] b);\n'
                      '  assign b = a;\nendmodule\n')
    assert lint_findings('broken', [str(source)])


def test_assertion_catches_spurious_done(case, stub_bench):
    run = simulate(stub_bench, case, 'spurious_done', latency=SOLVE_LATENCY, spurious_done=100, timeout=5000)
    assert 'solve done without a pixel in flight' in run['output'] or 'read from an empty FIFO' in run['output']
    assert pipe_sim.run_problems(run)


def test_reset_check_catches_open_port(case, stub_bench):
    run = simulate(stub_bench, case, 'open_in_reset', latency=SOLVE_LATENCY, reset_at=3000, reset_hold=4,
                   force_open_in_reset=True, timeout=5000)
    assert run['summary'] is not None and run['summary']['open_in_reset'] == 3
    assert any('during reset' in p for p in pipe_sim.run_problems(run))


def test_unknown_output_check(case):
    bench = ['vvp', '-n', pipe_sim.build_icarus('icarus_stub', ROWS)]
    run = simulate(bench, case, 'icarus_unknown', latency=SOLVE_LATENCY, timeout=3000, force_unknown=True)
    assert run['summary'] is not None and run['summary']['unknowns'] > 0
    assert any('unknown' in p for p in pipe_sim.run_problems(run))
