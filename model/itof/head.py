"""One head from its link stimulus to its UDP payloads, with the state kept across frames."""
from dataclasses import dataclass

import numpy as np

from . import frame as fm
from . import link, udp
from .pixel import DEFAULTS

WIDTH = 320
SUBFRAMES = 8

# A frame with no packet for this long is closed. It must be longer than the 2.78 ms
# subframe period, because up to 1.24 ms between subframes is normal at the full line rate.
GAP_TIMEOUT_NS = 3_000_000

# Head register offsets
REG_CONTROL = 0x000
REG_FIELDS = {0x002: ('gain_a', 0xFFFF), 0x003: ('gain_b', 0xFFFF), 0x004: ('match_th', 0xFF),
              0x005: ('amp_min', 0xFFF), 0x006: ('blend_gain', 0x3F), 0x007: ('crt_tol', 0xFFFF)}
REG_OFFSET_BASE = 0x400
REG_OFFSET_COUNT = 2 * WIDTH
CONTROL_RESTART = 1
CONTROL_COMMIT = 2

# Event counters of the register map that the model predicts, by offset. FRAMES_DROPPED
# stays zero because the model never holds a buffer.
COUNTERS = {0x010: 'frames_in', 0x011: 'crc_errors', 0x012: 'rows_invalid', 0x013: 'frames_out',
            0x014: 'frames_dropped', 0x015: 'frames_no_start', 0x016: 'link_losses',
            0x017: 'retrains', 0x018: 'rows_malformed', 0x01D: 'restarts'}

# The receiver retrains after this many byte slots without a passed packet or training bytes.
RETRAIN_SLOTS = 2048
# training byte pairs that a short packet needs behind it to be seen as short
SHORT_TRAINING_PAIRS = 4


class AmbiguousStimulus(ValueError):
    """The stimulus lets the receiver's timing decide the result."""


@dataclass
class OpenFrame:
    number: int
    cfg: dict
    offsets: np.ndarray
    model_clear: bool
    start_ns: float
    last_ns: float
    received: np.ndarray
    cut: bool = False
    last_position: tuple = (-1, -1)


@dataclass
class FrameOutput:
    number: int
    start_ns: float
    close_ns: float
    close_reason: str
    model_clear: bool
    cfg: dict
    row_valid: np.ndarray
    results: np.ndarray
    depth_full: np.ndarray
    amp_full: np.ndarray
    resid: np.ndarray
    raw_motion: np.ndarray
    fill_before: np.ndarray
    taps: np.ndarray = None
    near_verified: np.ndarray = None
    near_referenced: np.ndarray = None


class HeadModel:
    """Receiver, frame buffers, settings and model words of one head. The frame rules are
    listed in model/README.md."""

    def __init__(self, head, rows, retrain_ns=0.0, keep_detail=True, variant=None,
                 keep_taps=False):
        self.head = head
        self.variant = variant
        self.keep_taps = keep_taps
        self.rows = rows
        self.retrain_ns = retrain_ns
        self.keep_detail = keep_detail

        # registers and the offset table copies
        self.registers = dict(DEFAULTS)
        self.offsets_active = np.zeros((WIDTH, 2), dtype=np.int64)
        self.offsets_written = np.zeros((WIDTH, 2), dtype=np.int64)
        self.commit_pending = False

        # receiver
        self.open = None
        self.last_number = None
        self.model_clear_pending = True
        self.link_back_ns = None

        # SDRAM frame buffers hold calibrated taps and start at zero
        self.buffers = np.zeros((2, SUBFRAMES, 2, rows, WIDTH), dtype=np.int64)
        self.state = fm.ModelState((rows, WIDTH))

        self.payloads = []
        self.optional = []
        self.frames = []
        self.dropped_packets = 0
        self.counts = dict.fromkeys(COUNTERS.values(), 0)
        self.no_start_number = None

    @property
    def crc_errors(self):
        return self.counts['crc_errors']

    # Register access

    def write_register(self, offset, value, time_ns):
        if offset in REG_FIELDS:
            name, mask = REG_FIELDS[offset]
            self.registers[name] = value & mask
        elif REG_OFFSET_BASE <= offset < REG_OFFSET_BASE + REG_OFFSET_COUNT:
            entry = offset - REG_OFFSET_BASE
            self.offsets_written[entry // 2, entry % 2] = value & 0xFFF
        elif offset == REG_CONTROL:
            if value & CONTROL_COMMIT:
                self.commit_pending = True
            if value & CONTROL_RESTART:
                self.counts['restarts'] += 1
                self.link_lost(time_ns, 0.0)
        else:
            raise ValueError(f'head register 0x{offset:03x} is not modelled')

    # Link events

    def link_lost(self, time_ns, duration_ns):
        self.close(time_ns, 'link loss')
        self.model_clear_pending = True
        self.link_back_ns = time_ns + duration_ns

    def proc_reset(self, time_ns):
        """A reset of proc. It must come while the open frame's subframe 7 arrives, when the
        pipeline reads that frame and has finished the one before. That frame is cut, so any
        of its rows may be missing, and the next frame starts a new model."""
        frame = self.open
        if frame is None or not frame.received[7].any() or frame.received[7].all():
            raise AmbiguousStimulus(f'head {self.head}: proc reset at {time_ns:.0f} ns is not '
                                    f'inside the subframe 7 of an open frame')
        frame.cut = True
        self.model_clear_pending = True

    def packet(self, time_ns, fields):
        """fields: one packet's decoded fields (decode_packets, indexed)."""
        self.check_gap(time_ns)
        number, sub, row = fields['frame'], fields['subframe'], fields['row']

        # while the lanes retrain after a reconnection nothing is received
        if self.link_back_ns is not None and time_ns < self.link_back_ns + self.retrain_ns:
            if sub == 0 and number != self.last_number:
                raise AmbiguousStimulus(
                    f'head {self.head}: subframe 0 of frame {number} arrives at {time_ns:.0f} ns, '
                    f'within the retraining time after the link came back')
            self.dropped_packets += 1
            return

        # Without its start bytes a packet leaves the receiver searching the sample bytes,
        # which may frame a false packet.
        if not fields['start_ok']:
            raise AmbiguousStimulus(f'head {self.head}: a packet at {time_ns:.0f} ns has no start bytes')

        # A packet that fails its CRC is counted and changes nothing else.
        if not fields['crc_ok']:
            self.counts['crc_errors'] += 1
            self.dropped_packets += 1
            return
        if fields['spare'] or row >= self.rows:
            self.counts['rows_malformed'] += 1
            self.dropped_packets += 1
            return

        if self.open is not None and number != self.open.number:
            self.close(time_ns, 'next frame')
        if self.open is None:
            if sub != 0 or number == self.last_number:
                # a frame number that never opened is counted once
                if number != self.last_number and number != self.no_start_number:
                    self.counts['frames_no_start'] += 1
                    self.no_start_number = number
                self.dropped_packets += 1
                return
            self.start_frame(number, time_ns)

        # a row repeated, or sent after a later row, is dropped
        frame = self.open
        if (sub, row) <= frame.last_position:
            self.dropped_packets += 1
            return
        frame.last_position = (sub, row)

        gains = frame.cfg['gain_a'], frame.cfg['gain_b']
        offsets = frame.offsets
        cal_a, cal_b = fm.calibrate_sample(fields['tap_a'], fields['tap_b'],
                                           offsets[:, 0], offsets[:, 1], *gains)
        parity = number & 1
        self.buffers[parity, sub, 0, row] = cal_a
        self.buffers[parity, sub, 1, row] = cal_b
        frame.received[sub, row] = True
        frame.last_ns = time_ns + link.PACKET_PAIRS * link.BYTE_PAIR_NS

    def start_frame(self, number, time_ns):
        if self.commit_pending:
            self.offsets_active = self.offsets_written
            self.offsets_written = self.offsets_active.copy()
            self.commit_pending = False
        cfg = {name: self.registers[name] for name in fm.CFG_FIELDS}
        self.open = OpenFrame(number, cfg, self.offsets_active.copy(), self.model_clear_pending,
                              time_ns, time_ns, np.zeros((SUBFRAMES, self.rows), dtype=bool))
        self.model_clear_pending = False
        self.last_number = number
        self.counts['frames_in'] += 1

    def stray_bytes(self, time_ns, data, idle_after):
        """Bytes on the link outside whole line packets: a packet of the wrong length or noise.
        idle_after is the number of training byte pairs that follow."""
        pairs = len(data) // 2
        if data[:2] == bytes(link.START) and pairs < link.PACKET_PAIRS:
            # A short packet is seen as short only when the next start bytes come inside its
            # length. Otherwise the receiver takes training bytes as the rest of the packet
            # and its CRC fails.
            if pairs + idle_after < link.PACKET_PAIRS:
                if idle_after < SHORT_TRAINING_PAIRS:
                    raise AmbiguousStimulus(f'head {self.head}: a short packet at {time_ns:.0f} ns '
                                            f'is followed by {idle_after} training pairs')
                self.malformed(time_ns)
                return
            seen = bytes(data) + bytes([link.TRAIN]) * (link.PACKET_BYTES - len(data))
            if link.crc16(seen[2:966]) == (seen[966] << 8 | seen[967]):
                raise AmbiguousStimulus(f'head {self.head}: a short packet at {time_ns:.0f} ns '
                                        f'passes its CRC with the training bytes after it')
            self.check_gap(time_ns)
            self.counts['crc_errors'] += 1
            self.dropped_packets += 1
            return
        if data[:2] == bytes(link.START):
            if not noise(data[link.PACKET_BYTES:]):
                raise AmbiguousStimulus(f'head {self.head}: a long packet at {time_ns:.0f} ns runs on '
                                        f'into training or start bytes')
            self.malformed(time_ns)
            return
        if pairs < RETRAIN_SLOTS or not noise(data) or idle_after * link.BYTE_PAIR_NS < self.retrain_ns:
            raise AmbiguousStimulus(f'head {self.head}: noise at {time_ns:.0f} ns is shorter than '
                                    f'{RETRAIN_SLOTS} byte slots, holds training or start bytes, or '
                                    f'is not followed by the retraining time')
        self.check_gap(time_ns)
        self.counts['retrains'] += 1
        self.link_back_ns = time_ns + pairs * link.BYTE_PAIR_NS

    def malformed(self, time_ns):
        self.check_gap(time_ns)
        self.counts['rows_malformed'] += 1
        self.dropped_packets += 1

    def check_gap(self, time_ns):
        if self.open is not None and time_ns - self.open.last_ns > GAP_TIMEOUT_NS:
            self.close(self.open.last_ns + GAP_TIMEOUT_NS, 'gap')

    # Processing of a closed frame

    def close(self, time_ns, reason):
        frame = self.open
        if frame is None:
            return
        self.open = None
        parity = frame.number & 1
        taps = self.buffers[parity]
        row_valid = frame.received.all(axis=0)
        self.counts['rows_invalid'] += int((~row_valid).sum())
        self.counts['frames_out'] += 1
        fill_before = np.zeros_like(self.state.fill) if frame.model_clear else self.state.fill
        results, self.state, s1 = fm.process_frame(taps[:, 0], taps[:, 1], self.state, frame.cfg,
                                                   row_valid, frame.model_clear, self.variant)
        for row in range(self.rows):
            self.payloads.append(udp.encode(self.head, frame.number, row, results[row],
                                            not row_valid[row]))
            if frame.cut:
                self.optional.append((frame.number, row))
        if self.keep_detail:
            self.frames.append(FrameOutput(
                frame.number, frame.start_ns, time_ns, reason, frame.model_clear, frame.cfg,
                row_valid, results, s1['depth_full'], s1['amp_full'], s1['resid'],
                s1['raw_motion'], fill_before.copy(), taps.copy() if self.keep_taps else None,
                s1['near_verified'], s1['near_referenced']))

    # Whole stimulus

    def run(self, records, register_events=(), proc_resets=()):
        """records as read_link returns them; register_events: (time_ns, [(offset, value)]);
        proc_resets: times in ns."""
        events = sorted(list(register_events) + [(at, None) for at in proc_resets],
                        key=lambda event: event[0])
        next_event = 0
        time_ns = 0.0
        packets = iter(decoded_packets([data for kind, _, data in records
                                        if kind == link.RECORD_PACKET]))

        def registers_until(limit):
            nonlocal next_event
            while next_event < len(events) and events[next_event][0] <= limit:
                event_time, writes = events[next_event]
                if writes is None:
                    self.proc_reset(event_time)
                for offset, value in writes or ():
                    self.write_register(offset, value, event_time)
                next_event += 1

        # A head absent at power-up was never up, so the monitor counts no loss for it.
        lost = True
        for index, (kind, argument, data) in enumerate(records):
            # a pull with chatter before or after it is one link loss
            if kind in (link.RECORD_UNPLUG, link.RECORD_CHATTER) and not lost:
                self.counts['link_losses'] += 1
            lost = kind in (link.RECORD_UNPLUG, link.RECORD_CHATTER)
            if kind == link.RECORD_PACKET:
                time_ns += argument * link.BYTE_PAIR_NS
                registers_until(time_ns)
                self.packet(time_ns, next(packets))
                time_ns += link.PACKET_PAIRS * link.BYTE_PAIR_NS
            elif kind == link.RECORD_IDLE:
                time_ns += argument * link.BYTE_PAIR_NS
            elif kind == link.RECORD_BYTES:
                registers_until(time_ns)
                self.stray_bytes(time_ns, data, idle_after(records, index + 1))
                time_ns += argument // 2 * link.BYTE_PAIR_NS
            elif kind in (link.RECORD_UNPLUG, link.RECORD_CHATTER):
                registers_until(time_ns)
                self.check_gap(time_ns)
                self.link_lost(time_ns, argument)
                time_ns += argument
            elif kind == link.RECORD_END:
                registers_until(time_ns)
                if self.open is not None:
                    self.close(self.open.last_ns + GAP_TIMEOUT_NS, 'gap')
        registers_until(float('inf'))
        return b''.join(self.payloads)


def noise(data):
    """True when no byte is a training byte and neither lane holds its start byte."""
    lanes = (data[0::2], data[1::2])
    return (link.TRAIN not in data and link.START[0] not in lanes[0]
            and link.START[1] not in lanes[1])


def idle_after(records, index):
    """Training byte pairs on the link from records[index] up to the next packet or bytes."""
    pairs = 0
    for kind, argument, _ in records[index:]:
        if kind == link.RECORD_END:
            return float('inf')
        if kind in (link.RECORD_IDLE, link.RECORD_PACKET):
            pairs += argument
        if kind != link.RECORD_IDLE:
            break
    return pairs


def decoded_packets(packets, chunk=2048):
    """Decoded fields of each packet, decoding a chunk at a time to bound memory."""
    for first in range(0, len(packets), chunk):
        block = np.frombuffer(b''.join(packets[first:first + chunk]), dtype=np.uint8)
        decoded = link.decode_packets(block)
        scalars = {key: value.tolist() for key, value in decoded.items()
                   if not key.startswith('tap_')}
        for i in range(len(scalars['frame'])):
            fields = {key: value[i] for key, value in scalars.items()}
            fields['tap_a'] = decoded['tap_a'][i]
            fields['tap_b'] = decoded['tap_b'][i]
            yield fields
