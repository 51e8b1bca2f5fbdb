#!/usr/bin/env python3
"""Stimulus for tap_cal_pack and the words and snapshots it must produce."""

import argparse
import json
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / 'model'))

from itof.pixel import calibrate_sample  # noqa: E402

WIDTH = 320
TAG_DATA, TAG_ROW_START, TAG_ROW_END = 0x0, 0x1, 0x2
CFG_FIELDS = (('gain_a', 16), ('gain_b', 16), ('match_th', 8), ('amp_min', 12),
              ('blend_gain', 6), ('crt_tol', 16))
RESET_CFG = dict(gain_a=0x4000, gain_b=0x4000, match_th=6, amp_min=32, blend_gain=32, crt_tol=8192)


def cfg_word(cfg):
    """head_cfg_t as one number, first field in the top bits."""
    value = 0
    for name, width in CFG_FIELDS:
        value = value << width | cfg[name]
    return value


def pack(samples):
    """Four samples {tapA, tapB} into three words, as in the interface document."""
    words = []
    for i in range(0, len(samples), 4):
        s0, s1, s2, s3 = samples[i:i + 4]
        words += [(s1 & 0xFF) << 24 | s0, (s2 & 0xFFFF) << 16 | s1 >> 8, s3 << 8 | s2 >> 16]
    return words


class Stimulus:
    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.commands = []
        self.expected = []
        self.snapshots = []
        self.shadow = [[0, 0] for _ in range(WIDTH)]
        self.table = [[0, 0] for _ in range(WIDTH)]
        self.commit_pending = False
        self.copy = None          # the table being copied, with entries of either value
        self.copied = None        # the table copied, waiting for the next frame
        self.either = {}          # entry of the active table: (old, new, table number)
        self.tables = 0
        self.cfg = dict(RESET_CFG)
        self.frame_cfg = dict(RESET_CFG)
        self.last = None          # (frame, subframe) of the last row start
        self.in_row = False

    # register side

    def set_cfg(self, **fields):
        self.cfg.update(fields)
        self.commands.append('C ' + ' '.join(str(self.cfg[name]) for name, _ in CFG_FIELDS))

    def random_cfg(self):
        rng = self.rng
        self.set_cfg(gain_a=rng.randrange(0x1000, 0x10000), gain_b=rng.randrange(0x1000, 0x10000),
                     match_th=rng.randrange(256), amp_min=rng.randrange(4096),
                     blend_gain=rng.randrange(64), crt_tol=rng.randrange(65536))

    # Gains near 1 saturate few samples, so the offset of nearly every sample shows.
    def near_unit_gains(self):
        self.set_cfg(gain_a=self.rng.randrange(0x3000, 0x4800), gain_b=self.rng.randrange(0x3000, 0x4800))

    def write_offsets(self, count=2 * WIDTH, high=600):
        entries = range(2 * WIDTH) if count == 2 * WIDTH else self.rng.sample(range(2 * WIDTH), count)
        for entry in entries:
            value = self.rng.randrange(high)
            self.write_offset(entry, value)

    def write_offset(self, entry, value):
        # A write during a copy may or may not reach the new table.
        if self.copy is not None:
            table, either = self.copy
            old = either[entry][0] if entry in either else table[entry // 2][entry % 2]
            either[entry] = (old, value)
        self.shadow[entry // 2][entry % 2] = value
        self.commands.append(f'O {entry} {value}')

    def commit(self):
        self.commit_pending = True
        self.copy = None
        self.copied = ([list(pair) for pair in self.shadow], {})
        self.commands.append('M')

    # A commit whose copy runs on while the commands go on, until copy_done() says
    # that enough clocks have passed. A commit during a copy starts it again.
    def commit_now(self):
        self.commit_pending = False
        self.copy = ([list(pair) for pair in self.shadow], {})
        self.commands.append('N')

    def copy_done(self):
        self.copied = self.copy
        self.copy = None
        self.commit_pending = True

    def wait(self, clocks):
        self.commands.append(f'D {clocks}')

    # stream side

    def push(self, word):
        self.commands.append(f'W {word:09x}')

    def start(self, frame, subframe, row):
        if self.in_row:
            self.close(spoilt=True)
        new = subframe == 0 and (self.last is None or self.last[1] != 0 or self.last[0] != frame)
        if new:
            self.frame_cfg = dict(self.cfg)
            self.snapshots.append([frame, cfg_word(self.cfg)])
            if self.commit_pending:
                table, either = self.copied
                self.tables += 1
                self.table = table
                self.either = {entry: (old, value, self.tables) for entry, (old, value) in either.items()}
                self.commit_pending = False
        self.last = (frame, subframe)
        word = TAG_ROW_START << 32 | frame << 16 | subframe << 13 | row << 5
        self.push(word)
        self.expected.append(word)
        self.in_row = True
        self.samples = []
        self.extra = False

    def sample(self, raw_a, raw_b):
        self.push(TAG_DATA << 32 | raw_a << 12 | raw_b)
        if self.in_row and len(self.samples) < WIDTH:
            self.samples.append((raw_a, raw_b))
        elif self.in_row:
            self.extra = True

    def end(self, crc_error):
        self.push(TAG_ROW_END << 32 | crc_error)
        if self.in_row:
            self.close(spoilt=crc_error or self.extra or len(self.samples) < WIDTH)

    def calibrated(self, column, raw, choices):
        offsets = list(self.table[column])
        for tap in (0, 1):
            entry = 2 * column + tap
            if entry in self.either:
                offsets[tap] = self.either[entry][choices[entry]]
        cal_a, cal_b = calibrate_sample(raw[0], raw[1], offsets[0], offsets[1],
                                        self.frame_cfg['gain_a'], self.frame_cfg['gain_b'])
        return cal_a << 12 | cal_b

    def close(self, spoilt):
        samples = self.samples + [(0, 0)] * (WIDTH - len(self.samples))
        for first in range(0, WIDTH, 4):
            columns = range(first, first + 4)
            open_entries = [entry for column in columns for entry in (2 * column, 2 * column + 1)
                            if entry in self.either]
            if not open_entries:
                words = pack([self.calibrated(column, samples[column], {}) for column in columns])
                self.expected += [TAG_DATA << 32 | word for word in words]
                continue

            # Each word lists its value for every choice of old or new value of the
            # entries written during the copy, with the choice (table, entry, 0 old or 1 new).
            options = [[], [], []]
            for bits in range(1 << len(open_entries)):
                choices = {entry: bits >> i & 1 for i, entry in enumerate(open_entries)}
                words = pack([self.calibrated(column, samples[column], choices) for column in columns])
                made = [[self.either[entry][2], entry, choice] for entry, choice in choices.items()]
                for i, word in enumerate(words):
                    options[i].append([TAG_DATA << 32 | word, made])
            self.expected += [{'options': option} for option in options]
        self.expected.append(TAG_ROW_END << 32 | int(bool(spoilt)))
        self.in_row = False

    def random_raw(self):
        choice = self.rng.random()
        if choice < 0.02:
            return 4095
        if choice < 0.2:
            return self.rng.randrange(700)
        return self.rng.randrange(4096)

    def row(self, frame, subframe, row, count=WIDTH, crc_error=0, end=True):
        self.start(frame, subframe, row)
        for _ in range(count):
            self.sample(self.random_raw(), self.random_raw())
        if end:
            self.end(crc_error)


def build(seed, rows):
    s = Stimulus(seed)

    # first frame: a full table committed before it starts
    s.write_offsets()
    s.commit()
    s.random_cfg()
    for sub in range(8):
        for row in range(rows):
            if sub == 2 and row == 0:
                s.random_cfg()                 # mid-frame change, next frame only
            if sub == 3 and row == 1:
                s.write_offsets()              # inactive copy while the frame runs
                s.commit()
            s.row(5, sub, row, crc_error=int(sub == 4 and row == 0))

    # second frame: new gains and offsets, cut and short rows, stray samples
    for sub in range(8):
        for row in range(rows):
            if sub == 1 and row == 0:
                s.row(6, sub, row, count=100, end=False)          # cut by the next row start
                continue
            if sub == 2 and row == 1:
                s.row(6, sub, row, count=200)                     # row end after 200 samples
                s.sample(5, 6)                                    # outside any row
                continue
            if sub == 5 and row == 0:
                s.row(6, sub, row, count=WIDTH + 3)               # three samples too many
                continue
            s.row(6, sub, row)

    # third frame without a commit, then a restart that repeats its number
    s.random_cfg()
    for sub in range(3):
        s.row(7, sub, 0)
    s.write_offsets(count=40)
    s.commit()
    s.random_cfg()
    for sub in range(2):
        s.row(7, sub, 0)

    # rows of a frame whose subframe 0 was lost keep the last snapshot
    for sub in (3, 4):
        s.row(8, sub, 0)
    return s


# A table copy takes 642 clocks, and a row start that reaches the unit that many
# clocks after the commit opens its frame with the new table. The waits below
# count on the testbench taking one word a clock, with valid and ready always set.
COPY_CLOCKS = 642


def build_commit_races(seed):
    """Commits, frame openings and offset writes that meet a table copy."""
    s = Stimulus(seed)
    s.write_offsets()
    s.commit()
    s.random_cfg()
    s.near_unit_gains()
    s.row(20, 0, 0)
    s.row(20, 1, 0)
    frame = 21

    # a commit during a copy starts it again, so the first copy's end opens nothing
    s.write_offsets()
    s.wait(32)
    s.commit_now()
    s.wait(200)
    s.write_offsets(count=40)
    s.commit_now()
    s.wait(COPY_CLOCKS - 200 + 40)
    s.row(frame, 0, 0)
    s.wait(COPY_CLOCKS)
    s.copy_done()
    s.row(frame, 1, 0)
    s.row(frame + 1, 0, 0)
    frame += 2

    # a frame that opens during the copy keeps the old table
    for clocks in (5, COPY_CLOCKS - 6):
        s.write_offsets()
        s.wait(32)
        s.commit_now()
        s.wait(clocks)
        s.row(frame, 0, 0)
        s.wait(COPY_CLOCKS)
        s.copy_done()
        s.row(frame, 1, 0)
        s.row(frame + 1, 0, 0)
        frame += 2

    # and one that opens a few clocks after it takes the new table
    s.random_cfg()
    s.near_unit_gains()
    s.write_offsets()
    s.wait(32)
    s.commit_now()
    s.wait(COPY_CLOCKS + 3)
    s.copy_done()
    s.row(frame, 0, 0)
    s.row(frame, 1, 0)
    frame += 1

    # Writes during the copy, from entries copied long before to entries copied
    # long after, may or may not reach the new table. The next commit takes them.
    s.write_offsets(count=40)
    s.wait(32)
    s.commit_now()
    s.wait(300)
    for column in range(0, WIDTH, 20):
        s.write_offset(2 * column + s.rng.randrange(2), s.rng.randrange(600))
        s.wait(3)
    s.wait(COPY_CLOCKS)
    s.copy_done()
    s.row(frame, 0, 0)
    s.row(frame, 1, 0)
    s.commit()
    s.row(frame + 1, 0, 0)
    return s


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('out', type=Path)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--rows', type=int, default=2)
    args = parser.parse_args()
    s = build(args.seed, args.rows)
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / 'commands.txt').write_text('\n'.join(s.commands) + '\n')
    (args.out / 'expected.json').write_text(json.dumps({'words': s.expected, 'snapshots': s.snapshots}))
    print(f'{len(s.commands)} commands, {len(s.expected)} words expected')


if __name__ == '__main__':
    main()
