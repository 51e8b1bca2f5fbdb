#!/usr/bin/env python3
"""Place and route the whole design and summarise timing and use."""
import argparse
import json
import os
import re
import subprocess
import sys
import time

import cdc
import hold


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--json')
    parser.add_argument('--lpf')
    parser.add_argument('--seed', type=int, required=True)
    parser.add_argument('--out', required=True)
    parser.add_argument('--allow-timing-fail', action='store_true')
    parser.add_argument('--pack-only', action='store_true',
                        help='stop after packing and the pre-placement, and report the cells used')
    parser.add_argument('--placer', default='static')
    parser.add_argument('--floorplan', default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                              'floorplan.py'))
    parser.add_argument('--check-only', action='store_true',
                        help='time hold and the crossings again on the routed result in --out')
    args = parser.parse_args()
    if not args.check_only and not (args.json and args.lpf):
        parser.error('--json and --lpf are needed unless --check-only')
    os.makedirs(args.out, exist_ok=True)

    command = ['nextpnr-ecp5', '--85k', '--package', 'CABGA756', '--speed', '8',
               '--json', args.json, '--lpf', args.lpf,
               '--textcfg', f'{args.out}/itof_top.config', '--report', f'{args.out}/report.json',
               '--write', f'{args.out}/routed.json', '--sdf', f'{args.out}/routed.sdf',
               '--placer', args.placer,
               '--seed', str(args.seed), '--log', f'{args.out}/nextpnr.log', '-q']
    if args.floorplan:
        command += ['--pre-place', args.floorplan]
    if args.allow_timing_fail:
        command.append('--timing-allow-fail')
    if args.pack_only:
        pack(command, args.out)
        return
    start = time.time()
    code = 0 if args.check_only else subprocess.call(command)
    elapsed = time.time() - start
    if code == 0:
        hold_result, cdc_result = check_routed(args.out)
    else:
        hold_result = cdc_result = dict(error=f'nextpnr exited with {code}')
    summary = summarise(args.out, elapsed, args.seed, hold_result, cdc_result)
    if args.check_only and os.path.isfile(f'{args.out}/summary.json'):
        summary['minutes'] = json.load(open(f'{args.out}/summary.json')).get('minutes')
    summary['exit_code'] = code
    summary['timing_allow_fail'] = args.allow_timing_fail
    with open(f'{args.out}/summary.json', 'w') as f:
        json.dump(summary, f, indent=1, sort_keys=True)
    for clock, figures in sorted(summary['clocks'].items()):
        state = 'met' if figures['achieved'] >= figures['constraint'] else 'MISSED'
        print(f"pnr: {clock}: {figures['achieved']:.1f} MHz against {figures['constraint']:.1f} MHz, {state}")
    for clock, worst in sorted(summary['hold'].get('clocks', {}).items()):
        state = 'met' if worst['slack'] >= 0 else 'MISSED'
        print(f"pnr: {clock}: worst hold slack {worst['slack']:+.3f} ns ({worst['zero_skew']:+.3f} ns "
              f"without skew), {state}")
    for clock, count in sorted(summary['hold'].get('below_zero', {}).items()):
        print(f"pnr: {clock}: {count} hold endpoints below zero")
    for clock in summary['hold'].get('unchecked_clocks', []):
        print(f"pnr: {clock}: no hold path within the clock")
    if 'error' in summary['hold']:
        print(f"pnr: hold check failed: {summary['hold']['error']}")
    for line in cdc.report_lines(summary['cdc']) if 'crossings' in summary['cdc'] else []:
        print(f'pnr: {line}')
    if 'error' in summary['cdc']:
        print(f"pnr: crossing check failed: {summary['cdc']['error']}")
    states = {True: 'met', False: 'MISSED', None: 'NOT ANALYSED'}
    print(f"pnr: hold {states[summary['hold_met']]}, crossings {states[summary['cdc_met']]}, "
          f"{elapsed / 60:.1f} min, seed {args.seed}")
    if code:
        sys.exit(f'nextpnr exited with {code}')
    if not args.allow_timing_fail and not summary['all_met']:
        sys.exit('timing not met')


def pack(command, out):
    command = [c for c in command if c not in ('--textcfg', f'{out}/itof_top.config',
                                               '--write', f'{out}/routed.json',
                                               '--sdf', f'{out}/routed.sdf')]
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


def check_routed(out):
    """Hold and the clock-domain crossings of a routed run, each a summary or an error."""
    files = (f'{out}/routed.json', f'{out}/routed.sdf', f'{out}/report.json')
    try:
        design = hold.prepare(*files, f'{out}/hold')
    except Exception as error:  # noqa: BLE001, a crash of the check is a failed check
        failed = dict(error=f'{type(error).__name__}: {error}')
        return failed, failed
    results = []
    for step in (lambda: hold.check(*files, f'{out}/hold', design=design),
                 lambda: cdc.check(*files, f'{out}/cdc', design=design)):
        try:
            results.append(step())
        except Exception as error:  # noqa: BLE001
            results.append(dict(error=f'{type(error).__name__}: {error}'))
    hold_result, cdc_result = results
    # Both checks list the clock pairs with paths between them, and they must agree.
    if 'error' not in hold_result and 'error' not in cdc_result:
        pairs = {cdc.short(a) + ' -> ' + cdc.short(b) for a, b in
                 (pair.split(' -> ') for pair in hold_result['crossings'])}
        differ = sorted(pairs ^ set(cdc_result['clock_pairs']))
        if differ:
            cdc_result['error'] = f"clock pairs differ from the hold check's: {differ}"
    return hold_result, cdc_result


def summarise(out, elapsed, seed, hold_result=None, cdc_result=None):
    report_path = f'{out}/report.json'
    if not os.path.isfile(report_path):
        return dict(clocks={}, all_met=False, hold_met=False, hold=hold_result or {}, cdc_met=False,
                    cdc=cdc_result or {}, minutes=elapsed / 60, seed=seed, error='no report written')
    report = json.load(open(report_path))
    clocks = {name: dict(achieved=v['achieved'], constraint=v['constraint'])
              for name, v in report.get('fmax', {}).items()}
    log = open(f'{out}/nextpnr.log').read() if os.path.isfile(f'{out}/nextpnr.log') else ''
    # nextpnr-ecp5 prints a hold section only when it finds violations, and it missed a
    # planted violation on a fabric-routed clock, so hold comes from flow/hold.py alone.
    # A violation that nextpnr does print still counts.
    if hold_result is None:
        hold_met = None
    else:
        hold_met = 'error' not in hold_result and hold_result.get('met') is True \
            and not re.search(r'Hold/min time violation', log)
    cdc_met = None if cdc_result is None else 'error' not in cdc_result and cdc_result.get('met') is True
    summary = dict(
        clocks=clocks,
        all_met=bool(clocks) and all(c['achieved'] >= c['constraint'] for c in clocks.values())
        and hold_met is True and cdc_met is True,
        hold_met=hold_met,
        hold=hold_result or {},
        cdc_met=cdc_met,
        cdc=cdc_result or {},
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
