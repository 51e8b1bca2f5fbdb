#!/usr/bin/env python3
"""Compares tap_cal_pack output with the words and snapshots cal_gen.py expects."""

import argparse
import json
from pathlib import Path


def check(expected_path, received_path):
    expected = json.loads(expected_path.read_text())
    words, snapshots = [], []
    for number, line in enumerate(received_path.read_text().splitlines(), 1):
        fields = line.split()
        if len(fields) == 2 and fields[0] == 'W':
            words.append(int(fields[1], 16))
        elif len(fields) == 3 and fields[0] == 'F':
            snapshots.append([int(fields[1]), int(fields[2], 16)])
        else:
            raise ValueError(f'{received_path}:{number}: cannot read {line!r}')
    mismatches = []
    chosen = {}
    for i, (got, want) in enumerate(zip(words, expected['words'])):
        if isinstance(want, int):
            if got != want:
                mismatches.append(i)
            continue

        # A word with options is good if one of them matches with the same old or new
        # value of each entry as the words before it. Entries on which the matching
        # options agree are then fixed for the words after it.
        matching = [made for value, made in want['options'] if value == got
                    and all(chosen.get((table, entry), choice) == choice for table, entry, choice in made)]
        if not matching:
            mismatches.append(i)
            continue
        for table, entry, choice in matching[0]:
            if all([table, entry, choice] in made for made in matching):
                chosen[table, entry] = choice
    result = dict(words=len(words), expected_words=len(expected['words']), mismatched=len(mismatches),
                  snapshots=len(snapshots), expected_snapshots=len(expected['snapshots']),
                  snapshot_mismatches=sum(a != b for a, b in zip(snapshots, expected['snapshots'])))
    if mismatches:
        first = mismatches[0]
        want = expected['words'][first]
        want = [value for value, _ in want['options']] if isinstance(want, dict) else [want]
        result['first_mismatch'] = [first, f'{words[first]:09x}', ' or '.join(f'{value:09x}' for value in want)]
    result['either_new'] = sum(chosen.values())
    result['either_old'] = len(chosen) - result['either_new']
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('expected', type=Path)
    parser.add_argument('received', type=Path)
    args = parser.parse_args()
    print(json.dumps(check(args.expected, args.received)))


if __name__ == '__main__':
    main()
