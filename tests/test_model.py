"""Checks of the frame model, the scene generator, the testbench writers and the scores."""
import json
import os
import shutil
import subprocess
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, 'model'))

from itof import frame as fm, head as head_model, link, pixel, run, scene, score  # noqa: E402
from itof import stimulus, tbgen, udp, variants  # noqa: E402

# Module fixtures run once in each test process, so every process writes its own folder.
BUILD = os.path.join(ROOT, 'build', 'model', 'test', os.environ.get('PYTEST_XDIST_WORKER', 'main'))
SCENES = os.path.join(ROOT, 'tests', 'cases', 'scenes')
ENV = dict(os.environ, PYTHONPATH=os.path.join(ROOT, 'model'))


def fresh(name):
    path = os.path.join(BUILD, name)
    shutil.rmtree(path, ignore_errors=True)
    os.makedirs(path)
    return path


def words_to_int(parts):
    return sum(int(v) << (32 * k) for k, v in enumerate(parts))


# Pixel arithmetic against pixel.py

def phasor_taps(rng, count):
    """Taps of a two-tap sensor with noise, so the solves and the modes see real phasors."""
    depth = rng.uniform(0.2, 7.4, count)
    amp = rng.uniform(0, 1500, count)
    ambient = rng.uniform(50, 1500, count)
    a = np.empty((8, count), dtype=np.int64)
    b = np.empty((8, count), dtype=np.int64)
    for k in range(8):
        f = 100e6 if k < 4 else 80e6
        swing = amp * np.cos(4 * np.pi * f * depth / 299792458.0 - (k % 4) * np.pi / 2)
        a[k] = np.clip(np.rint(ambient + swing / 2 + rng.normal(0, 8, count)), 0, 4095)
        b[k] = np.clip(np.rint(ambient - swing / 2 + rng.normal(0, 8, count)), 0, 4095)
    return a, b


def near_model_words(rng, x, fill):
    """Model words with one mode close to x, the others random, and a plausible last good."""
    count = x.shape[0]
    modes = rng.integers(0, 1 << 25, (count, 4))
    j = rng.integers(0, 4, count)
    s, amp, p1, p2 = fm.mode_unpack(x)
    close = fm.mode_pack(np.clip(s + rng.integers(-2, 3, count), 0, 127),
                         np.clip(amp + rng.integers(-1, 2, count), 0, 63),
                         (p1 + rng.integers(-2, 3, count)) & 63, (p2 + rng.integers(-2, 3, count)) & 63)
    modes[np.arange(count), j] = close
    state = fm.ModelState((count,))
    state.modes = modes
    state.lg_depth = rng.integers(0, 15000, count)
    state.lg_amp = rng.integers(0, 1024, count)
    state.fill = fill
    state.lg_valid = rng.integers(0, 2, count)
    return state


def frame_state(state, shape):
    """A per-pixel model state reshaped to a frame."""
    framed = fm.ModelState(shape)
    framed.modes = state.modes.reshape(shape + (4,))
    for name in ('lg_depth', 'lg_amp', 'fill', 'lg_valid'):
        setattr(framed, name, getattr(state, name).reshape(shape))
    return framed


def pixel_stage1_frame(a, b, words, cfg, row_valid, model_clear=False, **options):
    """pixel.stage1 over a frame. a, b: (8, rows, cols); words: 128-bit ints by pixel."""
    rows, cols = a.shape[1:]
    return [[pixel.stage1([int(v) for v in a[:, r, c]], [int(v) for v in b[:, r, c]],
                          words[r][c], cfg, bool(row_valid[r, c]), model_clear, **options)
             for c in range(cols)] for r in range(rows)]


def window_of(first, r, c, order=pixel.WINDOW_ORDER):
    rows, cols = len(first), len(first[0])
    return [first[r + dr][c + dc] if 0 <= r + dr < rows and 0 <= c + dc < cols else None
            for dr, dc in order]


def pixel_stage2_frame(first, motion, order=pixel.WINDOW_ORDER, **options):
    """pixel.stage2 over a frame. Returns (result words, model words) as lists of rows."""
    results, words = [], []
    for r, line in enumerate(first):
        out = [pixel.stage2(s1, int(motion[r][c]), window_of(first, r, c, order), **options)
               for c, s1 in enumerate(line)]
        results.append([result for result, _ in out])
        words.append([word for _, word in out])
    return results, words


def frame_mismatches(results, next_state, expected_results, expected_words):
    rows, cols = results.shape
    words_out = next_state.words()
    return sum(int(results[r, c]) != expected_results[r][c]
               or words_to_int(words_out[r, c]) != expected_words[r][c]
               for r in range(rows) for c in range(cols))


def state_words(state):
    words = state.words()
    return [[words_to_int(words[r, c]) for c in range(words.shape[1])]
            for r in range(words.shape[0])]


def check_batch(a, b, state, cfg, row_valid, motion, model_clear=False, pixel_motion=None):
    """One frame through frame.py and pixel.py, which takes pixel_motion if given. Returns
    (mismatches, s1, results, detail)."""
    s1 = fm.stage1(a, b, state, cfg, row_valid, model_clear)
    detail = {}
    results, next_state = fm.stage2(s1, motion, detail=detail)
    first = pixel_stage1_frame(a, b, state_words(state), cfg, row_valid, model_clear)
    expected = pixel_stage2_frame(first, motion if pixel_motion is None else pixel_motion)
    return frame_mismatches(results, next_state, *expected), s1, results, detail


def test_pixel_arithmetic_matches_pixel_py():
    rng = np.random.default_rng(2024)
    total = 0
    paths = dict(match=0, miss=0, fill=0, fallback=0, corrected=0, invalid=0, saturated=0,
                 neighbour=0, stepped=0)
    configs = [dict(pixel.DEFAULTS),
               dict(pixel.DEFAULTS, match_th=12, amp_min=100, blend_gain=63, crt_tol=4000),
               dict(pixel.DEFAULTS, match_th=0, amp_min=0, blend_gain=1, crt_tol=30000),
               dict(pixel.DEFAULTS, gain_a=20000, match_th=255, amp_min=4095, blend_gain=0, crt_tol=0)]
    shape = (100, 130)
    count = shape[0] * shape[1]
    for batch, cfg in enumerate(configs * 2):
        if batch % 2:
            a = rng.integers(0, 4096, (8, count))
            b = rng.integers(0, 4096, (8, count))
        else:
            a, b = phasor_taps(rng, count)
        saturate = rng.random(count) < 0.01
        a[3, saturate] = 4095
        b[3, saturate] = 4095
        fill = np.where(rng.random(count) < 0.8, 4, rng.integers(0, 8, count))
        x = fm.stage1(a, b, fm.ModelState((count,)), cfg, True)['x']
        state = frame_state(near_model_words(rng, x, fill), shape)
        a, b = a.reshape((8,) + shape), b.reshape((8,) + shape)
        row_valid = (rng.random(count) < 0.9).reshape(shape)
        motion = rng.integers(0, 2, shape)
        bad, s1, results, detail = check_batch(a, b, state, cfg, row_valid, motion,
                                               model_clear=batch == 5)
        assert bad == 0, f'batch {batch}: {bad} pixels differ from pixel.py'
        total += count
        valid_update = row_valid & (state.fill >= 4) & (s1['invalid'] == 0)
        paths['match'] += int((valid_update & (s1['raw_motion'] == 0)).sum())
        paths['miss'] += int(s1['raw_motion'].sum())
        paths['fill'] += int((row_valid & (state.fill < 4)).sum())
        paths['fallback'] += int((s1['near_verified'] == 0).sum())
        paths['corrected'] += int(((results >> 1) & 1).sum())
        paths['invalid'] += int(s1['invalid'].sum())
        paths['saturated'] += int(saturate.sum())
        paths['neighbour'] += int(detail['near_referenced'].sum())
        paths['stepped'] += int(detail['stepped'].sum())
    assert total >= 100_000
    for name, hits in paths.items():
        assert hits > 200, f'path {name} exercised only {hits} times'

    # the comparison itself sees a wrong motion bit
    small = fm.ModelState((3, shape[1]))
    for name in ('modes', 'lg_depth', 'lg_amp', 'fill', 'lg_valid'):
        setattr(small, name, getattr(state, name)[:3].copy())
    part = (slice(None), slice(0, 3))
    assert check_batch(a[part], b[part], small, cfg, row_valid[:3], motion[:3])[0] == 0
    flipped = motion[:3].copy()
    flipped[1, 17] ^= 1
    assert check_batch(a[part], b[part], small, cfg, row_valid[:3], flipped,
                       pixel_motion=motion[:3])[0] > 0


def replay_with_pixel_py(model, order=pixel.WINDOW_ORDER):
    """Frame by frame through pixel.py, from the taps and row flags the head model kept, with
    the neighbours of each pixel taken in the given order."""
    rows = model.rows
    words = [[0] * 320 for _ in range(rows)]
    mismatches = 0
    for output in model.frames:
        row_valid = np.broadcast_to(output.row_valid[:, None], (rows, 320))
        first = pixel_stage1_frame(output.taps[:, 0], output.taps[:, 1], words, output.cfg,
                                   row_valid, output.model_clear)
        motion = pixel.opening([[s['raw_motion'] for s in line] for line in first])
        results, words = pixel_stage2_frame(first, motion, order)
        mismatches += sum(results[r][c] != int(output.results[r, c])
                          for r in range(rows) for c in range(320))
    mismatches += sum(w != v for line, other in zip(words, state_words(model.state))
                      for w, v in zip(line, other))
    return mismatches


@pytest.mark.parametrize('name, head', [('room_target', 0), ('unplug', 2), ('room_walk', 2)])
def test_scene_frames_match_pixel_py(name, head):
    data = scene.load(os.path.join(SCENES, f'{name}.json'))
    settings, (stim,) = stimulus.build(data, 'short', heads=[head])
    model = head_model.HeadModel(head, settings['rows'], settings['retrain_ns'], keep_taps=True)
    model.run(stim.records, [(t, w) for t, w, _ in stim.register_events])
    assert len(model.frames) >= 10
    assert any(not f.row_valid.all() for f in model.frames) == (name == 'unplug')
    referenced = sum(int(f.near_referenced.sum()) for f in model.frames)
    assert referenced > 100, f'only {referenced} pixels took a neighbour as reference'
    assert replay_with_pixel_py(model) == 0
    if name == 'room_target':
        # the replay sees neighbours taken in another order
        assert replay_with_pixel_py(model, pixel.WINDOW_ORDER[::-1]) > 0
        model.frames[1].results[3, 100] ^= 1 << 16
        assert replay_with_pixel_py(model) == 1


def test_model_word_layout_matches_pixel_py():
    rng = np.random.default_rng(7)
    words = rng.integers(0, 1 << 32, (2000, 4))
    state = fm.ModelState.from_words(words)
    assert np.array_equal(state.words(), words)
    for p in range(0, 2000, 97):
        unpacked = pixel.model_unpack(words_to_int(words[p]))
        assert unpacked['modes'] == [int(m) for m in state.modes[p]]
        assert unpacked['lg_depth'] == state.lg_depth[p] and unpacked['fill'] == state.fill[p]
        assert unpacked['lg_amp'] == state.lg_amp[p] and unpacked['lg_valid'] == state.lg_valid[p]


# Opening

def test_opening_matches_pixel_py_on_random_masks():
    rng = np.random.default_rng(11)
    for density in (0.3, 0.6, 0.85):
        mask = (rng.random((9, 40)) < density).astype(int)
        assert fm.opening(mask).tolist() == pixel.opening(mask.tolist())


def test_opening_border_rule():
    # a 3x3 block in the corner survives
    corner = np.zeros((6, 6), dtype=int)
    corner[:3, :3] = 1
    assert fm.opening(corner).tolist() == corner.tolist()

    # a 2-row block on the top edge is removed, because the row above the frame is static
    top = np.zeros((6, 6), dtype=int)
    top[:2, 1:5] = 1
    assert not fm.opening(top).any()

    # the same block one row lower and three rows high survives
    inner = np.zeros((6, 6), dtype=int)
    inner[1:4, 1:5] = 1
    assert fm.opening(inner).tolist() == inner.tolist()

    # a frame full of motion keeps it everywhere, rebuilt by the dilation from its inside
    assert fm.opening(np.ones((5, 7), dtype=int)).all()

    # a single row of motion in a one-row frame never survives
    assert not fm.opening(np.ones((1, 12), dtype=int)).any()

    # a lone pixel and a two-wide column are removed
    column = np.zeros((8, 8), dtype=int)
    column[:, 3:5] = 1
    column[6, 7] = 1
    assert not fm.opening(column).any()
    for mask in (corner, top, inner, column):
        assert fm.opening(mask).tolist() == pixel.opening(mask.tolist())


# Packets, calibration and packing

def test_crc_and_line_packets():
    assert link.crc16(b'123456789') == 0x29B1
    rng = np.random.default_rng(3)
    tap_a = rng.integers(0, 4096, (5, 320))
    tap_b = rng.integers(0, 4096, (5, 320))
    packets = link.encode_packets([65535, 0, 1, 2, 3], [0, 1, 7, 3, 4], [0, 239, 5, 6, 7], tap_a, tap_b)
    assert packets.shape == (5, 968)
    assert list(packets[0, :6]) == [0x1B, 0xE4, 0xFF, 0xFF, 0x00, 0x00]
    assert packets[2, 4] == 7 << 5
    for p in range(5):
        assert link.crc16(packets[p, 2:966]) == (int(packets[p, 966]) << 8) | int(packets[p, 967])
    fields = link.decode_packets(packets)
    assert fields['crc_ok'].all() and fields['start_ok'].all()
    assert fields['frame'].tolist() == [65535, 0, 1, 2, 3]
    assert fields['subframe'].tolist() == [0, 1, 7, 3, 4]
    assert fields['row'].tolist() == [0, 239, 5, 6, 7]
    assert np.array_equal(fields['tap_a'], tap_a) and np.array_equal(fields['tap_b'], tap_b)

    # sample bytes as the interface gives them
    one = link.decode_packet(link.encode_packet(9, 2, 3, [0xABC] * 320, [0x123] * 320))
    assert one['frame'] == 9 and one['crc_ok']
    assert list(link.encode_packet(9, 2, 3, [0xABC] * 320, [0x123] * 320)[6:9]) == [0xAB, 0xC1, 0x23]

    # a flipped bit anywhere from byte 2 on is caught
    for byte in (2, 4, 5, 400, 965, 966, 967):
        broken = packets.copy()
        broken[1, byte] ^= 0x08
        assert not link.decode_packets(broken)['crc_ok'][1], f'flip in byte {byte} not caught'


def test_calibration_matches_pixel_py():
    rng = np.random.default_rng(5)
    raw_a = rng.integers(0, 4096, 20000)
    raw_b = rng.integers(0, 4096, 20000)
    raw_a[:50] = 4095
    raw_b[50:100] = 4095
    off_a = rng.integers(0, 4096, 20000)
    off_b = rng.integers(0, 200, 20000)
    for gain_a, gain_b in ((16384, 16384), (17156, 9000), (65535, 0)):
        cal_a, cal_b = fm.calibrate_sample(raw_a, raw_b, off_a, off_b, gain_a, gain_b)
        for p in range(0, 20000, 7):
            want = pixel.calibrate_sample(int(raw_a[p]), int(raw_b[p]), int(off_a[p]), int(off_b[p]),
                                          gain_a, gain_b)
            assert (int(cal_a[p]), int(cal_b[p])) == want
    assert (cal_a[:100] == 4095).all() and (cal_b[:100] == 4095).all()


def test_packing_round_trip():
    rng = np.random.default_rng(6)
    tap_a = rng.integers(0, 4096, (3, 320))
    tap_b = rng.integers(0, 4096, (3, 320))
    words = fm.pack_samples(tap_a, tap_b)
    assert words.shape == (3, 240) and words.max() < (1 << 32)
    s = [(int(tap_a[0, k]) << 12) | int(tap_b[0, k]) for k in range(4)]
    assert int(words[0, 0]) == ((s[1] & 0xFF) << 24) | s[0]
    assert int(words[0, 1]) == ((s[2] & 0xFFFF) << 16) | (s[1] >> 8)
    assert int(words[0, 2]) == (s[3] << 8) | (s[2] >> 16)
    back_a, back_b = fm.unpack_words(words)
    assert np.array_equal(back_a, tap_a) and np.array_equal(back_b, tap_b)


def test_link_file_round_trip_and_errors():
    path = os.path.join(fresh('linkfile'), 'head0.link')
    packet = link.encode_packet(1, 0, 0, [1] * 320, [2] * 320)
    records = [(0, 5, packet), (1, 1000, None), (2, 200, None), (0, 0, packet), (15, 0, None)]
    link.write_link(path, records)
    assert link.read_link(path) == records
    data = open(path, 'rb').read()
    for broken in (data[:-4], data[:100], data[:-4] + b'\x00\x00\x00\x70'):
        with open(path, 'wb') as out:
            out.write(broken)
        with pytest.raises(ValueError):
            link.read_link(path)


# Head state across frames, on small hand-made streams

ROWS = 3


def stream(frames, taps=(600, 400), skip=(), gap_before=None, unplug_before=None, first=10):
    """Records for whole frames of ROWS rows, back to back with 500 byte pairs between."""
    records = []
    for i in range(frames):
        for k in range(8):
            for r in range(ROWS):
                key = (i, k, r)
                if key in skip:
                    continue
                if unplug_before is not None and key == unplug_before[0]:
                    records.append((link.RECORD_UNPLUG, unplug_before[1], None))
                idle = 500
                if gap_before is not None and key == gap_before[0]:
                    idle = gap_before[1]
                packet = link.encode_packet(first + i, k, r, [taps[0] + 10 * k] * 320,
                                            [taps[1]] * 320)
                records.append((link.RECORD_PACKET, idle, packet))
    records.append((link.RECORD_END, 0, None))
    return records


def run_head(records, events=(), retrain_ns=0.0):
    model = head_model.HeadModel(0, ROWS, retrain_ns=retrain_ns)
    model.run(records, events)
    return model


def test_settings_are_taken_at_subframe_0():
    # a write during frame 0 applies from frame 1
    frame_ns = 8 * ROWS * (500 + 484) * link.BYTE_PAIR_NS
    model = run_head(stream(3), [(frame_ns * 0.5, [(0x004, 11), (0x002, 20000)])])
    assert [f.cfg['match_th'] for f in model.frames] == [6, 11, 11]
    assert [f.cfg['gain_a'] for f in model.frames] == [16384, 20000, 20000]


def test_offset_table_commit_waits_for_subframe_0():
    frame_ns = 8 * ROWS * (500 + 484) * link.BYTE_PAIR_NS
    writes = [(0x400 + 2 * col, 100) for col in range(320)] + [(0x000, 2)]
    model = head_model.HeadModel(0, ROWS)
    model.run(stream(2), [(frame_ns * 0.4, writes)])
    # frame 10 (buffer 0) before the commit, frame 11 (buffer 1) after it
    assert (model.buffers[0, 0, 0] == 600).all()
    assert (model.buffers[1, 0, 0] == 500).all()
    assert (model.buffers[1, 0, 1] == 400).all()


def test_crc_error_flags_the_row_and_keeps_the_model():
    records = stream(6)
    kind, idle, packet = records[8 * ROWS * 5 + 4 * ROWS + 1]
    broken = bytearray(packet)
    broken[500] ^= 1
    records[8 * ROWS * 5 + 4 * ROWS + 1] = (kind, idle, bytes(broken))
    model = run_head(records)
    assert model.crc_errors == 1
    last = model.frames[-1]
    assert last.row_valid.tolist() == [True, False, True]
    flags = udp.decode_all(b''.join(model.payloads[-ROWS:]))['flags']
    assert flags.tolist() == [0, 1, 0]
    assert ((last.results[1] >> 2) & 1).all()
    assert (model.state.fill[1] == 4).all() and (last.fill_before[1] == 4).all()


def test_gap_longer_than_the_timeout_closes_the_frame():
    long_gap = int(head_model.GAP_TIMEOUT_NS / link.BYTE_PAIR_NS) + 1000
    model = run_head(stream(3, gap_before=((1, 5, 0), long_gap)))
    # the last frame closes on the gap after the end of the stream
    assert [f.close_reason for f in model.frames] == ['next frame', 'gap', 'gap']
    closed = model.frames[1]
    assert closed.close_reason == 'gap' and not closed.row_valid.any()
    assert model.dropped_packets == 3 * ROWS
    assert model.frames[2].row_valid.all() and not model.frames[2].model_clear

    # a gap just under the timeout leaves the frame open
    short_gap = int(head_model.GAP_TIMEOUT_NS / link.BYTE_PAIR_NS) - 1000
    model = run_head(stream(3, gap_before=((1, 5, 0), short_gap)))
    assert all(f.row_valid.all() for f in model.frames)
    assert model.dropped_packets == 0


def test_link_loss_closes_the_frame_and_clears_the_model():
    frame_pairs = 8 * ROWS * (500 + 484)
    skip = {(i, k, r) for i in (2, 3) for k in range(8) for r in range(ROWS)
            if (i, k) >= (2, 6) and (i, k) < (3, 2)}
    records = stream(9, skip=skip, unplug_before=((3, 2, 0), 1000))
    model = run_head(records)
    numbers = [f.number for f in model.frames]
    assert numbers == [10, 11, 12, 14, 15, 16, 17, 18]
    assert model.frames[2].close_reason == 'link loss' and not model.frames[2].row_valid.any()
    assert [f.model_clear for f in model.frames] == [True, False, False, True, False, False, False, False]
    rebuilding = [bool(((f.results >> 3) & 1).any()) for f in model.frames]
    assert rebuilding == [True, True, True, True, True, True, True, False]
    # the rest of frame 13 after the return is dropped while the receiver waits for subframe 0
    assert model.dropped_packets == 6 * ROWS
    assert frame_pairs > 0


def test_head_absent_at_power_up_counts_no_loss():
    """Head 2 of the restart scene has no clock until frame 1 and then trains for the
    retraining time before its first packet. The monitor was never up, so no loss is counted."""
    scene_data = scene.load(os.path.join(SCENES, 'restart.json'))
    settings, (stim,) = stimulus.build(scene_data, 'short', heads=[2])
    kind, absent_ns, _ = stim.records[0]
    assert kind == link.RECORD_UNPLUG
    assert stim.link_events == [dict(kind='unplug', time_ns=0.0, duration_ns=absent_ns)]
    frame_ns = settings['frame_period_ns']
    assert absent_ns > settings['start_idle_ns'] + frame_ns

    model = head_model.HeadModel(2, settings['rows'], retrain_ns=settings['retrain_ns'])
    model.run(stim.records)
    assert model.counts['link_losses'] == 0 and model.counts['frames_no_start'] == 1
    first = model.frames[0]
    assert first.model_clear and first.number == (settings['first_frame'] + 4) & 0xFFFF
    assert first.start_ns >= absent_ns + settings['retrain_ns']

    # the same silence after a running start is one loss
    records = [(link.RECORD_IDLE, 1000, None)] + stim.records
    model = head_model.HeadModel(2, settings['rows'], retrain_ns=settings['retrain_ns'])
    model.run(records)
    assert model.counts['link_losses'] == 1


def test_subframe_0_during_retraining_is_refused():
    records = stream(4, unplug_before=((2, 0, 0), 1000))
    with pytest.raises(head_model.AmbiguousStimulus):
        run_head(records, retrain_ns=50_000)


def test_failed_and_malformed_packets_are_counted():
    records = stream(3)
    first = 8 * ROWS + 2

    # a frame number bit with the CRC left as sent, then a spare bit of the subframe byte and a
    # row past the frame with the CRC made right
    changes = [(first, 3, 0x01, False), (first + 1, 4, 0x04, True), (first + 2, 5, 0x40, True)]
    for index, byte, mask, fix in changes:
        kind, idle, packet = records[index]
        packet = bytearray(packet)
        packet[byte] ^= mask
        if fix:
            crc = link.crc16(packet[2:966])
            packet[966], packet[967] = crc >> 8, crc & 0xFF
        records[index] = (kind, idle, bytes(packet))
    model = run_head(records)
    assert model.counts['crc_errors'] == 1 and model.counts['rows_malformed'] == 2
    assert model.counts['frames_in'] == 3 and model.counts['frames_out'] == 3
    assert model.counts['rows_invalid'] == 3 and model.counts['frames_no_start'] == 0

    # without its start bytes a packet is refused
    kind, idle, packet = records[first + 3]
    records[first + 3] = (kind, idle, b'\x00' + packet[1:])
    with pytest.raises(head_model.AmbiguousStimulus):
        run_head(records)


def test_lost_subframe_0_is_counted_once():
    skip = {(1, 0, r) for r in range(ROWS)}
    model = run_head(stream(3, skip=skip))
    assert [f.number for f in model.frames] == [10, 12]
    assert model.counts['frames_no_start'] == 1 and model.counts['frames_in'] == 2


@pytest.fixture(scope='module')
def link_errors_case():
    out = fresh('link_errors')
    case = tbgen.write_case(os.path.join(SCENES, 'link_errors.json'), out)
    return out, case


def test_link_errors_scene_counts(link_errors_case):
    out, case = link_errors_case
    counts = [head['counters'] for head in case['heads']]
    assert [c['crc_errors'] for c in counts] == [3, 1, 1, 0]
    assert [c['rows_malformed'] for c in counts] == [1, 2, 0, 0]
    assert [c['retrains'] for c in counts] == [0, 0, 0, 1]
    assert [c['frames_no_start'] for c in counts] == [0, 0, 0, 1]
    assert not any(c['link_losses'] or c['restarts'] or c['frames_dropped'] for c in counts)
    for head in range(4):
        flags = udp.decode_all(open(os.path.join(out, f'expected_head{head}.bin'), 'rb').read())['flags']
        assert counts[head]['rows_invalid'] == int((flags & 1).sum())

    # the noise and the long packet's tail hold no training or start byte
    for kind, argument, data in link.read_link(os.path.join(out, 'head3.link')):
        if kind == link.RECORD_BYTES:
            assert argument > 2 * head_model.RETRAIN_SLOTS and head_model.noise(data)

    # the host script expects the model's counts
    script = open(os.path.join(out, 'host.txt')).read().splitlines()
    assert script[1] == 'links' and script[-1] == 'note end of script'
    assert 'read 4017 FFFFFFFF 00000001' in script and 'read 1011 FFFFFFFF 00000003' in script
    assert 'poll 4013 FFFFFFFF 00000006 5222' in script


def test_short_packet_is_malformed_only_when_cut():
    """A short packet is malformed when the next start bytes come inside its length after
    four training pairs or more. With the next packet later its CRC fails, and with fewer
    training pairs the outcome is left to the receiver's search."""
    records = stream(2)
    index = 8 * ROWS + 1
    _, idle, packet = records[index]
    records[index:index + 1] = [(link.RECORD_IDLE, idle, None), (link.RECORD_BYTES, 900, packet[:900])]
    outcomes = []
    for follow in (500, 8):
        records[index + 2] = (link.RECORD_PACKET, follow, records[index + 2][2])
        model = run_head(records)
        outcomes.append((model.counts['crc_errors'], model.counts['rows_malformed']))
    assert outcomes == [(1, 0), (0, 1)]
    records[index + 2] = (link.RECORD_PACKET, 2, records[index + 2][2])
    with pytest.raises(head_model.AmbiguousStimulus):
        run_head(records)


def test_gain_and_threshold_written_together():
    """Row S4 of the design review: GAIN_A and MATCH_TH written in one subframe of frame n both
    apply from frame n + 1. A threshold taken one frame early changes frame n (5) of head 2 of the
    link_errors scene, so the top-level run tells the two rules apart."""
    scene_data = scene.load(os.path.join(SCENES, 'link_errors.json'))
    settings, (stim,) = stimulus.build(scene_data, 'short', heads=[2])
    events = [(at, writes) for at, writes, _ in stim.register_events]
    (at, writes), = [(at, writes) for at, writes in events
                     if {offset for offset, _ in writes} == {0x002, 0x004}]
    rows = settings['rows']

    def payloads(register_events):
        model = head_model.HeadModel(2, rows, retrain_ns=settings['retrain_ns'], keep_detail=False)
        data = model.run(stim.records, register_events)
        return udp.decode_all(data), model

    right, model = payloads(events)
    assert model.registers['gain_a'] == 17408 and model.registers['match_th'] == 3
    early = [event for event in events if event[0] != at]
    early += [(at, [(0x002, 17408)]), (at - settings['frame_period_ns'], [(0x004, 3)])]
    wrong, _ = payloads(sorted(early, key=lambda event: event[0]))
    differ = (right['words'] != wrong['words']).any(axis=1)
    frames = sorted(set(right['frame'][differ].tolist()))
    assert frames and frames[0] == right['frame'][5 * rows]


# Scenes, testbench files and the compare tool

@pytest.fixture(scope='module')
def room_case():
    out = fresh('room_target')
    case = tbgen.write_case(os.path.join(SCENES, 'room_target.json'), out)
    return out, case


def test_room_scene_end_to_end(room_case):
    out, case = room_case
    assert case['rows'] == 8 and case['frames'] == 10 and len(case['heads']) == 4
    assert json.load(open(os.path.join(out, 'case.json')))['generator'] == 'model/itof/tbgen.py'
    corrected_total = 0
    for h in range(4):
        payloads = udp.decode_all(open(os.path.join(out, f'expected_head{h}.bin'), 'rb').read())
        assert len(payloads['frame']) == 80 and (payloads['head'] == h).all()
        assert payloads['frame'][:16].tolist() == [65531] * 8 + [65532] * 8
        assert 0 in payloads['frame'].tolist()
        fields = fm.result_fields(payloads['words'])
        rebuilding = fields['rebuilding'].reshape(10, 8, 320).any(axis=(1, 2))
        assert rebuilding.tolist() == [True] * 4 + [False] * 6
        corrected_total += int(fields['corrected'].sum())
        assert (fields['depth'] < 60000).all()
    assert corrected_total > 500
    records = link.read_link(os.path.join(out, 'head0.link'))
    taps = link.decode_packets(np.frombuffer(b''.join(r[2] for r in records if r[0] == 0),
                                             dtype=np.uint8))
    assert (taps['tap_a'] == 4095).any(), 'the marker should saturate'
    head2 = udp.decode_all(open(os.path.join(out, 'expected_head2.bin'), 'rb').read())
    assert int(head2['flags'].sum()) == 1


def test_cases_are_deterministic(room_case):
    out, _ = room_case
    again = fresh('room_target_again')
    scene_data = scene.load(os.path.join(SCENES, 'room_target.json'))
    settings, (stim,) = stimulus.build(scene_data, 'short', heads=[3])
    tbgen.head_case(settings, 3, stim, scene_data['heads'][3], again)
    for name in ('head3.link', 'expected_head3.bin'):
        assert open(os.path.join(out, name), 'rb').read() == open(os.path.join(again, name), 'rb').read()


def run_compare(case_dir, out_dir):
    return subprocess.run([sys.executable, '-m', 'itof.compare', case_dir, out_dir],
                          capture_output=True, text=True, env=ENV)


def test_compare_tool(room_case):
    case_dir, _ = room_case
    out = fresh('compare')
    for h in range(4):
        shutil.copy(os.path.join(case_dir, f'expected_head{h}.bin'),
                    os.path.join(out, f'received_head{h}.bin'))
    good = run_compare(case_dir, out)
    assert good.returncode == 0 and 'compare: PASS' in good.stdout

    # one depth bit in head 1
    path = os.path.join(out, 'received_head1.bin')
    data = bytearray(open(path, 'rb').read())
    data[udp.PAYLOAD_BYTES * 12 + 12 + 4 * 33 + 1] ^= 0x04
    open(path, 'wb').write(data)
    bad = run_compare(case_dir, out)
    assert bad.returncode == 1 and 'compare: FAIL' in bad.stdout
    assert 'head 1 frame 65532 row 4 column 33 depth' in bad.stdout

    # a payload missing, a file cut short and a file missing
    path = os.path.join(out, 'received_head3.bin')
    data = open(path, 'rb').read()
    open(path, 'wb').write(data[:udp.PAYLOAD_BYTES * 3] + data[udp.PAYLOAD_BYTES * 4:])
    open(os.path.join(out, 'received_head0.bin'), 'ab').write(b'\x00' * 10)
    os.remove(os.path.join(out, 'received_head2.bin'))
    worse = run_compare(case_dir, out)
    assert worse.returncode == 1
    assert 'missing payload' in worse.stdout and 'cannot compare' in worse.stdout
    assert 'not a whole number' in worse.stdout


def test_tbgen_command_line_and_bad_input():
    out = fresh('cli')
    ok = subprocess.run([sys.executable, '-m', 'itof.tbgen', os.path.join(SCENES, 'fan.json'), out,
                         '--rows', '4', '--frames', '2', '--spacing', 'even'],
                        capture_output=True, text=True, env=ENV)
    assert ok.returncode == 0, ok.stderr
    case = json.load(open(os.path.join(out, 'case.json')))
    assert case['rows'] == 4 and case['spacing'] == 'even'
    records = link.read_link(os.path.join(out, 'head0.link'))
    idle = [r[1] for r in records if r[0] == 0]
    assert len(set(idle[1:4])) == 1 and idle[1] > 0
    bad = subprocess.run([sys.executable, '-m', 'itof.tbgen', os.path.join(SCENES, 'fan.json'), out,
                          '--subframe-period-us', '10'], capture_output=True, text=True, env=ENV)
    assert bad.returncode == 1 and 'do not fit' in bad.stderr


def test_unplug_scene_rebuilds_within_ten_frames():
    out = fresh('unplug')
    path = os.path.join(SCENES, 'unplug.json')
    result = run.head_job((path, 2, 'short', out, None, None))
    # A replugged head trains for 1.2 ms before its first packet, 1.6 short frames.
    assert [r['frames'] for r in result['rebuild']] == [6, 7]
    assert result['closes'] == {'next frame': 12, 'gap': 2, 'link loss': 2}
    assert result['entry']['expected_payloads'] == 8 * 16
    kinds = [event['kind'] for event in result['entry']['link_events']]
    assert kinds == ['unplug', 'chatter', 'chatter', 'unplug', 'chatter']


def test_scores_and_their_failing_inputs():
    results = []
    for name in ('fan', 'fan_detuned'):
        out = fresh(name)
        results.append(run.head_job((os.path.join(SCENES, f'{name}.json'), 0, 'short', out, None, None)))
    tuned, detuned = (score.fan_result(r['fan']) for r in results)
    assert tuned['passed'] and tuned['share_static'] >= 0.95
    assert not detuned['passed'], 'the fan check must fail on a fan whose pattern does not repeat'

    assert not score.edge_result(score.empty_edge_stats())['passed']
    stats = dict(score.empty_edge_stats(), scored=100, error_corrected=40, error_uncorrected=60)
    assert not score.edge_result(stats)['passed']
    stats.update(error_corrected=30)
    assert score.edge_result(stats)['passed']


def scored_frame(results, near_verified, near_referenced, first, last):
    """A FrameOutput-like frame for the scores, with depth_full at the true range."""
    return head_model.FrameOutput(
        0, 0.0, 0.0, 'next frame', False, dict(pixel.DEFAULTS), np.ones(results.shape[0], bool),
        results, np.rint(last / score.DEPTH_UNIT_M).astype(np.int64), None, None,
        np.zeros(results.shape, np.int64), None, None, near_verified, near_referenced)


def test_step_and_near_check_counts():
    shape = (6, 10)
    first = np.full(shape, 3.0, dtype=np.float32)
    last = first.copy()
    last[2, 2] = 2.0
    truth = dict(first=first, last=last, arrival=np.where(last != first, 5, 0).astype(np.int8))
    depth = np.rint(last / score.DEPTH_UNIT_M).astype(np.int64)
    flags = np.zeros(shape, dtype=np.int64)
    flags[0, 8] = 2              # stepped, still
    flags[2, 3] = 2              # stepped, next to the changed pixel
    flags[4, 4] = 3              # corrected motion pixel, still
    flags[5, 0] = 2 | 4          # invalid, not counted
    depth[2, 2] += 4000          # off by 0.5 m
    results = (depth << 16) | flags
    verified = np.ones(shape, dtype=np.int64)
    verified[2, 1:4] = 0
    referenced = np.zeros(shape, dtype=bool)
    referenced[2, 2] = True
    stats = score.empty_edge_stats()
    score.add_edge_stats(stats, scored_frame(results, verified, referenced, first, last), truth)
    assert (stats['scored'], stats['error_corrected'], stats['error_uncorrected']) == (9, 1, 0)
    assert stats['stepped'] == 2 and stats['static_stepped'] == 1 and stats['pixels'] == 59
    assert stats['static_motion'] == 1
    assert stats['by_near_check'] == dict(verified=[6, 0, 0], neighbour=[1, 1, 0],
                                          last_good=[2, 0, 0])
    assert stats['by_arrival']['5'] == [1, 1, 0]
    assert stats['by_cause'] == dict(full_solve_sent=1, arrived_at_subframe_7=0,
                                     wrong_interval=0, other=0)

    # the same pixel sent corrected: 0.5 m off, one 80 MHz range off, then that and arriving late
    causes = []
    for offset, arrival in ((4000, 5), (15000, 5), (15000, 7)):
        depth = np.rint(last / score.DEPTH_UNIT_M).astype(np.int64)
        depth[2, 2] += offset
        flags[2, 2] = 3
        truth['arrival'][2, 2] = arrival
        stats = score.empty_edge_stats()
        score.add_edge_stats(stats, scored_frame((depth << 16) | flags, verified, referenced,
                                                 first, last), truth)
        causes.append([cause for cause, count in stats['by_cause'].items() if count])
    assert causes == [['other'], ['wrong_interval'], ['arrived_at_subframe_7']]


def test_every_edge_scene_carries_the_edge_bar():
    def job(name, head, corrected):
        edges = dict(score.empty_edge_stats(), scored=100, error_corrected=corrected,
                     error_uncorrected=40)
        return dict(scene=name, head=head, variant=None, edges=edges,
                    settings=dict(rows=8, frames=2), frames_out=2, detection={},
                    tap_sum_match=[], closes={}, seconds=0.0, fan=None, rebuild=[])
    passing = run.summarise([job('room_target', 0, 19), job('room_walk', 0, 20)], 'short', 1.0, 1)
    assert passing['bars'] == {'edge_error_corrected_le_half_uncorrected': True,
                               'edge_error_held_out_le_half_uncorrected': True}
    held_out = run.summarise([job('room_target', 0, 19), job('room_walk', 0, 21)], 'short', 1.0, 1)
    assert held_out['bars']['edge_error_held_out_le_half_uncorrected'] is False
    assert run.BAR_SCENES['edge_error_held_out_le_half_uncorrected'] == 'room_walk'

    # a head of its own scene misses, and the table shows every head
    lateral = run.summarise([job('lateral_a', 0, 10), job('lateral_a', 1, 32)], 'short', 1.0, 1)
    assert lateral['bars'] == {'edge_error_le_half_lateral_a': False}
    table = run.figures_table(dict(lateral, variants={}))
    assert '| lateral_a | tuning | 0.525 | 0.250 | 0.800 |' in table

    # the two sets are fixed, disjoint and all written out as scene files
    assert not set(run.TUNING_SCENES) & set(run.REPORT_SCENES)
    assert run.TUNING_SCENES[0] == 'room_target' and run.REPORT_SCENES[0] == 'room_walk'
    for name in run.SCENES:
        assert scene.load(os.path.join(SCENES, f'{name}.json'))['name'] == name
        assert name in run.BAR_SCENES.values()


def test_rebuild_bar():
    events = [dict(frames=5), dict(frames=7)]
    assert score.rebuild_result(events)['passed']
    assert not score.rebuild_result(events + [dict(frames=11)])['passed']
    assert not score.rebuild_result(events + [dict(frames=None)])['passed']
    assert not score.rebuild_result([])['passed']


def test_matched_panel_tap_sum():
    data = scene.load(os.path.join(SCENES, 'room_target.json'))
    view = scene.HeadScene(data, 0)
    for frame_index in (0, 5, 9):
        match = scene.tap_sum_match(view, frame_index, range(74, 82))
        assert match['pixels'] > 100 and match['worst'] < 0.01

    # a panel of the wall's own reflectivity is far off
    view.items[-1]['reflectivity'] = 0.85
    assert scene.tap_sum_match(view, 0, range(74, 82))['worst'] > 0.05


def test_tap_sum_band_panels():
    data = scene.load(os.path.join(SCENES, 'band_a.json'))
    rows = range(112, 120)
    matched = scene.HeadScene(data, 0)
    panels = scene.matched_items(matched)
    assert [data['heads'][0]['items'][n]['match_ratio'] for n in panels] == [1.10, 0.85]
    plain = scene.HeadScene(data, 0)
    for number in panels:
        plain.items[number]['reflectivity'] /= data['heads'][0]['items'][number]['match_ratio']
        ratio = data['heads'][0]['items'][number]['match_ratio']
        banded = scene.tap_sum_match(matched, 0, rows, number)
        level = scene.tap_sum_match(plain, 0, rows, number)
        assert banded['pixels'] > 50
        assert abs(banded['low'] - ratio * level['low']) < 1e-9
        assert abs(banded['high'] - ratio * level['high']) < 1e-9
        assert 0.08 < abs(banded['low'] - 1) and abs(banded['high'] - 1) < 0.27


# Spatial reference and stepped pixels, frame.py against pixel.py

def plain_stage1(shape):
    """Stage 1 results of a frame in which no pixel is verified, every field distinct."""
    full = lambda value: np.full(shape, value, dtype=np.int64)  # noqa: E731
    return dict(depth_full=full(21000), amp_full=full(300), depth_corr=full(23000),
                amp_corr=full(280), raw_motion=full(0), invalid=full(0), rebuilding=full(0),
                row_valid=full(1), modes=np.zeros(shape + (4,), dtype=np.int64), fill=full(4),
                lg_depth=full(5000), lg_amp=full(60), lg_valid=full(1), near_verified=full(0),
                near_depth=full(9000), near_phase=full(40000), steps=full(0))


def as_pixels(s1):
    rows, cols = s1['fill'].shape
    return [[dict({name: int(value[r, c]) for name, value in s1.items() if name != 'modes'},
                  modes=[int(m) for m in s1['modes'][r, c]])
             for c in range(cols)] for r in range(rows)]


def compare_stage2(s1, motion, order=pixel.WINDOW_ORDER):
    """frame.stage2 in the design against pixel.stage2 with the window in the given order.
    Returns (mismatches, pixels unwrapped against a neighbour)."""
    detail = {}
    results, next_state = fm.stage2(s1, motion, detail=detail)
    expected = pixel_stage2_frame(as_pixels(s1), motion, order)
    return frame_mismatches(results, next_state, *expected), detail['near_referenced']


def in_frame(shape, r, c, offset):
    return 0 <= r + offset[0] < shape[0] and 0 <= c + offset[1] < shape[1]


def test_window_positions_borders_and_phase_gate():
    shape = (7, 8)
    places = [(3, 3), (0, 0), (0, 7), (6, 0), (6, 7), (0, 4), (6, 3), (3, 0), (3, 7), (1, 6)]
    deltas = (0, 4096, -4096, 4097, -4097)
    outcomes = dict(found=0, outside=0, gated_up=0, gated_down=0)
    frames = 0
    for (r, c) in places:
        for position, (dr, dc) in enumerate(pixel.WINDOW_ORDER):
            for delta in deltas:
                for phase in (40000, 100, 65500):
                    s1 = plain_stage1(shape)
                    s1['near_phase'][r, c] = phase
                    s1['near_depth'][r, c] = 15000 if phase == 65500 else 7000
                    s1['steps'][r, c] = 0x20
                    motion = np.zeros(shape, dtype=np.int64)
                    motion[r, c] = position % 2
                    inside = in_frame(shape, r, c, (dr, dc))
                    if inside:
                        s1['near_verified'][r + dr, c + dc] = 1
                        s1['near_phase'][r + dr, c + dc] = (phase + delta) & 0xFFFF
                        s1['near_depth'][r + dr, c + dc] = 59999 if phase == 65500 else 37100

                    # an invalid neighbour ahead of it and a usable one behind it, both in phase
                    for other, value in ((position - 1, 1), (position + 1, 0)):
                        if 0 <= other < 24 and in_frame(shape, r, c, pixel.WINDOW_ORDER[other]):
                            rr = r + pixel.WINDOW_ORDER[other][0]
                            cc = c + pixel.WINDOW_ORDER[other][1]
                            s1['near_verified'][rr, cc] = 1
                            s1['invalid'][rr, cc] = value
                            s1['near_phase'][rr, cc] = phase
                            s1['near_depth'][rr, cc] = 52000

                    bad, referenced = compare_stage2(s1, motion)
                    assert bad == 0, f'pixel {r, c}, position {position}, delta {delta}'
                    found = inside and abs(delta) <= 4096
                    later = position < 23 and in_frame(shape, r, c,
                                                       pixel.WINDOW_ORDER[position + 1])
                    assert bool(referenced[r, c]) == (found or later)
                    frames += 1
                    if found:
                        outcomes['found'] += 1
                        result = fm.result_fields(fm.stage2(s1, motion)[0])
                        want = 0 if phase == 65500 else 37000
                        assert result['depth'][r, c] == want and result['corrected'][r, c] == 1
                    elif not inside:
                        outcomes['outside'] += 1
                    else:
                        outcomes['gated_up' if delta > 0 else 'gated_down'] += 1
    assert frames == len(places) * 24 * len(deltas) * 3
    assert min(outcomes.values()) > 100, outcomes

    # a check that takes the neighbours in another order fails
    s1 = plain_stage1(shape)
    s1['near_verified'][2, 2] = s1['near_verified'][4, 4] = 1
    s1['near_depth'][4, 4] = 52000
    motion = np.ones(shape, dtype=np.int64)
    assert compare_stage2(s1, motion)[0] == 0
    assert compare_stage2(s1, motion, pixel.WINDOW_ORDER[::-1])[0] > 0


def test_stepped_rule_matches_pixel_py(monkeypatch):
    rng = np.random.default_rng(31)
    shape = (12, 20)
    s1 = plain_stage1(shape)
    for name in ('invalid', 'lg_valid', 'rebuilding'):
        s1[name] = rng.integers(0, 2, shape)
    s1['steps'] = rng.choice([0, 0x02, 0x04, 0x80, 0xFE], shape)
    s1['near_verified'] = rng.integers(0, 2, shape)
    s1['near_phase'] = rng.integers(39000, 41000, shape)
    s1['depth_full'] = rng.integers(0, 60000, shape)
    motion = rng.integers(0, 2, shape)
    bad, _ = compare_stage2(s1, motion)
    assert bad == 0
    result = fm.result_fields(fm.stage2(s1, motion)[0])
    stepped = (motion == 0) & (s1['steps'] != 0) & (s1['invalid'] == 0) & (s1['lg_valid'] == 1)
    assert stepped.sum() > 20
    assert np.array_equal(result['corrected'] & (1 - result['motion']), stepped.astype(int))
    _, state = fm.stage2(s1, motion)
    assert np.array_equal(state.lg_depth[stepped], s1['lg_depth'][stepped])

    # a pixel.py without the stepped rule is seen
    kept = pixel.stage2
    monkeypatch.setattr(pixel, 'stage2', lambda s, m, w=(): kept(dict(s, steps=0), m, w))
    assert compare_stage2(s1, motion)[0] > 0


def mosaic_taps(rng, rows, cols):
    """Taps of a frame of still pixels on a slanted surface, pixels 0.3 m in front of and
    behind it, pixels whose surface arrives from 0.8 m behind it at subframe 1 to 7, and dim
    pixels. Returns (a, b, kind)."""
    kinds = ('still', 'front', 'behind', 'late', 'early', 'dim')
    kind = rng.choice(len(kinds), (rows, cols), p=[0.08, 0.07, 0.07, 0.63, 0.07, 0.08])
    surface = 2.0 + 0.004 * np.arange(cols)[None, :] + 0.003 * np.arange(rows)[:, None]
    distance = np.repeat(surface[None], 8, axis=0)
    amplitude = np.full((8, rows, cols), 420.0)
    ambient = np.full((8, rows, cols), 700.0)
    distance[:, kind == 1] -= 0.3
    distance[:, kind == 2] += 0.3
    arrival = np.where(kind == 3, rng.integers(3, 8, (rows, cols)),
                       np.where(kind == 4, rng.integers(1, 3, (rows, cols)), 0))
    for k in range(8):
        old = (kind >= 3) & (kind <= 4) & (k < arrival)
        distance[k][old] += 0.8
        amplitude[k][old] = 250.0
        ambient[k][old] = 300.0
    amplitude[:, kind == 5] = 3.0
    a = np.empty((8, rows, cols), dtype=np.int64)
    b = np.empty((8, rows, cols), dtype=np.int64)
    for k in range(8):
        ambiguity = 1.5 if k < 4 else 1.875
        swing = amplitude[k] * np.cos(2 * np.pi * distance[k] / ambiguity - (k % 4) * np.pi / 2)
        a[k] = np.clip(np.rint(ambient[k] + swing / 2 + rng.normal(0, 3, (rows, cols))), 0, 4095)
        b[k] = np.clip(np.rint(ambient[k] - swing / 2 + rng.normal(0, 3, (rows, cols))), 0, 4095)
    return a, b, kind


def chosen_position(s1, window):
    """Index in the window of the neighbour pixel.py takes, and what it passed over:
    usable neighbours outside the phase gate above and below, and invalid ones inside it."""
    passed = dict(gated_up=0, gated_down=0, invalid=0)
    for index, n in enumerate(window):
        if n is None or not n['near_verified']:
            continue
        diff = (n['near_phase'] - s1['near_phase']) & 0xFFFF
        inside = min(diff, 0x10000 - diff) <= pixel.PHASE_GATE
        if n['invalid']:
            passed['invalid'] += inside
        elif inside:
            return index, passed
        else:
            passed['gated_up' if diff < 0x8000 else 'gated_down'] += 1
    return None, passed


def test_built_frames_match_pixel_py():
    rng = np.random.default_rng(4711)
    cfg = dict(pixel.DEFAULTS)
    rows, cols = 36, 48
    positions = [0] * 24
    counts = dict(border=0, unreferenced=0, gated_up=0, gated_down=0, invalid=0, stepped=0,
                  motion=0)
    for number in range(3):
        a, b, _ = mosaic_taps(rng, rows, cols)
        row_valid = np.ones((rows, cols), dtype=bool)
        row_valid[rng.choice(rows, 3, replace=False)] = False
        count = rows * cols
        x = fm.stage1(a.reshape(8, count), b.reshape(8, count), fm.ModelState((count,)), cfg,
                      True)['x']
        state = frame_state(near_model_words(rng, x, np.full(count, 4)), (rows, cols))
        state.lg_valid[:] = rng.random((rows, cols)) < 0.9
        # modes far from the pixel in a block, so that the opening keeps motion there
        state.modes[8:20, 10:30] = rng.integers(0, 1 << 25, (12, 20, 4))

        s1 = fm.stage1(a, b, state, cfg, row_valid)
        motion = fm.opening(s1['raw_motion'])
        results, next_state = fm.stage2(s1, motion)
        first = pixel_stage1_frame(a, b, state_words(state), cfg, row_valid)
        assert pixel.opening([[p['raw_motion'] for p in line] for line in first]) == motion.tolist()
        expected = pixel_stage2_frame(first, motion)
        assert frame_mismatches(results, next_state, *expected) == 0

        for r in range(rows):
            for c in range(cols):
                if first[r][c]['near_verified']:
                    continue
                index, passed = chosen_position(first[r][c], window_of(first, r, c))
                for name, hits in passed.items():
                    counts[name] += hits
                if index is None:
                    counts['unreferenced'] += 1
                else:
                    positions[index] += 1
                    edge = min(r, c, rows - 1 - r, cols - 1 - c) < 2
                    counts['border'] += edge
        fields = fm.result_fields(results)
        counts['stepped'] += int((fields['corrected'] & (1 - fields['motion'])).sum())
        counts['motion'] += int(fields['motion'].sum())
    assert min(positions) >= 20, f'window positions taken: {positions}'
    assert min(counts.values()) >= 20, counts


# Studied variants

def ideal_frame(distances, shape):
    """Taps of a two-tap pixel at distances[k] metres in subframe k, the same at every pixel."""
    a = np.empty((8,) + shape, dtype=np.int64)
    b = np.empty((8,) + shape, dtype=np.int64)
    for k, distance in enumerate(distances):
        ambiguity = 1.5 if k < 4 else 1.875
        swing = 200 * np.cos(2 * np.pi * distance / ambiguity - (k % 4) * np.pi / 2)
        a[k] = round(1000 + swing)
        b[k] = round(1000 - swing)
    return a, b


def test_neighbour_reference_and_variants():
    # wall at 3.0 m learnt, then a box at 2.0 m from subframe 6 on at the centre pixel and
    # from subframe 0 on around it
    cfg = dict(pixel.DEFAULTS)
    shape = (3, 5)
    wall = ideal_frame([3.0] * 8, shape)
    model = fm.ModelState(shape)
    for _ in range(5):
        _, model, _ = fm.process_frame(*wall, model, cfg, np.ones(3, dtype=bool))
    a, b = ideal_frame([2.0] * 8, shape)
    late = ideal_frame([3.0] * 6 + [2.0] * 2, shape)
    a[:, 1, 2], b[:, 1, 2] = late[0][:, 1, 2], late[1][:, 1, 2]
    rows = np.ones(3, dtype=bool)

    def centre(variant=None):
        result, _, s1 = fm.process_frame(a, b, model, cfg, rows, variant=variant)
        return int(fm.result_fields(result)['depth'][1, 2]), s1

    depth, s1 = centre()
    assert s1['near_verified'][1, 2] == 0 and s1['near_referenced'][1, 2]
    assert abs(depth - 16000) < 40
    assert abs(centre(variants.VARIANTS['causal_window'])[0] - 16000) < 40
    assert abs(centre(variants.VARIANTS['no_spatial_reference'])[0] - 16000) > 8000

    # no verified neighbour, so the last good depth stays the reference
    result, _, s1 = fm.process_frame(*late, model, cfg, rows)
    assert not s1['near_referenced'].any()
    alone, _, _ = fm.process_frame(*late, model, cfg, rows,
                                   variant=variants.VARIANTS['no_spatial_reference'])
    assert np.array_equal(result, alone)

    # a tap sum step at subframe 7 only
    a, b = ideal_frame([2.0] * 8, (1, 2))
    a[7, 0, 1] += 300
    b[7, 0, 1] += 300
    steps = fm.stage1(a, b, fm.ModelState((1, 2)), cfg, True)['steps']
    assert steps.tolist() == [[0, 1 << 7]]

    # every variant runs, and one that leaves stage 1 alone leaves its outputs alone
    rng = np.random.default_rng(77)
    a, b, _ = mosaic_taps(rng, 10, 12)
    state = fm.ModelState((10, 12))
    for _ in range(5):
        _, state, design = fm.process_frame(a, b, state, cfg, np.ones(10, dtype=bool))
    design_result, _, _ = fm.process_frame(a, b, state, cfg, np.ones(10, dtype=bool))
    differs = []
    for name, variant in variants.VARIANTS.items():
        result, _, s1 = fm.process_frame(a, b, state, cfg, np.ones(10, dtype=bool),
                                         variant=variant)
        if 'stage1' not in variant and 'cfg' not in variant:
            assert np.array_equal(s1['depth_corr'], design['depth_corr']), name
        if not np.array_equal(result, design_result):
            differs.append(name)
    assert {'no_spatial_reference', 'no_step_check', 'no_stepped_output'} <= set(differs)


# Complement check (the design), wide window and subframe 7 rule (studied, not carried)

EDGE_STAGE1 = {}
EDGE_STAGE2 = dict(last_subframe=True)


def learnt_wall(shape, cfg, distance=3.0):
    model = fm.ModelState(shape)
    wall = ideal_frame([distance] * 8, shape)
    for _ in range(5):
        _, model, _ = fm.process_frame(*wall, model, cfg, np.ones(shape[0], dtype=bool))
    return model


def test_complement_check_catches_a_matched_target():
    # A target 0.34 m in front of the wall with the same tap sum arrives at subframe 6. The
    # residual passes by chance and no tap sum steps, so without the check it is verified at
    # 4.53 m.
    cfg = dict(pixel.DEFAULTS)
    model = learnt_wall((1, 1), cfg)
    a, b = ideal_frame([3.0] * 6 + [2.66] * 2, (1, 1))
    unchecked = fm.stage1(a, b, model, cfg, True, complement_check=False)
    checked = fm.stage1(a, b, model, cfg, True)
    assert unchecked['steps'][0, 0] == 0 and unchecked['near_verified'][0, 0] == 1
    assert abs(unchecked['near_depth'][0, 0] - 36276) < 8
    assert checked['complement'][0, 0] == 8 and checked['near_verified'][0, 0] == 0
    assert checked['steps'][0, 0] == 1
    scalar = pixel.stage1([int(v) for v in a[:, 0, 0]], [int(v) for v in b[:, 0, 0]], 0, cfg)
    assert (scalar['complement'], scalar['steps']) == (8, 1)

    # every pair on its own, and a still pixel sets none
    still = fm.stage1(*ideal_frame([3.0] * 8, (1, 1)), model, cfg, True)
    assert still['complement'][0, 0] == 0 and still['steps'][0, 0] == 0
    for pair, (k, m) in enumerate(pixel.COMPLEMENT_PAIRS):
        a, b = ideal_frame([3.0] * 8, (1, 1))
        a[m] += 200
        b[m] -= 200
        bits = fm.complement_steps(a, b, a.sum(axis=0) + b.sum(axis=0))
        assert bits[0, 0] == 1 << pair


def test_subframe_7_rule_takes_the_reached_neighbour():
    cfg = dict(pixel.DEFAULTS)
    shape = (3, 5)
    model = learnt_wall(shape, cfg)
    a, b = ideal_frame([2.0] * 8, shape)
    late = ideal_frame([3.0] * 7 + [2.0], shape)
    a[:, 1, 2], b[:, 1, 2] = late[0][:, 1, 2], late[1][:, 1, 2]
    a[7, 1, 2] += 200
    b[7, 1, 2] += 200
    rows = np.ones(3, dtype=bool)

    def centre(**stage2):
        variant = dict(stage2=stage2) if stage2 else None
        result, _, s1 = fm.process_frame(a, b, model, cfg, rows, variant=variant)
        return int(fm.result_fields(result)['depth'][1, 2]), s1

    depth, s1 = centre()
    assert s1['steps'][1, 2] & 0xFE == 0x80 and s1['near_verified'][1, 2] == 0
    assert abs(depth - 16000) > 2000
    depth, s1 = centre(last_subframe=True)
    assert s1['last_subframe'][1, 2] and abs(depth - 16000) < 40
    assert s1['last_subframe'].sum() == 1

    # a neighbour within 1/64 of the last good depth is passed over
    near_wall = ideal_frame([3.01] * 8, (1, 1))
    a[:, 1, 1], b[:, 1, 1] = near_wall[0][:, 0, 0], near_wall[1][:, 0, 0]
    depth, s1 = centre(last_subframe=True)
    assert s1['last_subframe'][1, 2] and abs(depth - 16000) < 40
    for r, c in ((0, 1), (0, 2), (0, 3), (1, 3), (2, 1), (2, 2), (2, 3), (0, 0), (0, 4), (1, 0),
                 (1, 4), (2, 0), (2, 4)):
        a[:, r, c], b[:, r, c] = near_wall[0][:, 0, 0], near_wall[1][:, 0, 0]
    depth, s1 = centre(last_subframe=True)
    assert not s1['last_subframe'][1, 2] and abs(depth - 16000) > 2000


def test_wide_window_reaches_three_columns():
    shape = (5, 9)
    s1 = plain_stage1(shape)
    s1['near_verified'][2, 7] = 1
    s1['near_depth'][2, 7] = 24100
    s1['near_phase'][2, 7] = 40100
    motion = np.ones(shape, dtype=np.int64)
    narrow = fm.stage2(s1, motion, detail=(narrow_detail := {}))[0]
    wide = fm.stage2(s1, motion, window=pixel.WIDE_WINDOW_ORDER, detail=(wide_detail := {}))[0]
    assert not narrow_detail['near_referenced'][2, 4]
    assert wide_detail['near_referenced'][2, 4] and wide_detail['near_referenced'][2, 5]
    assert fm.result_fields(wide)['depth'][2, 4] == 24000
    assert fm.result_fields(narrow)['depth'][2, 4] == 23000
    # three columns and not four, and the 5x5 neighbours keep their places first
    assert not wide_detail['near_referenced'][2, 3] and wide_detail['near_referenced'][2, 8]
    assert len(pixel.WIDE_WINDOW_ORDER) == 34
    assert pixel.WIDE_WINDOW_ORDER[:24] == pixel.WINDOW_ORDER
    assert pixel.window_order(2, 2) == pixel.WINDOW_ORDER


def test_edge_set_matches_pixel_py():
    rng = np.random.default_rng(909)
    cfg = dict(pixel.DEFAULTS)
    rows, cols = 20, 30
    counts = dict(complement=0, last_subframe=0, wide=0)
    for number in range(2):
        a, b, _ = mosaic_taps(rng, rows, cols)
        # targets with the wall's tap sum arriving late, which no tap sum step shows
        for r, c in zip(*np.nonzero(rng.random((rows, cols)) < 0.2)):
            arrival = rng.integers(3, 8)
            matched = ideal_frame([3.0] * arrival + [2.66] * (8 - arrival), (1, 1))
            a[:, r, c], b[:, r, c] = matched[0][:, 0, 0], matched[1][:, 0, 0]
        row_valid = np.ones((rows, cols), dtype=bool)
        row_valid[rng.choice(rows, 2, replace=False)] = False
        count = rows * cols
        x = fm.stage1(a.reshape(8, count), b.reshape(8, count), fm.ModelState((count,)), cfg,
                      True)['x']
        state = frame_state(near_model_words(rng, x, np.full(count, 4)), (rows, cols))
        state.lg_valid[:] = rng.random((rows, cols)) < 0.9
        state.modes[4:16, 6:24] = rng.integers(0, 1 << 25, (12, 18, 4))
        s1 = fm.stage1(a, b, state, cfg, row_valid, **EDGE_STAGE1)
        motion = fm.opening(s1['raw_motion'])
        detail = {}
        results, next_state = fm.stage2(s1, motion, window=pixel.WIDE_WINDOW_ORDER, detail=detail,
                                        **EDGE_STAGE2)
        first = pixel_stage1_frame(a, b, state_words(state), cfg, row_valid, **EDGE_STAGE1)
        expected = pixel_stage2_frame(first, motion, pixel.WIDE_WINDOW_ORDER, **EDGE_STAGE2)
        assert frame_mismatches(results, next_state, *expected) == 0
        narrow = pixel_stage2_frame(first, motion, pixel.WINDOW_ORDER, **EDGE_STAGE2)
        counts['wide'] += frame_mismatches(results, next_state, *narrow)
        counts['complement'] += int((s1['complement'] != 0).sum())
        counts['last_subframe'] += int(detail['last_subframe'].sum())
    assert min(counts.values()) >= 5, counts

    # a pixel.py whose late pairs do not stop verification, or without the subframe 7 rule,
    # is seen
    late = pixel.LATE_COMPLEMENT
    try:
        pixel.LATE_COMPLEMENT = 0
        first = pixel_stage1_frame(a, b, state_words(state), cfg, row_valid, **EDGE_STAGE1)
        expected = pixel_stage2_frame(first, motion, pixel.WIDE_WINDOW_ORDER, **EDGE_STAGE2)
        assert frame_mismatches(results, next_state, *expected) > 0
    finally:
        pixel.LATE_COMPLEMENT = late
    first = pixel_stage1_frame(a, b, state_words(state), cfg, row_valid, **EDGE_STAGE1)
    expected = pixel_stage2_frame(first, motion, pixel.WIDE_WINDOW_ORDER, last_subframe=False)
    assert frame_mismatches(results, next_state, *expected) > 0


def test_edge_set_on_a_short_scene():
    data = scene.load(os.path.join(SCENES, 'lateral_a.json'))
    settings, (stim,) = stimulus.build(data, 'short', heads=[3])
    model = head_model.HeadModel(3, settings['rows'], settings['retrain_ns'], keep_taps=True,
                                 variant=variants.VARIANTS['edge_set'])
    model.run(stim.records, [(t, w) for t, w, _ in stim.register_events])
    rows = model.rows
    words = [[0] * 320 for _ in range(rows)]
    mismatches = 0
    for output in model.frames:
        row_valid = np.broadcast_to(output.row_valid[:, None], (rows, 320))
        first = pixel_stage1_frame(output.taps[:, 0], output.taps[:, 1], words, output.cfg,
                                   row_valid, output.model_clear, **EDGE_STAGE1)
        motion = pixel.opening([[s['raw_motion'] for s in line] for line in first])
        results, words = pixel_stage2_frame(first, motion, pixel.WIDE_WINDOW_ORDER,
                                            **EDGE_STAGE2)
        mismatches += sum(results[r][c] != int(output.results[r, c])
                          for r in range(rows) for c in range(320))
    assert mismatches == 0
    assert sum(int(f.near_referenced.sum()) for f in model.frames) > 100
