#!/usr/bin/env python3
"""Markdown tables of the crossing figures of several place-and-route runs."""
import argparse
import json
import sys

FORMS = ('gray', 'handshake', 'reset', 'divider', 'sync')


def cell(crossing):
    if crossing is None:
        return 'absent'
    text = f"{crossing['figure']:.3f}"
    if 'sync_path' in crossing:
        text += f" ({crossing['sync_path']:.3f} of {crossing['sync_bound']:.3f})"
    if not crossing['met'] or not crossing.get('sync_met', True):
        text = f'**{text}**'
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('summaries', nargs='+', metavar='SEED=SUMMARY',
                        help="a run's seed and its summary.json")
    args = parser.parse_args()
    runs = {}
    for item in args.summaries:
        seed, _, path = item.partition('=')
        summary = json.load(open(path))
        if 'crossings' not in summary.get('cdc', {}):
            sys.exit(f'{path}: no crossing figures')
        runs[seed] = summary['cdc']

    rows = {}
    for seed, result in runs.items():
        for crossing in result['crossings']:
            key = (FORMS.index(crossing['form']), crossing['name'])
            rows.setdefault(key, dict(crossing=crossing, seeds={}))['seeds'][seed] = crossing
    seeds = sorted(runs)
    print('| Form | Crossing | From, to | Bound ns | ' + ' | '.join(f'Seed {s}' for s in seeds) + ' |')
    print('|---|---|---|---|' + '---|' * len(seeds))
    for key in sorted(rows):
        crossing = rows[key]['crossing']
        figures = ' | '.join(cell(rows[key]['seeds'].get(s)) for s in seeds)
        print(f"| {crossing['form']} | `{crossing['name']}` | {crossing['source']}, {crossing['target']} | "
              f"{crossing['bound']:.3f} | {figures} |")

    print()
    print('| Endpoint of no form | Reason | Seeds |')
    print('|---|---|---|')
    unformed = {}
    for seed, result in runs.items():
        for entry in result['unformed']:
            unformed.setdefault((entry['end'], entry['reason']), []).append(seed)
    for (end, reason), found in sorted(unformed.items()):
        print(f"| `{end}` | {reason} | {', '.join(sorted(found))} |")


if __name__ == '__main__':
    main()
