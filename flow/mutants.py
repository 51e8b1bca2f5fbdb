#!/usr/bin/env python3
"""Planted faults: draw them into tests/mutants.csv, and check that the tests catch each one.

A row names a file, the exact text of the line it changes, the operator, the text replaced
and its replacement, and the check that must fail on the changed copy. Rows are only ever
added. A row whose line was rewritten is updated by hand to carry the same fault.
"""
import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys

TABLE = 'tests/mutants.csv'
FIELDS = ['id', 'file', 'line', 'operator', 'original', 'mutant', 'check', 'note']

# the files that may be drawn from, and the check that guards each
TARGETS = {
    'rtl/solve/phasor_solve.sv': 'python3 -m pytest -q -x -p no:cacheprovider tests/test_solve_smoke.py',
    'rtl/pipe/pipe_motion.sv': 'python3 -m pytest -q -x -p no:cacheprovider tests/test_motion_unit.py',
    'rtl/common/cdc_fifo.sv': 'python3 -m pytest -q -x -p no:cacheprovider tests/test_rx.py -k "test_cdc_fifo and not fault and not storage"',
    'constraints/itof.lpf': 'python3 scripts/check_pins.py constraints/itof.lpf',
    'rtl/rx/head_rx_framer.sv': 'python3 -m pytest -q -x -p no:cacheprovider tests/test_rx.py -k "test_head_rx and not fault and not four_state"',
    'rtl/sdram/sdram_engine.sv': 'python3 -m pytest -q -x -p no:cacheprovider tests/test_sdram.py -k "test_functional or test_mem_reset_alone or test_refresh_on_the_worst"',
    'rtl/eth/eth_tx.sv': 'python3 -m pytest -q -x -p no:cacheprovider tests/test_eth.py -k "not fault"',
    'rtl/ctrl/ctrl_head_io.sv': 'python3 -m pytest -q -x -p no:cacheprovider tests/test_ctrl_head_io.py -k test_scenario',
    'rtl/pipe/pipe_rows.sv': 'python3 -m pytest -q -x -p no:cacheprovider tests/test_top.py -k "test_case_matches_model and room_target"',
    'flow/synth.py': 'python3 -m pytest -q -x -p no:cacheprovider tests/test_flow.py',
    'flow/hold.py': 'python3 -m pytest -q -x -p no:cacheprovider tests/test_flow.py',
    'flow/cdc.py': 'python3 -m pytest -q -x -p no:cacheprovider tests/test_flow.py',
}

# operators: name, pattern, replacement function
OPERATORS = [
    ('equality', re.compile(r'(?<![=!<>])==(?!=)'), lambda m: '!='),
    ('inequality', re.compile(r'!=(?!=)'), lambda m: '=='),
    ('less-equal', re.compile(r'(?<![<=!])<(?![<=])'), lambda m: '<='),
    ('greater-equal', re.compile(r'(?<![>=-])>(?![>=])'), lambda m: '>='),
    ('add-sub', re.compile(r'(?<=\w|\)) \+ (?=\w|\()'), lambda m: ' - '),
    ('sub-add', re.compile(r'(?<=\w|\)) - (?=\w|\()'), lambda m: ' + '),
    ('and-or', re.compile(r'&&'), lambda m: '||'),
    ('or-and', re.compile(r'\|\|'), lambda m: '&&'),
    ('bit-flip', re.compile(r"1'b([01])"), lambda m: "1'b" + ('0' if m.group(1) == '1' else '1')),
    ('constant', re.compile(r"(?<![\w'.])(\d+)(?![\w'.])"), lambda m: str(int(m.group(1)) + 1)),
    ('io-standard', re.compile(r'IO_TYPE=(LVCMOS33|LVCMOS25|LVDS)'),
     lambda m: 'IO_TYPE=' + {'LVCMOS33': 'LVCMOS25', 'LVCMOS25': 'LVCMOS33', 'LVDS': 'LVCMOS25'}[m.group(1)]),
    ('site', re.compile(r'SITE "([A-Z]+)(\d+)"'), lambda m: f'SITE "{m.group(1)}{int(m.group(2)) + 1}"'),
]


def load():
    if not os.path.isfile(TABLE):
        return []
    with open(TABLE, newline='') as f:
        return list(csv.DictReader(f))


def save(rows):
    with open(TABLE, 'w', newline='') as f:
        writer = csv.DictWriter(f, fieldnames=FIELDS, lineterminator='\n')
        writer.writeheader()
        writer.writerows(rows)


def candidates(path):
    found = []
    for text in open(path).read().splitlines():
        stripped = text.strip()
        if not stripped or stripped.startswith(('//', '#', '*')):
            continue
        code = stripped.split('//')[0]
        for name, pattern, replace in OPERATORS:
            if path.endswith('.lpf') != (name in ('io-standard', 'site')):
                continue
            m = pattern.search(code)
            if m:
                found.append((stripped, name, m.group(0), replace(m)))
    return found


def draw(count, seed, files):
    rows = load()
    taken = {(r['file'], r['line'], r['operator']) for r in rows}
    generator = random.Random(seed)
    for path in files:
        options = [c for c in candidates(path) if (path, c[0], c[1]) not in taken]
        for _ in range(count):
            if not options:
                break
            line, operator, original, mutant = options.pop(generator.randrange(len(options)))
            rows.append(dict(id=str(len(rows) + 1), file=path, line=line, operator=operator,
                             original=original, mutant=mutant, check=TARGETS[path], note=''))
            taken.add((path, line, operator))
    save(rows)
    for row in rows:
        print(f"{row['id']}: {row['file']}: {row['operator']}: {row['line']}")


def tracked_files():
    out = subprocess.run(['git', 'ls-files', '--cached', '--others', '--exclude-standard', '-z'],
                         capture_output=True, check=True).stdout.decode()
    return [p for p in out.split('\0') if p and os.path.isfile(p)]


def apply(row, root):
    path = os.path.join(root, row['file'])
    lines = open(path).read().split('\n')
    hits = [i for i, text in enumerate(lines) if text.strip() == row['line']]
    if len(hits) != 1:
        return f"line found {len(hits)} times"
    text = lines[hits[0]]
    if row['original'] not in text:
        return 'replaced text not on the line'
    lines[hits[0]] = text.replace(row['original'], row['mutant'], 1)
    open(path, 'w').write('\n'.join(lines))
    return None


def check_one(row, files, timeout):
    root = os.path.join('build', 'mutants', row['id'])
    shutil.rmtree(root, ignore_errors=True)
    for path in files:
        target = os.path.join(root, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copy2(path, target)
    problem = apply(row, root)
    if problem:
        return row, 'stale', problem
    try:
        result = subprocess.run(row['check'], shell=True, cwd=root, capture_output=True, text=True,
                                timeout=timeout)
    except subprocess.TimeoutExpired:
        # a check that did not finish decided nothing
        return row, 'undecided', f'check ran past {timeout} s'
    if result.returncode:
        return row, 'caught', f'check exited with {result.returncode}'
    return row, 'missed', (result.stdout + result.stderr)[-400:]


def verdict(row, state):
    equivalent = row['note'].startswith('equivalent')
    return 'pass' if state == 'caught' or (state == 'missed' and equivalent) else 'FAIL'


def check(jobs, timeout, only=None):
    table = load()
    if len(table) < 3:
        sys.exit(f'{TABLE}: fewer than three planted faults')
    rows = [r for r in table if not only or r['id'] in only]
    if only and len(rows) != len(set(only)):
        sys.exit(f'{TABLE}: no row {sorted(set(only) - {r["id"] for r in rows})}')
    files = tracked_files()
    failed = False
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        for row, state, detail in pool.map(lambda r: check_one(r, files, timeout), rows):
            result = verdict(row, state)
            failed |= result == 'FAIL'
            print(f"mutant {row['id']} {row['file']} {row['operator']}: {state} ({detail.strip()[:200]}) {result}")
    kinds = {r['file'].split('/')[0] for r in table}
    if not kinds & {'constraints', 'flow'}:
        print('mutants: no planted fault in constraints or flow settings')
        failed = True
    if failed:
        sys.exit('mutants: a planted fault was not caught')
    print(f'mutants: {len(rows)} planted faults, all caught')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--draw', type=int, metavar='N', help='add N rows for each target file')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--files', nargs='*', default=sorted(TARGETS))
    parser.add_argument('--check', action='store_true')
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--timeout', type=int, default=900)
    parser.add_argument('--only', nargs='+', metavar='ID', help='check these rows alone')
    args = parser.parse_args()
    if args.draw:
        draw(args.draw, args.seed, args.files)
    if args.check:
        check(args.jobs, args.timeout, args.only)


if __name__ == '__main__':
    main()
