"""Flash and PHY management blocks of the control unit against the flash and PHY models,
and the models' own checks, each planted once."""

import fcntl
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / 'tb' / 'coverage'))
import line_coverage  # noqa: E402

BUILD = line_coverage.build_root() / 'ctrl_global'

BENCHES = {
    'ctrl_flash_tb': ['rtl/common/sync_bit.sv', 'rtl/eth/eth_crc32.sv', 'rtl/ctrl/ctrl_spi.sv',
                      'rtl/ctrl/ctrl_flash.sv', 'sim/ecp5/USRMCLK.v', 'sim/models/spi_flash.sv',
                      'tb/ctrl/ctrl_flash_tb.sv'],
    'ctrl_mdio_tb': ['rtl/common/sync_bit.sv', 'rtl/ctrl/ctrl_mdio.sv', 'sim/models/phy_mdio.sv',
                     'tb/ctrl/ctrl_mdio_tb.sv'],
    'model_checks_tb': ['sim/models/spi_flash.sv', 'sim/models/phy_mdio.sv',
                        'tb/ctrl/model_checks_tb.sv'],
}


@pytest.fixture(scope='module')
def binaries():
    BUILD.mkdir(parents=True, exist_ok=True)
    # Parallel test processes build once, under a lock, for each test run.
    run_id = os.environ.get('PYTEST_XDIST_TESTRUNUID', str(os.getpid()))
    marker = BUILD / 'built_for'
    with open(BUILD / '.lock', 'w') as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if not (marker.exists() and marker.read_text() == run_id):
            for top, sources in BENCHES.items():
                objects = BUILD / top
                shutil.rmtree(objects, ignore_errors=True)
                result = subprocess.run(
                    ['verilator', '--binary', '--timing', '--timescale', '1ns/1ps', '-j', '2',
                     '-Wno-fatal', '-Wno-lint', '-Wno-style', '--top-module', top,
                     '--Mdir', str(objects), *line_coverage.verilator_options(),
                     *[str(ROOT / s) for s in sources]],
                    capture_output=True, text=True, timeout=600)
                assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
            marker.write_text(run_id)
    return {top: BUILD / top / f'V{top}' for top in BENCHES}


def run(binary, *args):
    result = subprocess.run([str(binary), *args], capture_output=True, text=True, timeout=300,
                            cwd=BUILD)
    return result.stdout + result.stderr


FLASH = ['startup_load', 'reload', 'load_busy', 'load_stuck', 'read_id', 'read', 'program',
         'erase', 'status', 'refuse', 'timeout', 'no_register']


@pytest.mark.parametrize('scenario', FLASH)
def test_flash(binaries, scenario):
    output = run(binaries['ctrl_flash_tb'], f'+test={scenario}')
    assert f'PASS {scenario}' in output, output[-3000:]


# Page programs that end inside a buffer word and one that ends on a word. The RTL's own
# checks stop a Verilator run, so an $error fails the test as well.
@pytest.mark.parametrize('count', [1, 6, 125, 8])
def test_flash_program_bytes(binaries, count):
    output = run(binaries['ctrl_flash_tb'], '+test=program_bytes', f'+bytes={count}')
    assert '%Error' not in output, output[-3000:]
    assert 'PASS program_bytes' in output, output[-3000:]


# A copy of ctrl_flash that stores what MISO carries during a program into the buffer, as
# it does for a read. Six bytes must stop the run on the block's buffer check, and eight,
# where that check stays quiet, must fail the read of FLASH_BUFFER after the program.
def test_program_checks_catch_a_store_during_a_program(tmp_path):
    path = 'rtl/ctrl/ctrl_flash.sv'
    text = (ROOT / path).read_text()
    old = '        else if (!take_program) begin\n'
    assert text.count(old) == 1, 'the receive branch is not in ctrl_flash.sv once'
    copy = tmp_path / 'ctrl_flash.sv'
    copy.write_text(text.replace(old, '        else begin\n'))
    sources = [copy if s == path else ROOT / s for s in BENCHES['ctrl_flash_tb']]
    objects = tmp_path / 'obj'
    result = subprocess.run(
        ['verilator', '--binary', '--timing', '--timescale', '1ns/1ps', '-j', '2',
         '-Wno-fatal', '-Wno-lint', '-Wno-style', '--top-module', 'ctrl_flash_tb',
         '--Mdir', str(objects), *map(str, sources)],
        capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    output = run(objects / 'Vctrl_flash_tb', '+test=program_bytes', '+bytes=6')
    assert 'ctrl_flash: buffer word 1 read and written in one clock' in output, output[-3000:]
    assert 'PASS program_bytes' not in output, output[-3000:]
    output = run(objects / 'Vctrl_flash_tb', '+test=program_bytes', '+bytes=8')
    assert '%Error' not in output, output[-3000:]
    assert 'FLASH_BUFFER word 0 after a program of 8 reads' in output, output[-3000:]
    assert 'FAIL program_bytes' in output, output[-3000:]


# The specification answers every access except a read of FLASH_STATUS busy while an
# operation runs. ctrl_flash answers a read of FLASH_COMMAND during an erase done, with
# data 0.
def test_flash_busy_reads(binaries):
    output = run(binaries['ctrl_flash_tb'], '+test=busy_reads')
    assert 'PASS busy_reads' in output, output[-3000:]


# The load of four good records takes about 1.74 ms and that of four blank ones about
# 1.33 ms, and with a host access ahead of every write the load ends within about 2.05 ms
# (specification, Calibration records). The figures are given to 0.01 ms.
LOAD_FIGURES_US = {'quiet': (1740, 1330), 'host_busy': (2050, 1330)}
ROUNDING_US = 5


def load_times(output):
    found = dict(re.findall(r'^LOAD_TIME (good|blank) ([\d.]+) us$', output, re.M))
    assert set(found) == {'good', 'blank'}, output[-3000:]
    return float(found['good']), float(found['blank'])


@pytest.mark.parametrize('port', sorted(LOAD_FIGURES_US))
def test_calibration_load_time(binaries, port):
    output = run(binaries['ctrl_flash_tb'], '+test=load_time', *(['+host_busy'] if port == 'host_busy' else []))
    assert 'PASS load_time' in output, output[-3000:]
    good, blank = load_times(output)
    good_limit, blank_limit = LOAD_FIGURES_US[port]
    assert good <= good_limit + ROUNDING_US, f'four good records loaded in {good} us'
    assert blank <= blank_limit + ROUNDING_US, f'four blank records loaded in {blank} us'


def test_load_time_check_rejects_a_missing_figure():
    with pytest.raises(AssertionError):
        load_times('LOAD_TIME good 1700.0 us\nPASS load_time\n')


MDIO = ['read_write', 'busy', 'poll_link', 'phy_reset', 'reset_timing', 'gigabit_only', 'no_phy',
        'zero_id', 'unmapped']


@pytest.mark.parametrize('scenario', MDIO)
def test_mdio(binaries, scenario):
    output = run(binaries['ctrl_mdio_tb'], f'+test={scenario}')
    assert f'PASS {scenario}' in output, output[-3000:]


# each check of the testbenches against a planted fault, and the message it must give
@pytest.mark.parametrize('bench, scenario, fault, message', [
    ('ctrl_flash_tb', 'startup_load', 'bad_crc', 'head 0 got 0 writes, expected 643'),
    ('ctrl_flash_tb', 'reload', 'corrupt_read', 'head 3 got 0 writes, expected 643'),
    ('ctrl_flash_tb', 'reload', 'drop_loading', 'load write to 1002 with calibration_loading'),
    ('ctrl_flash_tb', 'load_busy', 'no_busy', 'GAIN_B of head 0 sent 1 times for 5 busy answers'),
    ('ctrl_flash_tb', 'load_stuck', 'no_busy', 'head 0 got 643 writes, expected 8'),
    ('ctrl_flash_tb', 'load_stuck', 'no_busy', 'expected loaded 1000, invalid 0110 and given up 0001'),
    ('ctrl_flash_tb', 'read_id', 'latency', 'answer 3 clocks after bus_req'),
    ('ctrl_flash_tb', 'read_id', 'wrong_id', 'FLASH_ID 00ef4017'),
    ('ctrl_flash_tb', 'read', 'corrupt_read', 'FLASH_BUFFER word 0'),
    ('ctrl_flash_tb', 'read', 'slow_read', 'SCK period 32.000 ns, minimum 40.00 ns'),
    ('ctrl_flash_tb', 'program', 'drop_writes', 'byte 0 of the page is ff'),
    ('ctrl_flash_tb', 'erase', 'drop_writes', 'byte 0 of the sector is 00'),
    ('ctrl_flash_tb', 'status', 'corrupt_read', 'status register reads 01'),
    ('ctrl_flash_tb', 'refuse', 'data_region', 'program at 408000 not refused'),
    ('ctrl_flash_tb', 'timeout', 'no_stuck', 'no timeout with the write in progress bit stuck'),
    ('ctrl_mdio_tb', 'read_write', 'corrupt_read', 'PHYID1 reads 0023'),
    ('ctrl_mdio_tb', 'read_write', 'latency', 'answer 1 clocks after bus_req'),
    ('ctrl_mdio_tb', 'read_write', 'slow_mdc', 'MDC period 400.000 ns, minimum 500.0 ns'),
    ('ctrl_mdio_tb', 'poll_link', 'ignore_link', 'link_up did not rise'),
    ('ctrl_mdio_tb', 'reset_timing', 'long_reset', 'phy_rst_n low for'),
    ('ctrl_mdio_tb', 'phy_reset', 'slow_ready', 'after reset release, the PHY needs 750000 ns'),
    ('ctrl_mdio_tb', 'phy_reset', 'keep_ability', 'register 4 holds 01e1 after the reset'),
    ('ctrl_mdio_tb', 'phy_reset', 'early_reset', 'ns after the PHY_RESET answer, expected 16000 to 42000 ns'),
    ('ctrl_mdio_tb', 'gigabit_only', 'claim_gigabit', 'link_up rose with the link at 100 Mb/s'),
    ('ctrl_mdio_tb', 'no_phy', 'phy_fitted', 'link_up rose with no PHY'),
])
def test_fault_is_caught(binaries, bench, scenario, fault, message):
    output = run(binaries[bench], f'+test={scenario}', f'+fault={fault}')
    assert f'FAIL {scenario}' in output, output[-3000:]
    assert message in output, output[-3000:]


def test_models_pass_good_traffic(binaries):
    output = run(binaries['model_checks_tb'], '+case=good')
    assert 'RESULT good flash 0 phy 0' in output, output[-3000:]


@pytest.mark.parametrize('case, message', [
    ('no_wel', 'page program without WEL'),
    ('while_busy', 'command 9f while write in progress'),
    ('over_data', 'program over data at 400000'),
    ('short_deselect', 'CS# high for 20.000 ns between commands'),
    ('fast_read', 'SCK period 16.000 ns, minimum 20.00 ns (opcode 03)'),
    ('fast_clock', 'SCK period 6.000 ns, minimum 7.50 ns'),
    ('setup', 'DI changed 1.000 ns before SCK rise'),
    ('hold', 'DI changed 2.000 ns after SCK rise'),
    ('hold_pin', 'HOLD# not high during a command'),
    ('fast_mdc', 'MDC period 300.000 ns, minimum 400.0 ns'),
    ('mdio_setup', 'MDIO changed 5.000 ns before MDC rise'),
    ('short_reset', 'phy_rst_n low for 5000 ns, minimum 10000 ns'),
    ('early_frame', 'frame 1200 ns after reset release'),
])
def test_model_check_fires(binaries, case, message):
    output = run(binaries['model_checks_tb'], f'+case={case}')
    assert 'RESULT' in output, output[-3000:]
    assert message in output, output[-3000:]


# The flags and flat forms that replace a slower expression are held against it by an RTL
# check. A copy with the new form one step off must stop the run with that check's message.
CHECK_FAULTS = {
    'spi_last_bit': ('rtl/ctrl/ctrl_spi.sv', "last_bit     <= bit_number == total_bits;",
                     "last_bit     <= bit_number + 14'd1 == total_bits;",
                     'read_id', 'ctrl_spi: data_byte_in'),
    'receive_mode': ('rtl/ctrl/ctrl_flash.sv', "take_id      <= op == OP_READ_ID;",
                     "take_id      <= op == OP_READ;", 'read_id', 'ctrl_flash: receive mode'),
    'magic': ('rtl/ctrl/ctrl_flash.sv', "received_byte == RECORD_MAGIC[7:0]",
              "received_byte == RECORD_MAGIC[15:8]", 'startup_load', 'ctrl_flash: magic compare'),
    'record_good': ('rtl/ctrl/ctrl_flash.sv', "record_good <= magic_good && crc_good;",
                    "record_good <= magic_good && !crc_good;", 'startup_load',
                    'ctrl_flash: record_good'),
    'poll_limit': ('rtl/ctrl/ctrl_flash.sv', "timer == 27'(POLL_LIMIT - 1)",
                   "timer == 27'(POLL_LIMIT - 2)", 'timeout', 'ctrl_flash: poll_expired'),
    'busy_limit': ('rtl/ctrl/ctrl_flash.sv', "timer != 27'(BUSY_LIMIT - 1)",
                   "timer != 27'(BUSY_LIMIT - 2)", 'load_stuck', 'ctrl_flash: busy_time_left'),
    'index_flags': ('rtl/ctrl/ctrl_flash.sv', "index_second <= write_index == 11'd1;",
                    "index_second <= write_index == 11'd2;", 'startup_load',
                    'ctrl_flash: index flags'),
    'record_word': ('rtl/ctrl/ctrl_flash.sv', "record_word <= record_word + 9'(write_index[0]);",
                    "record_word <= record_word + 9'(!write_index[0]);", 'startup_load',
                    'ctrl_flash: record_word'),
    'starting': ('rtl/ctrl/ctrl_flash.sv', "command_asked <= bus_req && bus_offset == 7'h00",
                 "command_asked <= bus_req && bus_offset == 7'h01", 'read_id',
                 'ctrl_flash: starting'),
    'reset_request': ('rtl/ctrl/ctrl_mdio.sv', "reset_pending && !reset_request &&", "reset_pending &&",
                      'phy_reset', 'ctrl_mdio: reset_request'),
    'load_contents': ('rtl/ctrl/ctrl_mdio.sv', "      POLL_SECOND:\n        load_register = GBSR;",
                      "      POLL_SECOND:\n        load_register = BMSR;", 'poll_link',
                      'the priority chain gives'),
    'load_running': ('rtl/ctrl/ctrl_mdio.sv', "assign chain_next = frame_done && !reset_pending;",
                     "assign chain_next = !reset_pending;", 'poll_link',
                     'ctrl_mdio: frame loaded while one is running'),
}


@pytest.mark.parametrize('fault', sorted(CHECK_FAULTS))
def test_rtl_check_catches_fault(tmp_path, fault):
    path, old, new, scenario, message = CHECK_FAULTS[fault]
    text = (ROOT / path).read_text()
    assert text.count(old) == 1, f'{fault}: the line to change is not in {path} once'
    copy = tmp_path / Path(path).name
    copy.write_text(text.replace(old, new))
    bench = 'ctrl_mdio_tb' if 'mdio' in path else 'ctrl_flash_tb'
    sources = [copy if s == path else ROOT / s for s in BENCHES[bench]]
    objects = tmp_path / 'obj'
    result = subprocess.run(
        ['verilator', '--binary', '--timing', '--timescale', '1ns/1ps', '-j', '2',
         '-Wno-fatal', '-Wno-lint', '-Wno-style', '--top-module', bench,
         '--Mdir', str(objects), *map(str, sources)],
        capture_output=True, text=True, timeout=600)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    output = run(objects / f'V{bench}', f'+test={scenario}')
    assert message in output, output[-3000:]
    assert f'PASS {scenario}' not in output, output[-3000:]
