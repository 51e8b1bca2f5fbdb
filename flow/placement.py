#!/usr/bin/env python3
"""Draw the placement of a routed netlist as a small PNG, coloured by head and block."""
import argparse
import json
import re
import struct
import zlib

OWNERS = [  # (name prefix, colour)
    ('head0', (0, 114, 178)),
    ('head1', (86, 180, 233)),
    ('head2', (213, 94, 0)),
    ('head3', (230, 159, 0)),
    ('eth', (204, 121, 167)),
    ('regs', (0, 158, 115)),
    ('control', (0, 0, 0)),
]
OTHER = (170, 170, 170)
SCALE = 4


def owner_of(name):
    for prefix, colour in OWNERS:
        if re.match(prefix + r'\.', name):
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    raw = b''.join(b'\0' + bytes(row) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack('>I', len(data)) + body + struct.pack('>I', zlib.crc32(body))

    with open(path, 'wb') as f:
        f.write(b'\x89PNG\r\n\x1a\n')
        f.write(chunk(b'IHDR', struct.pack('>IIBBBBB', width, height, 8, 2, 0, 0, 0)))
        f.write(chunk(b'IDAT', zlib.compress(raw, 9)))
        f.write(chunk(b'IEND', b''))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('netlist')
    parser.add_argument('png')
    args = parser.parse_args()
    design = json.load(open(args.netlist))
    module = next(iter(design['modules'].values()))
    tiles = {}
    for name, cell in module['cells'].items():
        bel = cell.get('attributes', {}).get('NEXTPNR_BEL', '')
        m = re.match(r'X(\d+)/Y(\d+)/', bel)
        if not m:
            continue
        key = int(m.group(1)), int(m.group(2))
        tiles.setdefault(key, []).append(owner_of(name))
    if not tiles:
        raise SystemExit('no placed cells in the netlist')
    width = (max(x for x, _ in tiles) + 1) * SCALE
    height = (max(y for _, y in tiles) + 1) * SCALE
    pixels = [[255] * (3 * width) for _ in range(height)]
    for (x, y), colours in tiles.items():
        owned = [c for c in colours if c != OTHER] or colours
        colour = max(set(owned), key=owned.count)
        for dy in range(SCALE - 1):
            row = pixels[y * SCALE + dy]
            for dx in range(SCALE - 1):
                row[3 * (x * SCALE + dx):3 * (x * SCALE + dx) + 3] = colour
    write_png(args.png, width, height, pixels)
    print(f'placement: {len(tiles)} tiles drawn into {args.png}')


if __name__ == '__main__':
    main()
