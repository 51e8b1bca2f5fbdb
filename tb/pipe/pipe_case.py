"""Input stream, solve vectors and expected output streams of pixel_pipe, from model/itof/pixel.py."""
import json
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', 'model'))
from itof import pixel  # noqa: E402
import spatial_scene  # noqa: E402

WIDTH = 320
CHUNK = 64
DELAY_PIXELS = 2 * WIDTH + 2

TAG_DATA, TAG_ROW_START, TAG_ROW_END, TAG_FRAME_END, TAG_FRAME_START, TAG_CONFIG = range(6)

SOLVE_INPUT_BITS = 8 * 24 + 14 + 10 + 6 + 16
SOLVE_OUTPUT_BITS = 16 + 12 + 16 + 12 + 16 + 16 + 1 + 16 + 16 + 8
SOLVE_DIGITS = (SOLVE_INPUT_BITS + SOLVE_OUTPUT_BITS + 3) // 4


def word(tag, data):
    return (tag << 32) | (data & 0xFFFFFFFF)


def settings_words(cfg):
    value = (cfg['crt_tol'] | cfg['blend_gain'] << 16 | cfg['amp_min'] << 22
             | cfg['match_th'] << 34 | cfg['gain_b'] << 42 | cfg['gain_a'] << 58)
    return [value & 0xFFFFFFFF, (value >> 32) & 0xFFFFFFFF, value >> 64]


def pack_samples(samples):
    words = []
    for i in range(0, len(samples), 4):
        s0, s1, s2, s3 = samples[i:i + 4]
        words += [((s1 & 0xFF) << 24) | s0, ((s2 & 0xFFFF) << 16) | (s1 >> 8), (s3 << 8) | (s2 >> 16)]
    return words


def row_start(frame, row, row_valid):
    return (frame << 16) | (7 << 13) | (row << 5) | int(not row_valid)


# scenes

def clamp(v):
    return max(0, min(4094, int(round(v))))


def phasor_taps(depth, amp, base, noise, rng):
    """Taps of the eight subframes for a target at depth (0.125 mm) with the given amplitude."""
    a, b = [], []
    for k in range(8):
        units = pixel.R1_UNITS if k < 4 else pixel.R2_UNITS
        angle = 2 * math.pi * depth / units - (k % 4) * math.pi / 2
        diff = amp * math.cos(angle)
        a.append(clamp(base + diff / 2 + rng.randint(-noise, noise)))
        b.append(clamp(base - diff / 2 + rng.randint(-noise, noise)))
    return a, b


def random_taps(rng):
    kind = rng.random()
    if kind < 0.55:
        return [rng.randrange(4096) for _ in range(8)], [rng.randrange(4096) for _ in range(8)]
    if kind < 0.65:
        # one subframe saturated
        a, b = [rng.randrange(4095) for _ in range(8)], [rng.randrange(4095) for _ in range(8)]
        k = rng.randrange(8)
        a[k] = b[k] = 4095
        return a, b
    if kind < 0.72:
        # one tap at full scale, not saturated
        a, b = [rng.randrange(4095) for _ in range(8)], [rng.randrange(4095) for _ in range(8)]
        a[rng.randrange(8)] = 4095
        return a, b
    if kind < 0.82:
        # low amplitude
        base = rng.randrange(100, 4000)
        return ([base + rng.randint(-3, 3) for _ in range(8)],
                [base + rng.randint(-3, 3) for _ in range(8)])
    if kind < 0.9:
        # largest tap sums
        return [rng.randrange(3900, 4095) for _ in range(8)], [rng.randrange(3900, 4095) for _ in range(8)]
    return phasor_taps(rng.randrange(pixel.DEPTH_RANGE), rng.randrange(50, 3000),
                       rng.randrange(1600, 2400), 2, rng)


def wall_taps(row, col, rng, noise=2):
    return phasor_taps(8000 + 30 * col + 500 * row, 800 + 2 * col, 1200, noise, rng)


def near_mode(x, rng):
    """A mode within a few field steps of x, phases wrapping."""
    s, amp, p1, p2 = pixel.mode_unpack(x)
    s = max(0, min(127, s + rng.randint(-3, 3)))
    amp = max(0, min(63, amp + rng.randint(-3, 3)))
    p1 = (p1 + rng.randint(-3, 3)) & 63
    p2 = (p2 + rng.randint(-3, 3)) & 63
    return pixel.mode_pack(s, amp, p1, p2)


def crafted_model(x, rng):
    modes = []
    for _ in range(4):
        pick = rng.random()
        if pick < 0.4:
            modes.append(near_mode(x, rng))
        elif pick < 0.55 and modes:
            modes.append(rng.choice(modes))      # equal modes, for ties
        elif pick < 0.6:
            modes.append(x)
        else:
            modes.append(rng.getrandbits(pixel.MODE_BITS))
    return pixel.model_pack(dict(modes=modes, lg_depth=rng.getrandbits(14), lg_amp=rng.getrandbits(10),
                                 fill=rng.choice([4, 4, 4, 4, 5, 6, 7, 0, 1, 2, 3]),
                                 lg_valid=rng.getrandbits(1)))


def frame_plan(rows):
    """The frames of the smoke case: what each one exercises."""
    base = dict(pixel.DEFAULTS)
    loose = dict(base, match_th=10)
    tight = dict(base, match_th=4, amp_min=100, blend_gain=50, crt_tol=3000)
    box_rows = range(1, max(2, min(rows - 1, 6)))
    return [
        dict(frame=0xFFFE, clear=False, cfg=base, invalid={min(6, rows - 1)}, scene='random'),
        dict(frame=0xFFFF, clear=True, cfg=loose, invalid={2 % rows}, scene='wall'),
        dict(frame=0x0000, clear=False, cfg=loose, invalid=set(), scene='wall'),
        dict(frame=0x0001, clear=False, cfg=loose, invalid=set(), scene='wall'),
        dict(frame=0x0002, clear=False, cfg=loose, invalid=set(), scene='wall'),
        dict(frame=0x0003, clear=False, cfg=loose, invalid={3 % rows}, scene='box', box=(40, 80, box_rows)),
        dict(frame=0x0004, clear=False, cfg=tight, invalid=set(), scene='box', box=(60, 100, box_rows),
             end_invalid={1 % rows}),
        dict(frame=0x0005, clear=False, cfg=loose, invalid=set(), scene='box', box=(80, 120, box_rows),
             saturate=True),
        dict(frame=0x0006, clear=False, cfg=base, invalid=set(), scene='spatial', layout=0),
        dict(frame=0x0007, clear=False, cfg=base, invalid=set(), scene='spatial', layout=1),
        dict(frame=0x0008, clear=False, cfg=base, invalid={min(4, rows - 1)}, scene='spatial', layout=2),
    ]


def scene_taps(plan, rows, rng):
    taps = [[None] * WIDTH for _ in range(rows)]
    for r in range(rows):
        for c in range(WIDTH):
            if plan['scene'] == 'random':
                taps[r][c] = random_taps(rng)
                continue
            if plan['scene'] == 'box' and (c < 24 or c >= 280):
                taps[r][c] = random_taps(rng)
                continue
            if plan['scene'] == 'box':
                left, right, box_rows = plan['box']
                if left <= c < right and r in box_rows:
                    taps[r][c] = phasor_taps(4000 + 10 * c, 1500, 1500, 2, rng)
                    continue
            taps[r][c] = wall_taps(r, c, rng)
            if plan.get('saturate') and rng.random() < 0.02:
                a, b = taps[r][c]
                k = rng.randrange(8)
                a[k] = b[k] = 4095
    return taps


def chosen_index(stage1, r, c):
    """WINDOW_ORDER index of the neighbour that gives (r, c) its reference, -1 for none."""
    s1 = stage1[r][c]
    for i, n in enumerate(window(stage1, r, c)):
        if n is not None and pixel.near_usable(n):
            diff = (n['near_phase'] - s1['near_phase']) & (pixel.TURN - 1)
            if min(diff, pixel.TURN - diff) <= pixel.PHASE_GATE:
                return i
    return -1


def check_windows(layout, stage1, motion, invalid_rows):
    """Every designed window must give the pick it was built for, with its centre corrected."""
    problems = []
    for w in layout.windows:
        r, c, expect = w['row'], w['column'], w['expect']
        if expect is None or any(abs(r - i) <= 2 for i in invalid_rows):
            continue
        s1 = stage1[r][c]
        live = not s1['invalid'] and s1['lg_valid']
        corrected = live and (motion[r][c] or s1['steps'])
        got = chosen_index(stage1, r, c)
        if got != expect or s1['near_verified'] or not corrected:
            problems.append(f"{w['tag']} at {r},{c}: picked {got}, verified {s1['near_verified']}, "
                            f'corrected {corrected}')
    if problems:
        raise ValueError('spatial windows not as designed: ' + '; '.join(problems))


def spatial_coverage(stage1, motion):
    """What the frame exercises in the spatial unwrap and the stepped rule, counted from the model."""
    rows = len(stage1)
    counts = {}

    def count(name):
        counts[name] = counts.get(name, 0) + 1

    for r in range(rows):
        for c in range(WIDTH):
            s1 = stage1[r][c]
            live = not s1['invalid'] and s1['lg_valid']
            stepped = not motion[r][c] and s1['steps'] and live
            if stepped:
                count('stepped' if s1['near_verified'] else 'stepped, failed')
            if s1['near_verified'] or not (motion[r][c] and live or stepped):
                continue
            count('failed, corrected')
            neighbours = window(stage1, r, c)
            chosen = None
            for i, n in enumerate(neighbours):
                if n is None:
                    continue
                diff = (n['near_phase'] - s1['near_phase']) & (pixel.TURN - 1)
                distance = min(diff, pixel.TURN - diff)
                side = '+' if diff <= pixel.TURN // 2 else '-'
                if not pixel.near_usable(n):
                    if distance <= pixel.PHASE_GATE:
                        count('invalid neighbour' if n['near_verified'] else 'failed neighbour')
                    continue
                if distance == pixel.PHASE_GATE + 2:
                    count(f'gate {side}, outside')
                if distance <= pixel.PHASE_GATE:
                    chosen = i
                    if distance == pixel.PHASE_GATE:
                        count(f'gate {side}, inside')
                    if abs(n['near_phase'] - s1['near_phase']) > pixel.TURN // 2:
                        count('gate across the wrap')
                    break
            found, reference = pixel.spatial_reference(s1, neighbours)
            if found != (chosen is not None) or found and reference != neighbours[chosen]['near_depth']:
                raise AssertionError(f'coverage walk disagrees with the model at {r},{c}')
            if chosen is None:
                count('no reference')
                continue
            count(f'position {chosen}')
            dtn = s1['near_depth']
            depth = pixel.nearest_wrap(reference - dtn) * pixel.R2_UNITS + dtn
            if depth % pixel.DEPTH_RANGE != s1['depth_corr']:
                count('depth changed')
                count(f'position {chosen}, depth changed')
            for name, edge in (('top', r == 0), ('bottom', r == rows - 1), ('left', c == 0),
                               ('right', c == WIDTH - 1)):
                if edge:
                    count(f'{name} row' if name in ('top', 'bottom') else f'{name} column')
    return counts


def solve_vector(a, b, lg_depth, lg_amp, cfg, s1):
    value = 0
    for tap in list(reversed(a)) + list(reversed(b)):
        value = (value << 12) | tap
    value = (value << 14) | lg_depth
    value = (value << 10) | lg_amp
    value = (value << 6) | cfg['blend_gain']
    value = (value << 16) | cfg['crt_tol']
    out = s1['depth_full']
    out = (out << 12) | s1['amp_full']
    out = (out << 16) | s1['depth_corr']
    out = (out << 12) | s1['amp_corr']
    out = (out << 16) | s1['debug']['t1']
    out = (out << 16) | s1['debug']['t2']
    out = (out << 1) | s1['near_verified']
    out = (out << 16) | s1['near_depth']
    out = (out << 16) | s1['near_phase']
    out = (out << 8) | s1['steps']
    return (value << SOLVE_OUTPUT_BITS) | out


def window(stage1, r, c):
    """Stage 1 results of the neighbours of (r, c) in WINDOW_ORDER, None outside the frame."""
    rows = len(stage1)
    return [stage1[r + dr][c + dc] if 0 <= r + dr < rows and 0 <= c + dc < WIDTH else None
            for dr, dc in pixel.WINDOW_ORDER]


def build(rows, seed):
    rng = random.Random(seed)
    layouts = spatial_scene.layouts(rows, seed)
    stream, vectors, results, writeback = [], [], [], []
    frames = []
    previous = None
    for index, plan in enumerate(frame_plan(rows)):
        cfg, frame = plan['cfg'], plan['frame']
        offsets = dict(stream=len(stream), vector=len(vectors), result=len(results),
                       writeback=len(writeback))
        if plan['scene'] == 'spatial':
            taps, spatial_models = spatial_scene.frame_cells(layouts[plan['layout']], cfg)
        else:
            taps = scene_taps(plan, rows, rng)

        # model words as read from SDRAM
        models = [[0] * WIDTH for _ in range(rows)]
        for r in range(rows):
            for c in range(WIDTH):
                if plan['scene'] == 'spatial':
                    models[r][c] = spatial_models[r][c]
                elif index == 0:
                    a, b = taps[r][c]
                    x = pixel.stage1(a, b, 0, cfg)['debug']['x']
                    models[r][c] = crafted_model(x, rng)
                elif plan['clear']:
                    models[r][c] = rng.getrandbits(128)
                else:
                    models[r][c] = previous[r][c]

        # model
        stage1 = [[None] * WIDTH for _ in range(rows)]
        for r in range(rows):
            row_valid = r not in plan['invalid']
            for c in range(WIDTH):
                a, b = taps[r][c]
                s1 = pixel.stage1(a, b, models[r][c], cfg, row_valid=row_valid, model_clear=plan['clear'])
                stage1[r][c] = s1
                used = 0 if plan['clear'] else models[r][c]
                vectors.append(solve_vector(a, b, (used >> 100) & 0x3FFF, (used >> 114) & 0x3FF, cfg, s1))
        motion = pixel.opening([[stage1[r][c]['raw_motion'] for c in range(WIDTH)] for r in range(rows)])
        out_models = [[0] * WIDTH for _ in range(rows)]

        # A row flagged invalid only in its row end was updated in stage 1 as a valid row, and
        # leaves stage 2 invalid, with its neighbours' spatial words as stage 1 filed them.
        end_invalid = plan.get('end_invalid', set())
        for r in range(rows):
            row_valid = r not in plan['invalid'] and r not in end_invalid
            results.append(word(TAG_ROW_START, row_start(frame, r, row_valid)))
            writeback.append(word(TAG_ROW_START, row_start(frame, r, row_valid)))
            for c in range(WIDTH):
                own = dict(stage1[r][c], invalid=1) if r in end_invalid else stage1[r][c]
                result, model = pixel.stage2(own, motion[r][c], window(stage1, r, c))
                out_models[r][c] = model
                results.append(word(TAG_DATA, result))
                writeback += [word(TAG_DATA, (model >> (32 * i)) & 0xFFFFFFFF) for i in range(4)]
            results.append(word(TAG_ROW_END, int(not row_valid)))
            writeback.append(word(TAG_ROW_END, int(not row_valid)))
        previous = out_models

        # stream from SDRAM
        stream.append(word(TAG_FRAME_START, (frame << 16) | int(plan['clear'])))
        stream += [word(TAG_CONFIG, w) for w in settings_words(cfg)]
        for r in range(rows):
            row_valid = r not in plan['invalid']
            stream.append(word(TAG_ROW_START, row_start(frame, r, row_valid)))
            for first in range(0, WIDTH, CHUNK):
                for k in range(8):
                    samples = [(taps[r][c][0][k] << 12) | taps[r][c][1][k] for c in range(first, first + CHUNK)]
                    stream += [word(TAG_DATA, w) for w in pack_samples(samples)]
                for c in range(first, first + CHUNK):
                    stream += [word(TAG_DATA, (models[r][c] >> (32 * i)) & 0xFFFFFFFF) for i in range(4)]
            stream.append(word(TAG_ROW_END, int(not row_valid or r in end_invalid)))
        stream.append(word(TAG_FRAME_END, frame << 16))

        if plan['scene'] == 'spatial':
            check_windows(layouts[plan['layout']], stage1, motion, plan['invalid'])
        rebuilding = int(any(stage1[r][c]['rebuilding'] for r in range(rows) for c in range(WIDTH)))
        frames.append(dict(frame=frame, clear=plan['clear'], invalid=sorted(plan['invalid']),
                           end_invalid=sorted(end_invalid), offsets=offsets,
                           spatial=spatial_coverage(stage1, motion),
                           rebuilding=rebuilding,
                           motion=sum(map(sum, motion)),
                           corrected=sum(1 for w in results[-(rows * (WIDTH + 2)):]
                                         if w >> 32 == TAG_DATA and w & 2)))
    return dict(rows=rows, seed=seed, stream=stream, vectors=vectors, results=results,
                writeback=writeback, frames=frames)


def write_case(case, folder):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, 'stream.hex'), 'w') as f:
        f.writelines(f'{w:09x}\n' for w in case['stream'])
    with open(os.path.join(folder, 'solve.hex'), 'w') as f:
        f.writelines(f'{v:0{SOLVE_DIGITS}x}\n' for v in case['vectors'])
    for name in ('results', 'writeback'):
        with open(os.path.join(folder, f'{name}.hex'), 'w') as f:
            f.writelines(f'{w:09x}\n' for w in case[name])
    summary = {k: case[k] for k in ('rows', 'seed', 'frames')}
    summary.update(stream_words=len(case['stream']), vectors=len(case['vectors']),
                   result_words=len(case['results']), writeback_words=len(case['writeback']))
    with open(os.path.join(folder, 'case.json'), 'w') as f:
        json.dump(summary, f, indent=1)
    return summary


# comparison

def locate(stream, index, rows, frames):
    """Frame, row and pixel of one output word, for messages."""
    per_pixel = 1 if stream == 'results' else 4
    row_words = WIDTH * per_pixel + 2
    frame, rest = divmod(index, rows * row_words)
    row, offset = divmod(rest, row_words)
    if offset == 0:
        where = 'row start'
    elif offset == row_words - 1:
        where = 'row end'
    else:
        pixel_index, part = divmod(offset - 1, per_pixel)
        where = f'pixel {pixel_index}' + (f' word {part}' if per_pixel > 1 else '')
    label = f"frame {frames[frame]['frame']:#06x}" if frame < len(frames) else f'frame index {frame}'
    return f'{label} row {row} {where}'


def compare(stream, expected, seen, rows, frames, limit=10):
    """Mismatch messages, empty when the streams agree word for word."""
    messages = []
    for i, (want, got) in enumerate(zip(expected, seen)):
        if want != got:
            messages.append(f'{stream} word {i} ({locate(stream, i, rows, frames)}): '
                            f'expected {want:09x}, got {got:09x}')
    if len(seen) != len(expected):
        messages.append(f'{stream}: {len(seen)} words, expected {len(expected)}')
    if len(messages) > limit:
        messages = messages[:limit] + [f'... {len(messages) - limit} more']
    return messages


if __name__ == '__main__':
    import argparse
    parser = argparse.ArgumentParser()
    parser.add_argument('--rows', type=int, default=8)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--out', required=True)
    args = parser.parse_args()
    print(json.dumps(write_case(build(args.rows, args.seed), args.out)['frames'], indent=1))
