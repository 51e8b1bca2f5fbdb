#!/usr/bin/env python3
"""Write phasor_solve test vectors from the bit-exact pixel model."""
import argparse
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), '..', '..', 'model'))
from itof import pixel  # noqa: E402

FIELDS = ('tap_a', 'tap_b', 'lg_depth', 'lg_amp', 'blend_gain', 'crt_tol',
          'depth_full', 'amp_full', 'depth_corr', 'amp_corr', 't1', 't2',
          'near_verified', 'near_depth', 'near_phase', 'steps')
WIDTHS = dict(depth_full=16, amp_full=12, depth_corr=16, amp_corr=12, t1=16, t2=16,
              near_verified=1, near_depth=16, near_phase=16, steps=8)


def solve(a, b, lg_depth, lg_amp, blend_gain, crt_tol):
    if not (all(0 <= t < 4096 for t in list(a) + list(b)) and 0 <= lg_depth < 1 << 14
            and 0 <= lg_amp < 1 << 10 and 0 <= blend_gain < 64 and 0 <= crt_tol < 1 << 16):
        raise ValueError(f'input out of range: {a} {b} {lg_depth} {lg_amp} {blend_gain} {crt_tol}')
    word = (lg_depth << 100) | (lg_amp << 114) | (4 << 124) | (1 << 127)
    cfg = dict(pixel.DEFAULTS, blend_gain=blend_gain, crt_tol=crt_tol)
    s1 = pixel.stage1(list(a), list(b), word, cfg)
    return dict(tap_a=list(a), tap_b=list(b), lg_depth=lg_depth, lg_amp=lg_amp,
                blend_gain=blend_gain, crt_tol=crt_tol,
                depth_full=s1['depth_full'], amp_full=s1['amp_full'],
                depth_corr=s1['depth_corr'], amp_corr=s1['amp_corr'],
                t1=s1['debug']['t1'], t2=s1['debug']['t2'],
                near_verified=s1['near_verified'], near_depth=s1['near_depth'],
                near_phase=s1['near_phase'], steps=s1['steps'], debug=s1['debug'])


def divider_weight(a, b, lg_depth, lg_amp, blend_gain):
    """Blend weight from the divider alone, before the near checks can force it to 16."""
    d = [a[k] - b[k] for k in range(8)]
    near_i, near_q = -2 * d[6], -2 * d[7]
    _, near_magnitude = pixel.cordic_vec(near_i, near_q)
    angle = (((lg_depth << 2) * pixel.DEPTH_TO_T2 + 8192) >> 14) & (pixel.TURN - 1)
    last_i, last_q = pixel.cordic_rot(2 * (lg_amp << 2), angle)
    _, error = pixel.cordic_vec(near_i - last_i, near_q - last_q)
    return min(16, error * blend_gain // (near_magnitude + 2 * (lg_amp << 2) + 1))


def expect(condition, what):
    if not condition:
        sys.exit(f'directed vector missed its aim: {what}')


def clamp(v):
    return max(0, min(4095, int(round(v))))


def scene_taps(depth_100, depth_80, amp, base):
    """Taps of a target at one depth in the 100 MHz half and another in the 80 MHz half."""
    a, b = [], []
    for k in range(8):
        if k < 4:
            theta = 2 * math.pi * depth_100 / pixel.R1_UNITS
        else:
            theta = 2 * math.pi * depth_80 / pixel.R2_UNITS
        d = amp * math.cos(theta - (k % 4) * math.pi / 2)
        a.append(clamp(base + d / 2))
        b.append(clamp(base - d / 2))
    return a, b


def settings(rng):
    gain = rng.choice([0, 1, 32, 62, 63, rng.randrange(64)])
    tol = rng.choice([0, 8192, 32767, 32768, 65535, rng.randrange(65536)])
    return gain, tol


def random_pixels(rng, count):
    for _ in range(count):
        a = [rng.randrange(4096) for _ in range(8)]
        b = [rng.randrange(4096) for _ in range(8)]
        yield solve(a, b, rng.randrange(1 << 14), rng.randrange(1 << 10), *settings(rng))


def scene_pixels(rng, count):
    """Static and moving targets with a last good value close to or far from the truth."""
    for n in range(count):
        depth = rng.uniform(0, pixel.DEPTH_RANGE)
        moved = depth if n % 3 == 0 else (depth + rng.uniform(-6000, 6000)) % pixel.DEPTH_RANGE
        amp = rng.choice([rng.uniform(20, 400), rng.uniform(400, 4000)])
        base = rng.uniform(amp / 2, 4095 - amp / 2) if amp < 4000 else 2048
        a, b = scene_taps(depth, moved, amp, base)
        if n % 2:
            lg_depth = int(depth / 4) & 0x3FFF
            lg_amp = min(1023, int(amp / 4))
        else:
            lg_depth, lg_amp = rng.randrange(1 << 14), rng.randrange(1 << 10)
        yield solve(a, b, lg_depth, lg_amp, *settings(rng))


def corner_pixels(rng):
    """Saturation, zero amplitude, axis phases, wrap of the range and extreme settings."""
    extremes = [(0, 0), (4095, 4095), (4095, 0), (0, 4095)]
    for gain in (0, 63):
        for lg_depth in (0, 0x3FFF):
            for lg_amp in (0, 1023):
                for tol in (0, 65535):
                    for _ in range(4):
                        taps = [rng.choice(extremes) for _ in range(8)]
                        yield solve([t[0] for t in taps], [t[1] for t in taps],
                                    lg_depth, lg_amp, gain, tol)

    # zero amplitude and one-sided pixels
    for level in (0, 1, 2047, 4094, 4095):
        yield solve([level] * 8, [level] * 8, rng.randrange(1 << 14), rng.randrange(1 << 10),
                    *settings(rng))
    for k in range(8):
        a, b = [2000] * 8, [2000] * 8
        a[k] = 2001
        yield solve(a, b, 0, 0, 32, 8192)

    # phases on and next to the axes, small and full-scale
    for sign_i, sign_q in ((1, 1), (-1, 1), (1, -1), (-1, -1)):
        for large in (1, 2, 100, 4095):
            for small in (0, 1, 2):
                for swap in (False, True):
                    di, dq = sign_i * large, sign_q * small
                    if swap:
                        di, dq = dq, di
                    a = [2048] * 8
                    b = [2048] * 8
                    for base in (0, 4):
                        half = (di + 1) // 2
                        a[base], b[base] = clamp(2048 + half), clamp(2048 + half - di)
                        half = (dq + 1) // 2
                        a[base + 1], b[base + 1] = clamp(2048 + half), clamp(2048 + half - dq)
                    a[6], b[6] = b[4], a[4]
                    a[7], b[7] = b[5], a[5]
                    yield solve(a, b, rng.randrange(1 << 14), rng.randrange(1 << 10),
                                *settings(rng))

    # range ends, where the 5:3 average wraps
    for depth in (0, 1, 3, 7, 11995, 12000, 14995, 15000, 29999, 30000, 59990, 59996, 59999):
        for amp in (60, 3000):
            a, b = scene_taps(depth, depth, amp, 2048)
            yield solve(a, b, int(depth / 4) & 0x3FFF, min(1023, amp // 4), 32, 8192)

    # near and blended phase a hair below a full turn, where depth_corr reaches 60000
    for d6 in (-4095, -2001, -101):
        a, b = taps_from_differences([0, 0, 0, 0, 0, 0, d6, 1])
        yield solve(a, b, 0x3FFF, 0, 63, 0)

    # largest error vector: full-scale near phasor against the opposite last good phasor
    for quadrant in range(4):
        a = [2048] * 8
        b = [2048] * 8
        a[6], b[6] = (0, 4095) if quadrant & 1 else (4095, 0)
        a[7], b[7] = (0, 4095) if quadrant & 2 else (4095, 0)
        t = math.atan2(-2 * (a[7] - b[7]), -2 * (a[6] - b[6])) / (2 * math.pi)
        opposite = int(((t + 0.5) % 1.0) * pixel.R2_UNITS / 4) & 0x3FFF
        for delta in (-2, -1, 0, 1, 2):
            yield solve(a, b, (opposite + delta) & 0x3FFF, 1023, 63, 8192)


def taps_from_differences(d):
    a = [(max(0, x) + min(4095, 4095 + x) + 1) // 2 for x in d]
    return a, [ak - x for ak, x in zip(a, d)]


def aim(angle, radius):
    """Tap difference pair whose phasor points at angle (1/65536 turn)."""
    theta = 2 * math.pi * angle / pixel.TURN
    return round(radius * math.cos(theta)), round(radius * math.sin(theta))


def boundary_pixels(rng, count):
    """Pixels whose CRT residual lies next to the index step or next to the tolerance."""
    for n in range(count):
        d = [rng.randrange(-2000, 2001) for _ in range(8)]
        j = rng.randrange(5)
        if n % 2:
            # full solve, 4 t1 - 5 t2 close to an odd multiple of half a turn
            t1, _ = pixel.cordic_vec(d[0] - d[2], d[1] - d[3])
            t2 = ((4 * t1 - 32768 + j * pixel.TURN) // 5 + rng.randrange(-12, 13)) % pixel.TURN
            di, dq = aim(t2, rng.choice([30, 300, 2000]))
            d[4], d[5] = d[6] + di, d[7] + dq
        else:
            # near solve from subframes 2, 3 and 6, 7
            t1n, _ = pixel.cordic_vec(-2 * d[2], -2 * d[3])
            tn = ((4 * t1n - 32768 + j * pixel.TURN) // 5 + rng.randrange(-12, 13)) % pixel.TURN
            di, dq = aim(tn, rng.choice([15, 150, 1000]))
            d[6], d[7] = -di, -dq
        d = [max(-2047, min(2047, x)) for x in d]
        yield solve(*taps_from_differences(d), rng.randrange(1 << 14), rng.randrange(1 << 10),
                    *settings(rng))

        # tolerance one below, at and above the near residual
        a, b = taps_from_differences([rng.randrange(-2000, 2001) for _ in range(8)])
        v = solve(a, b, rng.randrange(1 << 14), rng.randrange(1 << 10), 32, 8192)
        _, _, residual = pixel.crt(v['debug']['t1n'], v['debug']['tn'])
        tol = max(0, residual + rng.choice([-1, 0, 1]))
        yield solve(a, b, v['lg_depth'], v['lg_amp'], 32, tol)


def weight_pixels(rng, tries, quota):
    """Blend weights at both clamps and on every step in between. Only a verified pixel with
    a fresh last good depth keeps the divider's weight, so the taps show one target and the
    last good depth lies close to its near depth."""
    seen = {}
    for _ in range(tries):
        depth = rng.uniform(0, pixel.DEPTH_RANGE)
        amp = rng.uniform(30, 3000)
        a, b = scene_taps(depth, depth, amp, rng.uniform(amp / 2, 4095 - amp / 2))
        probe = solve(a, b, 0, 0, 0, 8192)
        if not probe['near_verified']:
            continue
        near_depth = probe['near_depth']
        jitter = near_depth // 60 + 1
        lg_depth = max(0, min(near_depth + rng.randrange(-jitter, jitter + 1), 0xFFFF)) >> 2
        lg_amp = rng.randrange(1 << 10) >> rng.randrange(10)
        v = solve(a, b, lg_depth, lg_amp, rng.randrange(64), 8192)
        w = v['debug']['weight']
        if seen.get(w, 0) < quota:
            seen[w] = seen.get(w, 0) + 1
            yield v
    expect(len(seen) == 17 and min(seen.values()) == quota, f'weights {sorted(seen.items())}')


def residual(v):
    return pixel.crt(v['debug']['t1n'], v['debug']['tn'])[2]


def step_pixels(rng):
    """A tap-sum step into each subframe 1 to 7, rising and falling, on a pixel whose near
    solve passes its residual. Steps into subframe 3 and later must fail the near check."""
    for k in range(1, 8):
        for rise in (1, -1):
            depth = rng.uniform(0, pixel.DEPTH_RANGE)
            a, b = scene_taps(depth, depth, 900, 1800)
            lg_depth = int(depth / 4)
            plain = solve(a, b, lg_depth, 225, 2, 8192)
            expect(plain['near_verified'] == 1 and plain['steps'] == 0, f'no step, subframe {k}')
            yield plain

            # The same level is added to both taps, so the phasors and the residual stay.
            for j in range(k, 8):
                a[j] += 400 * rise
                b[j] += 400 * rise
            v = solve(a, b, lg_depth, 225, 2, 8192)
            expect(v['steps'] == 1 << k and residual(v) <= 8192, f'step at subframe {k}')
            expect(v['near_verified'] == int(k < 3), f'near check after a step at subframe {k}')
            if k >= 3:
                expect(divider_weight(a, b, lg_depth, 225, 2) < 16 and v['debug']['weight'] == 16,
                       f'full weight after a step at subframe {k}')
            yield v


def threshold_pixels(rng):
    """Steps of exactly the threshold and one count over, rising and falling."""
    for k in (1, 3, 4, 7):
        for rise in (True, False):
            depth = rng.uniform(0, pixel.DEPTH_RANGE)
            base_a, base_b = scene_taps(depth, depth, 600, 1200)
            found = {}
            # A rising step lifts subframes k to 7, a falling one lifts 0 to k - 1, so that
            # the step grows by one count for each count of lift.
            for lift in range(2000):
                a, b = list(base_a), list(base_b)
                for j in (range(k, 8) if rise else range(k)):
                    a[j] += (lift + 1) // 2
                    b[j] += lift // 2
                sums = [a[j] + b[j] for j in range(8)]
                size = abs(sums[k] - sums[k - 1])
                threshold = pixel.STEP_FLOOR + (sum(sums) >> pixel.STEP_SHIFT)
                if size - threshold in (0, 1) and size - threshold not in found:
                    found[size - threshold] = solve(a, b, int(depth / 4), 150, 2, 65535)
                if len(found) == 2:
                    break
            expect(len(found) == 2, f'threshold search at subframe {k}')
            expect(found[0]['steps'] & (1 << k) == 0, f'step at the threshold, subframe {k}')
            expect(found[1]['steps'] & (1 << k) != 0, f'step one over, subframe {k}')
            yield found[0]
            yield found[1]


def stale_pixels(rng, count):
    """Verified pixels whose last good depth sits exactly at the stale limit and one unit
    past it, below and above the verified depth, with a divider weight under 16."""
    wanted = {(side, over) for side in (1, -1) for over in (0, 1)}
    for _ in range(count):
        hits = set()
        depth = rng.uniform(1000, pixel.DEPTH_RANGE - 1000)
        base_a, base_b = scene_taps(depth, depth, 1200, 2048)
        for _ in range(400):
            a, b = list(base_a), list(base_b)
            a[6] += rng.randrange(-3, 4)
            a[7] += rng.randrange(-3, 4)
            v = solve(a, b, 0, 0, 1, 8192)
            if not v['near_verified']:
                continue
            verified_depth = v['near_depth']
            for side in (1, -1):
                guess = round(verified_depth / (4 * (1 + side / 64)))
                for lg_depth in range(guess - 3, guess + 4):
                    last_good = lg_depth << 2
                    gap = abs(verified_depth - last_good) - (last_good >> pixel.STALE_SHIFT)
                    if (side, gap) not in wanted or (side, gap) in hits:
                        continue
                    if (verified_depth - last_good) * side <= 0:
                        continue
                    if divider_weight(a, b, lg_depth, 300, 2) >= 16:
                        continue
                    hit = solve(a, b, lg_depth, 300, 2, 8192)
                    expect(hit['near_verified'] == 1, 'stale limit, verified')
                    expect((hit['debug']['weight'] == 16) == bool(gap), f'stale limit {side} {gap}')
                    hits.add((side, gap))
                    yield hit
            if hits == wanted:
                break
        expect(hits == wanted, f'stale limit search at {depth:.0f}')


def zero_last_good_pixels():
    """Last good depth 0, where any verified depth but 0 is stale."""
    exact = 0
    for near in (0, 4, 300, 1024, 2047):
        # complementary samples cancel, as on a still surface
        d = [0] * 8
        d[0], d[2] = near, -near
        d[4], d[6] = near, -near
        v = solve(*taps_from_differences(d), 0, 0, 1, 8192)
        expect(v['near_verified'] == int(near > 0), 'verified with last good depth 0')
        if near:
            expect((v['near_depth'] == 0) == (v['debug']['weight'] < 16),
                   f'stale rule with last good depth 0, near depth {v["near_depth"]}')
            exact += v['near_depth'] == 0
        yield v
    expect(exact >= 2, 'verified depth 0 against last good depth 0')
    for depth in (100, 7000, 31000, 59000):
        a, b = scene_taps(depth, depth, 800, 2048)
        v = solve(a, b, 0, 0, 1, 8192)
        expect(v['near_verified'] == 1 and v['near_depth'] > 0 and v['debug']['weight'] == 16,
               f'stale against last good depth 0 at {depth}')
        yield v


def line(v):
    words = [f'{x:03x}' for x in v['tap_a']] + [f'{x:03x}' for x in v['tap_b']]
    words += [f'{v[f]:x}' for f in FIELDS[2:]]
    return ' '.join(words)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--random', type=int, default=2000)
    parser.add_argument('--scene', type=int, default=1000)
    parser.add_argument('--wrong', type=int, default=-1,
                        help='change one expected output of this vector, to see the check fail')
    parser.add_argument('--field', default='depth_corr', choices=WIDTHS,
                        help='the output that --wrong changes')
    args = parser.parse_args()

    rng = random.Random(args.seed)
    vectors = list(corner_pixels(rng))
    vectors += list(step_pixels(rng))
    vectors += list(threshold_pixels(rng))
    vectors += list(stale_pixels(rng, 6))
    vectors += list(zero_last_good_pixels())
    vectors += list(boundary_pixels(rng, 200))
    vectors += list(weight_pixels(rng, 4000, 20))
    vectors += list(scene_pixels(rng, args.scene))
    vectors += list(random_pixels(rng, args.random))
    if args.wrong >= len(vectors):
        sys.exit(f'--wrong {args.wrong}: there are only {len(vectors)} vectors')
    if args.wrong >= 0:
        wrong = vectors[args.wrong]
        wrong[args.field] = (wrong[args.field] + 1) % (1 << WIDTHS[args.field])

    with open(args.out, 'w') as f:
        for v in vectors:
            f.write(line(v) + '\n')
    print(f'{len(vectors)} vectors in {args.out}')


if __name__ == '__main__':
    main()
