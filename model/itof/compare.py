"""Compares received_head<h>.bin with expected_head<h>.bin, payload by payload. Rows that
case.json lists as optional for a head may be missing, but must match where present."""
import argparse
import json
import os
import sys
from collections import defaultdict

import numpy as np

from . import udp
from .frame import result_fields

HEADER_FIELDS = ('magic', 'version', 'head', 'count', 'flags')
WORD_FIELDS = ('depth', 'amp', 'rebuilding', 'invalid', 'corrected', 'motion')


def keyed(payloads):
    """(frame, row, occurrence) -> position, so a repeated row is told apart."""
    seen = defaultdict(int)
    keys = []
    for frame, row in zip(payloads['frame'].tolist(), payloads['row'].tolist()):
        keys.append((frame, row, seen[(frame, row)]))
        seen[(frame, row)] += 1
    return keys


def compare_head(head, expected, received, limit, optional=()):
    """Returns (summary dict, list of mismatch lines)."""
    exp_keys = keyed(expected)
    got_keys = keyed(received)
    got_at = {key: i for i, key in enumerate(got_keys)}
    exp_set = set(exp_keys)
    optional = {(frame, row, 0) for frame, row in optional}
    skipped = [key for key in exp_keys if key not in got_at and key in optional]
    missing = [key for key in exp_keys if key not in got_at and key not in optional]
    extra = [key for key in got_keys if key not in exp_set]
    lines = []
    differing = 0
    words_differing = 0

    for i, key in enumerate(exp_keys):
        j = got_at.get(key)
        if j is None:
            continue
        frame, row, _ = key
        bad = False
        for name in HEADER_FIELDS:
            want, got = int(expected[name][i]), int(received[name][j])
            if want != got:
                bad = True
                if len(lines) < limit:
                    lines.append(f'head {head} frame {frame} row {row} header {name}: '
                                 f'expected 0x{want:x}, got 0x{got:x}')
        diff = np.nonzero(expected['words'][i] != received['words'][j])[0]
        if diff.size:
            bad = True
            words_differing += int(diff.size)
            want_fields = result_fields(expected['words'][i][diff])
            got_fields = result_fields(received['words'][j][diff])
            for n, column in enumerate(diff.tolist()):
                for name in WORD_FIELDS:
                    want, got = int(want_fields[name][n]), int(got_fields[name][n])
                    if want != got and len(lines) < limit:
                        lines.append(f'head {head} frame {frame} row {row} column {column} '
                                     f'{name}: expected {want}, got {got}')
        differing += bad

    # order of the rows both sides have
    common = [key for key in got_keys if key in exp_set]
    expected_order = [key for key in exp_keys if key in got_at]
    out_of_order = sum(a != b for a, b in zip(common, expected_order))
    if out_of_order and len(lines) < limit:
        first = next(a for a, b in zip(common, expected_order) if a != b)
        lines.append(f'head {head} payloads out of order from frame {first[0]} row {first[1]}')
    for key in (missing + extra)[:max(0, limit - len(lines))]:
        kind = 'missing' if key in exp_set else 'extra'
        lines.append(f'head {head} frame {key[0]} row {key[1]}: {kind} payload')

    summary = dict(head=head, expected=len(exp_keys) - len(skipped), received=len(got_keys),
                   skipped=len(skipped),
                   missing=len(missing), extra=len(extra), differing=differing,
                   words_differing=words_differing, out_of_order=out_of_order)
    return summary, lines


def load(path):
    with open(path, 'rb') as handle:
        return udp.decode_all(handle.read(), path)


def main(argv=None):
    parser = argparse.ArgumentParser(prog='python3 -m itof.compare', description=__doc__)
    parser.add_argument('case_dir', help='folder with expected_head<h>.bin')
    parser.add_argument('out_dir', help='folder with received_head<h>.bin')
    parser.add_argument('--heads', default='0,1,2,3', help='comma-separated head list')
    parser.add_argument('--limit', type=int, default=20, help='mismatch lines to print')
    args = parser.parse_args(argv)

    failed = False
    case_path = os.path.join(args.case_dir, 'case.json')
    heads = json.load(open(case_path))['heads'] if os.path.isfile(case_path) else []
    optional = {entry['head']: entry.get('optional_payloads', []) for entry in heads}
    print(f'{"head":>4} {"expected":>9} {"received":>9} {"missing":>8} {"extra":>6} '
          f'{"differ":>7} {"words":>7} {"order":>6} {"skipped":>8}')
    all_lines = []
    for head in (int(h) for h in args.heads.split(',')):
        paths = (os.path.join(args.case_dir, f'expected_head{head}.bin'),
                 os.path.join(args.out_dir, f'received_head{head}.bin'))
        try:
            expected, received = load(paths[0]), load(paths[1])
        except (OSError, ValueError) as error:
            print(f'{head:>4} cannot compare: {error}')
            failed = True
            continue
        summary, lines = compare_head(head, expected, received, args.limit,
                                      optional.get(head, ()))
        print(f'{head:>4} {summary["expected"]:>9} {summary["received"]:>9} '
              f'{summary["missing"]:>8} {summary["extra"]:>6} {summary["differing"]:>7} '
              f'{summary["words_differing"]:>7} {summary["out_of_order"]:>6} '
              f'{summary["skipped"]:>8}')
        if (summary['missing'] or summary['extra'] or summary['differing']
                or summary['out_of_order'] or summary['expected'] != summary['received']):
            failed = True
        all_lines += lines
    for line in all_lines[:args.limit]:
        print(line)
    print('compare: FAIL' if failed else 'compare: PASS')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
