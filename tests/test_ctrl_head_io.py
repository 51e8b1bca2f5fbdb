"""Per-head control block (power, triggers, illumination, sensor I2C) against the sensor
and illumination driver models, one scenario a run, and each check family planted once."""

import fcntl
import os
import shutil
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / 'tb' / 'coverage'))
import line_coverage  # noqa: E402

BUILD = line_coverage.build_root() / 'ctrl_head_io'
SOURCES = [ROOT / p for p in (
    'tb/ctrl/lint.vlt',
    'rtl/common/sync_bit.sv',
    'rtl/ctrl/ctrl_i2c.sv',
    'rtl/ctrl/ctrl_head_io.sv',
    'sim/models/i2c_sensor.sv',
    'sim/models/illum_driver.sv',
    'tb/ctrl/ctrl_head_io_tb.sv',
)]

SCENARIOS = ['power', 'power_abort', 'trigger', 'phase_end', 'trig_power', 'illum', 'illum_room',
             'illum_late', 'illum_power', 'duty_zero_period', 'duty_short_period', 'duty_toggle',
             'fault', 'eth_reset', 'i2c', 'i2c_read_empty', 'i2c_nack', 'i2c_nack_clear', 'i2c_arbitration', 'i2c_queue',
             'i2c_commands']


@pytest.fixture(scope='module')
def simulator():
    BUILD.mkdir(parents=True, exist_ok=True)
    objects = BUILD / 'obj'
    # Parallel test processes build once, under a lock, for each test run.
    run_id = os.environ.get('PYTEST_XDIST_TESTRUNUID', str(os.getpid()))
    marker = BUILD / 'built_for'
    with open(BUILD / '.lock', 'w') as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if not (marker.exists() and marker.read_text() == run_id):
            shutil.rmtree(objects, ignore_errors=True)
            result = subprocess.run(
                ['verilator', '--binary', '--timing', '--timescale', '1ns/1ps', '-j', '2',
                 '-Wno-fatal', '-Wno-lint', '-Wno-style', '--top-module', 'ctrl_head_io_tb',
                 '--Mdir', str(objects), *line_coverage.verilator_options(), *map(str, SOURCES)],
                capture_output=True, text=True, timeout=900)
            assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
            marker.write_text(run_id)
    return objects / 'Vctrl_head_io_tb'


def run(simulator, scenario, fault=None, extra=()):
    args = [str(simulator), f'+test={scenario}', *extra]
    if fault:
        args.append(f'+fault={fault}')
    result = subprocess.run(args, capture_output=True, text=True, timeout=300, cwd=BUILD)
    return result.stdout + result.stderr


@pytest.mark.parametrize('scenario', SCENARIOS)
def test_scenario(simulator, scenario):
    output = run(simulator, scenario)
    assert f'PASS {scenario}' in output, output[-3000:]


# Every enable pulse must be long enough for an emitter driver to take (80 ns in the driver
# model), unless a fault cuts it.
@pytest.mark.parametrize('scenario', [
    'illum', 'illum_room', 'illum_late', 'duty_toggle', 'duty_zero_period', 'duty_short_period',
    'trigger', 'fault'])
def test_no_short_enable_pulse(simulator, scenario):
    output = run(simulator, scenario, extra=['+pulse_check'])
    assert f'PASS {scenario}' in output, output[-3000:]


# Each fault plants one bad input (a pin forced, a model told to misbehave or to expect
# other limits, or a busy answer taken as accepted), and the named check must fail.
@pytest.mark.parametrize('scenario, fault, message', [
    ('power', 'power_order', 'rst_n low while the supply settles'),
    ('power_abort', 'abort_release', 'lines released at once when rst_n falls'),
    ('trigger', 'trigger_phase', 'first pulse 103 clocks after trig_start'),
    ('phase_end', 'phase_end', 'TRIG_PHASE 2001: 13 clocks of light'),
    ('trig_power', 'trig_power', 'head 1: trig high in 1 clocks outside states 3 and 4'),
    ('illum', 'illum_limit', 'on-time over the limit'),
    ('illum_room', 'illum_room', 'illum_en rose with 9 clocks of on-time left'),
    ('illum_late', 'illum_late', 'clocks in 2 stretches'),
    ('duty_short_period', 'duty', 'clocks over 100 ms'),
    ('fault', 'illum_fault', 'times on with the fault asserted'),
    ('eth_reset', 'reset_latch', 'times on with the fault asserted'),
    ('i2c', 'i2c_mode', 'timing violations at the sensor'),
    ('i2c', 'i2c_data', 'byte 2 reads 199'),
    ('i2c_nack', 'i2c_nack', 'data NACK: I2C_STATUS'),
    ('i2c_nack_clear', 'i2c_nack_clear', 'clear 0 clocks after the NACK'),
    ('i2c_arbitration', 'i2c_arbitration', 'arbitration lost: I2C_STATUS'),
    ('i2c_queue', 'i2c_queue', 'accepted at level 16'),
    ('i2c_commands', 'i2c_commands', 'SDA low at a repeated start: I2C_STATUS'),
])
def test_fault_is_caught(simulator, scenario, fault, message):
    output = run(simulator, scenario, fault)
    assert f'FAIL {scenario}' in output, output[-3000:]
    assert message in output, output[-3000:]


# The flags that stand for a slower expression are held against it by an RTL check. One
# copy of the block carries four wrong flags, each switched on by a plusarg, and each must
# stop its run with that check's message. The same copy can show the read queue's RAM
# word in I2C_READ while the queue is empty, which the testbench must catch.
PLANTS = {
    'reset_asked': ("    else        reset_asked <= bus_req && bus_write && bus_offset == 5'h01 && bus_wdata[0];",
                    "    else        reset_asked <= (bus_req && bus_write && bus_offset == 5'h01 && bus_wdata[0]) ^\n"
                    "                               $test$plusargs(\"plant_reset_asked\");",
                    'power', 'ctrl_head_io: reset_asked'),
    'head_ready': ("    else        head_ready <= ready_next;",
                   "    else        head_ready <= $test$plusargs(\"plant_head_ready\") ? booted_next : ready_next;",
                   'power', 'ctrl_head_io: head_ready 1 in power state 3'),
    'illum_zero': ("      illum_zero  <= 1'b1;\n      illum_short <= 1'b1;",
                   "      illum_zero  <= !$test$plusargs(\"plant_illum_zero\");\n      illum_short <= 1'b1;",
                   'illum', 'ctrl_head_io: limit flags out of step'),
    'budget': ("      budget_spent  <= budget - BUDGET_COST;",
               "      budget_spent  <= budget - BUDGET_COST + 24'($test$plusargs(\"plant_budget\"));",
               'illum', 'ctrl_head_io: budget '),
    'read_byte': ("                                        read_level != 5'd0 ? read_byte : 8'd0};",
                  "                                        read_level != 5'd0 || $test$plusargs(\"plant_read_byte\") ?\n"
                  "                                        read_byte : 8'd0};",
                  'i2c_read_empty', 'I2C_READ after an eth_tx reset reads 000000b5'),
}


def test_rtl_checks_catch_planted_flags(tmp_path):
    source = ROOT / 'rtl' / 'ctrl' / 'ctrl_head_io.sv'
    text = source.read_text()
    for name, (old, new, _, _) in PLANTS.items():
        assert text.count(old) == 1, f'{name}: the line to change is not in ctrl_head_io.sv once'
        text = text.replace(old, new)
    copy = tmp_path / 'ctrl_head_io.sv'
    copy.write_text(text)
    objects = tmp_path / 'obj'
    result = subprocess.run(
        ['verilator', '--binary', '--timing', '--timescale', '1ns/1ps', '-j', '2',
         '-Wno-fatal', '-Wno-lint', '-Wno-style', '--top-module', 'ctrl_head_io_tb',
         '--Mdir', str(objects), *[str(copy if s == source else s) for s in SOURCES]],
        capture_output=True, text=True, timeout=900)
    assert result.returncode == 0, result.stdout[-3000:] + result.stderr[-3000:]
    for name, (_, _, scenario, message) in PLANTS.items():
        output = subprocess.run([str(objects / 'Vctrl_head_io_tb'), f'+test={scenario}', f'+plant_{name}'],
                                capture_output=True, text=True, timeout=300, cwd=tmp_path)
        text = output.stdout + output.stderr
        assert message in text, f'{name}: ' + text[-3000:]
        assert f'PASS {scenario}' not in text, f'{name}: ' + text[-3000:]
