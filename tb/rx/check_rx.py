#!/usr/bin/env python3
"""Compares the words head_rx delivered with the packets that were sent, and checks
the link events of the run against the link monitor's limits."""

import argparse
import json
from pathlib import Path

TAG_ROW_START = 0x1
TAG_ROW_END = 0x2

# Link monitor limits, in ns. A window is 4,096 mem clocks of 7.5 ns. Loss is
# declared within two windows of a bad clock, at the 16th failed packet in a row, or
# after 80 windows with the lanes untrained. A returning clock releases the receive
# domain within 24 windows, the receiver takes packets again within 2.0 ms of the
# clock's return, and a lost head's clock network is released once every 16 windows.
# Garbage on a running clock makes the receiver retrain within 2,048 byte slots and is
# then lost within 81 windows. SLACK covers the synchronisers and the monitor's
# pipeline.
WINDOW_NS = 4096 * 7.5
SLACK_NS = 100.0
LOSS_NS = 2 * WINDOW_NS + SLACK_NS
RETURN_NS = 24 * WINDOW_NS + SLACK_NS
RETRAIN_NS = 2.0e6
PROBE_NS = 16 * WINDOW_NS + SLACK_NS
CRC_LIMIT = 16
CRC_LOSS_NS = 1000.0
SILENCE_NS = 2048 * 40.0 / 3.0 + 1000.0
GARBAGE_LOSS_NS = SILENCE_NS + 81 * WINDOW_NS + SLACK_NS

# A packet lasts 484 byte pairs of 13.33 ns. One that ends less than PIPE_NS before
# the clock stops may still be inside the gearboxes and the framer.
PACKET_NS = 484 * 40.0 / 3.0
PIPE_NS = 1000.0


def read_received(path):
    """Rows as lists of words, rows cut short by a new row start, and CRC pulses."""
    rows, partial, pulses = [], [], 0
    current = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if fields == ['C']:
            pulses += 1
            continue
        if len(fields) != 2 or fields[0] != 'W':
            raise ValueError(f'{path}:{number}: cannot read {line!r}')
        word = int(fields[1], 16)
        tag = word >> 32
        if tag == TAG_ROW_START:
            if current is not None:
                partial.append(current)
            current = [word]
        elif current is None:
            raise ValueError(f'{path}:{number}: word {word:09x} outside a row')
        else:
            current.append(word)
            if tag == TAG_ROW_END:
                rows.append(current)
                current = None
    if current is not None:
        partial.append(current)
    return rows, partial, pulses


def check(expected_path, received_path):
    """Every received row must be a sent packet that passed, in send order, word for
    word. A packet that failed its CRC, its header or its length must never come out."""
    sent = json.loads(expected_path.read_text())
    rows, partial, pulses = read_received(received_path)
    result = dict(sent=len(sent), rows=len(rows), partial=len(partial), crc_pulses=pulses,
                  mismatched=0, leaked=0, lost_inside=0, lost_at_event=0, first=-1, matched=[])

    position = 0
    matched = result['matched']
    for row in rows:
        found = None
        for index in range(position, len(sent)):
            if sent[index]['words'] == row:
                found = index
                break
        if found is None:
            result['mismatched'] += 1
            continue
        if not sent[found].get('deliver', True):
            result['leaked'] += 1
        matched.append(found)
        position = found + 1

    if matched:
        result['first'] = matched[0]
        for before, after in zip(matched, matched[1:]):
            lost = sum(1 for index in range(before + 1, after) if sent[index].get('deliver', True))
            if any(sent[index].get('event_follows') for index in range(before, after)):
                result['lost_at_event'] += lost
            else:
                result['lost_inside'] += lost
        result['lost_at_end'] = sum(1 for index in range(matched[-1] + 1, len(sent))
                                    if sent[index].get('deliver', True))
    return result


def read_events(path):
    """The testbench's event log as lists of times (ns) by kind."""
    events = {kind: [] for kind in 'PTNURLCGBDOEMYX'}
    packets = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields or fields[0] not in events:
            raise ValueError(f'{path}:{number}: cannot read {line!r}')
        kind = fields[0]
        if kind == 'P' and len(fields) == 3:
            packets[int(fields[1])] = float(fields[2])
        elif kind in 'BX' and len(fields) == 3:
            events[kind].append((float(fields[1]), float(fields[2])))
        elif len(fields) == 2:
            events[kind].append(float(fields[1]))
        else:
            raise ValueError(f'{path}:{number}: cannot read {line!r}')
    return events, packets


def check_link(events_path, matched, skip=()):
    """Loss, return and retraining times against the limits, and which packets sent
    after training were missed. Packets in skip failed on purpose and are not
    required."""
    events, starts = read_events(events_path)
    if len(events['E']) != 1:
        raise ValueError(f'{events_path}: no end of run')
    end_ns = events['E'][0]
    result = dict(episodes=len(events['B']), losses=len(events['L']), ups=len(events['U']),
                  loss_late=0, return_late=0, retrain_late=0, spurious_losses=0, crc_loss_missed=0,
                  up_while_bad=0, garbage_retrain_late=0, garbage_loss_missed=0, garbage_retrain_us=[],
                  required=0, missed_after_training=0, missed=[], first_after_training=[],
                  probe_gap_max_us=0.0, return_us=[], retrain_us=[], loss_us=[])

    def up_at(time):
        ups = [t for t in events['U'] if t <= time]
        losses = [t for t in events['L'] if t <= time]
        return bool(ups) and (not losses or losses[-1] < ups[-1])

    def first_after(kind, time):
        later = [t for t in events[kind] if t >= time]
        return later[0] if later else None

    # loss after a bad clock
    for start, _ in events['B']:
        if up_at(start):
            loss = first_after('L', start)
            if loss is None or loss - start > LOSS_NS:
                result['loss_late'] += 1
            else:
                result['loss_us'].append(round((loss - start) / 1e3, 2))

    # Garbage on a running clock: a trained receiver retrains, and a head that
    # keeps sending it is lost.
    for start, end in events['X']:
        if not up_at(start):
            continue
        trained = [t for t in events['T'] if t <= start]
        untrained = [t for t in events['N'] if t <= start]
        if trained and (not untrained or untrained[-1] < trained[-1]):
            retrain = first_after('Y', start)
            if retrain is None or retrain - start > SILENCE_NS:
                result['garbage_retrain_late'] += 1
            else:
                result['garbage_retrain_us'].append(round((retrain - start) / 1e3, 2))
        if end - start > GARBAGE_LOSS_NS:
            loss = first_after('L', start)
            if loss is None or loss - start > GARBAGE_LOSS_NS:
                result['garbage_loss_missed'] += 1

    # no return while the clock is bad
    result['up_while_bad'] = sum(1 for up in events['U'] for start, end in events['B'] if start <= up <= end)

    # Return and retraining after a clock comes back, at power-up with a clock,
    # and when the receiver is enabled again.
    returns = [end for _, end in events['B']] + events['O']
    if not events['B'] or events['B'][0][0] > 1000.0:
        returns.insert(0, 0.0)
    for back in returns:
        up = first_after('U', back)
        trained = first_after('T', back)
        if up is not None and up - back <= RETURN_NS:
            result['return_us'].append(round((up - back) / 1e3, 2))
        elif up is not None or end_ns - back > RETURN_NS:
            result['return_late'] += 1
        if trained is not None and trained - back <= RETRAIN_NS:
            result['retrain_us'].append(round((trained - back) / 1e3, 2))
        elif trained is not None or end_ns - back > RETRAIN_NS:
            result['retrain_late'] += 1
    for _, back in events['X']:
        trained = first_after('T', back)
        if trained is not None and trained - back <= RETRAIN_NS + RETURN_NS:
            result['retrain_us'].append(round((trained - back) / 1e3, 2))
        elif trained is not None or end_ns - back > RETRAIN_NS + RETURN_NS:
            result['retrain_late'] += 1

    # losses must have a cause, and 16 failed packets in a row must cause one
    outcomes = sorted([(t, 'C') for t in events['C'] + events['M']] + [(t, 'G') for t in events['G']]
                      + [(t, 'L') for t in events['L']])
    run = 0
    for time, kind in outcomes:
        if kind == 'L':
            explained = (any(start <= time <= start + LOSS_NS for start, _ in events['B'])
                         or any(start <= time <= end + GARBAGE_LOSS_NS for start, end in events['X'])
                         or any(off <= time <= off + SLACK_NS for off in events['D']))
            if not explained and run < CRC_LIMIT:
                result['spurious_losses'] += 1
            run = 0
        elif kind == 'G':
            run = 0
        else:
            run += 1
            if run == CRC_LIMIT:
                loss = first_after('L', time)
                if loss is None or loss - time > CRC_LOSS_NS:
                    result['crc_loss_missed'] += 1

    # Every packet that starts while the lanes are trained, and ends before the
    # lanes drop, the link is lost or the clock goes bad, must be received.
    stops = sorted(events['N'] + events['L'] + [start for start, _ in events['B'] + events['X']])
    received = set(matched)
    for trained in events['T']:
        stop = next((t for t in stops if t > trained), end_ns)
        inside = [index for index, start in sorted(starts.items())
                  if start >= trained and start + PACKET_NS + PIPE_NS <= stop and index not in skip]
        if inside:
            result['first_after_training'].append(
                dict(trained_us=round(trained / 1e3, 2), index=inside[0],
                     after_ns=round(starts[inside[0]] - trained, 1), received=inside[0] in received))
        for index in inside:
            result['required'] += 1
            if index not in received:
                result['missed_after_training'] += 1
                result['missed'].append(index)

    # the clock network of a lost head is released at least once a probe period
    down = [0.0] + events['L']
    for begin in down:
        up = first_after('U', begin)
        stop = end_ns if up is None else up
        marks = [begin] + [t for t in events['R'] if begin < t < stop] + [stop]
        gap = max(after - before for before, after in zip(marks, marks[1:]))
        result['probe_gap_max_us'] = max(result['probe_gap_max_us'], round(gap / 1e3, 2))
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('expected', type=Path)
    parser.add_argument('received', type=Path)
    parser.add_argument('--events', type=Path, help='event log of the run')
    args = parser.parse_args()
    result = check(args.expected, args.received)
    if args.events:
        sent = json.loads(args.expected.read_text())
        result.update(check_link(args.events, result['matched'],
                                 {packet['index'] for packet in sent if not packet.get('deliver', True)}))
    print(json.dumps(result))


if __name__ == '__main__':
    main()
