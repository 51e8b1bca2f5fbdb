#!/usr/bin/env python3
"""Place and route the whole design and summarise timing and use."""
import argparse
import json
import os
import re
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--json', required=True)
    parser.add_argument('--lpf', required=True)
    parser.add_argument('--seed', type=int, required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--allow-timing-fail', action='store_true')
    parser.add_argument('--pack-only', action='store_true',
                        help='stop after packing and the pre-placement, and report the cells used')
    parser.add_argument('--placer', default='static')
    parser.add_argument('--floorplan', default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                              'floorplan.py'))
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    command = ['nextpnr-ecp5', '--85k', '--package', 'CABGA756', '--speed', '8',
               '--json', args.json, '--lpf', args.lpf,
               '--textcfg', f'{args.out}/itof_top.config', '--report', f'{args.out}/report.json',
               '--write', f'{args.out}/routed.json', '--placer', args.placer,
               '--seed', str(args.seed), '--log', f'{args.out}/nextpnr.log', '-q']
    if args.floorplan:
        command += ['--pre-place', args.floorplan]
    if args.allow_timing_fail:
        command.append('--timing-allow-fail')
    if args.pack_only:
        pack(command, args.out)
        return
    start = time.time()
    code = subprocess.call(command)
    elapsed = time.time() - start
    summary = summarise(args.out, elapsed, args.seed)
    summary['exit_code'] = code
    summary['timing_allow_fail'] = args.allow_timing_fail
    with open(f'{args.out}/summary.json', 'w') as f:
        json.dump(summary, f, indent=1, sort_keys=True)
    for clock, figures in sorted(summary['clocks'].items()):
        state = 'met' if figures['achieved'] >= figures['constraint'] else 'MISSED'
        print(f"pnr: {clock}: {figures['achieved']:.1f} MHz against {figures['constraint']:.1f} MHz, {state}")
    hold = {True: 'met', False: 'MISSED', None: 'NOT ANALYSED'}[summary['hold_met']]
    print(f"pnr: hold {hold}, {elapsed / 60:.1f} min, seed {args.seed}")
    if code:
        sys.exit(f'nextpnr exited with {code}')
    if not args.allow_timing_fail and not summary['all_met']:
        sys.exit('timing not met')


def pack(command, out):
    command = [c for c in command if c not in ('--textcfg', f'{out}/itof_top.config',
                                               '--write', f'{out}/routed.json')]
    code = subprocess.call(command + ['--pack-only'])
    if code:
        sys.exit(f'nextpnr exited with {code}')
    used = json.load(open(f'{out}/report.json'))['utilization']
    if not used:
        sys.exit('no utilisation in the packing report')
    for cell, figures in sorted(used.items()):
        print(f"pack: {cell}: {figures['used']} of {figures['available']}")
        if figures['used'] > figures['available']:
            sys.exit(f'{cell} does not fit')


def summarise(out, elapsed, seed):
    report_path = f'{out}/report.json'
    if not os.path.isfile(report_path):
        return dict(clocks={}, all_met=False, hold_met=False, minutes=elapsed / 60, seed=seed,
                    error='no report written')
    report = json.load(open(report_path))
    clocks = {name: dict(achieved=v['achieved'], constraint=v['constraint'])
              for name, v in report.get('fmax', {}).items()}
    log = open(f'{out}/nextpnr.log').read() if os.path.isfile(f'{out}/nextpnr.log') else ''
    # nextpnr-ecp5 prints a hold section only when it finds violations, and a planted
    # violation on a fabric-routed clock was not reported, so silence proves nothing.
    hold_violations = re.findall(r'Hold/min time violation', log)
    hold_met = False if hold_violations else None
    summary = dict(
        clocks=clocks,
        all_met=bool(clocks) and all(c['achieved'] >= c['constraint'] for c in clocks.values())
        and hold_met is True,
        hold_met=hold_met,
        utilization=report.get('utilization', {}),
        minutes=round(elapsed / 60, 2),
        seed=seed,
        critical_paths=[dict(source=p['from'], sink=p['to'],
                             delay=sum(step.get('delay', 0) for step in p.get('path', [])))
                        for p in report.get('critical_paths', [])],
    )
    return summary


if __name__ == '__main__':
    main()
