"""Head link line packets and the testbench stimulus records."""
import struct

import numpy as np

WIDTH = 320
PACKET_BYTES = 968
START = (0x1B, 0xE4)
TRAIN = 0xF0

# One byte on each lane is 8 bits at 600 Mb/s.
BYTE_PAIR_NS = 40.0 / 3.0
PACKET_PAIRS = PACKET_BYTES // 2

RECORD_PACKET = 0
RECORD_UNPLUG = 1
RECORD_CHATTER = 2
RECORD_IDLE = 3
RECORD_GARBAGE = 4
RECORD_BYTES = 5
RECORD_END = 15
ARGUMENT_MAX = (1 << 28) - 1


# CRC-16/CCITT-FALSE

def _crc_table():
    table = []
    for byte in range(256):
        crc = byte << 8
        for _ in range(8):
            crc = ((crc << 1) ^ 0x1021) if crc & 0x8000 else (crc << 1)
        table.append(crc & 0xFFFF)
    return np.array(table, dtype=np.int64)


CRC_TABLE = _crc_table()


def crc16(data):
    crc = 0xFFFF
    for byte in bytes(data):
        crc = ((crc << 8) & 0xFFFF) ^ int(CRC_TABLE[(crc >> 8) ^ byte])
    return crc


def crc16_rows(data):
    """CRC of every row of a (packets, bytes) uint8 array."""
    data = np.asarray(data, dtype=np.uint8)
    crc = np.full(data.shape[0], 0xFFFF, dtype=np.int64)
    for j in range(data.shape[1]):
        crc = ((crc << 8) & 0xFFFF) ^ CRC_TABLE[(crc >> 8) ^ data[:, j]]
    return crc


# Line packets

def encode_packets(frame, subframe, row, tap_a, tap_b):
    """Packets for arrays of (frame, subframe, row) and taps of shape (packets, 320)."""
    frame = np.atleast_1d(np.asarray(frame, dtype=np.int64))
    count = frame.shape[0]
    subframe = np.broadcast_to(np.asarray(subframe, dtype=np.int64), (count,))
    row = np.broadcast_to(np.asarray(row, dtype=np.int64), (count,))
    tap_a = np.asarray(tap_a, dtype=np.int64).reshape(count, WIDTH)
    tap_b = np.asarray(tap_b, dtype=np.int64).reshape(count, WIDTH)
    out = np.zeros((count, PACKET_BYTES), dtype=np.uint8)
    out[:, 0], out[:, 1] = START
    out[:, 2] = (frame >> 8) & 0xFF
    out[:, 3] = frame & 0xFF
    out[:, 4] = (subframe & 7) << 5
    out[:, 5] = row & 0xFF
    samples = out[:, 6:966].reshape(count, WIDTH, 3)
    samples[:, :, 0] = tap_a >> 4
    samples[:, :, 1] = ((tap_a & 0xF) << 4) | (tap_b >> 8)
    samples[:, :, 2] = tap_b & 0xFF
    crc = crc16_rows(out[:, 2:966])
    out[:, 966] = crc >> 8
    out[:, 967] = crc & 0xFF
    return out


def encode_packet(frame, subframe, row, tap_a, tap_b):
    return bytes(encode_packets([frame], subframe, row, [tap_a], [tap_b])[0])


def decode_packets(data):
    """Fields of a (packets, 968) uint8 array. start_ok and crc_ok are boolean arrays, and
    spare holds bits 4:0 of the subframe byte, which must be zero."""
    data = np.asarray(data, dtype=np.uint8).reshape(-1, PACKET_BYTES)
    wide = data.astype(np.int64)
    samples = wide[:, 6:966].reshape(-1, WIDTH, 3)
    crc = crc16_rows(data[:, 2:966])
    return dict(
        start_ok=(wide[:, 0] == START[0]) & (wide[:, 1] == START[1]),
        frame=(wide[:, 2] << 8) | wide[:, 3],
        subframe=wide[:, 4] >> 5,
        spare=wide[:, 4] & 0x1F,
        row=wide[:, 5],
        tap_a=(samples[:, :, 0] << 4) | (samples[:, :, 1] >> 4),
        tap_b=((samples[:, :, 1] & 0xF) << 8) | samples[:, :, 2],
        crc_ok=crc == ((wide[:, 966] << 8) | wide[:, 967]))


def decode_packet(data):
    fields = decode_packets(np.frombuffer(bytes(data), dtype=np.uint8))
    return {key: value[0] if key.startswith('tap_') else value[0].item()
            for key, value in fields.items()}


# Stimulus records

def record_header(kind, argument):
    if not 0 <= argument <= ARGUMENT_MAX:
        raise ValueError(f'record argument {argument} out of range')
    return struct.pack('<I', (kind << 28) | argument)


def write_link(path, records):
    """records: (kind, argument, packet bytes or None). A bytes record carries
    argument bytes, an even number, played as pairs and not counted as a packet."""
    with open(path, 'wb') as out:
        for kind, argument, packet in records:
            out.write(record_header(kind, argument))
            if kind == RECORD_PACKET:
                if len(packet) != PACKET_BYTES:
                    raise ValueError('a line packet is 968 bytes')
                out.write(packet)
            elif kind == RECORD_BYTES:
                if len(packet) != argument or argument % 2:
                    raise ValueError('a bytes record carries its even byte count')
                out.write(packet)


def read_link(path):
    """Records of a stimulus file. Raises ValueError on a malformed file."""
    data = open(path, 'rb').read()
    records = []
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f'{path}: truncated record header at byte {position}')
        (word,) = struct.unpack_from('<I', data, position)
        kind, argument = word >> 28, word & ARGUMENT_MAX
        position += 4
        if kind == RECORD_PACKET:
            if position + PACKET_BYTES > len(data):
                raise ValueError(f'{path}: truncated line packet at byte {position}')
            records.append((kind, argument, data[position:position + PACKET_BYTES]))
            position += PACKET_BYTES
        elif kind == RECORD_BYTES:
            if argument % 2 or position + argument > len(data):
                raise ValueError(f'{path}: bad bytes record at byte {position - 4}')
            records.append((kind, argument, data[position:position + argument]))
            position += argument
        elif kind in (RECORD_UNPLUG, RECORD_CHATTER, RECORD_IDLE, RECORD_GARBAGE):
            records.append((kind, argument, None))
        elif kind == RECORD_END:
            records.append((kind, argument, None))
            if position != len(data):
                raise ValueError(f'{path}: data after the end record')
        else:
            raise ValueError(f'{path}: unknown record type {kind} at byte {position - 4}')
    if not records or records[-1][0] != RECORD_END:
        raise ValueError(f'{path}: no end record')
    return records
