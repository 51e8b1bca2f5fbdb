#!/usr/bin/env python3
"""Routed clock paths of the RGMII receive cells, for the terms of the RGMII budget."""

import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
DATDIR = subprocess.run(['yosys-config', '--datdir'], capture_output=True, text=True).stdout.strip()
PORTS = ('clk25', 'rgmii_rxc', 'rgmii_rx_ctl', r'rgmii_rxd\[[0-3]\]')

# Runs inside nextpnr after routing: the minimum and maximum pip delay of
# every routed arc that ends on a PLL, DCC or I/O cell clock input.
POST_ROUTE = '''
import json
arcs = []
for name, net in ctx.nets:
    if net.driver.cell is None:
        continue
    bound = {}
    for wire, entry in net.wires:
        bound[str(wire)] = entry.pip
    for user in net.users:
        if user.port not in ('CLKI', 'CLKFB', 'CLK'):
            continue
        wire = ctx.getBelPinWire(user.cell.bel, user.port)
        low = high = 0.0
        hops = 0
        while str(wire) in bound and bound[str(wire)] is not None and str(bound[str(wire)]) != 'None':
            delay = ctx.getPipDelay(bound[str(wire)])
            low += ctx.getDelayNS(delay.minDelay())
            high += ctx.getDelayNS(delay.maxDelay())
            hops += 1
            wire = ctx.getPipSrcWire(bound[str(wire)])
        arcs.append(dict(net=name, driver=str(net.driver.cell.bel), sink=str(user.cell.bel),
                         port=user.port, min=round(low, 3), max=round(high, 3), pips=hops))
json.dump(arcs, open('arcs.json', 'w'), indent=1)
'''


def run(command, cwd):
    result = subprocess.run(command, cwd=cwd, capture_output=True, text=True)
    if result.returncode:
        sys.exit(f'rgmii_routes: {command[0]} failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}')


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', default=str(ROOT / 'build' / 'rgmii_routes'))
    parser.add_argument('--seed', type=int, action='append')
    parser.add_argument('--rxc-capture', action='store_true', help='cells on RXC itself instead of eth_rx')
    parser.add_argument('--feedback-tap', action='store_true',
                        help='PLL 4 feedback from the primary clock net of the cells')
    args = parser.parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    lpf = [line for line in (ROOT / 'constraints' / 'itof.lpf').read_text().splitlines()
           if any(re.search(rf'"{port}"', line) for port in PORTS)]
    if len([line for line in lpf if line.startswith('LOCATE')]) != 7:
        sys.exit('rgmii_routes: the LPF does not place the seven probe pins')
    (out / 'probe.lpf').write_text('\n'.join(
        ['LOCATE COMP "probe_out" SITE "J26";', 'IOBUF PORT "probe_out" IO_TYPE=LVCMOS25;'] + lpf) + '\n')
    (out / 'post_route.py').write_text(POST_ROUTE)

    run(['yosys', '-q', '-p',
         f'read_verilog -lib {ROOT}/flow/ecp5_synth_cells.v; '
         f'read_slang {ROOT}/rtl/top/itof_clocks.sv {ROOT}/tb/eth/rgmii_rx_probe.sv --top rgmii_rx_probe '
         f'-G RXC_CAPTURE={int(args.rxc_capture)} -G FEEDBACK_TAP={int(args.feedback_tap)} -v {DATDIR}/ecp5/cells_bb.v --empty-blackboxes; '
         f'synth_ecp5 -top rgmii_rx_probe -json probe.json'], out)
    for seed in args.seed or [1, 2]:
        run(['nextpnr-ecp5', '--85k', '--package', 'CABGA756', '--speed', '8', '--json', 'probe.json',
             '--lpf', 'probe.lpf', '--seed', str(seed), '--post-route', 'post_route.py',
             '--log', f'nextpnr-{seed}.log', '-q'], out)
        arcs = json.loads((out / 'arcs.json').read_text())
        if not arcs:
            sys.exit('rgmii_routes: no clock arcs in the routed design')
        for arc in arcs:
            if arc['port'] in ('CLKI', 'CLKFB') or 'IOLOGIC' in arc['sink']:
                print(f"seed {seed}: {arc['net']}: {arc['driver']} -> {arc['sink']}.{arc['port']}: "
                      f"{arc['min']:.3f} to {arc['max']:.3f} ns over {arc['pips']} pips")
    return 0


if __name__ == '__main__':
    sys.exit(main())
