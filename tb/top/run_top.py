#!/usr/bin/env python3
"""Build the top-level testbench once and run it on testbench cases, comparing with the model."""
import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))


def sources():
    package = os.path.join(ROOT, 'rtl/common/itof_pkg.sv')
    rtl = sorted(os.path.join(dp, f) for dp, _, fs in os.walk(os.path.join(ROOT, 'rtl'))
                 for f in fs if f.endswith('.sv'))
    rtl.remove(package)
    ecp5 = sorted(os.path.join(ROOT, 'sim/ecp5', f) for f in os.listdir(os.path.join(ROOT, 'sim/ecp5'))
                  if f.endswith('.v'))
    models = [os.path.join(ROOT, 'sim/models', f) for f in
              ('head_link.sv', 'sdram_model.sv', 'rgmii_phy.sv', 'phy_mdio.sv', 'spi_flash.sv',
               'i2c_sensor.sv', 'illum_driver.sv')]
    return [package] + rtl + ecp5 + models + [os.path.join(ROOT, 'tb/top/tb_top.sv')]


def build(obj, rows, extra=(), optimize='-O2'):
    os.makedirs(obj, exist_ok=True)
    command = ['verilator', '--binary', '--timing', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '--top-module', 'tb_top', f'-GROWS={rows}', '--Mdir', obj, '-o', 'tb_top',
               '-I' + os.path.join(ROOT, 'tb/top'),
               '--build-jobs', '4', '-CFLAGS', optimize, *extra, *sources()]
    with open(os.path.join(obj, 'build.log'), 'w') as log:
        code = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
    if code:
        sys.exit(f'verilator build failed, see {obj}/build.log')
    return os.path.join(obj, 'tb_top')


def build_once(build_dir, rows=8):
    """The testbench binary, built once for all the test processes of one pytest run."""
    import fcntl
    os.makedirs(build_dir, exist_ok=True)
    obj = os.path.join(build_dir, f'obj_rows{rows}')
    run_id = os.environ.get('PYTEST_XDIST_TESTRUNUID', str(os.getpid()))
    marker = os.path.join(build_dir, f'built_for_rows{rows}')
    with open(os.path.join(build_dir, '.lock'), 'w') as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if not (os.path.exists(marker) and open(marker).read() == run_id):
            build(obj, rows)
            with open(marker, 'w') as f:
                f.write(run_id)
    return os.path.join(obj, 'tb_top')


def prepare(case_dir, run_dir):
    case = json.load(open(os.path.join(case_dir, 'case.json')))
    os.makedirs(run_dir, exist_ok=True)
    for h in range(4):
        link = os.path.join(run_dir, f'head{h}.link')
        if os.path.lexists(link):
            os.remove(link)
        os.symlink(os.path.abspath(os.path.join(case_dir, f'head{h}.link')), link)
        received = os.path.join(run_dir, f'received_head{h}.bin')
        if os.path.exists(received):
            os.remove(received)
    # a host script and flash contents, where the case has them
    for name in ('host.txt', 'flash.hex'):
        target = os.path.join(run_dir, name)
        if os.path.lexists(target):
            os.remove(target)
        if os.path.exists(os.path.join(case_dir, name)):
            os.symlink(os.path.abspath(os.path.join(case_dir, name)), target)
    writes = []
    for head in case['heads']:
        for event in head.get('register_writes', []):
            for address, data in event['writes']:
                writes.append((event['time_ns'], event['deadline_ns'], address, data))
    writes.sort(key=lambda w: w[0])
    with open(os.path.join(run_dir, 'registers.txt'), 'w') as f:
        for at, _, address, data in writes:
            f.write(f'{at:.1f} {address} {data}\n')
    return case, writes


def simulate(command, run_dir, progress):
    """Runs the simulator into sim.log and returns its exit code. With progress, the
    testbench's progress lines are echoed as they come."""
    with open(os.path.join(run_dir, 'sim.log'), 'w') as log:
        if not progress:
            return subprocess.call(command, cwd=run_dir, stdout=log, stderr=subprocess.STDOUT)
        with subprocess.Popen(command, cwd=run_dir, stdout=subprocess.PIPE,
                              stderr=subprocess.STDOUT, text=True) as process:
            for line in process.stdout:
                log.write(line)
                if line.startswith('tb_top: progress'):
                    log.flush()
                    print(f'{os.path.basename(run_dir)}: {line[8:].strip()}', flush=True)
        return process.returncode


def run(binary, case_dir, run_dir, limit_us=None, drain_us=4000.0, progress=False):
    case, writes = prepare(case_dir, run_dir)
    host = os.path.exists(os.path.join(case_dir, 'host.txt'))
    if limit_us is None:
        # every link ends, then the drain time and 1 ms more, and 8 ms for a host script
        limit_us = (max(head['last_packet_end_ns'] for head in case['heads']) / 1000.0 + drain_us
                    + (9000.0 if host else 1000.0))
    # a scene may carry settings of the testbench hooks, such as a proc reset
    code = simulate([binary, f'+limit_us={limit_us}', f'+drain_us={drain_us}',
                     *case.get('plusargs', [])], run_dir, progress)
    text = open(os.path.join(run_dir, 'sim.log')).read()
    problems = []
    if code:
        problems.append(f'simulator exited with {code}')
    summary = dict(re.findall(r'tb_top: (\w[\w ]*?) (\d[\d ]*)', text))
    for line in text.splitlines():
        if line.startswith('tb_top:') and not line.startswith('tb_top: progress'):
            print(line)
    errors = [line for line in text.splitlines() if 'ERROR' in line or '%Error' in line]
    if errors:
        problems.append(f'{len(errors)} error lines, first: {errors[0][:200]}')
    m = re.search(r'register writes (\d+), replies (\d+)', text)
    if not m:
        problems.append('no register summary in the log')
    elif int(m.group(1)) != len(writes) or int(m.group(2)) < len(writes):
        problems.append(f'register writes {m.group(1)} of {len(writes)}, replies {m.group(2)}')
    m = re.search(r'sdram errors (\d+) (\d+) (\d+) (\d+)', text)
    if not m or any(int(x) for x in m.groups()):
        problems.append('SDRAM model errors' if m else 'no SDRAM summary in the log')
    m = re.search(r'phy errors (\d+)', text)
    if not m or int(m.group(1)):
        problems.append('PHY model errors' if m else 'no PHY summary in the log')
    m = re.search(r'control errors (\d+), host commands (\d+)', text)
    if not m or int(m.group(1)):
        problems.append('control model or host script errors' if m else 'no control summary in the log')
    if host and 'tb_top: host end of script' not in text:
        problems.append('the host script did not reach its end')
    compare = subprocess.run([sys.executable, '-m', 'itof.compare', case_dir, run_dir],
                             env=dict(os.environ, PYTHONPATH=os.path.join(ROOT, 'model')),
                             capture_output=True, text=True)
    print(compare.stdout[-3000:], compare.stderr[-2000:])
    if compare.returncode:
        problems.append('payloads differ from the model')
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('cases', nargs='*')
    parser.add_argument('--rows', type=int, default=8)
    parser.add_argument('--build', default=os.path.join(ROOT, 'build/top'))
    parser.add_argument('--limit-us', type=float, default=None)
    parser.add_argument('--drain-us', type=float, default=4000.0,
                        help='time after the last link ends (default 4 ms)')
    parser.add_argument('--optimize', default='-O2', choices=('-O1', '-O2'))
    parser.add_argument('--progress', action='store_true', help='echo the progress lines')
    parser.add_argument('--build-only', action='store_true')
    parser.add_argument('--no-build', action='store_true', help='take the binary already built')
    parser.add_argument('--status', help='write the exit status and the problems to this file')
    args = parser.parse_args()
    args.build = os.path.abspath(args.build)
    obj = os.path.join(args.build, f'obj_rows{args.rows}')
    if args.no_build:
        binary = os.path.join(obj, 'tb_top')
        if not os.access(binary, os.X_OK):
            sys.exit(f'no testbench binary {binary}')
    else:
        binary = build(obj, args.rows, optimize=args.optimize)
    if args.build_only:
        return
    failed = False
    for case_dir in args.cases:
        name = os.path.basename(os.path.normpath(case_dir))
        problems = run(binary, case_dir, os.path.join(args.build, 'run', name), args.limit_us,
                       args.drain_us, args.progress)
        result = f'top {name}: ' + ('pass' if not problems else 'FAIL: ' + '; '.join(problems))
        print(result)
        if args.status:
            with open(args.status, 'a') as status:
                status.write(result + '\n')
        failed |= bool(problems)
    sys.exit(1 if failed else 0)


if __name__ == '__main__':
    main()
