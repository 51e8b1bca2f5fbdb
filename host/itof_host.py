#!/usr/bin/env python3
"""Host program of the four-head iToF camera: registers, bring-up, status and depth stream."""
import argparse
import collections
import ipaddress
import random
import select
import socket
import struct
import sys
import time
import zlib
from pathlib import Path
from typing import NamedTuple, Optional

import numpy as np

HEADS = 4
WIDTH = 320
ROWS = 240


# Register map

GLOBAL, HEAD, CONTROL = 'global', 'head', 'control'
COUNTER = 'RO, clear on request'


class Register(NamedTuple):
    name: str
    block: str
    address: int
    access: str
    width: int
    reset: Optional[int]
    content: str
    count: int = 1


# The three register tables of the interface document, row for row. A head register's
# address is its offset in the head's block. tests/test_host.py fails when the two differ.
REGISTERS = (
    Register('ID', GLOBAL, 0x0000, 'RO', 32, 0x49544F46, '"ITOF"'),
    Register('VERSION', GLOBAL, 0x0001, 'RO', 32, 0x00010000, 'image version'),
    Register('HEAD_ENABLE', GLOBAL, 0x0002, 'RW', 4, 0xF,
             'bit h powers head h, see Head power and reset in the specification'),
    Register('TRIG_RUN', GLOBAL, 0x0003, 'RW', 4, 0,
             "bit h runs head h's frame trigger. Heads whose bits rise in one write start in the "
             'same clock.'),
    Register('DEV_MAC_HI', GLOBAL, 0x0010, 'RW', 16, 0x0200, 'device MAC, bits 47:32 and 31:0'),
    Register('DEV_MAC_LO', GLOBAL, 0x0011, 'RW', 32, 0x00000001, 'device MAC, bits 47:32 and 31:0'),
    Register('DEV_IP', GLOBAL, 0x0012, 'RW', 32, 0xC0A80A02, 'device IP'),
    Register('HOST_MAC_HI', GLOBAL, 0x0013, 'RW', 16, 0xFFFF,
             'stream destination MAC, bits 47:32 and 31:0'),
    Register('HOST_MAC_LO', GLOBAL, 0x0014, 'RW', 32, 0xFFFFFFFF,
             'stream destination MAC, bits 47:32 and 31:0'),
    Register('HOST_IP', GLOBAL, 0x0015, 'RW', 32, 0xFFFFFFFF, 'stream destination IP'),
    Register('HOST_PORT', GLOBAL, 0x0016, 'RW', 16, 0x4954, 'stream destination UDP port'),
    Register('RX_STATUS', GLOBAL, 0x0020, 'RO', 32, 0,
             'receive eye search: bit 0 aligned, bit 1 phase taken up after a reset without a '
             'search, bits 6:4 step (0 hunt, 1 late edge walk, 2 early edge walk, 3 moving to the '
             'middle, 4 aligned), bits 31:16 phase of PLL 4 in steps of 167 ps from the phase at '
             "which eth_rx last left reset, two's complement"),
    Register('RX_FRAMES', GLOBAL, 0x0021, 'RO', 32, 0,
             'frames received with a good FCS and none of the errors below, whatever their '
             'destination, wrapping'),
    Register('RX_ERRORS', GLOBAL, 0x0022, 'RO', 32, 0,
             'frames received with a bad FCS, RX_ER, a length outside 64 to 1,522 bytes, a bad '
             'header or no room in the request queue, wrapping. A header is bad, for a UDP frame '
             "to the device's MAC (or broadcast) and IP, with a first IPv4 header byte other than "
             '0x45, a fragment or a bad header checksum, and for port 0x4955 also with a length '
             'other than that of a 12-byte request, a bad UDP checksum, or a wrong magic, op or '
             'byte 5. An ARP request for the device has a bad header when one of its fixed fields '
             'is wrong. A frame whose SFD was missed counts in neither.'),

    Register('CONTROL', HEAD, 0x000, 'RW', 2, 0,
             'bit 0 restart (self-clearing), bit 1 commit offset table'),
    Register('STATUS', HEAD, 0x001, 'RO', 4, 0x4,
             'bit 0 link up, bit 1 lanes aligned, bit 2 model rebuilding, bit 3 sample FIFO '
             'overflow (sticky, see Status bits that hold)'),
    Register('GAIN_A', HEAD, 0x002, 'RW', 16, 0x4000, 'tap A gain, unsigned 2.14'),
    Register('GAIN_B', HEAD, 0x003, 'RW', 16, 0x4000, 'tap B gain, unsigned 2.14'),
    Register('MATCH_TH', HEAD, 0x004, 'RW', 8, 6, 'mode match threshold'),
    Register('AMP_MIN', HEAD, 0x005, 'RW', 12, 32, 'lowest valid amplitude'),
    Register('BLEND_GAIN', HEAD, 0x006, 'RW', 6, 32, 'blend weight gain'),
    Register('CRT_TOL', HEAD, 0x007, 'RW', 16, 8192, 'near solve unwrap tolerance'),
    Register('FRAMES_IN', HEAD, 0x010, COUNTER, 32, 0, 'frames received'),
    Register('CRC_ERRORS', HEAD, 0x011, COUNTER, 32, 0, 'line packets that failed their CRC'),
    Register('ROWS_INVALID', HEAD, 0x012, COUNTER, 32, 0, 'rows sent flagged invalid'),
    Register('FRAMES_OUT', HEAD, 0x013, COUNTER, 32, 0, 'frames sent'),
    Register('FRAMES_DROPPED', HEAD, 0x014, COUNTER, 32, 0,
             'frames not opened because their buffer was still held by the pipeline'),
    Register('FRAMES_NO_START', HEAD, 0x015, COUNTER, 32, 0,
             'frames whose subframe 0 never arrived, see below'),
    Register('LINK_LOSSES', HEAD, 0x016, COUNTER, 32, 0,
             'times the link monitor declared the head lost'),
    Register('RETRAINS', HEAD, 0x017, COUNTER, 32, 0,
             'lane training runs started after the first alignment'),
    Register('ROWS_MALFORMED', HEAD, 0x018, COUNTER, 32, 0,
             'line packets dropped for a bad header or a wrong length'),
    Register('SDRAM_STALLS', HEAD, 0x019, COUNTER, 32, 0,
             'mem clocks in which calibration held a word for a full SDRAM write FIFO'),
    Register('RX_FIFO_HIGH', HEAD, 0x01A, COUNTER, 10, 0,
             'high-water mark of the receive FIFO, in words'),
    Register('WRITE_FIFO_HIGH', HEAD, 0x01B, COUNTER, 10, 0,
             'high-water mark of the SDRAM write FIFO, in words'),
    Register('RESULT_FIFO_HIGH', HEAD, 0x01C, COUNTER, 11, 0,
             'high-water mark of the result FIFO, in words'),
    Register('RESTARTS', HEAD, 0x01D, COUNTER, 32, 0,
             'head restarts taken (counted when the open frame is closed)'),
    Register('POWER_STATE', HEAD, 0x040, 'RO', 6, 0,
             'bits 2:0 state (0 off, 1 supply settling, 2 in reset, 3 booting, 4 ready, 5 powering'
             ' down), bit 4 pwr_en pin, bit 5 rst_n pin'),
    Register('SENSOR_RESET', HEAD, 0x041, 'W', 1, 0,
             'bit 0 pulses the sensor reset, in state 4 only (busy otherwise)'),
    Register('TRIG_PERIOD', HEAD, 0x048, 'RW', 24, 2777778,
             'trigger period in eth_tx clocks (8 ns), acting as at least 125,000'),
    Register('TRIG_PHASE', HEAD, 0x049, 'RW', 24, 0,
             'delay of the trigger pulse after the period start, in clocks, acting as at most the '
             'period less one. From the period less one on, the pulse opens no illumination window'
             ' and the head gets no light'),
    Register('TRIG_WIDTH', HEAD, 0x04A, 'RW', 16, 1250,
             'trigger pulse width in clocks, acting as at least 1'),
    Register('TRIG_COUNT', HEAD, 0x04B, COUNTER, 32, 0, 'trigger pulses sent'),
    Register('ILLUM_LIMIT', HEAD, 0x050, 'RW', 24, 0,
             'illumination on-time allowed a frame, in clocks. The effective limit is the smallest'
             " of this value, the specification's ceiling and the period less TRIG_PHASE less one."
             ' An on-time budget bounds the duty to 45%, and it cuts short the frame after light '
             'that started late in its window'),
    Register('ILLUM_STATUS', HEAD, 0x051, 'RO', 7, None,
             'bit 0 illum_en pin, bit 1 fault latched, bit 2 fault pin, bit 3 limit reached this '
             'frame (also while ILLUM_LIMIT is 0), bit 4 head ready, bit 5 link trained, bit 6 '
             'trigger running'),
    Register('ILLUM_CLEAR', HEAD, 0x052, 'W', 1, 0,
             'bit 0 clears the latched fault while the fault pin is high'),
    Register('ILLUM_FAULTS', HEAD, 0x053, COUNTER, 32, 0, 'illumination faults seen'),
    Register('I2C_CONTROL', HEAD, 0x058, 'RW', 1, 0, 'bit 0 selects 400 kHz, else 100 kHz'),
    Register('I2C_COMMAND', HEAD, 0x059, 'W', 13, 0,
             'queues one command: bit 8 start or repeated start, bit 9 stop after the byte, bit 10'
             ' read a byte, bit 11 write bits 7:0, bit 12 NACK the byte read. Busy when the 16 '
             'commands are queued.'),
    Register('I2C_READ', HEAD, 0x05A, 'RO', 9, 0,
             'takes one read byte: bit 8 valid, bits 7:0 byte (0 while no byte waits)'),
    Register('I2C_STATUS', HEAD, 0x05B, 'RO, write 1 to clear bits 1 to 3', 21, 0,
             'bit 0 busy, bit 1 NACK received, bit 2 arbitration lost, bit 3 aborted by power-down'
             ' or sensor reset, bits 12:8 commands queued, bits 20:16 bytes waiting to be read'),
    Register('OFFSET', HEAD, 0x400, 'RW', 12, 0,
             'dark offset table being written, entry 2 * col + tap (tap 0 is A)', count=640),

    Register('FLASH_COMMAND', CONTROL, 0x5000, 'W', 17, 0,
             'bits 3:0 operation (1 read ID, 2 read, 3 page program, 4 sector erase, 5 read status'
             ' register, 6 load the calibration of every head), bits 16:8 byte count less one for '
             'read and program. Busy while an operation runs.'),
    Register('FLASH_ADDRESS', CONTROL, 0x5001, 'RW', 24, 0, 'byte address'),
    Register('FLASH_STATUS', CONTROL, 0x5002, 'RO, write 1 to clear bits 1 and 2', 28, 0x00000001,
             'bit 0 busy, bit 1 refused (program or erase below the data region), bit 2 timeout, '
             'bits 15:8 last flash status register, bits 19:16 head h calibration loaded, bits '
             '23:20 head h record invalid, bits 27:24 head h given up (a write still busy after 1 '
             'ms)'),
    Register('FLASH_ID', CONTROL, 0x5003, 'RO', 24, 0, 'JEDEC ID from the last read ID'),
    Register('FLASH_BUFFER', CONTROL, 0x5040, 'RW', 32, None,
             '256-byte page buffer, byte 4i in bits 31:24 of word i', count=64),
    Register('MDIO_COMMAND', CONTROL, 0x5080, 'W', 32, 0,
             'bit 31 write, bits 25:21 PHY address, bits 20:16 register, bits 15:0 write data. '
             'Busy while a transfer or poll runs.'),
    Register('MDIO_DATA', CONTROL, 0x5081, 'RO', 17, 0x00010000,
             'bits 15:0 data of the last read, bit 16 busy'),
    Register('MDIO_POLL', CONTROL, 0x5082, 'RW', 13, 0x0101,
             'bit 0 polls the link every 1 ms, bits 12:8 PHY address'),
    Register('PHY_STATUS', CONTROL, 0x5083, 'RO', 32, 0x00000002,
             'bit 0 link up, bit 1 PHY in reset, bit 2 no PHY (identifier all ones or all zeros), '
             'bits 31:16 link changes seen'),
    Register('PHY_RESET', CONTROL, 0x5084, 'W', 1, 0,
             'bit 0 pulses phy_rst_n, 16 us after the answer'),
)

BY_NAME = {register.name: register for register in REGISTERS}

# A read of I2C_READ takes a byte from the queue, so no table or dump ever reads it.
READ_HAS_EFFECT = {'I2C_READ'}


def head_base(head):
    return 0x1000 * (head + 1)


def address_of(name, head=None, index=0):
    """Word address of a register by name. Head registers need the head."""
    register = BY_NAME.get(name)
    if register is None:
        raise KeyError(f'no register {name}')
    if not 0 <= index < register.count:
        raise KeyError(f'{name} has entries 0 to {register.count - 1}, not {index}')
    if register.block != HEAD:
        if head is not None:
            raise KeyError(f'{name} is not a head register')
        return register.address + index
    if head is None or not 0 <= head < HEADS:
        raise KeyError(f'{name} is a head register and needs a head 0 to {HEADS - 1}')
    return head_base(head) + register.address + index


def register_at(address):
    """(register, head, index) of a word address, or None outside the map."""
    head = None
    offset = address
    if 0x1000 <= address < 0x1000 * (HEADS + 1):
        head = address // 0x1000 - 1
        offset = address % 0x1000
    for register in REGISTERS:
        if (register.block == HEAD) != (head is not None):
            continue
        if register.address <= offset < register.address + register.count:
            return register, head, offset - register.address
    return None


def register_name(address):
    found = register_at(address)
    if found is None:
        return f'0x{address:04X}'
    register, head, index = found
    text = register.name if register.count == 1 else f'{register.name}[{index}]'
    return text if head is None else f'h{head}.{text}'


def parse_register(text):
    """Word address of "0x2002", "ID", "h1.GAIN_A" or "h1.OFFSET[17]"."""
    try:
        return int(text, 0)
    except ValueError:
        pass
    head = None
    name = text
    if '.' in text:
        prefix, _, name = text.partition('.')
        if len(prefix) != 2 or prefix[0] != 'h' or not prefix[1].isdigit():
            raise KeyError(f'cannot read the head of "{text}", write h0 to h3')
        head = int(prefix[1])
    index = 0
    if name.endswith(']') and '[' in name:
        name, _, entry = name[:-1].partition('[')
        index = int(entry, 0)
    return address_of(name.upper(), head, index)


# Register access

REGISTER_PORT = 0x4955
STREAM_PORT = 0x4954
REQUEST_MAGIC = 0x4952
READ, WRITE = 1, 2
DONE, NO_SUCH_REGISTER, BUSY, NO_ANSWER = 0, 1, 2, 3
STATUS_TEXT = {DONE: 'done', NO_SUCH_REGISTER: 'no such register', BUSY: 'busy',
               NO_ANSWER: 'no answer'}
WINDOW = 16
REQUEST = struct.Struct('>HHBBHI')

# The interface asks for at least 60 repeats after a link-up before the device is given up.
LINK_UP_REPEATS = 60


class NoReply(Exception):
    """The device did not answer a request after every repeat."""


class RegisterError(Exception):
    def __init__(self, address, status, data=0):
        super().__init__(f'{register_name(address)}: {STATUS_TEXT.get(status, status)}')
        self.address = address
        self.status = status
        self.data = data


class Camera:
    """Register port of one camera. Requests that get no reply are sent again with the same
    sequence number, and requests answered busy are sent again as new requests."""

    def __init__(self, address='192.168.10.2', port=REGISTER_PORT, timeout=0.005,
                 repeats=64, busy_limit=2.0, busy_pause=0.0002):
        self.address = address
        self.port = port
        self.timeout = timeout
        self.repeats = max(repeats, LINK_UP_REPEATS)
        self.busy_limit = busy_limit
        self.busy_pause = busy_pause
        self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.socket.connect((address, port))
        self.sequence = random.randrange(0x10000)
        self.counts = collections.Counter()

    def close(self):
        self.socket.close()

    def local_address(self):
        return self.socket.getsockname()[0]

    def _send(self, sequence, op, address, data):
        try:
            self.socket.send(REQUEST.pack(REQUEST_MAGIC, sequence, op, 0, address, data & 0xFFFFFFFF))
        except ConnectionRefusedError:
            pass
        self.counts['sent'] += 1

    def _receive(self, deadline):
        """One reply as (sequence, op, status, address, data), or None at the deadline."""
        while True:
            wait = deadline - time.monotonic()
            if wait <= 0:
                return None
            ready, _, _ = select.select([self.socket], [], [], wait)
            if not ready:
                return None
            try:
                data = self.socket.recv(64)
            except ConnectionRefusedError:
                # an ICMP port unreachable from a PC-side stack, taken like a lost reply
                continue
            if len(data) < REQUEST.size:
                self.counts['malformed'] += 1
                continue
            magic, sequence, op, status, address, value = REQUEST.unpack_from(data)
            if magic != REQUEST_MAGIC:
                self.counts['malformed'] += 1
                continue
            return sequence, op, status, address, value

    def transact(self, requests, window=WINDOW, timeout=None):
        """Perform (op, address, data) requests with up to `window` of them without a reply.
        Returns (status, data) for each, in the order given. Busy is repeated until
        busy_limit seconds have passed. The order in which the device performs them is free
        unless window is 1."""
        timeout = timeout or self.timeout
        results = [None] * len(requests)
        waiting = collections.deque((index, 0.0) for index in range(len(requests)))
        pending = {}
        busy_until = {}

        while waiting or pending:
            # fill the window
            now = time.monotonic()
            while waiting and len(pending) < window and waiting[0][1] <= now:
                index, _ = waiting.popleft()
                self.sequence = (self.sequence + 1) & 0xFFFF
                self._send(self.sequence, *requests[index])
                pending[self.sequence] = [index, now + timeout, 1]
            if not pending:
                time.sleep(max(0.0, waiting[0][1] - now))
                continue

            # take one reply
            deadline = min(entry[1] for entry in pending.values())
            if waiting and len(pending) < window:
                deadline = min(deadline, waiting[0][1])
            reply = self._receive(deadline)
            if reply is not None:
                sequence, op, status, address, data = reply
                entry = pending.get(sequence)
                if entry is None or op != requests[entry[0]][0] | 0x80 \
                        or address != requests[entry[0]][1]:
                    self.counts['stale'] += 1
                    continue
                index = entry[0]
                del pending[sequence]
                if status == BUSY:
                    self.counts['busy'] += 1
                    now = time.monotonic()
                    if now < busy_until.setdefault(index, now + self.busy_limit):
                        waiting.appendleft((index, now + self.busy_pause))
                        continue
                results[index] = (status, data)
                continue

            # resend what timed out
            now = time.monotonic()
            for sequence, entry in pending.items():
                if entry[1] > now:
                    continue
                if entry[2] > self.repeats:
                    op, address, _ = requests[entry[0]]
                    raise NoReply(f'{self.address}: no reply to the {"read" if op == READ else "write"} '
                                  f'of {register_name(address)} after {entry[2]} sends')
                self._send(sequence, *requests[entry[0]])
                self.counts['resent'] += 1
                entry[1] = now + timeout
                entry[2] += 1
        return results

    def _one(self, op, address, data=0):
        status, value = self.transact([(op, address, data)], window=1)[0]
        if status != DONE:
            raise RegisterError(address, status, value)
        return value

    def read(self, register, head=None, index=0):
        address = register if isinstance(register, int) else address_of(register, head, index)
        return self._one(READ, address)

    def write(self, register, value, head=None, index=0):
        address = register if isinstance(register, int) else address_of(register, head, index)
        return self._one(WRITE, address, value)

    def read_many(self, addresses):
        results = self.transact([(READ, address, 0) for address in addresses])
        for address, (status, value) in zip(addresses, results):
            if status != DONE:
                raise RegisterError(address, status, value)
        return [value for _, value in results]

    def write_many(self, pairs):
        """Writes whose order does not matter, such as offset table entries."""
        results = self.transact([(WRITE, address, value) for address, value in pairs])
        for (address, _), (status, value) in zip(pairs, results):
            if status != DONE:
                raise RegisterError(address, status, value)

    def request_once(self, op, register, value=0, head=None, index=0, timeout=None):
        """One send of a request that must not be performed twice. Returns (status, data),
        or None when no reply came within the timeout."""
        address = register if isinstance(register, int) else address_of(register, head, index)
        self.sequence = (self.sequence + 1) & 0xFFFF
        self._send(self.sequence, op, address, value)
        deadline = time.monotonic() + (timeout or self.timeout)
        while True:
            reply = self._receive(deadline)
            if reply is None:
                return None
            sequence, reply_op, status, reply_address, data = reply
            if sequence == self.sequence and reply_op == op | 0x80 and reply_address == address:
                return status, data
            self.counts['stale'] += 1

    def write_once(self, register, value, head=None, index=0, timeout=None):
        reply = self.request_once(WRITE, register, value, head, index, timeout)
        return None if reply is None else reply[0]

    def sync(self, patience=None):
        """Read ID until it is answered, before any burst is relied on. patience in seconds
        raises the number of repeats above the link-up minimum."""
        saved = self.repeats
        if patience is not None:
            self.repeats = max(saved, int(patience / self.timeout))
        try:
            return self.read('ID')
        finally:
            self.repeats = saved


def poll(camera, name, head, mask, value, timeout, interval=0.0005):
    """Read until (data & mask) == value. Returns the last data, raises TimeoutError."""
    deadline = time.monotonic() + timeout
    while True:
        data = camera.read(name, head)
        if data & mask == value:
            return data
        if time.monotonic() > deadline:
            where = name if head is None else f'h{head}.{name}'
            raise TimeoutError(f'{where} reads 0x{data:08X}, waited {timeout:g} s for '
                               f'0x{value:X} under mask 0x{mask:X}')
        time.sleep(interval)


# Field decoding

POWER_STATES = ('off', 'settling', 'in reset', 'booting', 'ready', 'powering down')
HEAD_READY = 4
STATUS_LINK, STATUS_ALIGNED, STATUS_REBUILDING, STATUS_OVERFLOW = 1, 2, 4, 8
ILLUM_LATCHED, ILLUM_FAULT_PIN, ILLUM_RUNNING = 2, 4, 0x40
CONTROL_RESTART, CONTROL_COMMIT = 1, 2
FLASH_BUSY = 1
FLASH_LOAD = 6
ID_VALUE = 0x49544F46


def bit_names(value, names):
    return '+'.join(name for bit, name in enumerate(names) if name and value >> bit & 1) or '-'


def heads_text(mask):
    return ''.join(str(head) for head in range(HEADS) if mask >> head & 1) or '-'


def decode(name, value):
    """Short text of a register value for the status table."""
    if name == 'STATUS':
        return bit_names(value, ('link', 'aligned', 'rebuilding', 'overflow'))
    if name == 'POWER_STATE':
        state = value & 7
        return f'{state} {POWER_STATES[state]}' if state < len(POWER_STATES) else f'{state} ?'
    if name == 'ILLUM_STATUS':
        return bit_names(value, ('on', 'latched', 'fault', 'limit', 'ready', 'trained', 'running'))
    if name == 'I2C_STATUS':
        flags = bit_names(value & 0xF, ('busy', 'nack', 'arbitration', 'aborted'))
        return f'{flags} q{value >> 8 & 0x1F} r{value >> 16 & 0x1F}'
    if name == 'FLASH_STATUS':
        flags = bit_names(value & 7, ('busy', 'refused', 'timeout'))
        return (f'{flags}, loaded {heads_text(value >> 16 & 0xF)}, '
                f'invalid {heads_text(value >> 20 & 0xF)}, given up {heads_text(value >> 24 & 0xF)}, '
                f'SR 0x{value >> 8 & 0xFF:02X}')
    if name == 'PHY_STATUS':
        link = 'link up' if value & 1 else 'link down'
        reset = ', PHY in reset' if value & 2 else ''
        reset += ', no PHY' if value & 4 else ''
        changes = value >> 16
        return f'{link}{reset}, {changes} link change{"" if changes == 1 else "s"}'
    if name == 'RX_STATUS':
        phase = value >> 16
        phase -= 1 << 16 if phase & 0x8000 else 0
        flags = bit_names(value & 3, ('aligned', 'resumed'))
        return f'{flags}, step {value >> 4 & 7}, phase {phase:+d}'
    if name in ('HEAD_ENABLE', 'TRIG_RUN'):
        return f'heads {heads_text(value)}'
    register = BY_NAME.get(name)
    if register is not None and register.access == COUNTER:
        return str(value)
    return f'0x{value:X}'


# Calibration records

RECORD_BYTES = 1292
RECORD_MAGIC = 0x43414C31
OFFSET_ENTRIES = 640
RECORD_FORMAT = struct.Struct(f'>IHH{OFFSET_ENTRIES}H')


def encode_record(gain_a, gain_b, offsets):
    """Calibration record of one head, offsets given as 640 entries (2 * col + tap)."""
    body = RECORD_FORMAT.pack(RECORD_MAGIC, gain_a, gain_b, *[int(value) for value in offsets])
    return body + struct.pack('<I', zlib.crc32(body) & 0xFFFFFFFF)


def decode_record(data, source='record'):
    """(gain_a, gain_b, offsets) of a record. Raises ValueError on a bad record."""
    if len(data) != RECORD_BYTES:
        raise ValueError(f'{source}: {len(data)} bytes, a record is {RECORD_BYTES}')
    magic, gain_a, gain_b, *offsets = RECORD_FORMAT.unpack_from(data)
    if magic != RECORD_MAGIC:
        raise ValueError(f'{source}: magic 0x{magic:08X}, not 0x{RECORD_MAGIC:08X} ("CAL1")')
    stored, = struct.unpack_from('<I', data, RECORD_FORMAT.size)
    computed = zlib.crc32(data[:RECORD_FORMAT.size]) & 0xFFFFFFFF
    if stored != computed:
        raise ValueError(f'{source}: CRC 0x{stored:08X} stored, 0x{computed:08X} computed')
    return gain_a, gain_b, offsets


def load_calibration(camera, head, record, verify=True):
    """Write one head's gains and offset table, then commit once every write is answered."""
    gain_a, gain_b, offsets = decode_record(record, f'head {head} record')
    base = head_base(head)
    pairs = [(address_of('GAIN_A', head), gain_a), (address_of('GAIN_B', head), gain_b)]
    pairs += [(base + BY_NAME['OFFSET'].address + entry, value)
              for entry, value in enumerate(offsets)]
    camera.write_many(pairs)
    camera.write('CONTROL', CONTROL_COMMIT, head)
    poll(camera, 'CONTROL', head, CONTROL_COMMIT, 0, 0.1)
    if verify:
        masks = [0xFFFF, 0xFFFF] + [0xFFF] * OFFSET_ENTRIES
        values = camera.read_many([address for address, _ in pairs])
        for (address, written), mask, value in zip(pairs, masks, values):
            if value != written & mask:
                raise RuntimeError(f'{register_name(address)} reads 0x{value:X} after a write '
                                   f'of 0x{written:X}')


def wait_flash_idle(camera, timeout=3.0):
    """The start-up load and a cut erase both finish within about a second."""
    return poll(camera, 'FLASH_STATUS', None, FLASH_BUSY, 0, timeout)


def reload_flash_calibration(camera):
    wait_flash_idle(camera)
    camera.write('FLASH_COMMAND', FLASH_LOAD)
    return wait_flash_idle(camera)


FLASH_READ, FLASH_PROGRAM, FLASH_ERASE = 2, 3, 4
FLASH_ERRORS = 6
FLASH_PAGE = 256
RECORD_ADDRESS = 0x400000


def flash_operation(camera, op, address, count=1):
    wait_flash_idle(camera)
    camera.write('FLASH_ADDRESS', address)
    camera.write('FLASH_COMMAND', op | (count - 1) << 8)
    status = wait_flash_idle(camera)
    if status & FLASH_ERRORS:
        camera.write('FLASH_STATUS', FLASH_ERRORS)
        raise RuntimeError(f'flash operation {op} at 0x{address:06X}: '
                           f'{decode("FLASH_STATUS", status)}')


def read_flash(camera, address, count):
    data = bytearray()
    while len(data) < count:
        size = min(FLASH_PAGE, count - len(data))
        flash_operation(camera, FLASH_READ, address + len(data), size)
        words = camera.read_many([address_of('FLASH_BUFFER', index=i) for i in range((size + 3) // 4)])
        data += b''.join(word.to_bytes(4, 'big') for word in words)[:size]
    return bytes(data)


def program_flash_record(camera, head, record):
    """Erase the head's record sector, program the record page by page and read it back."""
    decode_record(record, f'head {head} record')
    address = RECORD_ADDRESS + 0x1000 * head
    status = wait_flash_idle(camera)
    if status & FLASH_ERRORS:
        camera.write('FLASH_STATUS', FLASH_ERRORS)
    flash_operation(camera, FLASH_ERASE, address)
    for start in range(0, len(record), FLASH_PAGE):
        page = record[start:start + FLASH_PAGE]
        padded = page + bytes(-len(page) % 4)
        camera.write_many([(address_of('FLASH_BUFFER', index=i),
                            int.from_bytes(padded[4 * i:4 * i + 4], 'big'))
                           for i in range(len(padded) // 4)])
        flash_operation(camera, FLASH_PROGRAM, address + start, len(page))
    if read_flash(camera, address, len(record)) != record:
        raise RuntimeError(f'head {head}: the record read back from the flash differs')


def flash_calibration_state(status, head):
    if status >> (16 + head) & 1:
        return 'loaded'
    if status >> (20 + head) & 1:
        return 'record invalid'
    if status >> (24 + head) & 1:
        return 'given up'
    return 'not loaded'


# Sensor set-up over I2C

I2C_START, I2C_STOP, I2C_READ_BYTE, I2C_WRITE_BYTE, I2C_NACK = 0x100, 0x200, 0x400, 0x800, 0x1000
I2C_ERRORS = 0xE
I2C_VALID = 0x100


class I2CError(RuntimeError):
    pass


class I2CLost(I2CError):
    """A reply to an I2C command or to a read of I2C_READ was lost."""


def read_sensor_settings(path):
    """Steps of a sensor settings file: "DEVICE REGISTER VALUE" in hex (7-bit device address,
    16-bit register, 8-bit value) or "wait MS", one a line, '#' starting a comment."""
    steps = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split('#', 1)[0].split()
        if not fields:
            continue
        try:
            if fields[0] == 'wait' and len(fields) == 2:
                steps.append(('wait', float(fields[1]), 0))
                continue
            if len(fields) != 3:
                raise ValueError('three fields expected')
            device, register, value = (int(field, 16) for field in fields)
            if device > 0x7F or register > 0xFFFF or value > 0xFF:
                raise ValueError('field out of range')
        except ValueError as error:
            raise ValueError(f'{path}:{number}: cannot read "{line.strip()}": {error}') from None
        steps.append((device, register, value))
    return steps


def i2c_wait(camera, head, timeout=0.5):
    status = poll(camera, 'I2C_STATUS', head, 1, 0, timeout, interval=0.0002)
    if status & I2C_ERRORS:
        camera.write('I2C_STATUS', I2C_ERRORS, head)
        raise I2CError(f'head {head}: I2C {decode("I2C_STATUS", status)}')
    return status


def i2c_commands(camera, head, commands):
    # One write at a time, so that a command answered busy keeps its place in the queue. A
    # command whose reply is lost is never sent again, because a second copy would put one
    # more byte on the bus.
    for command in commands:
        deadline = time.monotonic() + camera.busy_limit
        while True:
            status = camera.write_once('I2C_COMMAND', command, head)
            if status == DONE:
                break
            if status is None:
                raise I2CLost(f'head {head}: no reply to the I2C command 0x{command:04X}')
            if status != BUSY or time.monotonic() > deadline:
                raise RegisterError(address_of('I2C_COMMAND', head), status)
            time.sleep(camera.busy_pause)
    return i2c_wait(camera, head)


def i2c_drain(camera, head):
    for _ in range(17):
        if not camera.read('I2C_READ', head) & I2C_VALID:
            return
    raise I2CError(f'head {head}: I2C_READ does not run empty')


def sensor_write(camera, head, device, register, value):
    i2c_commands(camera, head, [I2C_START | I2C_WRITE_BYTE | device << 1,
                                I2C_WRITE_BYTE | register >> 8,
                                I2C_WRITE_BYTE | register & 0xFF,
                                I2C_WRITE_BYTE | I2C_STOP | value])


def sensor_read(camera, head, device, register, attempts=3):
    for _ in range(attempts):
        i2c_commands(camera, head, [I2C_START | I2C_WRITE_BYTE | device << 1,
                                    I2C_WRITE_BYTE | register >> 8,
                                    I2C_WRITE_BYTE | register & 0xFF,
                                    I2C_START | I2C_WRITE_BYTE | device << 1 | 1,
                                    I2C_READ_BYTE | I2C_NACK | I2C_STOP])
        reply = camera.request_once(READ, 'I2C_READ', head=head)
        if reply is None:
            # the byte left with the lost reply, so the read runs again
            i2c_drain(camera, head)
            continue
        status, data = reply
        if status != DONE:
            raise RegisterError(address_of('I2C_READ', head), status)
        if not data & I2C_VALID:
            raise I2CError(f'head {head}: no byte in I2C_READ after a read of 0x{register:04X}')
        return data & 0xFF
    raise I2CLost(f'head {head}: no reply to {attempts} reads of I2C_READ')


def setup_sensor(camera, head, steps, verify=True, fast=False, attempts=3):
    """Run the settings steps. A lost reply to an I2C command leaves the sensor unknown,
    because the command may have run twice and written any register, so the sensor is reset
    and set up again from the start."""
    for attempt in range(attempts):
        try:
            return sensor_steps(camera, head, steps, verify, fast)
        except I2CLost:
            if attempt == attempts - 1:
                raise
            camera.write('I2C_COMMAND', I2C_STOP, head)
            poll(camera, 'I2C_STATUS', head, 1, 0, 0.5, interval=0.0002)
            i2c_drain(camera, head)
            request_sensor_reset(camera, head)
            poll(camera, 'POWER_STATE', head, 7, HEAD_READY, 0.05)


def sensor_steps(camera, head, steps, verify, fast):
    camera.write('I2C_CONTROL', 1 if fast else 0, head)
    status = camera.read('I2C_STATUS', head)
    if status & I2C_ERRORS:
        camera.write('I2C_STATUS', I2C_ERRORS, head)
    writes = 0
    for device, register, value in steps:
        if device == 'wait':
            time.sleep(register / 1000)
            continue
        sensor_write(camera, head, device, register, value)
        writes += 1
        if verify:
            back = sensor_read(camera, head, device, register)
            if back != value:
                raise I2CError(f'head {head}: sensor 0x{device:02X} register 0x{register:04X} '
                               f'reads 0x{back:02X} after a write of 0x{value:02X}')
    return writes


# Bring-up

CLOCK_NS = 8
TRIG_PERIOD_MIN = 125000
ILLUM_CEILING = 1250000
ILLUM_PULSE_MIN = 10
POWER_UP_TIME = 0.026
SENSOR_RESET_WAIT = 0.002


def mac_of_interface(local_ip):
    """MAC address of the interface that holds local_ip, read from Linux's sysfs."""
    import fcntl

    siocgifaddr = 0x8915
    probe = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
    try:
        for _, name in socket.if_nameindex():
            request = struct.pack('256s', name.encode()[:15])
            try:
                answer = fcntl.ioctl(probe.fileno(), siocgifaddr, request)
            except OSError:
                continue
            if socket.inet_ntoa(answer[20:24]) == local_ip:
                text = Path(f'/sys/class/net/{name}/address').read_text().strip()
                return bytes(int(part, 16) for part in text.split(':'))
    finally:
        probe.close()
    raise RuntimeError(f'no interface holds {local_ip}; give the MAC with --host-mac')


def parse_mac(text):
    parts = text.replace('-', ':').split(':')
    if len(parts) != 6:
        raise ValueError(f'cannot read the MAC address "{text}"')
    return bytes(int(part, 16) for part in parts)


def mac_text(mac):
    return ':'.join(f'{byte:02x}' for byte in mac)


def point_stream(camera, ip, port, mac):
    """Send the depth stream to this PC."""
    camera.write('HOST_MAC_HI', int.from_bytes(mac[:2], 'big'))
    camera.write('HOST_MAC_LO', int.from_bytes(mac[2:], 'big'))
    camera.write('HOST_IP', int(ipaddress.IPv4Address(ip)))
    camera.write('HOST_PORT', port)


def stream_target(camera):
    values = camera.read_many([address_of(name) for name in
                               ('HOST_MAC_HI', 'HOST_MAC_LO', 'HOST_IP', 'HOST_PORT')])
    mac = (values[0] << 32 | values[1]).to_bytes(6, 'big')
    return str(ipaddress.IPv4Address(values[2])), values[3], mac


def power_heads(camera, heads, timeout=0.2):
    """Power the heads given and no others, and wait until each is ready."""
    mask = sum(1 << head for head in heads)
    camera.write('HEAD_ENABLE', mask)
    deadline = time.monotonic() + timeout + POWER_UP_TIME
    for head in heads:
        poll(camera, 'POWER_STATE', head, 7, HEAD_READY, max(0.0, deadline - time.monotonic()))
    return mask


def wait_links(camera, heads, timeout=0.5):
    deadline = time.monotonic() + timeout
    for head in heads:
        poll(camera, 'STATUS', head, STATUS_LINK | STATUS_ALIGNED, STATUS_LINK | STATUS_ALIGNED,
             max(0.0, deadline - time.monotonic()))


def clear_illumination_fault(camera, head):
    """Open the interlock, which starts latched at configuration. Returns ILLUM_STATUS."""
    status = camera.read('ILLUM_STATUS', head)
    if status & ILLUM_FAULT_PIN:
        raise RuntimeError(f'head {head}: illumination fault pin low ({decode("ILLUM_STATUS", status)})')
    if status & ILLUM_LATCHED:
        camera.write('ILLUM_CLEAR', 1, head)
        status = camera.read('ILLUM_STATUS', head)
        if status & ILLUM_LATCHED:
            raise RuntimeError(f'head {head}: fault latch still set after ILLUM_CLEAR')
    return status


def acting_period(period):
    return max(period, TRIG_PERIOD_MIN)


def on_time(period, phase, limit):
    """Clocks of light a frame can get. The window closes at the next period start, and an
    enable pulse needs room for 10 clocks."""
    clocks = min(limit, ILLUM_CEILING, acting_period(period) - phase - 1)
    return clocks if clocks >= ILLUM_PULSE_MIN else 0


def setup_trigger(camera, head, period, phase, width, limit):
    for name, value in (('TRIG_PERIOD', period), ('TRIG_PHASE', phase), ('TRIG_WIDTH', width),
                        ('ILLUM_LIMIT', limit)):
        camera.write(name, value, head)
    return on_time(period, phase, limit)


def clear_counters(camera, heads):
    camera.write_many([(address_of(register.name, head), 0) for head in heads
                       for register in REGISTERS
                       if register.block == HEAD and register.access == COUNTER])


def power_up(camera, heads=range(HEADS), calibration='flash', sensor=None, verify_sensor=True,
             i2c_fast=False, period=2777778, width=1250, phases=None, limit=0,
             stream_ip=None, stream_port=STREAM_PORT, host_mac=None, first_frames=True,
             frame_timeout=1.0, say=print):
    """The bring-up of the interface: stream target, head power, calibration, sensor set-up,
    trigger and illumination, start. calibration is 'flash', 'reload' or a dict of
    records by head."""
    heads = sorted(heads)
    phases = phases or [0] * HEADS

    # device and stream target
    camera.sync()
    identity, version = camera.read('ID'), camera.read('VERSION')
    if identity != ID_VALUE:
        raise RuntimeError(f'ID reads 0x{identity:08X}, not 0x{ID_VALUE:08X}')
    say(f'camera {camera.address}: ID 0x{identity:08X} "ITOF", version 0x{version:08X}')
    stream_ip = stream_ip or camera.local_address()
    mac = host_mac or mac_of_interface(stream_ip)
    point_stream(camera, stream_ip, stream_port, mac)
    say(f'stream to {stream_ip} port {stream_port}, MAC {mac_text(mac)}')
    phy = camera.read('PHY_STATUS')
    say(f'PHY {decode("PHY_STATUS", phy)}')

    # head power
    power_heads(camera, heads)
    say(f'heads {heads_text(sum(1 << h for h in heads))} ready (POWER_STATE 4)')

    # calibration
    flash = wait_flash_idle(camera)
    if calibration == 'reload':
        flash = reload_flash_calibration(camera)
    if isinstance(calibration, dict):
        for head in heads:
            load_calibration(camera, head, calibration[head])
        say(f'calibration from files written and committed on heads '
            f'{" ".join(str(h) for h in heads)}')
    else:
        states = [flash_calibration_state(flash, head) for head in heads]
        say('calibration from flash: ' + ', '.join(f'head {h} {state}'
                                                   for h, state in zip(heads, states)))
        if any(state != 'loaded' for state in states):
            raise RuntimeError('a head has no calibration from flash (FLASH_STATUS '
                               f'0x{flash:08X}); load it from a file')

    # sensors
    if sensor:
        for head in heads:
            writes = setup_sensor(camera, head, sensor, verify_sensor, i2c_fast)
        say(f'sensor set-up: {writes} writes a head' + (', read back' if verify_sensor else ''))
    else:
        say('sensor set-up: none given, sensors keep their power-up settings')

    # trigger and illumination
    actual = [setup_trigger(camera, head, period, phases[head], width, limit) for head in heads]
    rate = 1e9 / (acting_period(period) * CLOCK_NS)
    say(f'trigger: period {period} clocks ({rate:.3f} frames/s), width {width}, phases '
        f'{" ".join(str(phases[h]) for h in heads)}')
    say(f'illumination: limit {limit} clocks, on-time at most '
        f'{" ".join(str(value) for value in actual)}')
    if limit == 0:
        say('illumination: ILLUM_LIMIT 0 keeps the emitters off')
    for head in heads:
        clear_illumination_fault(camera, head)
    say(f'illumination: fault latch clear on heads {" ".join(str(h) for h in heads)}')

    # start
    wait_links(camera, heads)
    say(f'links up and aligned on heads {" ".join(str(h) for h in heads)}')
    clear_counters(camera, heads)
    mask = sum(1 << head for head in heads)
    camera.write('TRIG_RUN', mask)
    say(f'started heads {heads_text(mask)}, counters cleared')
    if first_frames:
        deadline = time.monotonic() + frame_timeout
        for head in heads:
            while camera.read('FRAMES_OUT', head) == 0:
                if time.monotonic() > deadline:
                    raise TimeoutError(f'head {head} sent no frame within {frame_timeout:g} s')
                time.sleep(0.001)
        say(f'first frame sent on heads {" ".join(str(h) for h in heads)}')
    return mask


# Writes that act twice when they are sent again. Each is sent once, and when its reply is
# missing the register that shows its effect decides whether it is sent again.

def write_checked(camera, name, value, head, taken, timeout=None):
    """Send a write until it is answered or taken() shows that an unanswered send acted."""
    deadline = time.monotonic() + camera.busy_limit
    for _ in range(camera.repeats):
        status = camera.write_once(name, value, head, timeout=timeout)
        if status == DONE:
            return
        if status is None and taken():
            return
        if status not in (None, BUSY):
            raise RegisterError(address_of(name, head), status)
        if status == BUSY:
            if time.monotonic() > deadline:
                raise RegisterError(address_of(name, head), status)
            time.sleep(camera.busy_pause)
    raise NoReply(f'{camera.address}: no reply to the write of {name} after {camera.repeats} sends')


def request_restart(camera, head):
    before = camera.read('RESTARTS', head)
    write_checked(camera, 'CONTROL', CONTROL_RESTART, head,
                  lambda: camera.read('RESTARTS', head) != before)
    return before


def request_sensor_reset(camera, head):
    # A reset that acted leaves the head in state 2 or 3 for 6 ms, so the state is read
    # within that time of an unanswered send.
    write_checked(camera, 'SENSOR_RESET', 1, head,
                  lambda: camera.read('POWER_STATE', head) & 7 in (2, 3),
                  timeout=min(camera.timeout, SENSOR_RESET_WAIT))


def request_phy_reset(camera):
    """True when the reset was answered. A second reset would take the link down again, so
    an unanswered one is never sent again."""
    status = camera.write_once('PHY_RESET', 1)
    if status not in (None, DONE):
        raise RegisterError(address_of('PHY_RESET'), status)
    return status == DONE


def restart_head(camera, head, timeout=0.5, say=print):
    before = request_restart(camera, head)
    poll(camera, 'CONTROL', head, CONTROL_RESTART, 0, 0.1)
    wait_links(camera, [head], timeout)
    after = camera.read('RESTARTS', head)
    say(f'head {head} restarted and aligned again, RESTARTS {before} -> {after}')
    return after - before


# Status

def status_rows(camera):
    """(name, global value) pairs and (name, [value of each head]) pairs of every read-only
    register and the run controls."""
    global_names = [register.name for register in REGISTERS
                    if register.block != HEAD and register.count == 1
                    and register.name not in READ_HAS_EFFECT
                    and (register.access.startswith('RO') or register.name in ('HEAD_ENABLE', 'TRIG_RUN'))]
    head_names = [register.name for register in REGISTERS
                  if register.block == HEAD and register.count == 1
                  and register.access.startswith('RO') and register.name not in READ_HAS_EFFECT]
    addresses = [address_of(name) for name in global_names]
    addresses += [address_of(name, head) for name in head_names for head in range(HEADS)]
    values = camera.read_many(addresses)
    globals_ = list(zip(global_names, values[:len(global_names)]))
    rest = values[len(global_names):]
    per_head = [(name, rest[i * HEADS:(i + 1) * HEADS]) for i, name in enumerate(head_names)]
    return globals_, per_head


def status_table(camera):
    globals_, per_head = status_rows(camera)
    lines = []
    width = max(len(name) for name, _ in globals_)
    for name, value in globals_:
        lines.append(f'{name:<{width}}  0x{value:08X}  {decode(name, value)}')
    lines.append('')
    cells = [[decode(name, value) for value in values] for name, values in per_head]
    name_width = max(len(name) for name, _ in per_head)
    column = max(10, max(len(cell) for row in cells for cell in row))
    lines.append(f'{"head":<{name_width}}' + ''.join(f'  {head:>{column}}' for head in range(HEADS)))
    for (name, _), row in zip(per_head, cells):
        lines.append(f'{name:<{name_width}}' + ''.join(f'  {cell:>{column}}' for cell in row))
    return '\n'.join(lines)


# Recovery

def settings_lost(camera, stream_ip, stream_port):
    """Signs of an eth_tx reset, which returns every register to its reset value: the stream
    target is no longer this PC and no trigger runs."""
    ip, port, _ = stream_target(camera)
    signs = []
    if (ip, port) != (stream_ip, stream_port):
        signs.append(f'the stream goes to {ip} port {port}')
    if camera.read('TRIG_RUN') == 0:
        signs.append('TRIG_RUN is 0')
    return signs


def check_settings(camera, stream_ip, stream_port):
    if stream_ip is None:
        return
    signs = settings_lost(camera, stream_ip, stream_port)
    if signs:
        raise RuntimeError(' and '.join(signs) + ', so the camera has lost its settings (an '
                           'eth_tx reset); run "up" again')


def recover_head_link(camera, head, timeout=1.0, sensor=None, rebuild_timeout=1.0, say=print):
    """Steps after a head link loss: wait for the link, reopen the interlock, set the
    sensor up again if asked, and wait for the model to be rebuilt."""
    power = camera.read('POWER_STATE', head)
    if power & 7 != HEAD_READY:
        enable = camera.read('HEAD_ENABLE')
        if not enable >> head & 1:
            raise RuntimeError(f'head {head} is switched off in HEAD_ENABLE')
        poll(camera, 'POWER_STATE', head, 7, HEAD_READY, POWER_UP_TIME + 0.05)
    try:
        wait_links(camera, [head], timeout)
    except TimeoutError:
        status = camera.read('STATUS', head)
        raise RuntimeError(f'head {head}: link not back within {timeout:g} s '
                           f'(STATUS {decode("STATUS", status)}); check the cable, or power '
                           'the head down and up through HEAD_ENABLE') from None
    losses, retrains = camera.read('LINK_LOSSES', head), camera.read('RETRAINS', head)
    say(f'head {head}: link up and aligned, LINK_LOSSES {losses}, RETRAINS {retrains}')
    illum = clear_illumination_fault(camera, head)
    say(f'head {head}: illumination {decode("ILLUM_STATUS", illum)}')
    if sensor:
        setup_sensor(camera, head, sensor)
        say(f'head {head}: sensor set up again')
    poll(camera, 'STATUS', head, STATUS_REBUILDING, 0, rebuild_timeout)
    say(f'head {head}: model rebuilt')


def recover_eth_rx(camera, stream_ip=None, stream_port=STREAM_PORT, say=print):
    """Steps after an eth_rx reset: repeat a read until it is answered, then make sure the
    registers were kept."""
    sent = camera.counts['sent']
    camera.sync()
    say(f'register port answers again after {camera.counts["sent"] - sent} sends')
    check_settings(camera, stream_ip, stream_port)
    say('settings kept')


def recover_phy_link(camera, patience=10.0, stream_ip=None, stream_port=STREAM_PORT, say=print):
    """Steps after a PHY link loss: wait for replies through autonegotiation and the eye
    search, then read the link state and check the settings."""
    sent = camera.counts['sent']
    camera.sync(patience)
    say(f'register port answers again after {camera.counts["sent"] - sent} sends')
    phy = camera.read('PHY_STATUS')
    say(f'PHY {decode("PHY_STATUS", phy)}')
    if not phy & 1:
        raise RuntimeError('PHY_STATUS shows the link down')
    check_settings(camera, stream_ip, stream_port)
    say('settings kept, the stream resumes with the next whole row')


# Depth stream

STREAM_MAGIC = 0x4954
STREAM_VERSION = 1
PAYLOAD_BYTES = 12 + 4 * WIDTH
HEADER = struct.Struct('>HBBHHHH')
ROW_INVALID = 1
DEPTH_MAX = 59999
PIXEL_MOTION, PIXEL_CORRECTED, PIXEL_INVALID, PIXEL_REBUILDING = 1, 2, 4, 8
ROW_RECEIVED, ROW_FLAGGED, ROW_MISSING = 0, 1, 2


class Frame:
    def __init__(self, head, number, rows, late):
        self.head = head
        self.number = number
        self.late = late
        self.words = np.zeros((rows, WIDTH), dtype=np.uint32)
        self.row_flags = np.zeros(rows, dtype=np.uint16)
        self.rows = np.full(rows, ROW_MISSING, dtype=np.uint8)
        self.last_row = -1


class StreamReceiver:
    """Depth stream of one camera, reassembled into frames a head and checked against the
    rules of the interface."""

    def __init__(self, port=STREAM_PORT, rows=ROWS, device=None, source_port=STREAM_PORT,
                 bind='', buffer_bytes=8 << 20):
        self.rows = rows
        self.device = device
        self.source_port = source_port
        self.socket = socket.socket(socket.AF_INET, socket.SOCK_DGRAM)
        self.socket.setsockopt(socket.SOL_SOCKET, socket.SO_RCVBUF, buffer_bytes)
        self.socket.bind((bind, port))
        self.port = self.socket.getsockname()[1]
        self.open = [None] * HEADS
        self.last_number = [None] * HEADS
        self.frames = [[] for _ in range(HEADS)]
        self.counts = [collections.Counter() for _ in range(HEADS)]
        self.other = collections.Counter()
        self.errors = []

    def close(self):
        self.socket.close()

    def error(self, head, text):
        self.counts[head]['errors'] += 1
        if len(self.errors) < 50:
            self.errors.append(f'head {head}: {text}')

    def datagram(self, data, source):
        """Take one datagram. Returns the frame it finished, if any."""
        if self.device is not None and source[0] != self.device:
            self.other['foreign'] += 1
            return None
        if self.source_port is not None and source[1] != self.source_port:
            self.other['foreign'] += 1
            return None
        if len(data) != PAYLOAD_BYTES:
            self.other['malformed'] += 1
            return None
        magic, version, head, number, row, count, flags = HEADER.unpack_from(data)
        if magic != STREAM_MAGIC or version != STREAM_VERSION or count != WIDTH or head >= HEADS:
            self.other['malformed'] += 1
            return None
        counts = self.counts[head]
        counts['datagrams'] += 1
        if row >= self.rows:
            self.error(head, f'frame {number} row {row} is beyond the {self.rows} rows')
            return None

        finished = None
        frame = self.open[head]
        if frame is not None and number != frame.number:
            finished = self.finish(frame)
            frame = None
        if frame is None:
            last = self.last_number[head]
            if last is not None:
                step = (number - last) & 0xFFFF
                if step == 0:
                    self.error(head, f'row {row} of frame {number}, which has ended')
                    return finished
                if step < 0x8000:
                    counts['frames_skipped'] += step - 1
                else:
                    counts['frames_renumbered'] += 1
            frame = Frame(head, number, self.rows, late=last is None and row != 0)
            self.open[head] = frame
            self.last_number[head] = number

        if row <= frame.last_row:
            self.error(head, f'frame {number} row {row} after row {frame.last_row}')
            return finished
        frame.words[row] = np.frombuffer(data, dtype='>u4', count=WIDTH, offset=12)
        frame.row_flags[row] = flags
        frame.rows[row] = ROW_FLAGGED if flags & ROW_INVALID else ROW_RECEIVED
        frame.last_row = row
        if row == self.rows - 1:
            finished = self.finish(frame)
        return finished

    def finish(self, frame):
        head = frame.head
        self.open[head] = None
        counts = self.counts[head]
        missing = int((frame.rows == ROW_MISSING).sum())
        counts['rows_missing'] += missing if not frame.late else 0
        counts['frames_cut' if missing else 'frames_whole'] += 0 if frame.late else 1

        # flag rules of the stream
        words = frame.words
        flagged = frame.rows == ROW_FLAGGED
        received = frame.rows != ROW_MISSING
        if (frame.row_flags[received] & 0xFFFE).any():
            self.error(head, f'frame {frame.number}: row flag bits other than bit 0 set')
        bad = flagged & (((words & PIXEL_INVALID) == 0) | ((words & PIXEL_CORRECTED) != 0)).any(axis=1)
        if bad.any():
            self.error(head, f'frame {frame.number}: rows {np.flatnonzero(bad).tolist()} are '
                             'flagged invalid with a word not invalid or corrected')
        both = (words & (PIXEL_INVALID | PIXEL_CORRECTED)) == (PIXEL_INVALID | PIXEL_CORRECTED)
        if (both & received[:, None]).any():
            self.error(head, f'frame {frame.number}: corrected flag on an invalid pixel')
        over = ((words >> 16) > DEPTH_MAX) & ((words & PIXEL_INVALID) == 0) & received[:, None]
        if over.any():
            self.error(head, f'frame {frame.number}: valid depth above {DEPTH_MAX}')
        counts['rows_flagged'] += 0 if frame.late else int(flagged.sum())

        if frame.late:
            counts['frames_joined'] += 1
            return None
        self.frames[head].append(frame)
        return frame

    def receive(self, frames, heads, timeout):
        """Take datagrams until each head given has `frames` frames after the first one it
        was joined in. Raises TimeoutError with what is missing."""
        heads = list(heads)
        deadline = time.monotonic() + timeout
        buffer = bytearray(2048)
        while any(len(self.frames[head]) < frames for head in heads):
            wait = deadline - time.monotonic()
            if wait <= 0:
                break
            self.socket.settimeout(wait)
            try:
                size, source = self.socket.recvfrom_into(buffer)
            except socket.timeout:
                break
            self.datagram(bytes(buffer[:size]), source)
        short = [head for head in heads if len(self.frames[head]) < frames]
        if short:
            raise TimeoutError('frames received: ' + ', '.join(
                f'head {head} {len(self.frames[head])} of {frames}' for head in short))
        return {head: self.frames[head][:frames] for head in heads}

    def save(self, directory, frames):
        """depth, amplitude, flags, frame numbers and row states of each head into .npy files.
        A missing row has depth and amplitude 0 and the invalid flag."""
        directory = Path(directory)
        directory.mkdir(parents=True, exist_ok=True)
        written = []
        for head, taken in frames.items():
            words = np.stack([frame.words for frame in taken])
            rows = np.stack([frame.rows for frame in taken])
            missing = (rows == ROW_MISSING)[:, :, None]
            arrays = dict(depth=np.where(missing, 0, words >> 16).astype(np.uint16),
                          amplitude=np.where(missing, 0, words >> 4 & 0xFFF).astype(np.uint16),
                          flags=np.where(missing, PIXEL_INVALID, words & 0xF).astype(np.uint8),
                          frames=np.array([frame.number for frame in taken], dtype=np.uint16),
                          rows=rows)
            for name, array in arrays.items():
                path = directory / f'head{head}_{name}.npy'
                np.save(path, array)
                written.append(path)
        return written

    def summary(self, heads):
        lines = []
        for head in heads:
            counts = self.counts[head]
            numbers = [frame.number for frame in self.frames[head]]
            taken = f'frames {numbers[0]} to {numbers[-1]}' if numbers else 'no frame'
            lines.append(f'head {head}: {taken}, '
                         f'{counts["frames_whole"]} whole, {counts["frames_cut"]} cut, '
                         f'{counts["rows_flagged"]} rows flagged invalid, '
                         f'{counts["rows_missing"]} rows missing, '
                         f'{counts["frames_skipped"]} frame numbers skipped, '
                         f'{counts["errors"]} errors')
        if self.other:
            lines.append(', '.join(f'{count} {name}' for name, count in sorted(self.other.items())))
        return lines


def udp_receive_errors():
    """Datagrams that Linux dropped for a full socket buffer, or None elsewhere."""
    try:
        lines = Path('/proc/net/snmp').read_text().splitlines()
    except OSError:
        return None
    udp = [line.split() for line in lines if line.startswith('Udp:')]
    if len(udp) < 2 or 'RcvbufErrors' not in udp[0]:
        return None
    return int(udp[1][udp[0].index('RcvbufErrors')])


# Command line

def heads_argument(text):
    heads = sorted({int(char) for char in text})
    if not heads or heads[-1] >= HEADS:
        raise argparse.ArgumentTypeError(f'heads are 0 to {HEADS - 1}, such as 0123')
    return heads


def read_calibration_dir(directory, heads):
    records = {}
    for head in heads:
        path = Path(directory) / f'head{head}.cal'
        records[head] = path.read_bytes()
        decode_record(records[head], str(path))
    return records


def build_parser():
    parser = argparse.ArgumentParser(description='Host program of the four-head iToF camera.')
    parser.add_argument('--device', default='192.168.10.2', help='camera IP (192.168.10.2)')
    parser.add_argument('--port', type=lambda text: int(text, 0), default=REGISTER_PORT,
                        help='register port (0x4955)')
    parser.add_argument('--timeout', type=float, default=0.005,
                        help='seconds before a request is sent again (0.005)')
    parser.add_argument('--repeats', type=int, default=64,
                        help='sends of a request before the camera is taken as lost (64, at least 60)')
    commands = parser.add_subparsers(dest='command', required=True)

    commands.add_parser('map', help='print the register map')

    read = commands.add_parser('read', help='read a register')
    read.add_argument('register', help='name, h1.NAME, h1.OFFSET[5] or a word address')

    write = commands.add_parser('write', help='write a register')
    write.add_argument('register')
    write.add_argument('value', type=lambda text: int(text, 0))

    up = commands.add_parser('up', help='power up and start the camera')
    up.add_argument('--heads', type=heads_argument, default=list(range(HEADS)))
    up.add_argument('--calibration', default='flash',
                    help='flash (start-up load), reload (flash op 6) or a folder of headH.cal records')
    up.add_argument('--sensor', help='sensor settings file')
    up.add_argument('--no-verify', action='store_true', help='no read back of the sensor writes')
    up.add_argument('--i2c-fast', action='store_true', help='I2C at 400 kHz')
    up.add_argument('--period', type=int, default=2777778, help='TRIG_PERIOD in 8 ns clocks')
    up.add_argument('--width', type=int, default=1250, help='TRIG_WIDTH in clocks')
    up.add_argument('--stagger', action='store_true', help='head h triggers h quarter periods late')
    up.add_argument('--illum-limit', type=int, default=0, help='ILLUM_LIMIT in clocks (0 keeps the light off)')
    up.add_argument('--stream-ip', help='PC address for the stream (the one that reaches the camera)')
    up.add_argument('--stream-port', type=int, default=STREAM_PORT)
    up.add_argument('--host-mac', help='MAC of the PC port (read from the system on Linux)')
    up.add_argument('--frame-wait', type=float, default=1.0,
                    help='seconds to wait for the first frame of each head (1.0)')

    flash = commands.add_parser('flash-record', help='program a calibration record into the flash')
    flash.add_argument('head', type=int, choices=range(HEADS))
    flash.add_argument('record', help='record file of 1,292 bytes')
    flash.add_argument('--load', action='store_true', help='load every record afterwards (op 6)')

    restart = commands.add_parser('restart', help='restart one head')
    restart.add_argument('head', type=int, choices=range(HEADS))

    status = commands.add_parser('status', help='global status and every head\'s counters and status')
    status.add_argument('--clear', action='store_true', help='clear the counters after reading them')

    depth = commands.add_parser('depth', help='receive frames and write them to .npy files')
    depth.add_argument('--frames', type=int, default=10)
    depth.add_argument('--heads', type=heads_argument, default=list(range(HEADS)))
    depth.add_argument('--out', default='depth')
    depth.add_argument('--rows', type=int, default=ROWS, help='rows a frame (240)')
    depth.add_argument('--stream-port', type=int, default=STREAM_PORT)
    depth.add_argument('--source-port', type=int, default=STREAM_PORT)
    depth.add_argument('--bind', default='', help='local address to receive on (all)')
    depth.add_argument('--wait', type=float, default=None, help='seconds to wait (default from the frames)')

    recover = commands.add_parser('recover', help='steps after a fault')
    recover.add_argument('fault', choices=('head-link', 'eth-rx', 'phy-link'))
    recover.add_argument('--head', type=int, choices=range(HEADS))
    recover.add_argument('--sensor', help='set the sensor up again from this file')
    recover.add_argument('--stream-port', type=int, default=STREAM_PORT)
    recover.add_argument('--patience', type=float, default=10.0,
                         help='seconds to wait for the link (phy-link)')
    return parser


def run(arguments, say=print):
    if arguments.command == 'map':
        for register in REGISTERS:
            where = f'0x{register.address:04X}' if register.block != HEAD else \
                    f'h+0x{register.address:03X}'
            if register.count > 1:
                where += f' +{register.count}'
            reset = '' if register.reset is None else f'0x{register.reset:X}'
            say(f'{where:<14} {register.name:<17} {register.access:<34} {register.width:>2}  '
                f'{reset:<11} {register.content}')
        return 0

    camera = Camera(arguments.device, arguments.port, arguments.timeout, arguments.repeats)
    try:
        return run_on(camera, arguments, say)
    finally:
        camera.close()


def run_on(camera, arguments, say=print):
    command = arguments.command
    if command == 'read':
        address = parse_register(arguments.register)
        value = camera.read(address)
        name = register_at(address)
        say(f'{register_name(address)} = 0x{value:08X} ({value})'
            + (f'  {decode(name[0].name, value)}' if name else ''))
    elif command == 'write':
        address = parse_register(arguments.register)
        register, head, _ = register_at(address) or (None, None, None)
        name = register.name if register else None
        if name == 'PHY_RESET' and arguments.value & 1:
            if not request_phy_reset(camera):
                say('no reply to PHY_RESET, which may have been performed, so it is not sent '
                    'again. Wait for the link and read PHY_STATUS.')
                return 1
        elif name == 'SENSOR_RESET' and arguments.value & 1:
            request_sensor_reset(camera, head)
        elif name == 'CONTROL' and arguments.value & CONTROL_RESTART:
            request_restart(camera, head)
            if arguments.value & ~CONTROL_RESTART:
                camera.write(address, arguments.value & ~CONTROL_RESTART)
        else:
            camera.write(address, arguments.value)
        say(f'{register_name(address)} <- 0x{arguments.value:08X}')
    elif command == 'up':
        calibration = arguments.calibration
        if calibration not in ('flash', 'reload'):
            calibration = read_calibration_dir(calibration, arguments.heads)
        sensor = read_sensor_settings(arguments.sensor) if arguments.sensor else None
        period = acting_period(arguments.period)
        phases = [head * period // 4 if arguments.stagger else 0 for head in range(HEADS)]
        mac = parse_mac(arguments.host_mac) if arguments.host_mac else None
        power_up(camera, arguments.heads, calibration, sensor, not arguments.no_verify,
                 arguments.i2c_fast, arguments.period, arguments.width, phases,
                 arguments.illum_limit, arguments.stream_ip, arguments.stream_port, mac,
                 frame_timeout=arguments.frame_wait, say=say)
    elif command == 'flash-record':
        program_flash_record(camera, arguments.head, Path(arguments.record).read_bytes())
        say(f'head {arguments.head} record programmed at '
            f'0x{RECORD_ADDRESS + 0x1000 * arguments.head:06X} and read back')
        if arguments.load:
            status = reload_flash_calibration(camera)
            say(f'calibration loaded: head {arguments.head} '
                f'{flash_calibration_state(status, arguments.head)}')
    elif command == 'restart':
        restart_head(camera, arguments.head, say=say)
    elif command == 'status':
        say(status_table(camera))
        if arguments.clear:
            clear_counters(camera, range(HEADS))
            say('counters cleared')
    elif command == 'depth':
        receiver = StreamReceiver(arguments.stream_port, arguments.rows, camera.address,
                                  arguments.source_port, arguments.bind)
        try:
            ip, port, _ = stream_target(camera)
            if port != receiver.port or ip not in (camera.local_address(), '255.255.255.255'):
                say(f'the stream goes to {ip} port {port}, not here; run "up" or point it here')
                return 1
            dropped = udp_receive_errors()
            wait = arguments.wait or 2.0 + 3 * arguments.frames * 0.0223
            try:
                frames = receiver.receive(arguments.frames, arguments.heads, wait)
            except TimeoutError as error:
                frames = None
                receiver.errors.insert(0, f'after {wait:g} s, {error}')
            if frames is not None:
                receiver.save(arguments.out, frames)
                for head in arguments.heads:
                    say(f'wrote {Path(arguments.out) / f"head{head}"}_'
                        '{depth,amplitude,flags,frames,rows}.npy')
            for line in receiver.summary(arguments.heads):
                say(line)
            after = udp_receive_errors()
            if dropped is not None and after is not None and after > dropped:
                say(f'this PC dropped {after - dropped} datagrams for a full socket buffer')
            for line in receiver.errors:
                say(line)
            return 1 if receiver.errors else 0
        finally:
            receiver.close()
    elif command == 'recover':
        stream_ip = camera.local_address()
        if arguments.fault == 'head-link':
            if arguments.head is None:
                say('recover head-link needs --head')
                return 2
            sensor = read_sensor_settings(arguments.sensor) if arguments.sensor else None
            recover_head_link(camera, arguments.head, sensor=sensor, say=say)
        elif arguments.fault == 'eth-rx':
            recover_eth_rx(camera, stream_ip, arguments.stream_port, say=say)
        else:
            recover_phy_link(camera, arguments.patience, stream_ip, arguments.stream_port, say=say)
    return 0


def main(argv=None):
    arguments = build_parser().parse_args(argv)
    try:
        return run(arguments)
    except BrokenPipeError:
        return 1
    except (NoReply, RegisterError, TimeoutError, RuntimeError, ValueError, KeyError, OSError) as error:
        print(f'error: {error}', file=sys.stderr)
        return 1


if __name__ == '__main__':
    sys.exit(main())
