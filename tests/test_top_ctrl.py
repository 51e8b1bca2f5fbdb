"""Top-level testbench: the control unit's registers, I2C, flash, illumination and PHY
management driven by host scripts while all four heads stream, every UDP payload compared
with the model."""
import fcntl
import json
import os
import re
import shutil
import subprocess
import sys

import pytest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..'))
sys.path.insert(0, os.path.join(ROOT, 'tb', 'top'))
sys.path.insert(0, os.path.join(ROOT, 'model'))
import flash_image  # noqa: E402
import run_top  # noqa: E402
from itof import udp  # noqa: E402

# The binary is shared with test_top.py. ITOF_TOP_BUILD and ITOF_TOP_CTRL_RUNS move the
# build and the runs elsewhere.
BUILD = os.path.abspath(os.environ.get('ITOF_TOP_BUILD', os.path.join(run_top.line_coverage.build_root(), 'top')))
RUNS = os.path.abspath(os.environ.get('ITOF_TOP_CTRL_RUNS',
                                      os.path.join(run_top.line_coverage.build_root(), 'top_ctrl')))
SCRIPTS = os.path.join(ROOT, 'tests', 'cases', 'top_ctrl')
SCENE_FILE = os.path.join(ROOT, 'tests', 'cases', 'scenes', 'room_target.json')
START_IDLE_US = 3500.0
POWER_UP_SCENE = os.path.join(ROOT, 'tests', 'cases', 'scenes', 'room_walk.json')
POWER_UP_FRAMES = 2
# The last row of the two frames leaves about 0.7 ms after the last packet.
POWER_UP_DRAIN_US = 1500.0

# The data sector starts with this many bytes of flash_image.data_pattern, and so does the
# top sector of the bitstream region, which a refused program or erase must leave alone.
DATA_SECTOR = 0x404000
BITSTREAM_TOP = 0x3FF000
PATTERN_BYTES = 256

# The scripts hold values taken from the room_target case and times for the testbench's
# TIME_SCALE. A change that moves one of them fails here rather than as a host script
# mismatch.
CASE_FACTS = {
    'time_scale': 1000,
    'frames': 10,
    'rows': 8,
    'start_idle_ns': 3_500_000.0,
    'frame_period_ns': 740_693.3,
    'last_write_ns': 8_407_093.3,
    'last_packet_end_ns': 10_865_973.3,
    'crc_errors': [0, 0, 1, 0],
    'rows_invalid': [0, 0, 1, 0],
    'gain_a': [0x4000] * 4,
    'gain_b': [0x4304] * 4,
    'offsets_read': {(0, 0): 0x31, (0, 639): 0x37, (2, 1): 0x33, (2, 639): 0x34},
}


def script(name):
    return os.path.join(SCRIPTS, f'{name}.txt')


@pytest.fixture(scope='session')
def binary():
    return run_top.build_once(BUILD, 8)


@pytest.fixture(scope='session')
def model_case():
    """The room_target case, made by the model with the stream starting 1 ms later than in
    the short CI case. The 2,588 start-up writes of the four heads take about 2 ms once
    the testbench's host has seen the link and the receive eye search, and end 2.4 to
    2.7 ms after reset, so a head could open its first frame of the CI case before its
    commit."""
    path = os.path.join(RUNS, 'model_case')
    os.makedirs(RUNS, exist_ok=True)
    with open(os.path.join(RUNS, '.case_lock'), 'w') as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        subprocess.run([sys.executable, '-m', 'itof.tbgen', SCENE_FILE, path, '--size', 'short',
                        '--start-idle-us', str(START_IDLE_US)],
                       cwd=ROOT, env=dict(os.environ, PYTHONPATH=os.path.join(ROOT, 'model')),
                       check=True, capture_output=True)
    return path


@pytest.fixture(scope='session')
def power_up_case():
    """Two frames of room_walk after the same 3.5 ms of training bytes, every head's
    calibration in the flash. room_walk has no register event after the start, so the
    testbench's host is left with the few start-up writes that are no calibration, and its
    script starts about 1 ms into the run."""
    path = os.path.join(RUNS, 'power_up_model')
    os.makedirs(RUNS, exist_ok=True)
    with open(os.path.join(RUNS, '.case_lock'), 'w') as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        run_top.flash_case(POWER_UP_SCENE, path, START_IDLE_US, frames=POWER_UP_FRAMES)
    return path


def load_case(path):
    return json.load(open(os.path.join(path, 'case.json')))


def case_facts(path):
    """The values of CASE_FACTS as the case has them."""
    case = load_case(path)
    heads = case['heads']
    bench = open(os.path.join(ROOT, 'tb', 'top', 'tb_top.sv')).read()
    time_scale = re.search(r'parameter int TIME_SCALE\s*=\s*(\d+)', bench)
    facts = {
        'time_scale': int(time_scale.group(1)) if time_scale else None,
        'frames': case['frames'],
        'rows': case['rows'],
        'start_idle_ns': case['start_idle_ns'],
        'frame_period_ns': round(case['frame_period_ns'], 1),
        'last_write_ns': max(e['time_ns'] for h in heads for e in h['register_writes']),
        'last_packet_end_ns': max(h['last_packet_end_ns'] for h in heads),
        'crc_errors': [h['crc_errors'] for h in heads],
        'rows_invalid': [],
        'gain_a': [],
        'gain_b': [],
        'offsets_read': {},
    }
    for head in range(4):
        data = open(os.path.join(path, f'expected_head{head}.bin'), 'rb').read()
        facts['rows_invalid'].append(int((udp.decode_all(data)['flags'] & 1).sum()))
        gain_a, gain_b, offsets = flash_image.calibration(case, head)
        facts['gain_a'].append(gain_a)
        facts['gain_b'].append(gain_b)
        for (h, entry) in CASE_FACTS['offsets_read']:
            if h == head:
                facts['offsets_read'][(h, entry)] = offsets[entry]
    return facts


def make_case(model, name, host, flash=None, case=None):
    """A case folder under RUNS: a copy of the model's stimulus and expected payloads, the
    host script, and optionally flash contents and an edited case.json."""
    folder = os.path.join(RUNS, 'cases', name)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    for entry in os.listdir(model):
        if entry != 'case.json':
            shutil.copy(os.path.join(model, entry), folder)
    with open(os.path.join(folder, 'case.json'), 'w') as f:
        json.dump(case if case is not None else load_case(model), f)
    shutil.copy(host, os.path.join(folder, 'host.txt'))
    if flash is not None:
        flash_image.write_hex(flash, os.path.join(folder, 'flash.hex'))
    return folder


def run_case(binary, folder, drain_us=4000.0):
    """Runs a case and returns the problems, adding a host script that never reached its
    last line. The run ends drain_us after both the links and the script have ended, and
    the limit leaves the script 4 ms past the links and the drain."""
    name = os.path.basename(folder)
    run_dir = os.path.join(RUNS, 'run', name)
    case = load_case(folder)
    limit_us = max(h['last_packet_end_ns'] for h in case['heads']) / 1000.0 + drain_us + 4000.0
    problems = run_top.run(binary, folder, run_dir, limit_us=limit_us, drain_us=drain_us)
    log = open(os.path.join(run_dir, 'sim.log')).read()
    if 'tb_top: host end of script' not in log:
        problems.append('the host script did not reach its end')
    return problems, log


def host_lines(log):
    return [line for line in log.splitlines() if line.startswith('tb_top: ERROR host script')]


def test_case_facts(model_case):
    facts = case_facts(model_case)
    for key in ('frame_period_ns', 'last_write_ns', 'last_packet_end_ns'):
        facts[key] = round(facts[key], 1)
    assert facts == CASE_FACTS


def flash_contents(case, damaged=(3,)):
    contents = flash_image.image(case, damaged=damaged)
    for base in (DATA_SECTOR, BITSTREAM_TOP):
        for i, value in enumerate(flash_image.data_pattern(PATTERN_BYTES)):
            contents[base + i] = value
    return contents


@pytest.mark.long
def test_registers_and_i2c(binary, model_case):
    """Every register block while the heads stream, then a register write and a
    repeated-start read on the I2C bus of every head at once, and a NACK on head 2."""
    folder = make_case(model_case, 'registers', script('registers'))
    problems, log = run_case(binary, folder)
    assert not problems, '; '.join(problems + host_lines(log)[:10])


def test_flash(binary, model_case):
    """The calibration of heads 0 to 2 comes only from their flash records, so their
    pixels match the model only if the start-up load worked. Head 3's record fails its
    CRC and the head keeps its own register writes. The host then erases, programs and
    reads back a data sector, and a program and an erase below 0x400000 are refused."""
    case = load_case(model_case)
    edited = flash_image.without_calibration(case, heads=(0, 1, 2))
    folder = make_case(model_case, 'flash', script('flash'), flash=flash_contents(case), case=edited)
    problems, log = run_case(binary, folder)
    assert not problems, '; '.join(problems + host_lines(log)[:10])


def test_power_up(binary, power_up_case):
    """The host's power-up on heads that send only training bytes: STATUS bits 0 and 1 and
    ILLUM_STATUS bit 5 by 2.0 ms of the head clocks starting, I2C_READ at 0 after the
    eth_tx reset and once its queue has been emptied, and a 6-byte page program that
    leaves FLASH_BUFFER as written."""
    folder = make_case(power_up_case, 'power_up', script('power_up'))
    problems, log = run_case(binary, folder, drain_us=POWER_UP_DRAIN_US)
    assert not problems, '; '.join(problems + host_lines(log)[:10])


@pytest.mark.long
def test_illumination_and_link(binary, model_case):
    """Triggers and illumination on every head, a fault on head 1 while the others go
    on, the counters once every frame is out, and a PHY link drop after the last row,
    so that no row goes missing."""
    folder = make_case(model_case, 'illumination', script('illumination'))
    problems, log = run_case(binary, folder)
    assert not problems, '; '.join(problems + host_lines(log)[:10])


def crc32(data):
    """Ethernet FCS computation, bit by bit, kept apart from the generator's zlib."""
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = (crc >> 1) ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def test_flash_records():
    """The records the generator writes: layout, CRC and its byte order, and the damaged
    record."""
    assert crc32(b'123456789') == 0xCBF43926
    case = {'heads': [{'register_writes': [{'writes': [
        [0x1000 * (h + 1) + 0x002, 0x4000 + h], [0x1000 * (h + 1) + 0x003, 0x4100],
        [0x1000 * (h + 1) + 0x400, 0x123], [0x1000 * (h + 1) + 0x67F, 0xFFF],
        [0x1000 * (h + 1) + 0x000, 0x2]]}]} for h in range(4)]}
    contents = flash_image.image(case, damaged=(2,))
    for head in range(4):
        base = 0x400000 + 0x1000 * head
        data = bytes(contents[base + i] for i in range(1292))
        assert data[:4] == b'CAL1'
        assert data[4:8] == bytes([0x40 ^ (head == 2), head, 0x41, 0x00])
        assert data[8:10] == b'\x01\x23' and data[1286:1288] == b'\x0f\xff'
        assert set(data[10:1286]) == {0}
        assert (data[1288:] == crc32(data[:1288]).to_bytes(4, 'little')) == (head != 2)
        assert base + 1292 not in contents
