"""Link schedule, stimulus records and register writes of a scene at one size."""
import math
from dataclasses import dataclass, field

import numpy as np

from . import link, scene as scene_module
from .head import (REG_CONTROL, REG_FIELDS, REG_OFFSET_BASE, CONTROL_COMMIT, CONTROL_RESTART,
                   GAP_TIMEOUT_NS)
from .pixel import DEFAULTS

BYTE_PAIR_NS = link.BYTE_PAIR_NS
SUBFRAME_PERIOD_NS = scene_module.SUBFRAME_PERIOD * 1e9
REG_BY_NAME = {name: offset for offset, (name, _) in REG_FIELDS.items()}

# Lane training, SDRAM initialisation, the flash loader's hold on the heads' registers
# (about 1.3 ms with a blank flash) and the setup register writes (about 650 a head) must
# fit in the idle time before the first packet.
START_IDLE_NS = dict(short=3_500_000, full=6_000_000)

# Time from a clean clock to aligned lanes that the receiver is given after a reconnection.
# A replugged head sends only training bytes for that long, as a head that powers up
# would, so model and receiver never disagree about its first packet. Full size uses the
# interface's 2.0 ms; short scenes use 1.2 ms, above the 0.76 ms the receiver tests took.
RETRAIN_NS = dict(short=1_200_000, full=2_000_000)

# Idle byte pairs between the last packet and a pull (8.0 us). The receiver holds a row
# until its CRC has passed and then copies it into the receive FIFO on the head's own
# clock at one word in two clocks, 322 words in 4.29 us. A pull inside that time cuts
# the copy and loses the row, which the model does not predict.
PULL_IDLE_PAIRS = 600

# A restart is written this long after the last packet before it ends, so that packet has
# reached the frame buffer whatever the register path's delay, and the head sends nothing
# more until the receiver has retrained.
RESTART_AFTER_NS = 20_000
RESTART_QUIET_MARGIN_NS = 50_000

# Noise on running lanes never holds the training byte or either start byte, so the
# receiver neither resynchronises nor frames a false packet inside it.
NOISE_FORBIDDEN = (link.TRAIN, link.START[0], link.START[1])


@dataclass
class HeadStimulus:
    head: int
    records: list = field(default_factory=list)
    register_events: list = field(default_factory=list)
    link_events: list = field(default_factory=list)
    reconnections: list = field(default_factory=list)
    corrupted: list = field(default_factory=list)
    cfg: dict = field(default_factory=dict)
    truth: dict = field(default_factory=dict)


class Schedule:
    """Nominal packet times of one head in byte pairs, with its stalls applied."""

    def __init__(self, rows, frames, spacing, subframe_pairs, start_pairs):
        self.rows = rows
        self.frames = frames
        self.subframe_pairs = subframe_pairs
        if spacing == 'back_to_back':
            self.pitch_pairs = link.PACKET_PAIRS
        elif spacing == 'even':
            self.pitch_pairs = subframe_pairs // rows
        else:
            raise ValueError(f'unknown spacing {spacing}')
        if rows * self.pitch_pairs > subframe_pairs:
            raise ValueError('the rows of a subframe do not fit in the subframe period')
        self.start_pairs = start_pairs
        self.stalls = []

    def index(self, position):
        frame = position['frame']
        sub = position.get('subframe', 0)
        row = min(self.rows - 1, math.floor(position.get('row_fraction', 0.0) * self.rows))
        return (frame * 8 + sub) * self.rows + row

    def nominal_pairs(self, index):
        subframe, row = divmod(index, self.rows)
        return self.start_pairs + subframe * self.subframe_pairs + row * self.pitch_pairs

    def time_pairs(self, index):
        shift = sum(duration for at, duration in self.stalls if index >= at)
        return self.nominal_pairs(index) + shift

    def time_ns(self, index):
        return self.time_pairs(index) * BYTE_PAIR_NS

    def packets(self):
        return self.frames * 8 * self.rows

    def next_subframe0(self, time_ns):
        for frame in range(self.frames):
            index = frame * 8 * self.rows
            if self.time_ns(index) >= time_ns:
                return frame, self.time_ns(index)
        return None, None


def sized_events(view, size):
    return [event for event in view.get('events', [])
            if size in event.get('sizes', ['short', 'full'])]


def register_writes(values):
    return [(REG_BY_NAME[name], int(value)) for name, value in values.items()]


def build(scene, size, rows=None, frames=None, spacing='back_to_back', subframe_period_ns=None,
          start_idle_ns=None, keep_truth=False, heads=None):
    """Stimulus of every head. Returns (settings dict, list of HeadStimulus)."""
    size_rows, row_offset, size_frames = scene_module.size_settings(scene, size)
    rows = rows or size_rows
    frames = frames or size_frames
    if row_offset + rows > scene_module.HEIGHT:
        row_offset = (scene_module.HEIGHT - rows) // 2
    image_rows = np.arange(row_offset, row_offset + rows)
    if subframe_period_ns is None:
        subframe_period_ns = SUBFRAME_PERIOD_NS * rows / scene_module.HEIGHT
    subframe_pairs = int(round(subframe_period_ns / BYTE_PAIR_NS))
    start_idle_ns = START_IDLE_NS[size] if start_idle_ns is None else start_idle_ns
    start_pairs = int(round(start_idle_ns / BYTE_PAIR_NS))
    first_frame = scene.get('first_frame', 0)
    settings = dict(scene=scene['name'], seed=scene['seed'], size=size, width=link.WIDTH,
                    rows=rows, row_offset=int(row_offset), frames=frames, spacing=spacing,
                    byte_pair_ns=BYTE_PAIR_NS,
                    subframe_period_ns=subframe_pairs * BYTE_PAIR_NS,
                    frame_period_ns=8 * subframe_pairs * BYTE_PAIR_NS,
                    start_idle_ns=start_pairs * BYTE_PAIR_NS,
                    gap_timeout_ns=GAP_TIMEOUT_NS, retrain_ns=RETRAIN_NS[size],
                    first_frame=first_frame)

    # Resets of proc, which all heads share, placed on a schedule without stalls 3 us
    # before the packet named, so that the model and the receiver agree on that packet.
    plain = Schedule(rows, frames, spacing, subframe_pairs, start_pairs)
    settings['proc_resets'] = [dict(time_ns=plain.time_ns(plain.index(reset['at'])) - 3000.0,
                                    length_ns=float(reset.get('length_us', 20.0)) * 1e3)
                               for reset in scene.get('proc_resets', [])
                               if size in reset.get('sizes', ['short', 'full'])]

    result = []
    for head in range(len(scene['heads'])):
        if heads is not None and head not in heads:
            continue
        view = scene['heads'][head]
        events = sized_events(view, size)
        schedule = Schedule(rows, frames, spacing, subframe_pairs, start_pairs)
        for event in events:
            if event['kind'] == 'stall':
                schedule.stalls.append((schedule.index(event['at']),
                                        int(round(event['duration_ns'] / BYTE_PAIR_NS))))
        result.append(build_head(scene, head, schedule, events, image_rows, first_frame, size,
                                 keep_truth))
    return settings, result


def build_head(scene, head, schedule, events, image_rows, first_frame, size, keep_truth):
    view_scene = scene_module.HeadScene(scene, head)
    stimulus = HeadStimulus(head)
    rows = schedule.rows

    # power-up settings: calibration, then the scene's own values
    calibration = view_scene.sensor.calibration()
    cfg = dict(DEFAULTS)
    cfg.update(gain_a=calibration['gain_a'], gain_b=calibration['gain_b'])
    cfg.update(scene['heads'][head].get('cfg', {}))
    stimulus.cfg = {name: cfg[name] for name in REG_BY_NAME}
    offsets = calibration['offsets']
    setup = [(REG_OFFSET_BASE + 2 * col + tap, int(offsets[col, tap]))
             for col in range(link.WIDTH) for tap in range(2)]
    setup += [(REG_CONTROL, CONTROL_COMMIT)] + register_writes(stimulus.cfg)
    stimulus.register_events.append((0.0, setup, schedule.time_ns(0)))

    # pulls, corruptions and register changes during the run
    lost = np.zeros(schedule.packets(), dtype=bool)
    pulls = []
    flips = {}
    copies = {}
    extra_rows = {}
    lengths = {}
    garbage = []
    for event in events:
        kind = event['kind']
        if kind == 'drop':
            # packets never sent, the link stays up
            lost[schedule.index(event['from']):schedule.index(event['until'])] = True
        elif kind == 'restart':
            start = schedule.index(event['at'])
            end = schedule.index(event['until'])
            lost[start:end] = True
            time_ns = schedule.time_ns(start) + RESTART_AFTER_NS
            if schedule.time_ns(end) < time_ns + RETRAIN_NS[size] + RESTART_QUIET_MARGIN_NS:
                raise ValueError('a restart must leave the link quiet for the retraining time')
            stimulus.register_events.append((time_ns, [(REG_CONTROL, CONTROL_RESTART)],
                                             schedule.time_ns(end)))
        elif kind == 'reorder':
            # the packet after 'at' repeats it, or the two are sent the other way round
            index = schedule.index(event['at'])
            if index % rows == rows - 1:
                raise ValueError('a reorder needs a next row in the same subframe')
            if event['mode'] == 'repeat':
                copies[index + 1] = index
            elif event['mode'] == 'swap':
                copies[index], copies[index + 1] = index + 1, index
            else:
                raise ValueError(f"unknown reorder mode {event['mode']}")
        elif kind == 'extra_rows':
            # rows beyond the frame's last, sent after the last row of every subframe
            for sub in range(8):
                index = schedule.index(dict(frame=event['frame'], subframe=sub, row_fraction=1.0))
                extra_rows[index] = int(event['rows'])
        elif kind == 'pull':
            start = schedule.index(event['from'])
            end = schedule.index(event['until'])
            if event['until'].get('subframe', 0) == 0:
                raise ValueError('a reconnection must not fall in subframe 0')
            lost[start:end] = True
            pulls.append((start, end, event))
        elif kind == 'absent':
            # no clock from power-up, then a clean clock as a head that powers up late
            end = schedule.index(event['until'])
            if event['until'].get('subframe', 0) == 0:
                raise ValueError('a head must not come up in subframe 0')
            if any(start == 0 for start, _, _ in pulls):
                raise ValueError('a head is absent at power-up once')
            lost[:end] = True
            pulls.append((0, end, event))
        elif kind == 'corrupt':
            flips[schedule.index(event['at'])] = (event['byte'], event['bit'],
                                                  bool(event.get('fix_crc', False)))
        elif kind == 'length':
            index = schedule.index(event['at'])
            if event['bytes'] % 2 or event['bytes'] < 8:
                raise ValueError('a packet of the wrong length needs an even count of at least 8 bytes')
            lengths[index] = (int(event['bytes']), event.get('follow_pairs'))
        elif kind == 'garbage':
            start = schedule.index(event['from'])
            end = schedule.index(event['until'])
            lost[start:end] = True
            garbage.append((start, end, event))
        elif kind == 'registers':
            index = schedule.index(event['at'])
            if event['at'].get('subframe', 0) == 0:
                raise ValueError('register changes must not fall in subframe 0')
            writes = register_writes(event.get('writes', {}))
            if 'offsets_delta' in event:
                delta = event['offsets_delta']
                for col in range(*delta['columns']):
                    for tap in range(2):
                        offsets[col, tap] = max(0, offsets[col, tap] + delta['delta'])
                        writes.append((REG_OFFSET_BASE + 2 * col + tap, int(offsets[col, tap])))
            if event.get('commit'):
                writes.append((REG_CONTROL, CONTROL_COMMIT))
            time_ns = schedule.time_ns(index)
            _, deadline = schedule.next_subframe0(time_ns)
            stimulus.register_events.append((time_ns, writes, deadline))
        elif kind != 'stall':
            raise ValueError(f'unknown event kind {kind}')

    # records
    cursor_ns = 0.0
    quiet_until_ns = -1.0
    pull_at = {start: (end, event) for start, end, event in pulls}
    garbage_at = {start: (end, event) for start, end, event in garbage}
    follow_at = None
    noise = np.random.default_rng([scene['seed'], head])
    index = 0
    total = schedule.packets()
    rendered = None
    while index < total:
        if index in pull_at:
            # The cable is pulled a little after the last packet sent, so the
            # receiver has clocks to finish that packet.
            end, event = pull_at[index]
            if event['kind'] == 'pull':
                stimulus.records.append((link.RECORD_IDLE, PULL_IDLE_PAIRS, None))
                cursor_ns += PULL_IDLE_PAIRS * BYTE_PAIR_NS
            begin_ns = cursor_ns
            if end < total:
                back_ns = schedule.time_ns(end)
            else:
                back_ns = begin_ns + scene_module.FRAME_PERIOD * 1e9
            before = int(event.get('chatter_before_ns', 0))
            after = int(event.get('chatter_after_ns', 0))
            stopped = int(round(back_ns - begin_ns)) - before - after
            if stopped <= 0:
                raise ValueError('a pull is shorter than its chatter')
            for kind, duration in ((link.RECORD_CHATTER, before), (link.RECORD_UNPLUG, stopped),
                                   (link.RECORD_CHATTER, after)):
                if duration:
                    stimulus.records.append((kind, duration, None))
                    stimulus.link_events.append(dict(
                        kind='chatter' if kind == link.RECORD_CHATTER else 'unplug',
                        time_ns=cursor_ns, duration_ns=duration))
                    cursor_ns += duration
            frame_next, sub0_ns = schedule.next_subframe0(cursor_ns)
            stimulus.reconnections.append(dict(
                lost_ns=begin_ns, clock_back_ns=cursor_ns,
                frame_index_at_loss=index // (8 * rows),
                frame_index_at_return=(end // (8 * rows)) if end < total else None,
                next_frame_index=frame_next, next_subframe0_ns=sub0_ns))
            quiet_until_ns = cursor_ns + RETRAIN_NS[size]
            index = end
            continue

        if index in garbage_at:
            # Random bytes on running lanes a little after the last packet, then training
            # bytes for the retraining time before the next packet that is sent.
            end, event = garbage_at[index]
            stimulus.records.append((link.RECORD_IDLE, PULL_IDLE_PAIRS, None))
            cursor_ns += PULL_IDLE_PAIRS * BYTE_PAIR_NS
            pairs = int(round(event['duration_ns'] / BYTE_PAIR_NS))
            data = noise.integers(0, 256, 2 * pairs, dtype=np.uint8)
            data[np.isin(data, NOISE_FORBIDDEN)] ^= 0x01
            stimulus.records.append((link.RECORD_BYTES, 2 * pairs, data.tobytes()))
            stimulus.link_events.append(dict(kind='garbage', time_ns=cursor_ns,
                                             duration_ns=pairs * BYTE_PAIR_NS))
            cursor_ns += pairs * BYTE_PAIR_NS
            quiet_until_ns = cursor_ns + RETRAIN_NS[size]
            if end < total and schedule.time_ns(end) < quiet_until_ns:
                raise ValueError('garbage must leave the link quiet for the retraining time')
            index = end
            continue

        frame_index, rest = divmod(index, 8 * rows)
        sub, row = divmod(rest, rows)
        if frame_index != rendered:
            tap_a, tap_b, truth = view_scene.frame(frame_index, image_rows)
            number = (first_frame + frame_index) & 0xFFFF
            frame_packets = link.encode_packets(
                np.full(8 * rows, number), np.repeat(np.arange(8), rows),
                np.tile(np.arange(rows), 8), tap_a.reshape(8 * rows, -1),
                tap_b.reshape(8 * rows, -1))
            rendered = frame_index
            if keep_truth:
                stimulus.truth[frame_index] = truth_summary(truth['range'], truth['item'])
        if not lost[index] and schedule.time_ns(index) >= quiet_until_ns:
            source = copies.get(index, index) - frame_index * 8 * rows
            packet = frame_packets[source].copy()
            if index in flips:
                byte, bit, fix_crc = flips[index]
                packet[byte] ^= 1 << bit
                if fix_crc:
                    crc = link.crc16(packet[2:966])
                    packet[966], packet[967] = crc >> 8, crc & 0xFF
                stimulus.corrupted.append(dict(frame_index=frame_index, subframe=sub, row=row,
                                               byte=byte, bit=bit, crc_fixed=fix_crc))
            start_ns = schedule.time_ns(index)
            if follow_at is not None and follow_at[0] == index:
                start_ns = follow_at[1]
            idle = int(round((start_ns - cursor_ns) / BYTE_PAIR_NS))
            if idle < 0:
                raise ValueError('packets overlap in the schedule')
            if index in lengths:
                # cut short, or run on into noise
                size, follow = lengths[index]
                data = packet[:size].tobytes()
                if size > link.PACKET_BYTES:
                    extra = noise.integers(0, 256, size - link.PACKET_BYTES, dtype=np.uint8)
                    extra[np.isin(extra, NOISE_FORBIDDEN)] ^= 0x01
                    data += extra.tobytes()
                stimulus.records.append((link.RECORD_IDLE, idle, None))
                stimulus.records.append((link.RECORD_BYTES, size, data))
                stimulus.link_events.append(dict(kind='length', time_ns=start_ns, bytes=size))
                cursor_ns += (idle + size // 2) * BYTE_PAIR_NS
                if follow is not None:
                    # the next packet follows early, after this many training pairs
                    follow_at = index + 1, cursor_ns + follow * BYTE_PAIR_NS
                index += 1
                continue
            stimulus.records.append((link.RECORD_PACKET, idle, packet.tobytes()))
            cursor_ns += (idle + link.PACKET_PAIRS) * BYTE_PAIR_NS
            for extra in range(extra_rows.get(index, 0)):
                extra_packet = link.encode_packets(
                    [number], sub, rows + extra, tap_a[sub, row][None], tap_b[sub, row][None])[0]
                if index + 1 < total and cursor_ns + link.PACKET_PAIRS * BYTE_PAIR_NS > schedule.time_ns(index + 1):
                    raise ValueError('extra rows do not fit before the next packet')
                stimulus.records.append((link.RECORD_PACKET, 0, extra_packet.tobytes()))
                cursor_ns += link.PACKET_PAIRS * BYTE_PAIR_NS
        index += 1
    stimulus.records.append((link.RECORD_END, 0, None))
    return stimulus


def truth_summary(ranges, items=None):
    """True range at the first and last subframe, and the first subframe that already
    shows the last subframe's surface (within 1 cm)."""
    last = ranges[7]
    settled = np.abs(ranges - last) < 0.01
    # a pixel settles at the first subframe from which every later one matches
    unsettled_after = np.flip(np.logical_or.accumulate(np.flip(~settled, axis=0), axis=0), axis=0)
    arrival = np.where(unsettled_after.any(axis=0), unsettled_after.sum(axis=0), 0)
    summary = dict(first=ranges[0].astype(np.float32), last=last.astype(np.float32),
                   arrival=arrival.astype(np.int8))
    if items is not None:
        summary.update(item_first=items[0].astype(np.int16), item_last=items[7].astype(np.int16))
    return summary
