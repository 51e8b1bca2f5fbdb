#!/usr/bin/env python3
"""Flash image for the top-level testbench: the calibration records of a case's heads."""
import argparse
import copy
import json
import os
import zlib

MAGIC = 0x43414C31
RECORD_BASE = 0x400000
SECTOR = 0x1000
ENTRIES = 640
RECORD_BYTES = 8 + 2 * ENTRIES + 4
GAIN_A, GAIN_B, OFFSET, CONTROL = 0x002, 0x003, 0x400, 0x000
COMMIT = 0x2


def block(head):
    return 0x1000 * (head + 1)


def is_calibration(head, address):
    offset = address - block(head)
    return offset in (GAIN_A, GAIN_B, CONTROL) or OFFSET <= offset < OFFSET + ENTRIES


def start_writes(case, head):
    """The writes of the head's first register event, which sets up the case before the
    stream starts and ends with the offset table commit."""
    events = case['heads'][head].get('register_writes', [])
    if not events:
        raise ValueError(f'head {head} of the case has no register writes')
    writes = events[0]['writes']
    if [block(head) + CONTROL, COMMIT] not in [list(w) for w in writes]:
        raise ValueError(f'the first register writes of head {head} hold no commit')
    return writes


def calibration(case, head):
    """GAIN_A, GAIN_B and the offset table that the case's start-up writes leave in the head,
    starting from the values after an eth_tx reset."""
    gain_a, gain_b = 0x4000, 0x4000
    offsets = [0] * ENTRIES
    for address, data in start_writes(case, head):
        offset = address - block(head)
        if offset == GAIN_A:
            gain_a = data & 0xFFFF
        elif offset == GAIN_B:
            gain_b = data & 0xFFFF
        elif OFFSET <= offset < OFFSET + ENTRIES:
            offsets[offset - OFFSET] = data & 0xFFFF
    return gain_a, gain_b, offsets


def record(gain_a, gain_b, offsets):
    body = MAGIC.to_bytes(4, 'big') + gain_a.to_bytes(2, 'big') + gain_b.to_bytes(2, 'big')
    body += b''.join(value.to_bytes(2, 'big') for value in offsets)
    return body + zlib.crc32(body).to_bytes(4, 'little')


def data_pattern(count):
    return bytes((17 * i + 0x3C) & 0xFF for i in range(count))


def image(case, heads=range(4), damaged=(), pattern=None):
    """Bytes by address. A damaged head's record has GAIN_A changed after its CRC was taken.
    pattern is (address, count) of a data pattern to place outside the records."""
    contents = {}
    for head in heads:
        data = bytearray(record(*calibration(case, head)))
        if head in damaged:
            data[4] ^= 0x01
        for i, value in enumerate(data):
            contents[RECORD_BASE + SECTOR * head + i] = value
    if pattern:
        address, count = pattern
        for i, value in enumerate(data_pattern(count)):
            contents[address + i] = value
    return contents


def without_calibration(case, heads):
    """The case with the calibration writes of the given heads left out of their start-up
    event, so that only a flash load brings them in."""
    edited = copy.deepcopy(case)
    for head in heads:
        event = edited['heads'][head]['register_writes'][0]
        start_writes(case, head)
        event['writes'] = [w for w in event['writes'] if not is_calibration(head, w[0])]
    return edited


def write_hex(contents, path):
    with open(path, 'w') as f:
        for address in sorted(contents):
            f.write(f'{address:06x} {contents[address]:02x}\n')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('case', help='case folder made by the model')
    parser.add_argument('out', help='folder for flash.hex and, with --strip, case.json')
    parser.add_argument('--damaged', type=int, nargs='*', default=[],
                        help='heads whose record fails its CRC')
    parser.add_argument('--strip', action='store_true',
                        help='write the case without the calibration writes of the good records')
    parser.add_argument('--pattern', type=lambda s: int(s, 0), nargs=2, metavar=('ADDRESS', 'COUNT'))
    args = parser.parse_args()
    case = json.load(open(os.path.join(args.case, 'case.json')))
    os.makedirs(args.out, exist_ok=True)
    write_hex(image(case, damaged=args.damaged, pattern=args.pattern),
              os.path.join(args.out, 'flash.hex'))
    if args.strip:
        good = [h for h in range(4) if h not in args.damaged]
        with open(os.path.join(args.out, 'case.json'), 'w') as f:
            json.dump(without_calibration(case, good), f)


if __name__ == '__main__':
    main()
