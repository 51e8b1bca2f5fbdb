#!/usr/bin/env python3
"""Frame rate, latency, SDRAM efficiency and FIFO high-water marks of a full-length top-level run.

Reads the run record that tb_top prints into sim.log and the case's link files. Any
missing section, unparsed record line or failed check makes it exit with 1.
"""
import argparse
import json
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))
from itof import link  # noqa: E402

HEADS = 4
FRAME_PERIOD_NS = 1e9 / 45.0
LATENCY_LIMIT_NS = FRAME_PERIOD_NS
RATE_NOMINAL = 45.0
RATE_TOLERANCE = 1e-3
EFFICIENCY_TARGET = 0.80
WINDOW_NS = 250_000.0

# name, depth in words, whether the FIFO being full loses data
FIFOS = (('receive', 1024, True), ('to_pipe', 1024, False), ('write_back', 512, False),
         ('results', 1024, False))
SDRAM_WRITE_DEPTH = 512

NUMBER = r'(-?\d+(?:\.\d+)?)'
RECORDS = {
    'packet': (3, re.compile(r'tb_top record packet (\d+) (\d+) ' + NUMBER + '$')),
    'datagram': (5, re.compile(r'tb_top record datagram (\d+) (\d+) (\d+) (\d+) ' + NUMBER + '$')),
    'sdram': (13, re.compile(r'tb_top record sdram ' + ' '.join([NUMBER] * 13) + '$')),
    'sdram_end': (13, re.compile(r'tb_top record sdram_end ' + ' '.join([NUMBER] * 13) + '$')),
    'fifo_high': (5, re.compile(r'tb_top record fifo_high ' + ' '.join([r'(\d+)'] * 5) + '$')),
    'frames_dropped': (4, re.compile(r'tb_top record frames_dropped ' + ' '.join([r'(\d+)'] * 4) + '$')),
    'end': (1, re.compile(r'tb_top record end ' + NUMBER + '$')),
}


class ReportError(Exception):
    pass


def parse_log(path):
    records = {name: [] for name in RECORDS}
    with open(path, errors='replace') as log:
        for number, line in enumerate(log, 1):
            line = line.rstrip('\n')
            if not line.startswith('tb_top record'):
                continue
            kind = line.split()[2] if len(line.split()) > 2 else ''
            if kind not in RECORDS:
                raise ReportError(f'{path}:{number}: unknown record: {line[:120]}')
            match = RECORDS[kind][1].match(line)
            if not match:
                raise ReportError(f'{path}:{number}: unparsed record: {line[:120]}')
            records[kind].append(tuple(float(x) if '.' in x else int(x) for x in match.groups()))
    for kind in RECORDS:
        if not records[kind]:
            raise ReportError(f'{path}: no "{kind}" records')
    return records


def link_packets(case_dir, head):
    """(frame, subframe, row) of every packet of the head's link file, in order."""
    headers = []
    for kind, _, data in link.read_link(os.path.join(case_dir, f'head{head}.link')):
        if kind == link.RECORD_PACKET:
            headers.append((data[2] << 8 | data[3], data[4] >> 5, data[5]))
    return headers


def frame_ends(headers, times, rows):
    """End time of the last subframe 7 packet of every frame, by frame number."""
    ends = {}
    for (frame, subframe, row), time in zip(headers, times):
        if subframe == 7 and row == rows - 1:
            ends[frame] = time
    return ends


def head_report(head, case, case_dir, records, problems):
    rows = case['rows']
    headers = link_packets(case_dir, head)
    packets = sorted((n, t) for h, n, t in records['packet'] if h == head)
    counts = [n for n, _ in packets]
    if counts != list(range(1, len(counts) + 1)):
        raise ReportError(f'head {head}: packet records are not 1, 2, 3 and so on')
    if len(packets) != len(headers):
        problems.append(f'head {head}: {len(packets)} packets played of {len(headers)} in the link file')
    ends = frame_ends(headers, [t for _, t in packets], rows)

    datagrams = [(frame, row, flags, t) for h, frame, row, flags, t in records['datagram'] if h == head]
    if not datagrams:
        raise ReportError(f'head {head}: no datagrams')
    last_row = {}
    invalid_rows = 0
    for frame, row, flags, t in datagrams:
        if row == rows - 1:
            if frame in last_row:
                problems.append(f'head {head}: frame {frame} row {row} sent twice')
            last_row[frame] = t
        invalid_rows += flags & 1

    # latency of every frame whose last subframe was played
    latencies = {}
    for frame, end in ends.items():
        if frame not in last_row:
            problems.append(f'head {head}: frame {frame} ended on the link and never came out')
            continue
        latencies[frame] = last_row[frame] - end
        if latencies[frame] > LATENCY_LIMIT_NS:
            problems.append(f'head {head}: frame {frame} latency {latencies[frame] / 1e6:.3f} ms '
                            f'over {LATENCY_LIMIT_NS / 1e6:.2f} ms')
    for frame in last_row:
        if frame not in ends:
            problems.append(f'head {head}: frame {frame} came out without its subframe 7 row {rows - 1}')

    # frame rate over the steady part: every frame out after the first
    out_times = sorted(last_row.values())
    in_times = sorted(ends.values())
    if len(out_times) < 6:
        raise ReportError(f'head {head}: {len(out_times)} frames out, at least 6 are needed')
    steady = out_times[1:]
    rate_out = (len(steady) - 1) * 1e9 / (steady[-1] - steady[0])
    steady_in = in_times[1:]
    rate_in = (len(steady_in) - 1) * 1e9 / (steady_in[-1] - steady_in[0])
    if rate_out < RATE_NOMINAL * (1 - RATE_TOLERANCE):
        problems.append(f'head {head}: {rate_out:.3f} frames/s out, below {RATE_NOMINAL}')
    if abs(rate_out / rate_in - 1) > RATE_TOLERANCE:
        problems.append(f'head {head}: {rate_out:.3f} frames/s out against {rate_in:.3f} in')

    return dict(head=head, frames_in=len(ends), frames_out=len(out_times),
                datagrams=len(datagrams), invalid_rows=invalid_rows,
                rate_in=rate_in, rate_out=rate_out, steady_periods=len(steady) - 1,
                latency_ms={str(frame): latency / 1e6 for frame, latency in latencies.items()},
                latency_worst_ms=max(latencies.values()) / 1e6 if latencies else None,
                latency_mean_ms=sum(latencies.values()) / len(latencies) / 1e6 if latencies else None,
                headers=headers, packet_times=[t for _, t in packets])


def burst_spans(headers, times, rows):
    """(start, end) of every subframe's run of back-to-back packets on one link."""
    spans = []
    packet_ns = link.PACKET_PAIRS * link.BYTE_PAIR_NS
    for (frame, subframe, row), time in zip(headers, times):
        if row == 0:
            spans.append([time - packet_ns, time])
        elif spans:
            spans[-1][1] = time
    return spans


def sdram_report(head, records, spans, steady_from, steady_to, problems):
    samples = [(r[0], r[1 + 3 * head], r[2 + 3 * head], r[3 + 3 * head]) for r in records['sdram']]
    final = records['sdram_end'][-1]
    samples.append((final[0], final[1 + 3 * head], final[2 + 3 * head], final[3 + 3 * head]))
    steady = [s for s in samples if steady_from <= s[0] <= steady_to]
    if len(steady) < 2:
        raise ReportError(f'head {head}: fewer than two SDRAM samples in the steady part')
    busy = steady[-1][1] - steady[0][1]
    data = steady[-1][2] - steady[0][2]
    if busy <= 0:
        raise ReportError(f'head {head}: the controller was never busy in the steady part')

    # windows that lie inside one full-rate burst of lines on this head's link
    in_burst = []
    for (t0, b0, d0, _), (t1, b1, d1, _) in zip(steady, steady[1:]):
        if any(start <= t0 and t1 <= end for start, end in spans) and b1 > b0:
            in_burst.append((d1 - d0) / (b1 - b0))
    if not in_burst:
        raise ReportError(f'head {head}: no SDRAM window inside a burst of lines')
    worst = min(in_burst)
    if worst < EFFICIENCY_TARGET:
        problems.append(f'head {head}: SDRAM efficiency {worst:.3f} in a window of full-rate lines, '
                        f'below {EFFICIENCY_TARGET}')
    mem_clocks = (steady[-1][0] - steady[0][0]) / 7.5
    write_high = final[3 + 3 * head]
    if write_high >= SDRAM_WRITE_DEPTH:
        problems.append(f'head {head}: SDRAM write FIFO reached {write_high} of {SDRAM_WRITE_DEPTH} words')
    return dict(efficiency=data / busy, efficiency_burst_worst=worst,
                efficiency_burst_mean=sum(in_burst) / len(in_burst), burst_windows=len(in_burst),
                busy_share=busy / mem_clocks, sdram_write_high=write_high)


def format_report(scene, status, heads, fifo_high, dropped, problems):
    lines = [f'Full-length top-level run, scene {scene}', '']
    lines += status
    lines.append('')
    header = ('head', 'in/s', 'out/s', 'periods', 'frames', 'worst ms', 'mean ms', 'eff',
              'eff lines', 'busy', 'rx', 'sd wr', 'to_pipe', 'wr back', 'results', 'dropped')
    table = [header]
    for h in heads:
        table.append((str(h['head']), f"{h['rate_in']:.3f}", f"{h['rate_out']:.3f}",
                      str(h['steady_periods']), f"{h['frames_out']}/{h['frames_in']}",
                      f"{h['latency_worst_ms']:.3f}", f"{h['latency_mean_ms']:.3f}",
                      f"{h['efficiency']:.3f}", f"{h['efficiency_burst_worst']:.3f}",
                      f"{h['busy_share']:.3f}", str(fifo_high[h['head']][0]),
                      str(h['sdram_write_high']), *(str(x) for x in fifo_high[h['head']][1:]),
                      str(dropped[h['head']])))
    widths = [max(len(row[i]) for row in table) for i in range(len(header))]
    for row in table:
        lines.append('  '.join(cell.rjust(width) for cell, width in zip(row, widths)))
    lines.append('')
    lines.append('Latency of every frame, ms from the end of its subframe 7 to its last datagram:')
    for h in heads:
        lines.append(f"  head {h['head']}: " + ', '.join(f'{frame} {value:.3f}'
                                                       for frame, value in h['latency_ms'].items()))
    lines.append('')
    lines.append('result: ' + ('pass' if not problems else 'FAIL'))
    lines += [f'  {problem}' for problem in problems]
    return '\n'.join(lines) + '\n'


def report(case_dir, log_path, status_path):
    case = json.load(open(os.path.join(case_dir, 'case.json')))
    records = parse_log(log_path)
    with open(log_path, errors='replace') as log:
        errors = [line.strip() for line in log if 'ERROR' in line or '%Error' in line]
    problems = []
    if errors:
        problems.append(f'{len(errors)} error lines in the log, first: {errors[0][:160]}')
    status = open(status_path).read().splitlines() if status_path else []
    if status_path and (not status or any('FAIL' in line or 'pass' not in line for line in status)):
        problems.append('the run failed its own checks (see the status above)')

    fifo_high = {}
    for head, *marks in records['fifo_high']:
        fifo_high[head] = marks
    if sorted(fifo_high) != list(range(HEADS)):
        raise ReportError('fifo_high records are not one a head')
    for head, marks in fifo_high.items():
        for (name, depth, lossy), mark in zip(FIFOS, marks):
            if lossy and mark >= depth:
                problems.append(f'head {head}: {name} FIFO reached {mark} of {depth} words')
    dropped = records['frames_dropped'][-1]

    heads = []
    for head in range(HEADS):
        entry = head_report(head, case, case_dir, records, problems)
        spans = burst_spans(entry.pop('headers'), entry.pop('packet_times'), case['rows'])
        # steady part: from the end of the first frame's subframe 7 to the end of the run
        steady_from = spans[7][1] if len(spans) > 7 else spans[-1][1]
        entry.update(sdram_report(head, records, spans, steady_from, records['end'][-1][0], problems))
        if dropped[head]:
            problems.append(f'head {head}: {dropped[head]} frames dropped for a held buffer')
        heads.append(entry)

    scene = case.get('scene', os.path.basename(os.path.normpath(case_dir)))
    text = format_report(scene, status, heads, fifo_high, dropped, problems)
    summary = dict(scene=scene, rows=case['rows'], frames=case['frames'], heads=heads,
                   fifo_high={str(h): dict(zip([f[0] for f in FIFOS], m)) for h, m in fifo_high.items()},
                   frames_dropped=list(dropped), problems=problems,
                   latency_limit_ms=LATENCY_LIMIT_NS / 1e6, efficiency_target=EFFICIENCY_TARGET)
    return text, summary, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument('--case', required=True, help='case directory of tbgen')
    parser.add_argument('--log', required=True, help="the simulator's sim.log")
    parser.add_argument('--status', help="run_top's status file with the model comparison")
    parser.add_argument('--out', help='report file; a .json of the same name is written beside it')
    args = parser.parse_args()
    try:
        text, summary, problems = report(args.case, args.log, args.status)
    except (ReportError, OSError, ValueError, KeyError, IndexError) as error:
        print(f'full_report: FAIL: {error}', file=sys.stderr)
        return 1
    print(text, end='')
    if args.out:
        with open(args.out, 'w') as out:
            out.write(text)
        with open(os.path.splitext(args.out)[0] + '.json', 'w') as out:
            json.dump(summary, out, indent=1)
            out.write('\n')
    return 1 if problems else 0


if __name__ == '__main__':
    sys.exit(main())
