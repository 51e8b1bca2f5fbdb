"""Clock-domain crossings, the head receiver and tap calibration."""

import fcntl
import hashlib
import json
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / 'tb' / 'coverage'))
import line_coverage  # noqa: E402

BUILD = line_coverage.build_root() / 'rx2'
RTL = ROOT / 'rtl'
TB = ROOT / 'tb'

COMMON = [RTL / 'common' / name for name in ('sync_bit.sv', 'reset_sync.sv', 'cdc_handshake.sv', 'cdc_fifo.sv')]


def run(command, cwd, timeout):
    result = subprocess.run([str(part) for part in command], cwd=cwd, capture_output=True,
                            text=True, timeout=timeout)
    return result.returncode, result.stdout + result.stderr


def need(tool):
    path = shutil.which(tool)
    assert path, f'{tool} is not installed'
    return path


def icarus(name, sources, top, parameters=None, timeout=300, plusargs=()):
    """Compile and run one Icarus testbench and return its log."""
    work = BUILD / name
    work.mkdir(parents=True, exist_ok=True)
    if line_coverage.in_verilator(sources):
        binary = line_coverage.verilator_bench(work / 'verilator', top, sources, parameters)
        code, log = run([binary, *plusargs], work, timeout)
        (work / 'sim.log').write_text(log)
        assert code == 0, log
        return log
    need('iverilog')
    need('vvp')
    command = ['iverilog', '-g2012', '-o', work / 'sim.vvp', '-s', top]
    for key, value in (parameters or {}).items():
        command += ['-P', f'{top}.{key}={value}']
    code, log = run(command + list(sources), work, 120)
    assert code == 0, log
    code, log = run(['vvp', '-n', work / 'sim.vvp', *plusargs], work, timeout)
    (work / 'sim.log').write_text(log)
    assert code == 0, log
    return log


def summary(log, prefix):
    """The key=value pairs of the testbench's summary line."""
    line = [text for text in log.splitlines() if text.startswith(prefix + ' ')]
    assert len(line) == 1, f'no summary line in the log:\n{log[-3000:]}'
    return {key: int(value) for key, value in re.findall(r'(\w+)=(-?\d+)', line[0])}


def mutant(source, name, old, new):
    """A copy of an RTL file with one deliberate fault."""
    return mutant_edits(source, name, [(old, new)])


def mutant_edits(source, name, edits):
    """A copy of an RTL file with one deliberate fault made of one or more edits.
    The copy keeps the file's name, in a folder of its own."""
    text = source.read_text()
    for old, new in edits:
        assert text.count(old) == 1, f'mutation site not found once in {source.name}: {old!r}'
        text = text.replace(old, new)
    path = BUILD / 'mutants' / Path(name).stem / source.name
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(text)
    return path


# CDC FIFO

FIFO_TB = [TB / 'cdc' / 'cdc_fifo_tb.sv', RTL / 'common' / 'reset_sync.sv']
JITTER = TB / 'cdc' / 'sync_bit_jitter.sv'
FIFO = RTL / 'common' / 'cdc_fifo.sv'


SKEW = TB / 'cdc' / 'sync_bit_skew.sv'
SYNCHRONISERS = dict(jitter=JITTER, skew=SKEW, plain=RTL / 'common' / 'sync_bit.sv')


@pytest.mark.parametrize('depth_log2, seed, synchroniser', [
    (4, 1, 'jitter'), (9, 3, 'jitter'), (2, 4, 'jitter'), (5, 5, 'plain'),
    (4, 6, 'skew'), (5, 7, 'skew')])
def test_cdc_fifo(depth_log2, seed, synchroniser):
    sync = SYNCHRONISERS[synchroniser]
    log = icarus(f'cdc_fifo_{depth_log2}_{seed}', FIFO_TB + [sync, FIFO], 'cdc_fifo_tb',
                 dict(DEPTH_LOG2=depth_log2, SEED=seed, RUN_US=800))
    result = summary(log, 'cdc_fifo_tb')
    assert 'RESULT PASS' in log, log[-3000:]
    assert result['errors'] == 0
    # Icarus goes on after an RTL $error, so the FIFO's own assertions are read from the log.
    assert 'ERROR:' not in log, log[-3000:]
    assert result['clears'] >= 200 and result['delivered'] >= 20000
    assert result['first_cycle_writes'] >= result['reopens'] // 2
    assert result['clock_stops'] >= 10
    assert result['max_wr_level'] >= (1 << depth_log2) - 1


FIFO_FAULTS = {
    # the write pointer is never cleared, as with a reset bridge on one side only
    'no_write_clear': ("      wr_bin_next  = '0;\n      wr_gray_next = '0;\n",
                       "      wr_bin_next  = wr_bin;\n      wr_gray_next = wr_gray;\n"),
    # the read side reopens before the write side has cleared
    'early_reopen': ("        if (!w_clear_at_rd && rd_reset_n && wr_rst_at_rd && wr_gray_at_rd == '0)",
                     '        if (rd_reset_n && wr_rst_at_rd)'),
    # the read level counts one word that is not there
    'level_over': ("  assign rd_level = !rd_open || rd_used[DEPTH_LOG2 -: 2] == 2'b11 ? '0 : rd_used;",
                   "  assign rd_level = !rd_open || rd_used[DEPTH_LOG2 -: 2] == 2'b11 ? '0 : rd_used + 1'b1;"),
    # the write level misses the word written last
    'level_under': ("  assign wr_level = !wr_open || wr_used[DEPTH_LOG2] ? pointer_t'(DEPTH) : wr_used;",
                    "  assign wr_level = !wr_open || wr_used[DEPTH_LOG2] ? pointer_t'(DEPTH) : wr_used - 1'b1;"),
    # the write pointer clears without waiting for the read side to close
    'no_acknowledge': ('  assign wr_clear_pointer = wr_state == W_REQUEST && r_ack_at_wr;',
                       '  assign wr_clear_pointer = wr_state == W_REQUEST;'),
}


@pytest.mark.parametrize('fault', sorted(FIFO_FAULTS))
def test_cdc_fifo_catches_fault(fault):
    broken = mutant(FIFO, f'cdc_fifo_{fault}.sv', *FIFO_FAULTS[fault])
    log = icarus(f'cdc_fifo_{fault}', FIFO_TB + [JITTER, broken], 'cdc_fifo_tb',
                 dict(DEPTH_LOG2=4, SEED=1, RUN_US=1000))
    result = summary(log, 'cdc_fifo_tb')
    assert 'RESULT FAIL' in log
    assert result['errors'] > 0


def test_cdc_fifo_skew_catches_reopen_on_flag():
    # The read side reopening on the dropped clear flag alone, before the zero pointer
    # has crossed, delivers words from before the clear once pointers lag the flag.
    broken = mutant(FIFO, 'cdc_fifo_reopen_on_flag.sv',
                    "        if (!w_clear_at_rd && rd_reset_n && wr_rst_at_rd && wr_gray_at_rd == '0)",
                    '        if (!w_clear_at_rd && rd_reset_n && wr_rst_at_rd)')
    log = icarus('cdc_fifo_reopen_on_flag', FIFO_TB + [SKEW, broken], 'cdc_fifo_tb',
                 dict(DEPTH_LOG2=4, SEED=6, RUN_US=800))
    result = summary(log, 'cdc_fifo_tb')
    assert 'RESULT FAIL' in log
    assert 'delivered although written before the' in log
    assert result['errors'] > 0


# CDC handshake

HANDSHAKE = RTL / 'common' / 'cdc_handshake.sv'
HANDSHAKE_TB = [TB / 'cdc' / 'cdc_handshake_tb.sv', JITTER, RTL / 'common' / 'reset_sync.sv']


def test_cdc_handshake():
    log = icarus('cdc_handshake', HANDSHAKE_TB + [HANDSHAKE], 'cdc_handshake_tb', dict(SEED=2))
    result = summary(log, 'cdc_handshake_tb')
    assert 'RESULT PASS' in log, log[-3000:]
    assert result['errors'] == 0 and result['received'] == result['sent'] >= 5000
    assert result['src_resets'] >= 50 and result['dst_resets'] >= 30


def test_cdc_handshake_catches_fault():
    broken = mutant(HANDSHAKE, 'cdc_handshake_early_ready.sv',
                    ' && !request && !acknowledge_seen;', ' && !request;')
    log = icarus('cdc_handshake_fault', HANDSHAKE_TB + [broken], 'cdc_handshake_tb', dict(SEED=2))
    assert 'RESULT FAIL' in log and summary(log, 'cdc_handshake_tb')['errors'] > 0


def test_cdc_handshake_take():
    # The acknowledge waits until the user has acted, two clocks after dst_valid, as in
    # the command crossing of the register file. Some destination resets must fall in
    # those two clocks, so that words are taken again after them.
    log = icarus('cdc_handshake_take', HANDSHAKE_TB + [HANDSHAKE], 'cdc_handshake_tb', dict(SEED=2, TAKE=2))
    result = summary(log, 'cdc_handshake_tb')
    assert 'RESULT PASS' in log, log[-3000:]
    assert result['errors'] == 0 and result['received'] == result['sent'] >= 5000
    assert result['retaken'] >= 3 and result['dst_resets'] >= 30


def test_cdc_handshake_take_catches_early_acknowledge():
    broken = mutant(HANDSHAKE, 'cdc_handshake_early_acknowledge.sv',
                    'assign taken  = age[TAKE-1] && dst_rst_n;', 'assign taken  = capture;')
    log = icarus('cdc_handshake_take_fault', HANDSHAKE_TB + [broken], 'cdc_handshake_tb', dict(SEED=2, TAKE=2))
    assert 'RESULT FAIL' in log and summary(log, 'cdc_handshake_tb')['errors'] > 0
    assert 'word reported taken before its user had it' in log


# Result FIFO with its row end flag queue

RESULT_QUEUE = RTL / 'top' / 'result_queue.sv'


LAG = TB / 'cdc' / 'sync_bit_lag.sv'


def result_queue_sources(queue=RESULT_QUEUE, sync=JITTER):
    return [RTL / 'common' / 'itof_pkg.sv', RTL / 'common' / 'reset_sync.sv', sync, FIFO,
            RTL / 'common' / 'stream_register.sv', queue, TB / 'cdc' / 'result_queue_tb.sv']


def check_result_queue(log):
    result = summary(log, 'result_queue_tb')
    assert 'RESULT PASS' in log, log[-3000:]
    assert result['errors'] == 0
    # Icarus goes on after an RTL $error, so the queue's own checks are read from the log.
    assert 'ERROR:' not in log, log[-3000:]
    assert result['rows'] >= 150 and result['end_only'] >= 30
    assert min(result['proc_resets'], result['eth_resets'], result['flushes']) >= 2
    assert result['ends_held'] >= 2 and result['strays'] > 0
    assert result['words'] >= result['rows'] * 322


@pytest.mark.parametrize('seed, proc_ns', [(1, 11.1), (2, 6.3)])
def test_result_queue(seed, proc_ns):
    log = icarus(f'result_queue_{seed}', result_queue_sources(), 'result_queue_tb',
                 dict(SEED=seed, PROC_NS=proc_ns))
    check_result_queue(log)


# A row end enters both FIFOs in one clock or waits, and a row is offered only once its
# flag has crossed (specification, section Output). Nothing bounds the skew between the
# two FIFOs' crossings, so every synchroniser of one FIFO is made to deliver three clocks
# after the other's. With the flag queue late, it reopens after the result FIFO following
# each reset and its flag crosses after the row.
LATE_RUN = dict(SEED=3, RUN_US=1500)


def late_plusargs(late_fifo):
    return [f'+lag_fifo={late_fifo}', '+lag=3']


@pytest.mark.parametrize('late_fifo', ['end_flags', 'results'])
def test_result_queue_with_one_fifo_crossing_late(late_fifo):
    log = icarus(f'result_queue_late_{late_fifo}', result_queue_sources(sync=LAG), 'result_queue_tb',
                 LATE_RUN, plusargs=late_plusargs(late_fifo))
    check_late_crossing(log, late_fifo)
    check_result_queue(log)


def check_late_crossing(log, late_fifo):
    """Every synchroniser of the named FIFO, and no other, takes the lag: both pointers of
    every bit, three of the clear handshake and two of the reset bridge."""
    lagged = re.findall(r'^sync_bit_lag (\S+) \+(\d+)$', log, re.M)
    bits = {'end_flags': 4, 'results': 11}[late_fifo]
    assert len(lagged) == 2 * bits + 5, log[:3000]
    assert all(f'.dut.{late_fifo}.' in path and lag == '3' for path, lag in lagged), lagged


# Faults that the jitter stand-in alone lets pass, each run as the late flag queue run
LATE_FAULTS = {
    # a row end goes into the result FIFO without waiting for the flag queue
    'end_without_flag_queue': [
        ('  assign in_ready = words_ready && (flags_ready || !is_end);', '  assign in_ready = words_ready;'),
        ('.wr_valid(in_valid && (flags_ready || !is_end)), .wr_ready(words_ready)',
         '.wr_valid(in_valid), .wr_ready(words_ready)'),
    ],
    # a row is offered before its flag has crossed
    'row_before_flag': [
        ("11'(WIDTH + 2) && flags_valid && !taken_q", "11'(WIDTH + 2) && !taken_q"),
    ],
}


@pytest.mark.parametrize('fault', sorted(LATE_FAULTS))
def test_result_queue_late_crossing_catches_fault(fault):
    broken = mutant_edits(RESULT_QUEUE, f'result_queue_{fault}.sv', LATE_FAULTS[fault])
    log = icarus(f'result_queue_late_{fault}', result_queue_sources(broken, sync=LAG), 'result_queue_tb',
                 LATE_RUN, plusargs=late_plusargs('end_flags'))
    check_late_crossing(log, 'end_flags')
    assert 'RESULT FAIL' in log
    assert summary(log, 'result_queue_tb')['errors'] > 0


RESULT_QUEUE_FAULTS = {
    # the flag queue keeps its flags through the restart's flush
    'no_flag_flush': ('    .wr_clk(proc_clk), .wr_rst_n(proc_rst_n), .wr_flush(flush),\n'
                      '    .wr_valid(in_valid && is_end && words_ready),',
                      "    .wr_clk(proc_clk), .wr_rst_n(proc_rst_n), .wr_flush(1'b0),\n"
                      '    .wr_valid(in_valid && is_end && words_ready),'),
    # every word taken pops a flag, not only a row end
    'pop_every_word': ("  assign flag_taken = taken && out_data[35:32] == TAG_ROW_END;",
                       "  assign flag_taken = taken;"),
}


@pytest.mark.parametrize('fault', sorted(RESULT_QUEUE_FAULTS))
def test_result_queue_catches_fault(fault):
    broken = mutant(RESULT_QUEUE, f'result_queue_{fault}.sv', *RESULT_QUEUE_FAULTS[fault])
    log = icarus(f'result_queue_{fault}', result_queue_sources(broken), 'result_queue_tb', dict(SEED=1))
    assert 'RESULT FAIL' in log
    assert summary(log, 'result_queue_tb')['errors'] > 0


# CDC FIFO storage mapping

def yosys_cells(name, script):
    need('yosys')
    work = BUILD / name
    work.mkdir(parents=True, exist_ok=True)
    code, log = run(['yosys', '-q', '-p', script + f'; tee -q -o {work / "stat.txt"} stat'], work, 600)
    assert code == 0, log[-3000:]
    cells = {}
    for line in (work / 'stat.txt').read_text().splitlines():
        match = re.match(r'\s+(\d+)\s+(\S+)$', line)
        if match:
            cells[match[2]] = int(match[1])
    assert cells, 'no cell counts in the yosys statistics'
    return cells


@pytest.mark.parametrize('depth_log2, block', [(4, False), (6, False), (7, True), (9, True)])
def test_cdc_fifo_storage(depth_log2, block):
    sources = ' '.join(str(path) for path in (RTL / 'common' / 'sync_bit.sv', FIFO))
    cells = yosys_cells(f'cdc_fifo_synth_{depth_log2}',
                        f'read_slang --top cdc_fifo -G DEPTH_LOG2={depth_log2} -G WIDTH=36 {sources}; '
                        'synth_ecp5 -top cdc_fifo')
    block_rams = cells.get('DP16KD', 0) + cells.get('PDPW16KD', 0)
    lut_rams = cells.get('TRELLIS_DPR16X4', 0)
    if block:
        assert block_rams == 1 and lut_rams == 0, cells
    else:
        assert block_rams == 0 and lut_rams > 0, cells


# ECP5 primitive models

MODELS = [ROOT / 'sim' / 'ecp5' / f'{name}.v' for name in ('EHXPLLL', 'ECLKSYNCB', 'CLKDIVF', 'DELAYF', 'IDDRX2F')]


def test_ecp5_models():
    log = icarus('ecp5_models', [TB / 'rx' / 'ecp5_models_tb.sv'] + MODELS, 'ecp5_models_tb')
    assert 'RESULT PASS' in log and summary(log, 'ecp5_models_tb')['errors'] == 0, log[-3000:]
    assert 'gearbox slips=0 latency_bits=5 fits=1' in log


def test_ecp5_models_catch_fault():
    broken = mutant(ROOT / 'sim' / 'ecp5' / 'IDDRX2F.v', 'IDDRX2F.v',
                    'assign {Q0, Q1, Q2, Q3} = word;', 'assign {Q3, Q2, Q1, Q0} = word;')
    sources = [TB / 'rx' / 'ecp5_models_tb.sv'] + [path for path in MODELS if path.name != 'IDDRX2F.v'] + [broken]
    log = icarus('ecp5_models_fault', sources, 'ecp5_models_tb')
    assert 'RESULT FAIL' in log and summary(log, 'ecp5_models_tb')['errors'] > 0


# head_rx with the head link model
#
# The receiver runs in Verilator, one build per set of sources, with each case passed
# as plusargs. Two cases also run in Icarus, whose four states let the testbench see
# unknown control outputs.

sys.path.insert(0, str(TB / 'rx'))
import check_rx  # noqa: E402
import link_gen  # noqa: E402

RX_CASES = sorted(path.stem for path in (ROOT / 'tests' / 'cases' / 'rx').glob('*.json'))
PACKET_PAIRS = link_gen.PACKET_BYTES // 2

# One lane idling while the other is dead or noisy: the receiver retrains 2,048
# byte slots after the last run of training bytes on both lanes, its lanes then
# stay untrained, and the head is lost after 80 windows of 30.72 us, within 2.49 ms
# of the start of the stretch.
SILENCE_US = 2048 * 40.0 / 3.0 / 1e3
WINDOW_US = 30.72
UNTRAINED_WINDOWS = 80
LANE_LOSS_US = 2490.0

# case, changes to it, rows it must then deliver
FOUR_STATE_CASES = {'nominal': ({}, 7), 'unplug': ({}, 6)}

# A lane's eye is one bit, 1.667 ns or 66.7 taps of 25 ps, less the jitter of the
# cases (up to 20 ps either side).
EYE_TAPS = (62, 67)


@pytest.fixture(scope='session')
def icarus_package():
    return RTL / 'common' / 'itof_pkg.sv'


RX_RTL = ['head_rx_train.sv', 'head_rx_framer.sv', 'head_rx_monitor.sv', 'head_rx_core.sv', 'head_rx.sv']


def head_rx_sources(package, broken=None):
    """The receiver's sources, with broken copies in place of the files they name."""
    broken = {path.name: path for path in (broken or [])}
    models = [broken.get(f'{name}.v', ROOT / 'sim' / 'ecp5' / f'{name}.v')
              for name in ('ECLKSYNCB', 'CLKDIVF', 'DELAYF', 'IDDRX2F')]
    return ([package] + [RTL / 'common' / name for name in ('sync_bit.sv', 'reset_sync.sv', 'cdc_fifo.sv')]
            + [broken.get(name, RTL / 'rx' / name) for name in RX_RTL] + [RTL / 'sdram' / 'sdram_ram.sv']
            + models + [ROOT / 'sim' / 'ecp5' / 'PDPW16KD.v']
            + [broken.get('head_link.sv', ROOT / 'sim' / 'models' / 'head_link.sv'), TB / 'rx' / 'head_rx_tb.sv'])


def verilator_binary(sources):
    """The Verilator build of the receiver testbench for these sources, made once and
    shared by every test and worker that asks for the same sources."""
    need('verilator')
    digest = hashlib.sha1()
    for path in sources:
        digest.update(str(path).encode() + b'\0' + Path(path).read_bytes())
    work = BUILD / 'verilator' / digest.hexdigest()[:16]
    work.mkdir(parents=True, exist_ok=True)
    binary = work / 'head_rx_tb'
    with open(work / 'lock', 'w') as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if not binary.exists():
            code, log = run(['verilator', '--binary', '--timing', '-Wno-fatal', '-Wno-lint', '-Wno-style',
                             '--top-module', 'head_rx_tb', '--Mdir', work / 'obj', '--build-jobs', '4',
                             '-CFLAGS', '-O1', '-o', binary, *line_coverage.verilator_options()]
                            + list(sources), work, 600)
            (work / 'build.log').write_text(log)
            assert code == 0 and binary.exists(), log[-3000:]
    return binary


def load_case(name):
    return json.loads((ROOT / 'tests' / 'cases' / 'rx' / f'{name}.json').read_text())


def case_arguments(case, work):
    enable_off = case.get('enable_off_us', [0, 0])
    return [f'+head_file={work / "head0.link"}', f'+out_file={work / "received.txt"}',
            f'+events_file={work / "events.txt"}', f'+head_drift_ppm={float(case["drift_ppm"])}',
            f'+head_lane0_skew_ps={float(case["lane_skew_ps"][0])}',
            f'+head_lane1_skew_ps={float(case["lane_skew_ps"][1])}',
            f'+head_jitter_ps={float(case["jitter_ps"])}', f'+head_seed={case["seed"]}',
            f'+ready_percent={case["ready_percent"]}', f'+max_us={float(case.get("max_us", 5000))}',
            f'+enable_off_us={float(enable_off[0])}', f'+enable_on_us={float(enable_off[1])}']


def run_head_rx(name, case, sources, simulator='verilator'):
    work = BUILD / name
    work.mkdir(parents=True, exist_ok=True)
    sent = link_gen.build(case, work)
    arguments = case_arguments(case, work)
    if simulator == 'verilator':
        code, log = run([verilator_binary(sources)] + arguments, work, 300)
    else:
        need('iverilog')
        need('vvp')
        code, log = run(['iverilog', '-g2012', '-o', work / 'sim.vvp', '-s', 'head_rx_tb'] + list(sources), work, 120)
        assert code == 0, log
        code, log = run(['vvp', '-n', work / 'sim.vvp'] + arguments, work, 900)
    (work / 'sim.log').write_text(log)
    assert code == 0, log[-3000:]
    result = check_rx.check(work / 'expected.json', work / 'received.txt')
    skip = {packet['index'] for packet in sent if not packet['deliver']}
    events, result['lane_stretch_ns'] = lane_events(work, case, sent)
    result.update(check_rx.check_link(events, result['matched'], skip))
    (work / 'result.json').write_text(json.dumps(result, indent=1))
    return sent, summary(log, 'head_rx_tb'), result, log


def lane_events(work, case, sent):
    """The testbench's event log, with each stretch of one lane idling while the other
    is dead or noisy added as garbage on a running clock (X), and the stretches as
    the start of the packet before, the start and the end. The link model plays
    these stretches as plain bytes, so the testbench does not log them, and their
    times are taken from the start of the packet before them."""
    path = work / 'events.txt'
    pair_ns = 8 * 1e3 / 600.0 / (1 + case['drift_ppm'] * 1e-6)
    followed = [packet for packet in sent if packet.get('lanes_after')]
    if not followed:
        return path, []
    _, starts = check_rx.read_events(path)
    stretches = []
    for packet in followed:
        for offset, pairs in packet['lanes_after']:
            assert packet['index'] in starts, f'packet {packet["index"]} never sent'
            before = starts[packet['index']]
            start = before + (PACKET_PAIRS + offset) * pair_ns
            stretches.append((before, start, start + pairs * pair_ns))
    lines = path.read_text().splitlines() + [f'X {start:.3f} {end:.3f}' for _, start, end in stretches]
    merged = work / 'link_events.txt'
    merged.write_text('\n'.join(lines) + '\n')
    return merged, stretches


def link_problems(result):
    """The link checks that failed in one run, by name."""
    problems = [key for key in ('loss_late', 'return_late', 'retrain_late', 'spurious_losses',
                                'crc_loss_missed', 'up_while_bad', 'missed_after_training',
                                'garbage_retrain_late', 'garbage_loss_missed') if result[key]]
    if result['probe_gap_max_us'] > check_rx.PROBE_NS / 1e3:
        problems.append('probe_gap')
    return problems


def eye_problems(tb):
    """Lanes whose eye, over every training of the run, left the expected width."""
    low, high = EYE_TAPS
    return [lane for lane in (0, 1)
            if tb['trainings'] and not low <= tb[f'eye{lane}_min'] <= tb[f'eye{lane}_max'] <= high]


def events_of(name, kind):
    events, _ = check_rx.read_events(BUILD / name / 'events.txt')
    return events[kind]


def check_head_rx(name, case, sent, tb, result, log):
    expect = case['expect']
    assert tb['errors'] == 0 and tb['timeout'] == 0, log[-3000:]
    assert tb['link_packets'] == len(sent)
    assert result['mismatched'] == 0 and result['leaked'] == 0, result
    assert result['rows'] >= expect['min_rows'], result
    assert result['partial'] <= expect['partial_max'], result
    if not expect['overflow']:
        assert result['lost_at_end'] == 0, result
    if expect['lost_inside'] is not None:
        assert result['lost_inside'] == expect['lost_inside'], result
    assert tb['overflow'] == expect['overflow']
    assert not eye_problems(tb), tb

    # link monitor: losses as the case makes them, each within its limits
    assert result['losses'] == tb['losses'] == expect['losses'], result
    assert result['ups'] == result['losses'] + 1, result
    problems = link_problems(result)
    if not expect.get('all_after_training', True):
        problems.remove('missed_after_training')
        assert result['missed_after_training'] > 0, result
    assert not problems, result
    assert result['first_after_training'] and result['required'] >= expect['min_rows'], result
    if 'first_within_ns' in expect:
        assert result['first_after_training'][0]['after_ns'] <= expect['first_within_ns'], result

    # events of failed packets, exactly where the case gives them
    for key in ('crc_pulses', 'malformed_pulses', 'retrain_pulses'):
        if key in expect:
            assert tb[key] == expect[key], (key, tb)
    if expect['losses'] == 0 and 'crc_pulses' not in expect:
        assert tb['crc_pulses'] == sum(1 for packet in sent if packet['corrupt']), tb

    # One lane idling while the other is dead or noisy. The packet just before the
    # stretch fails as long, so the last run of training bytes on both lanes is the
    # one before that packet.
    if 'lane_stretches' in expect:
        stretches = result['lane_stretch_ns']
        assert len(stretches) == len(result['garbage_retrain_us']) == expect['lane_stretches'], result
        retrains = events_of(name, 'Y')
        losses = events_of(name, 'L')
        for before, start, _ in stretches:
            retrain = min(time for time in retrains if time > start)
            loss = min(time for time in losses if time > start)
            quiet_us = (retrain - before) / 1e3
            untrained = (loss - retrain) / 1e3 / WINDOW_US
            print(f'{name}: stretch at {start / 1e3:.1f} us, retrain {quiet_us:.2f} us after the last '
                  f'training bytes, loss {untrained:.2f} windows later, {(loss - start) / 1e3:.1f} us '
                  'after the start')
            assert SILENCE_US <= quiet_us <= check_rx.SILENCE_NS / 1e3, quiet_us
            assert UNTRAINED_WINDOWS - 1 <= untrained <= UNTRAINED_WINDOWS + 0.01, untrained
            assert (loss - start) / 1e3 <= LANE_LOSS_US, result


@pytest.mark.parametrize('name', RX_CASES)
def test_head_rx(name, icarus_package):
    case = load_case(name)
    check_head_rx(f'head_rx_{name}', case, *run_head_rx(f'head_rx_{name}', case, head_rx_sources(icarus_package)))


@pytest.mark.parametrize('name', sorted(FOUR_STATE_CASES))
def test_head_rx_four_state(name, icarus_package):
    changes, rows = FOUR_STATE_CASES[name]
    case = shortened(load_case(name), changes)
    case['expect']['min_rows'] = rows
    check_head_rx(f'head_rx_icarus_{name}', case,
                  *run_head_rx(f'head_rx_icarus_{name}', case, head_rx_sources(icarus_package), 'icarus'))


# Lanes that carry only the training byte for 2.0 ms, each at a random bit phase, one of
# them 0 to 3 byte slots late. The interface sets STATUS bit 1 while both lanes are trained
# and aligned, and its power-up sequence gives the receiver 2.0 ms from the head's clock
# starting (time 0 here) to set bits 0 and 1. The two bits are the receiver's link_up and
# aligned outputs.
IDLE_LANES_US = 2000.0


def idle_lane_skews(seed, slots):
    rng = random.Random(seed)
    bit_ps = 1e6 / 600.0
    late = rng.randrange(2)
    skews = []
    for lane in (0, 1):
        bits = rng.randrange(8) + (8 * slots if lane == late else 0)
        # the link model plays a skew of more than half a bit as whole bits and a rest
        low = 0.0 if bits else -0.45
        skews.append((bits + rng.uniform(low, 0.45)) * bit_ps)
    return skews


@pytest.mark.parametrize('slots', [0, 1, 2, 3])
def test_head_rx_idle_lanes_align(slots, icarus_package):
    name = f'head_rx_idle_{slots}'
    work = BUILD / name
    work.mkdir(parents=True, exist_ok=True)
    pairs = int(IDLE_LANES_US * 1e3 / link_gen.PAIR_NS)
    (work / 'head0.link').write_bytes(link_gen.record(link_gen.RECORD_IDLE, pairs)
                                      + link_gen.record(link_gen.RECORD_END, 0))
    case = dict(drift_ppm=0, lane_skew_ps=idle_lane_skews(2100 + slots, slots), jitter_ps=0,
                seed=slots + 1, ready_percent=70, max_us=IDLE_LANES_US + 500.0)
    code, log = run([verilator_binary(head_rx_sources(icarus_package))] + case_arguments(case, work),
                    work, 300)
    (work / 'sim.log').write_text(log)
    assert code == 0, log[-3000:]
    tb = summary(log, 'head_rx_tb')
    ups = events_of(name, 'U')
    print(f'{name}: lane skews {case["lane_skew_ps"][0]:.0f} and {case["lane_skew_ps"][1]:.0f} ps, link up '
          f'{ups[0] / 1e3 if ups else -1:.1f} us, aligned {tb["aligned_at_us"]} us')
    assert tb['errors'] == 0 and tb['timeout'] == 0, log[-3000:]
    assert ups and ups[0] <= IDLE_LANES_US * 1e3, f'link up at {ups} ns'
    assert 0 <= tb['aligned_at_us'] <= IDLE_LANES_US, f'aligned at {tb["aligned_at_us"]} us'
    assert tb['aligned_falls'] == 0 and tb['losses'] == 0 and tb['retrain_pulses'] == 0, tb
    assert tb['words'] == 0 and tb['trainings'] == 1 and not eye_problems(tb), tb


def test_head_rx_holds_failed_rows(icarus_package):
    # No row of a failed packet leaves the receiver, whichever field failed, and
    # the rows around it arrive whole.
    case = load_case('crc_errors')
    sent, tb, result, _ = run_head_rx('head_rx_crc_errors', case, head_rx_sources(icarus_package))
    failed = [packet['index'] for packet in sent if not packet['deliver']]
    assert len(failed) == 5 and not set(failed) & set(result['matched']), result
    assert sorted(result['matched']) == [packet['index'] for packet in sent if packet['deliver']], result


def test_head_rx_crc_run_loses_link(icarus_package):
    # The loss comes with the 16th failed packet in a row, not before.
    name = 'head_rx_crc_burst'
    run_head_rx(name, load_case('crc_burst'), head_rx_sources(icarus_package))
    loss = events_of(name, 'L')[0]
    assert len([time for time in events_of(name, 'C') if time <= loss]) == 16


def test_head_rx_garbage_retrains_then_loses(icarus_package):
    name = 'head_rx_garbage'
    _, tb, result, _ = run_head_rx(name, load_case('garbage'), head_rx_sources(icarus_package))
    garbage = events_of(name, 'X')[0]
    retrain = result['garbage_retrain_us'][0]
    loss_us = (events_of(name, 'L')[0] - garbage[0]) / 1e3
    print(f'garbage: retrain after {retrain} us, loss after {loss_us:.1f} us')
    assert 27.0 <= retrain <= check_rx.SILENCE_NS / 1e3 and tb['retrain_pulses'] >= 1, result
    assert loss_us <= check_rx.GARBAGE_LOSS_NS / 1e3, loss_us


def test_head_rx_trains_after_a_burst(icarus_package):
    # Training waits while back-to-back packets pass and ends soon after the burst.
    name = 'head_rx_train_traffic'
    case = load_case('train_traffic')
    _, tb, result, _ = run_head_rx(name, case, head_rx_sources(icarus_package))
    _, starts = check_rx.read_events(BUILD / name / 'events.txt')
    link_up = events_of(name, 'U')[0]
    burst_end = starts[case['events'][0]['after']] + check_rx.PACKET_NS
    trained = events_of(name, 'T')[0]
    assert starts[0] < link_up < burst_end < trained, (link_up, burst_end, trained)
    after_us = (trained - burst_end) / 1e3
    print(f'train_traffic: link up {link_up / 1e3:.1f} us, burst ends {burst_end / 1e3:.1f} us, '
          f'trained {after_us:.1f} us later, eyes {tb["eye0_min"]} and {tb["eye1_min"]}')
    assert after_us <= 80.0 and not eye_problems(tb), (after_us, tb)


def test_head_rx_catches_fault(icarus_package):
    broken = mutant(RTL / 'rx' / 'head_rx_framer.sv', 'head_rx_framer.sv',
                    "    crc_good <= crc == 16'h0000;", "    crc_good <= crc != 16'h0000;")
    _, tb, result, _ = run_head_rx('head_rx_fault', load_case('nominal'), head_rx_sources(icarus_package, [broken]))
    assert result['rows'] <= 1 and tb['crc_pulses'] >= 6, (result, tb)


def test_eye_check_catches_zero_delay(icarus_package):
    # The lane drive of the link model as it was, with a zero delay between the
    # lanes when their skews are equal, doubles lane 1's tap delay in Verilator.
    broken = mutant_edits(ROOT / 'sim' / 'models' / 'head_link.sv', 'head_link.sv', [
        ('    if (skew0 - skew1 < 0.001 && skew1 - skew0 < 0.001) begin\n      #(half_ns + skew0) lane = {bit1, bit0};\n'
         '      #(half_ns - skew0) clk = edge_level;\n    end else if (skew0 < skew1) begin',
         '    if (skew0 <= skew1) begin')])
    _, tb, _, _ = run_head_rx('head_rx_zero_delay', load_case('nominal'), head_rx_sources(icarus_package, [broken]))
    assert eye_problems(tb) == [1], tb


# Faults planted in copies of the receiver, each with the case it runs on, changes
# that cut the case short where the rest of it is not needed, and the checks that
# must fail on it.
RX_FAULTS = {
    # the packet whose start bytes set the deskew is dropped
    'first_packet_dropped': ('head_rx_framer.sv', 'nominal', {}, [
        ("              index      <= 9'd1;\n              state      <= F_PACKET;\n            end else begin",
         "              index      <= 9'd1;\n              state      <= F_HUNT;\n            end else begin")],
        {'missed_after_training'}),
    # a packet is taken only after a run of training bytes
    'idle_before_start': ('head_rx_framer.sv', 'back_to_back', {}, [
        ('            if (start_pair) begin', '            if (start_pair && hit0 && hit1) begin')],
        {'missed_after_training'}),
    # a stopped clock counts as in range
    'stopped_clock_in_range': ('head_rx_monitor.sv', 'unplug', {'packets': 5, 'idle_after': 8000}, [
        ('  localparam int COUNT_LOW      = 284;', '  localparam int COUNT_LOW      = 0;')],
        {'loss_late'}),
    # the range is wide enough to take a chattering clock
    'chatter_in_range': ('head_rx_monitor.sv', 'chatter', {'packets': 5, 'idle_after': 8000, 'ns': 100000}, [
        ('  localparam int COUNT_LOW      = 284;', '  localparam int COUNT_LOW      = 40;')],
        {'loss_late'}),
    # no probe after the first one fails
    'probe_once': ('head_rx_monitor.sv', 'absent', {}, [
        ("            windows <= windows + 1'b1;\n            if (windows == PROBE_DUE) begin",
         '            if (windows == PROBE_DUE) begin')],
        {'return_late', 'probe_gap'}),
    # sixteen return windows instead of eight
    'slow_return': ('head_rx_monitor.sv', 'absent', {}, [
        ('  localparam int RETURN_WINDOWS = 8;', '  localparam int RETURN_WINDOWS = 16;')],
        {'return_late'}),
    # failed packets never reach the monitor
    'crc_not_counted': ('head_rx_core.sv', 'crc_burst', {'packets': 55, 'corrupt_runs': [[3, 54]], 'events': []}, [
        ('    .clock_monitor(rx_clk_mon), .packet_bad(crc_error || row_malformed), .packet_good,',
         "    .clock_monitor(rx_clk_mon), .packet_bad(1'b0), .packet_good,")],
        {'crc_loss_missed'}),
    # garbage on a running clock is not noticed by the framer
    'no_silence_watch': ('head_rx_framer.sv', 'garbage', {}, [
        ("        if (quiet0 == 3'(QUIET) && quiet1 == 3'(QUIET))\n          silence <= '0;",
         "        if (1'b1)\n          silence <= '0;")],
        {'garbage_retrain_late', 'garbage_loss_missed'}),
    # lanes that stay untrained are never lost
    'untrained_kept': ('head_rx_monitor.sv', 'garbage', {}, [
        ("!settling) || crc_full || untrained_full;", "!settling) || crc_full;")],
        {'garbage_loss_missed'}),
}


def shortened(case, changes):
    """A case with its packet count, the idle and length of its first event, or
    other fields replaced."""
    case = json.loads(json.dumps(case))
    for key, value in changes.items():
        if key in ('idle_after', 'ns'):
            case['events'][0][key] = value
        else:
            case[key] = value
    return case


@pytest.mark.parametrize('fault', sorted(RX_FAULTS))
def test_head_rx_link_checks_catch_fault(fault, icarus_package):
    file, case, changes, edits, expected = RX_FAULTS[fault]
    broken = mutant_edits(RTL / 'rx' / file, f'{fault}_{file}', edits)
    _, tb, result, log = run_head_rx(f'head_rx_{fault}', shortened(load_case(case), changes),
                                     head_rx_sources(icarus_package, [broken]))
    assert tb['errors'] == 0, log[-3000:]
    assert expected <= set(link_problems(result)), result


# Lanes with 500 ps of jitter either way on every bit. A tap sees a steady training
# byte only where its sample lies more than 500 ps from both ends of the bit, which
# leaves 66.7 - 2 x 20 = 26.7 of the 25 ps taps. A tap up to three taps outside that
# core sees a lane change on few enough bits to pass one window by chance.
JITTER_EYE_CHANGES = {'jitter_ps': 500, 'packets': 4, 'corrupt': []}
JITTER_EYE_TAPS = (26, 32)


def jitter_eye_problems(tb):
    """Lanes whose eye under heavy jitter took in taps that do not always see the pattern."""
    low, high = JITTER_EYE_TAPS
    return [lane for lane in (0, 1) if not low <= tb[f'eye{lane}_min'] <= tb[f'eye{lane}_max'] <= high]


def run_jitter_eye(name, seed, sources):
    case = shortened(load_case('nominal'), dict(JITTER_EYE_CHANGES, seed=seed))
    _, tb, result, log = run_head_rx(name, case, sources)
    print(f'{name}: eyes {tb["eye0_min"]} and {tb["eye1_min"]} taps, {result["rows"]} rows')
    assert tb['errors'] == 0 and tb['timeout'] == 0 and tb['trainings'] >= 1, log[-3000:]
    return tb, result


@pytest.mark.parametrize('seed', [3, 4])
def test_head_rx_jitter_eye(seed, icarus_package):
    tb, result = run_jitter_eye(f'head_rx_jitter_eye_{seed}', seed, head_rx_sources(icarus_package))
    assert result['rows'] == 4 and result['mismatched'] == 0 and result['losses'] == 0, result
    assert not jitter_eye_problems(tb), tb


# Faults in the judgement of a tap, each with the lane whose eye must then leave the
# width above.
TRAIN_FAULTS = {
    # a slot that differs from the window's first does not clear steady
    'steady0_kept': ([('first || steady0 && !differ0;', 'first || steady0;')], 0),
    'steady1_kept': ([('first || steady1 && !differ1;', 'first || steady1;')], 1),
}


@pytest.mark.parametrize('fault', sorted(TRAIN_FAULTS))
def test_head_rx_jitter_eye_catches_fault(fault, icarus_package):
    edits, lane = TRAIN_FAULTS[fault]
    broken = mutant_edits(RTL / 'rx' / 'head_rx_train.sv', f'{fault}_head_rx_train.sv', edits)
    tb, _ = run_jitter_eye(f'head_rx_{fault}', 4, head_rx_sources(icarus_package, [broken]))
    assert jitter_eye_problems(tb) == [lane], tb


# Faults in the packet checks, each with the case whose words or events must then
# differ from what the case expects.
PACKET_FAULTS = {
    # a packet that runs on past its CRC is taken
    'long_taken': ('length', [('          length_bad <= !start_pair && !idle_pair;', "          length_bad <= 1'b0;")]),
    # a packet cut short by the next one's start bytes is not noticed
    'short_missed': ('length', [('      cut    <= next_start0 && next_start1 && idle_quiet;', "      cut    <= 1'b0;")]),
    # the header fields are not checked
    'header_unchecked': ('header_bad', [("              header_bad <= byte0[4:0] != 5'd0 || byte1 >= 8'(HEIGHT);",
                                         "              header_bad <= 1'b0;")]),
    # a failed row is let through
    'failed_row_kept': ('crc_errors', [("          hold_write <= hold_commit;\n          if (length_bad || crc_good)",
                                        "          hold_commit <= hold_write;\n          if (length_bad || crc_good)")]),
}


@pytest.mark.parametrize('fault', sorted(PACKET_FAULTS))
def test_head_rx_packet_checks_catch_fault(fault, icarus_package):
    case_name, edits = PACKET_FAULTS[fault]
    broken = mutant_edits(RTL / 'rx' / 'head_rx_framer.sv', f'{fault}_head_rx_framer.sv', edits)
    case = load_case(case_name)
    with pytest.raises(AssertionError):
        check_head_rx(f'head_rx_{fault}', case,
                      *run_head_rx(f'head_rx_{fault}', case, head_rx_sources(icarus_package, [broken])))


# Faults that the testbench's own assertions must report, each with its case and
# the changes that cut the case short.
TB_FAULTS = {
    # The monitor only reports the loss, and the FIFO has neither the flush nor
    # the link_up gate, so words keep coming while the link is down.
    'fifo_open': ('restart', {'packets': 8}, [
        ('head_rx_monitor.sv', [
            ("        eclk_stop   <= 1'b1;\n        clock_reset <= 1'b1;\n        rx_arst_n   <= 1'b0;\n        link_up     <= 1'b0;",
             "        link_up     <= 1'b0;")]),
        ('head_rx_core.sv', [
            ('.rd_flush(link_lost)', ".rd_flush(1'b0)"),
            ('.rd_ready(out_ready && link_up)', '.rd_ready(out_ready)'),
            ('  assign out_valid = fifo_valid && link_up;', '  assign out_valid = fifo_valid;')])],
        'sample FIFO delivers while the link is down'),
    # the edge clock is left running after a loss, so the next probe releases
    # the divider and gearboxes on a running clock
    'running_eclk': ('restart', {}, [
        ('head_rx_monitor.sv', [("        eclk_stop   <= 1'b1;\n        clock_reset <= 1'b1;", "        clock_reset <= 1'b1;")])],
        'edge clock running as the clock network leaves reset'),
    # aligned stays up after a loss until the receive domain is seen in reset
    'aligned_held': ('restart', {'packets': 8}, [
        ('head_rx_core.sv', [('      aligned        <= watch && trained_seen;',
                              '      aligned        <= (watch || aligned) && trained_seen;')])],
        'aligned while the link is down'),
    # link_lost is never cleared
    'link_lost_held': ('unplug', {'packets': 5, 'idle_after': 8000}, [
        ('head_rx_monitor.sv', [("      link_lost <= 1'b0;\n", '')])],
        'link_lost is not the one cycle in which link_up falls'),
}


@pytest.mark.parametrize('fault', sorted(TB_FAULTS))
def test_head_rx_assertions_catch_fault(fault, icarus_package):
    case, changes, files, message = TB_FAULTS[fault]
    broken = [mutant_edits(RTL / 'rx' / file, f'{fault}_{file}', edits) for file, edits in files]
    case = shortened(load_case(case), changes)
    _, tb, _, log = run_head_rx(f'head_rx_{fault}', case, head_rx_sources(icarus_package, broken))
    assert tb['errors'] > 0 and message in log, log[-3000:]


def test_head_rx_checker_catches_bad_word(icarus_package, tmp_path):
    case = load_case('nominal')
    case['packets'] = 4
    _, _, result, _ = run_head_rx('head_rx_short', case, head_rx_sources(icarus_package))
    assert result['rows'] >= 2 and result['mismatched'] == 0, result
    work = BUILD / 'head_rx_short'
    lines = (work / 'received.txt').read_text().splitlines()
    index = next(i for i, line in enumerate(lines) if line.startswith('W 0'))
    lines[index] = f'W {int(lines[index][2:], 16) ^ 0x800:09x}'
    (tmp_path / 'received.txt').write_text('\n'.join(lines) + '\n')
    result = check_rx.check(work / 'expected.json', tmp_path / 'received.txt')
    assert result['mismatched'] == 1


# Event logs with one fault each, times in ns. Each edit replaces one line of the
# good log with none or more lines, and the checker must name exactly that fault.
GOOD_LOG = [
    'R 30000', 'U 300000', 'T 350000', 'P 0 360000', 'G 367000',
    'B 400000 420000', 'L 430000', 'R 860000', 'U 1100000', 'T 1150000', 'P 1 1200000', 'G 1207000',
    'Y 1230000', 'N 1230000', 'X 1210000 4100000', 'L 3700000', 'R 4150000', 'U 4400000', 'T 4450000',
    'E 4500000']
LOG_FAULTS = {
    'loss_late': [('L 430000', [])],
    'return_late': [('U 1100000', ['U 1160000'])],
    'retrain_late': [('T 1150000', ['T 2430000']), ('E 4500000', ['E 4600000'])],
    'spurious_losses': [('G 367000', ['G 367000', 'L 380000', 'U 380100'])],
    'up_while_bad': [('B 400000 420000', ['B 400000 420000', 'U 410000', 'L 410100'])],
    'missed_after_training': [('P 1 1200000', ['P 1 1200000', 'P 2 1201000'])],
    'probe_gap': [('R 860000', ['R 930000'])],
    'crc_loss_missed': [('G 1207000', [f'C {1207000 + 7000 * n}' for n in range(16)])],
    'garbage_retrain_late': [('Y 1230000', ['Y 1250000'])],
    'garbage_loss_missed': [('L 3700000', ['L 3800000'])],
}


def write_log(path, lines):
    path.write_text('\n'.join(lines) + '\n')
    return path


def test_link_checker_on_good_log(tmp_path):
    result = check_rx.check_link(write_log(tmp_path / 'events.txt', GOOD_LOG), [0, 1])
    assert link_problems(result) == [] and result['required'] == 2, result


@pytest.mark.parametrize('fault', sorted(LOG_FAULTS))
def test_link_checker_catches_fault(fault, tmp_path):
    lines = list(GOOD_LOG)
    for old, new in LOG_FAULTS[fault]:
        at = lines.index(old)
        lines[at:at + 1] = new
    result = check_rx.check_link(write_log(tmp_path / 'events.txt', lines), [0, 1])
    assert link_problems(result) == [fault], result


def test_link_checker_rejects_bad_log(tmp_path):
    with pytest.raises(ValueError):
        check_rx.check_link(write_log(tmp_path / 'events.txt', GOOD_LOG[:-1]), [0, 1])
    with pytest.raises(ValueError):
        check_rx.check_link(write_log(tmp_path / 'events.txt', GOOD_LOG + ['Q 5']), [0, 1])


def test_link_packets_match_model():
    """Our packet writer and the system model's encoder give the same bytes."""
    sys.path.insert(0, str(ROOT / 'model'))
    from itof import link
    rng = random.Random(9)
    for frame, subframe, row in ((0, 0, 0), (0xBEEF, 7, 239), (513, 3, 17)):
        tap_a = [rng.randrange(4096) for _ in range(320)]
        tap_b = [rng.randrange(4096) for _ in range(320)]
        assert link_gen.packet(frame, subframe, row, tap_a, tap_b) == link.encode_packet(frame, subframe, row, tap_a, tap_b)


# tap_cal_pack

sys.path.insert(0, str(TB / 'cal'))
import cal_gen  # noqa: E402
import check_cal  # noqa: E402


def run_cal(name, package, seed, valid, ready, source=None):
    work = BUILD / name
    work.mkdir(parents=True, exist_ok=True)
    stimulus = cal_gen.build(seed, rows=2)
    (work / 'commands.txt').write_text('\n'.join(stimulus.commands) + '\n')
    (work / 'expected.json').write_text(json.dumps({'words': stimulus.expected, 'snapshots': stimulus.snapshots}))
    log = icarus(name, [package, source or RTL / 'cal' / 'tap_cal_pack.sv', TB / 'cal' / 'tap_cal_pack_tb.sv'],
                 'tap_cal_pack_tb', dict(COMMANDS=f'"{work / "commands.txt"}"', OUT_FILE=f'"{work / "received.txt"}"',
                                         SEED=seed, VALID_PERCENT=valid, READY_PERCENT=ready))
    return summary(log, 'tap_cal_pack_tb'), check_cal.check(work / 'expected.json', work / 'received.txt')


@pytest.mark.parametrize('seed, valid, ready', [(1, 80, 70), (2, 100, 100), (3, 50, 20), (4, 95, 5)])
def test_tap_cal_pack(seed, valid, ready, icarus_package):
    tb, result = run_cal(f'tap_cal_pack_{seed}', icarus_package, seed, valid, ready)
    assert tb['errors'] == 0
    assert result['words'] == result['expected_words'] > 9000 and result['mismatched'] == 0, result
    assert result['snapshots'] == result['expected_snapshots'] == 4 and result['snapshot_mismatches'] == 0, result


def test_tap_cal_pack_catches_fault(icarus_package):
    broken = mutant(RTL / 'cal' / 'tap_cal_pack.sv', 'tap_cal_pack.sv',
                    "raw_a == 12'hFFF || raw_b == 12'hFFF;", "raw_a == 12'hFFF && raw_b == 12'hFFF;")
    _, result = run_cal('tap_cal_pack_fault', icarus_package, 1, 80, 70, broken)
    assert result['mismatched'] > 0, result


# Offset commits against the table copy, with one word a clock in and out, so the
# commands are timed in clocks.
def run_cal_races(name, package, seed, source=None):
    work = BUILD / name
    work.mkdir(parents=True, exist_ok=True)
    stimulus = cal_gen.build_commit_races(seed)
    (work / 'commands.txt').write_text('\n'.join(stimulus.commands) + '\n')
    (work / 'expected.json').write_text(json.dumps({'words': stimulus.expected, 'snapshots': stimulus.snapshots}))
    log = icarus(name, [package, source or RTL / 'cal' / 'tap_cal_pack.sv', TB / 'cal' / 'tap_cal_pack_tb.sv'],
                 'tap_cal_pack_tb', dict(COMMANDS=f'"{work / "commands.txt"}"', OUT_FILE=f'"{work / "received.txt"}"',
                                         SEED=seed, VALID_PERCENT=100, READY_PERCENT=100))
    return summary(log, 'tap_cal_pack_tb'), check_cal.check(work / 'expected.json', work / 'received.txt')


@pytest.mark.parametrize('seed', [1, 2])
def test_tap_cal_commit_races(seed, icarus_package):
    tb, result = run_cal_races(f'tap_cal_races_{seed}', icarus_package, seed)
    print(f'tap_cal_races_{seed}: writes during the copy seen old {result["either_old"]}, new {result["either_new"]}')
    assert tb['errors'] == 0
    assert result['words'] == result['expected_words'] > 3000 and result['mismatched'] == 0, result
    assert result['snapshots'] == result['expected_snapshots'] == 10 and result['snapshot_mismatches'] == 0, result


CAL_RACE_FAULTS = {
    # a commit during a copy is ignored
    'no_restart': [('      if (ofs_commit) begin\n        copying    <= 1\'b1;',
                    '      if (ofs_commit && !copying) begin\n        copying    <= 1\'b1;')],
    # the banks swap while the copy still runs
    'early_swap': [('      else if (copy_store && !copy_write && !copying)', '      else if (copying)')],
    # the copy runs eight clocks long, so the swap comes late
    'long_copy': [('        if (copy_entry == 10\'(2 * WIDTH - 1))', '        if (copy_entry == 10\'(2 * WIDTH + 7))')],
    # a write during the copy lands in the entry being copied
    'write_into_copy': [('    copy_value <= shadow[copy_entry];', '    copy_value <= ofs_we ? ofs_data : shadow[copy_entry];')],
}


@pytest.mark.parametrize('fault', sorted(CAL_RACE_FAULTS))
def test_tap_cal_commit_races_catch_fault(fault, icarus_package):
    broken = mutant_edits(RTL / 'cal' / 'tap_cal_pack.sv', f'{fault}_tap_cal_pack.sv', CAL_RACE_FAULTS[fault])
    _, result = run_cal_races(f'tap_cal_races_{fault}', icarus_package, 1, broken)
    assert result['mismatched'] > 0, result


# synthesis and out-of-context placement

def synthesis(part):
    for tool in ('yosys', 'nextpnr-ecp5'):
        need(tool)
    work = BUILD / f'synth_{part}'
    code, log = run(['sh', TB / 'rx' / 'synth.sh', work, '1', part], ROOT, 1500)
    assert code == 0, log[-3000:]
    return work


def stat_cells(path):
    return {match[2]: int(match[1]) for match in re.finditer(r'^\s+(\d+)\s+(\S+)$', path.read_text(), re.M)}


def fmax(path, clock):
    """The clock's frequency after routing, the last one nextpnr reports."""
    found = re.findall(rf"Max frequency for clock\s+'{clock}': ([\d.]+) MHz", path.read_text())
    assert found, f'no Fmax for {clock} in {path.name}'
    return float(found[-1])


def test_synthesis():
    work = synthesis('rx')
    rx = stat_cells(work / 'head_rx_stat.txt')
    # the receive FIFO and the hold buffer
    block_rams = rx.get('DP16KD', 0) + rx.get('PDPW16KD', 0)
    assert (block_rams, rx.get('IDDRX2F'), rx.get('DELAYF'), rx.get('ECLKSYNCB'), rx.get('CLKDIVF')) == (2, 2, 2, 1, 1), rx
    assert fmax(work / 'core_pnr.log', 'sclk') >= 200.0
    assert fmax(work / 'core_pnr.log', 'mem_clk') >= 178.0
    assert fmax(work / 'head_rx_pnr.log', r'\$glbnet\$sclk') >= 150.0


def test_cal_synthesis():
    work = synthesis('cal')
    cal = stat_cells(work / 'cal_stat.txt')
    # two offset banks and the host's shadow table
    assert (cal.get('MULT18X18D'), cal.get('DP16KD')) == (2, 3), cal
    assert fmax(work / 'cal_pnr.log', 'clk') >= 133.33


def test_fmax_reads_the_routed_figure(tmp_path):
    log = tmp_path / 'pnr.log'
    log.write_text("Info: Max frequency for clock 'sclk': 230.00 MHz (PASS at 200.00 MHz)\n"
                   "Info: Max frequency for clock 'sclk': 190.00 MHz (FAIL at 200.00 MHz)\n")
    assert fmax(log, 'sclk') == 190.0
    with pytest.raises(AssertionError):
        fmax(log, 'mem_clk')
