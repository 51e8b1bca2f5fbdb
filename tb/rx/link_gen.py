#!/usr/bin/env python3
"""Writes head link stimulus (.link) and the words head_rx must deliver for it."""

import argparse
import json
import random
import struct
from pathlib import Path

WIDTH = 320
PACKET_BYTES = 968
TRAIN = 0xF0
START = (0x1B, 0xE4)

TAG_DATA = 0x0
TAG_ROW_START = 0x1
TAG_ROW_END = 0x2

RECORD_PACKET = 0
RECORD_UNPLUG = 1
RECORD_CHATTER = 2
RECORD_IDLE = 3
RECORD_GARBAGE = 4
RECORD_BYTES = 5
RECORD_END = 15
EVENT_RECORDS = {'unplug': RECORD_UNPLUG, 'chatter': RECORD_CHATTER, 'idle': RECORD_IDLE, 'garbage': RECORD_GARBAGE}
HEIGHT = 240
PAIR_NS = 40.0 / 3.0

# Noise never holds the training byte, so a stretch never begins with training
# bytes on both lanes by chance.
NOISE = bytes(value if value != TRAIN else TRAIN ^ 0x01 for value in range(256))


def crc16(data):
    """CRC-16/CCITT-FALSE."""
    crc = 0xFFFF
    for byte in data:
        crc ^= byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else crc << 1
            crc &= 0xFFFF
    return crc


def packet(frame, subframe, row, tap_a, tap_b):
    body = bytearray([frame >> 8 & 0xFF, frame & 0xFF, (subframe & 7) << 5, row & 0xFF])
    for a, b in zip(tap_a, tap_b):
        body += bytes([a >> 4, (a & 0xF) << 4 | b >> 8, b & 0xFF])
    crc = crc16(body)
    return bytes(START) + bytes(body) + bytes([crc >> 8, crc & 0xFF])


def record(kind, argument, payload=b''):
    assert 0 <= argument < 1 << 28
    return struct.pack('<I', kind << 28 | argument) + payload


def crc_good(data):
    return crc16(data[2:966]) == (data[966] << 8 | data[967])


def header_good(data):
    return data[4] & 0x1F == 0 and data[5] < HEIGHT


def words(data):
    """The stream words of one packet that passed. A failed packet leaves none."""
    frame = data[2] << 8 | data[3]
    subframe = data[4] >> 5
    row = data[5]
    out = [TAG_ROW_START << 32 | frame << 16 | subframe << 13 | row << 5]
    for i in range(WIDTH):
        b0, b1, b2 = data[6 + 3 * i: 9 + 3 * i]
        out.append(TAG_DATA << 32 | b0 << 16 | b1 << 8 | b2)
    out.append(TAG_ROW_END << 32)
    return out


def with_crc(data):
    """The packet with its CRC bytes made right for its body."""
    crc = crc16(data[2:966])
    data[966], data[967] = crc >> 8, crc & 0xFF
    return data


def lane_bytes(kind, count, rng):
    if kind == 'train':
        return bytes([TRAIN]) * count
    if kind == 'dead':
        return bytes(count)
    if kind == 'noise':
        return rng.randbytes(count).translate(NOISE)
    raise ValueError(f'no lane content {kind!r}')


def event_records(event, rng, stretches=None):
    """The link records of one event, given as a type and a time or as a list of
    records. A record is a type and a time (idle takes byte pairs instead), or
    ["lanes", time, lane 0, lane 1] with each lane "train", "dead" (stuck low) or
    "noise" (random bytes other than the training byte) on a running clock. Each
    lanes record is added to stretches as its first byte pair, counted from the
    start of the event, and its length in byte pairs."""
    records = event.get('records', [[event['type'], event['ns']]] if 'type' in event else [])
    out = bytearray()
    offset = 0
    for kind, amount, *lanes in records:
        if kind == 'lanes':
            count = round(amount / PAIR_NS)
            pairs = bytearray(2 * count)
            pairs[0::2] = lane_bytes(lanes[0], count, rng)
            pairs[1::2] = lane_bytes(lanes[1], count, rng)
            out += record(RECORD_BYTES, len(pairs), bytes(pairs))
            assert offset is not None, 'a lanes record after a record timed in ns'
            if stretches is not None:
                stretches.append([offset, count])
            offset += count
        else:
            out += record(EVENT_RECORDS[kind], amount)
            offset = offset + amount if kind == 'idle' and offset is not None else None
    return bytes(out)


def build(spec, out):
    """Writes head0.link, expected.json (the packets counted by the link model) and
    extra.json (packets of a wrong length, which the link model does not count) for
    one case description.

    Besides random bit errors (corrupt, corrupt_runs) a case can give, by packet index,
    a byte to flip (flip: [position, mask]), a header field to set with the CRC made
    right (header: {"subframe": byte 4, "row": byte 5}), or a length to send instead
    of 968 bytes (length), extra bytes being random after a good packet. A packet
    followed by lanes records lists them in lanes_after, in byte pairs from its end."""
    rng = random.Random(spec['seed'])
    out.mkdir(parents=True, exist_ok=True)
    stream = bytearray()
    sent = []
    frame, subframe, row = spec.get('first_frame', 0), 0, 0
    events = {event['after']: event for event in spec.get('events', [])}
    corrupt = set(spec.get('corrupt', []))
    for first, last in spec.get('corrupt_runs', []):
        corrupt.update(range(first, last + 1))
    flips = {int(key): value for key, value in spec.get('flip', {}).items()}
    headers = {int(key): value for key, value in spec.get('header', {}).items()}
    lengths = {int(key): value for key, value in spec.get('length', {}).items()}
    extra = []
    # a head absent at power-up starts with its clock stopped
    stream += event_records(spec.get('lead_event', {}), rng)
    idle = spec['lead_idle']
    for index in range(spec['packets']):
        tap_a = [rng.randrange(4096) for _ in range(WIDTH)]
        tap_b = [rng.randrange(4096) for _ in range(WIDTH)]
        data = bytearray(packet(frame, subframe, row, tap_a, tap_b))
        if index in corrupt:
            position = rng.randrange(6, 966)
            data[position] ^= 1 << rng.randrange(8)
        if index in flips:
            position, mask = flips[index]
            data[position] ^= mask
        if index in headers:
            data[4] = headers[index].get('subframe', data[4])
            data[5] = headers[index].get('row', data[5])
            data = with_crc(data)
        if index in lengths:
            size = lengths[index]
            assert size % 2 == 0 and size > 0
            body = bytes(data[:size]) + bytes(rng.randrange(256) for _ in range(size - len(data)))
            stream += record(RECORD_IDLE, idle) + record(RECORD_BYTES, size, body)
            extra.append({'index': index, 'bytes': size})
        else:
            stream += record(RECORD_PACKET, idle, bytes(data))
            good = crc_good(data)
            sent.append({'index': len(sent), 'frame': frame, 'subframe': subframe, 'row': row,
                         'words': words(bytes(data)), 'corrupt': not good,
                         'malformed': good and not header_good(data),
                         'deliver': good and header_good(data)})
        idle = rng.randint(*spec['gap_idle'])

        event = events.get(index)
        if event:
            stretches = []
            stream += event_records(event, rng, stretches)
            idle = event['idle_after']
            if stretches:
                assert index not in lengths, 'lanes records must follow a counted packet'
                sent[-1]['lanes_after'] = stretches
                # A packet followed at once by anything but training bytes on both
                # lanes is long.
                first = event['records'][0]
                if first[0] == 'lanes' and first[2:] != ['train', 'train']:
                    sent[-1].update(malformed=True, deliver=False)
            if sent and index + 1 < spec['packets']:
                sent[-1]['event_follows'] = True

        row += 1
        if row == spec.get('rows', 4):
            row = 0
            subframe += 1
            if subframe == 8:
                subframe = 0
                frame = (frame + 1) & 0xFFFF
    stream += record(RECORD_END, 0)
    (out / 'head0.link').write_bytes(bytes(stream))
    (out / 'expected.json').write_text(json.dumps(sent))
    (out / 'extra.json').write_text(json.dumps(extra))
    return sent


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('case', type=Path, help='case description (JSON)')
    parser.add_argument('out', type=Path, help='folder for head0.link and expected.json')
    args = parser.parse_args()
    sent = build(json.loads(args.case.read_text()), args.out)
    print(f'{len(sent)} packets written to {args.out / "head0.link"}')


if __name__ == '__main__':
    main()
