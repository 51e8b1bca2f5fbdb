#!/usr/bin/env python3
"""Vectors of the phasor_solve unit testbench, with expected fields from pixel.stage1."""
import argparse
import json
import math
import random
import sys

import near_reference as spec
from unit_common import (pixel, sensor_taps, static_scene, edge_scene, moving_scene,
                         model_word, write_vectors)

LATENCY = 70
SLOT = 20
D_MAX = 4095
TURN = 1 << 16
# Every CORDIC angle is even (the arctangent table's odd entries come in an even number),
# so the phase words next to an axis are two LSBs away.
AXES = [(base + step) % TURN for base in (0, 0x4000, 0x8000, 0xC000) for step in (-2, 0, 2)]
CRT_DEPTHS = [1.5, 1.875, 3.0, 3.75, 4.5, 5.625, 6.0]

# The corrected output table of the specification (Blend), wall at 3.0 m
SPEC_WALL = (3.0, 200, 1000)
SPEC_TABLE = [((2.0, 200, 1000), 2, 202.875, 122, 1999.5),
              ((2.5, 200, 1000), 6, 4547.125, 21804, 2500.25),
              ((2.0, 200, 1000), 6, 1522.625, 21758, 3874.5)]


class Case:
    __slots__ = ('a', 'b', 'lg_depth', 'lg_amp', 'blend_gain', 'crt_tol', 'label', 'gap',
                 'result', 'debug')

    def __init__(self, a, b, lg_depth, lg_amp, blend_gain, crt_tol, label):
        assert len(a) == 8 and len(b) == 8
        assert all(0 <= v <= D_MAX for v in a + b)
        assert 0 <= lg_depth < 1 << 14 and 0 <= lg_amp < 1 << 10
        assert 0 <= blend_gain < 64 and 0 <= crt_tol < 1 << 16
        self.a, self.b = list(a), list(b)
        self.lg_depth, self.lg_amp = lg_depth, lg_amp
        self.blend_gain, self.crt_tol = blend_gain, crt_tol
        self.label = label
        self.gap = SLOT
        self.result = None
        self.debug = None

    def evaluate(self):
        cfg = dict(pixel.DEFAULTS, blend_gain=self.blend_gain, crt_tol=self.crt_tol)
        s1 = pixel.stage1(self.a, self.b, model_word(self.lg_depth, self.lg_amp), cfg)
        self.result = [s1['depth_full'], s1['amp_full'], s1['depth_corr'], s1['amp_corr'],
                       s1['debug']['t1'], s1['debug']['t2'], s1['near_verified'],
                       s1['near_depth'], s1['near_phase'], s1['steps']]
        debug = dict(s1['debug'])
        n1, n2, _ = pixel.crt(debug['t1'], debug['t2'])
        debug['n1'], debug['n2'] = n1, n2
        debug['residual'] = pixel.crt(debug['t1n'], debug['tn'])[2]
        debug['fallback'] = int(debug['residual'] > self.crt_tol)
        debug['spec'] = spec.near_word(self.a, self.b, debug['t1n'], debug['tn'], self.crt_tol)
        self.debug = debug
        return self

    def line(self):
        fields = ([self.gap] + self.a + self.b
                  + [self.lg_depth, self.lg_amp, self.blend_gain, self.crt_tol] + self.result)
        return ' '.join(str(v) for v in fields) + ' ' + self.label


# Tap construction

def taps_from_differences(rng, d):
    """Taps A and B whose differences are d, on a random common level."""
    a, b = [], []
    for value in d:
        assert -D_MAX <= value <= D_MAX
        base = rng.randint(0, D_MAX - abs(value))
        a.append(base + max(value, 0))
        b.append(base + max(-value, 0))
    return a, b


def split(rng, value, low=None):
    """(high, low) with high - low = value and both within one tap difference."""
    if low is None:
        low = rng.randint(max(-D_MAX, -D_MAX - value), min(D_MAX, D_MAX - value))
    high = value + low
    assert -D_MAX <= high <= D_MAX and -D_MAX <= low <= D_MAX
    return high, low


def differences(rng, full100=None, full80=None, near100=None, near80=None):
    """Tap differences d0..d7 that give the requested phasors, the rest random.

    The full phasor of a frequency is (d0 - d2, d1 - d3) and the near one (-2 d2, -2 d3),
    with subframes 4 to 7 in place of 0 to 3 at 80 MHz.
    """
    d = [0] * 8
    for first, full, near in ((0, full100, near100), (4, full80, near80)):
        for part in (0, 1):
            high, low = first + part, first + part + 2
            if near is not None:
                assert near[part] % 2 == 0
                d[low] = -near[part] // 2
                if full is not None:
                    d[high], _ = split(rng, full[part], d[low])
                else:
                    d[high] = rng.randint(-D_MAX, D_MAX)
            elif full is not None:
                d[high], d[low] = split(rng, full[part])
            else:
                d[high], d[low] = rng.randint(-D_MAX, D_MAX), rng.randint(-D_MAX, D_MAX)
    return d


def phasor(angle, length, even=False):
    i = length * math.cos(2 * math.pi * angle)
    q = length * math.sin(2 * math.pi * angle)
    if even:
        return 2 * round(i / 2), 2 * round(q / 2)
    return round(i), round(q)


def random_settings(rng):
    blend_gain = rng.choice([32, 32, 0, 1, 63, rng.randint(0, 63), rng.randint(0, 63)])
    crt_tol = rng.choice([8192, 8192, 0, 65535, rng.randint(0, 65535), rng.randint(0, 20000)])
    return blend_gain, crt_tol


def random_last_good(rng):
    lg_depth = rng.choice([0, 16383, rng.randint(0, 14999), rng.randint(0, 16383)])
    lg_amp = rng.choice([0, 1023, rng.randint(0, 1023), rng.randint(0, 200)])
    return lg_depth, lg_amp


def learned(scene, blend_gain=32, crt_tol=8192):
    """Last good depth and amplitude that a static pixel of this scene stores."""
    a, b = sensor_taps(scene)
    cfg = dict(pixel.DEFAULTS, blend_gain=blend_gain, crt_tol=crt_tol)
    s1 = pixel.stage1(a, b, 0, cfg, model_clear=True)
    return s1['depth_full'] >> 2, min(s1['amp_full'] >> 2, 1023)


def random_surface(rng):
    amplitude = rng.choice([rng.uniform(5, 100), rng.uniform(100, 800), rng.uniform(800, 2000)])
    ambient = rng.uniform(amplitude, min(D_MAX + 200, amplitude + 3000))
    return rng.uniform(0, 7.5), amplitude, ambient


# Directed groups

def octant_cases(rng):
    cases = []

    def one(o100, o80, n100, n80, label):
        full100 = phasor((o100 + rng.uniform(0.05, 0.95)) / 8, rng.uniform(20, 2000))
        full80 = phasor((o80 + rng.uniform(0.05, 0.95)) / 8, rng.uniform(20, 2000))
        near100 = phasor((n100 + rng.uniform(0.05, 0.95)) / 8, rng.uniform(20, 4000), True)
        near80 = phasor((n80 + rng.uniform(0.05, 0.95)) / 8, rng.uniform(20, 4000), True)
        d = differences(rng, full100, full80, near100, near80)
        a, b = taps_from_differences(rng, d)
        cases.append(Case(a, b, *random_last_good(rng), *random_settings(rng), label))

    for o100 in range(8):
        for o80 in range(8):
            one(o100, o80, (o100 + o80) % 8, (o100 + 3 * o80) % 8, f'octant_full_{o100}_{o80}')
            one(o100, o80, rng.randrange(8), rng.randrange(8), f'octant_full_{o100}_{o80}')
            one(rng.randrange(8), rng.randrange(8), o100, o80, f'octant_near_{o100}_{o80}')
    # exact octant boundaries, |I| = |Q|
    for o in range(8):
        length = rng.randint(50, 2000)
        sign_i = 1 if o in (0, 1, 6, 7) else -1
        sign_q = 1 if o < 4 else -1
        v = (sign_i * length, sign_q * length)
        d = differences(rng, v, v, (2 * v[0], 2 * v[1]), (2 * v[0], 2 * v[1]))
        a, b = taps_from_differences(rng, d)
        cases.append(Case(a, b, *random_last_good(rng), 32, 8192, f'octant_diagonal_{o}'))
    return cases


def axis_vectors(target, even):
    """Integer vectors whose CORDIC angle is exactly target."""
    found = []
    base = (target + TURN // 8) // (TURN // 4) % 4
    limit = 8190
    for length in (limit, 8000, 6001, 4093, 2000, 997, 300, 64, 9):
        for offset in range(-40, 41):
            if even and (length % 2 or offset % 2):
                continue
            i, q = [(length, offset), (-offset, length), (-length, -offset), (offset, -length)][base]
            if pixel.cordic_vec(i, q)[0] == target:
                found.append((i, q))
                break
        if len(found) >= 3:
            break
    return found


def axis_cases(rng):
    cases = []
    for target in AXES:
        for kind in ('full100', 'full80', 'near100', 'near80'):
            vectors = axis_vectors(target, kind.startswith('near'))
            assert vectors, f'no vector at angle {target} for {kind}'
            for v in vectors:
                d = differences(rng, **{kind: v})
                a, b = taps_from_differences(rng, d)
                cases.append(Case(a, b, *random_last_good(rng), *random_settings(rng),
                                  f'axis_{kind}_{target}'))
    # one tap count off each axis
    for base in range(4):
        for kind in ('full100', 'full80', 'near100', 'near80'):
            step = 2 if kind.startswith('near') else 1
            for length in (8190, 4000, 1000, 30):
                for offset in (-step, step):
                    i, q = [(length, offset), (-offset, length), (-length, -offset),
                            (offset, -length)][base]
                    d = differences(rng, **{kind: (i, q)})
                    a, b = taps_from_differences(rng, d)
                    cases.append(Case(a, b, *random_last_good(rng), *random_settings(rng),
                                      f'axis_{kind}_tap_step'))
    return cases


def crt_cases(rng):
    cases = []
    depths = [depth + offset for depth in CRT_DEPTHS
              for offset in (-0.001, -0.000125, 0.0, 0.000125, 0.001)]
    depths += [0.0, 0.000125, 0.0005, 0.002, 0.01]
    depths += [7.49, 7.499, 7.4995, 7.499875, 7.5, 7.500125]
    for depth in depths:
        for amplitude in (150, 800, 1900):
            ambient = amplitude + rng.uniform(20, D_MAX - 2 * amplitude - 20)
            scene = static_scene(depth, amplitude, ambient)
            a, b = sensor_taps(scene)
            lg_depth, lg_amp = learned(scene)
            cases.append(Case(a, b, lg_depth, lg_amp, 32, 8192, f'crt_{depth:.6f}'))
            cases.append(Case(a, b, *random_last_good(rng), *random_settings(rng),
                              f'crt_{depth:.6f}'))
    return cases


def amplitude_cases(rng):
    cases = []
    # zero amplitude at several levels, the last one saturated
    for ambient in (0, 1, 1000, 2048, 4094, 4095):
        a, b = sensor_taps(static_scene(rng.uniform(0, 7.5), 0, ambient))
        for lg_depth, lg_amp in ((0, 0), (16383, 1023), random_last_good(rng)):
            cases.append(Case(a, b, lg_depth, lg_amp, *random_settings(rng), 'amplitude_zero'))
    # full swing of the taps
    for depth in (0.0, 0.3, 1.0, 2.2, 3.75, 5.0, 7.0):
        a, b = sensor_taps(static_scene(depth, 2047, 2047))
        cases.append(Case(a, b, *random_last_good(rng), *random_settings(rng), 'amplitude_full'))
    # extreme differences, every sign of the four full phasor components
    for signs in range(16):
        i100 = 8190 if signs & 1 else -8190
        q100 = 8190 if signs & 2 else -8190
        i80 = 8190 if signs & 4 else -8190
        q80 = 8190 if signs & 8 else -8190
        d = differences(rng, (i100, q100), (i80, q80))
        a, b = taps_from_differences(rng, d)
        for lg_depth, lg_amp in ((0, 1023), (16383, 1023), random_last_good(rng)):
            cases.append(Case(a, b, lg_depth, lg_amp, *random_settings(rng), 'amplitude_extreme'))
    for _ in range(48):
        d = [rng.choice((-D_MAX, D_MAX)) for _ in range(8)]
        a, b = taps_from_differences(rng, d)
        cases.append(Case(a, b, rng.randint(0, 16383), 1023, rng.choice((32, 63)), rng.randint(0, 65535),
                          'amplitude_extreme'))
    # saturated samples
    for count in range(1, 9):
        for _ in range(4):
            a, b = sensor_taps(static_scene(*random_surface(rng)))
            for k in rng.sample(range(8), count):
                a[k] = b[k] = D_MAX
            cases.append(Case(a, b, *random_last_good(rng), *random_settings(rng), 'saturated'))
    return cases


def last_good_cases(rng):
    cases = []
    for lg_depth in (0, 1, 7500, 14999, 15000, 16382, 16383):
        for lg_amp in (0, 1, 255, 1023):
            scenes = [static_scene(*random_surface(rng)),
                      edge_scene(random_surface(rng), random_surface(rng), rng.randint(1, 7)),
                      moving_scene(rng.uniform(0.5, 6.5), rng.uniform(-0.05, 0.05),
                                   rng.uniform(100, 1000), 1500)]
            for scene in scenes:
                a, b = sensor_taps(scene)
                for blend_gain, crt_tol in ((32, 8192), random_settings(rng)):
                    cases.append(Case(a, b, lg_depth, lg_amp, blend_gain, crt_tol, 'last_good'))
    return cases


def settings_cases(rng):
    cases = []
    for blend_gain in (0, 1, 32, 63):
        for crt_tol in (0, 1, 8192, 65534, 65535):
            for _ in range(6):
                background = random_surface(rng)
                scene = rng.choice([edge_scene(background, random_surface(rng), rng.randint(1, 7)),
                                    static_scene(*background)])
                a, b = sensor_taps(scene)
                lg_depth, lg_amp = learned(static_scene(*background))
                cases.append(Case(a, b, lg_depth, lg_amp, blend_gain, crt_tol, 'settings'))
            a = [rng.randint(0, D_MAX) for _ in range(8)]
            b = [rng.randint(0, D_MAX) for _ in range(8)]
            cases.append(Case(a, b, *random_last_good(rng), blend_gain, crt_tol, 'settings'))
    return cases


def residual_cases(rng, wanted=40):
    """Pixels whose near output changes when the residual passes CRT_TOL, at the edge."""
    cases = []
    tries = 0
    while len(cases) < 3 * wanted:
        tries += 1
        assert tries < 20000, 'too few pixels with a residual that decides the near depth'
        background = random_surface(rng)
        scene = edge_scene(background, random_surface(rng), rng.randint(1, 7))
        a, b = sensor_taps(scene)
        lg_depth, lg_amp = learned(static_scene(*background))
        probe = Case(a, b, lg_depth, lg_amp, 32, 0, 'probe').evaluate()
        residual = probe.debug['residual']
        if residual == 0 or residual > 65534:
            continue
        at = Case(a, b, lg_depth, lg_amp, 32, residual, 'probe').evaluate()
        below = Case(a, b, lg_depth, lg_amp, 32, residual - 1, 'probe').evaluate()
        if at.result[2] == below.result[2]:
            continue
        cases.append(Case(a, b, lg_depth, lg_amp, 32, residual, 'residual_at_tol'))
        cases.append(Case(a, b, lg_depth, lg_amp, 32, residual - 1, 'residual_above_tol'))
        cases.append(Case(a, b, lg_depth, lg_amp, 32, residual + 1, 'residual_below_tol'))
    return cases


def spec_errors(case):
    """Fields of the pixel model's near word that break the specification's rules."""
    near, debug = case.debug['spec'], case.debug
    verified, near_depth, near_phase, steps = case.result[6:10]
    errors = [name for name, got, want in (
        ('near_verified', verified, near['near_verified']),
        ('near_depth', near_depth, near['near_depth']),
        ('near_phase', near_phase, near['near_phase']),
        ('steps', steps, near['steps']),
        ('residual', debug['residual'], near['residual'])) if got != want]
    forced = not near['near_verified'] or spec.stale(near['near_depth'], case.lg_depth)
    if forced and debug['weight'] != 16:
        errors.append('weight')
    if not near['near_verified'] and case.result[2] not in spec.fallback_depths(near_phase,
                                                                                case.lg_depth):
        errors.append('depth_corr')
    return errors


def spec_example_errors(taps=sensor_taps):
    """Rows of the specification's corrected output table that taps does not reproduce."""
    errors = []
    a, b = taps(static_scene(*SPEC_WALL))
    s1 = pixel.stage1(a, b, 0, dict(pixel.DEFAULTS), model_clear=True)
    wall_depth, wall_amp = s1['depth_full'] >> 2, min(s1['amp_full'] >> 2, 1023)
    for target, first, full_mm, residual, corrected_mm in SPEC_TABLE:
        a, b = taps(edge_scene(SPEC_WALL, target, first))
        case = Case(a, b, wall_depth, wall_amp, 32, 8192, 'motion_spec_example').evaluate()
        got = (case.result[0] / 8, case.debug['residual'], case.result[2] / 8)
        if got != (full_mm, residual, corrected_mm):
            errors.append((target, first, got))
    return errors


def motion_cases(rng):
    cases = []
    # the specification's examples, which also confirm the sensor formula
    errors = spec_example_errors()
    if errors:
        sys.exit(f'the sensor formula does not reproduce the specification examples: {errors}')
    wall_depth, wall_amp = learned(static_scene(*SPEC_WALL))
    for target, first, _, _, _ in SPEC_TABLE:
        a, b = sensor_taps(edge_scene(SPEC_WALL, target, first))
        cases.append(Case(a, b, wall_depth, wall_amp, 32, 8192, 'motion_spec_example'))
    # an edge arriving at every subframe
    pairs = [(SPEC_WALL, (2.0, 200, 1000)), (SPEC_WALL, (2.5, 200, 1000)),
             ((3.0, 400, 1200), (3.0, 80, 900)), ((1.2, 300, 800), (1.2, 300, 2500))]
    pairs += [(random_surface(rng), random_surface(rng)) for _ in range(12)]
    for background, target in pairs:
        lg_depth, lg_amp = learned(static_scene(*background))
        for first in range(1, 8):
            a, b = sensor_taps(edge_scene(background, target, first))
            for blend_gain, crt_tol in ((32, 8192), random_settings(rng)):
                cases.append(Case(a, b, lg_depth, lg_amp, blend_gain, crt_tol, f'motion_edge_{first}'))
    # targets moving during the frame
    for step in (0.0014, 0.005, -0.005, 0.02, -0.02, 0.1, 0.3):
        for _ in range(8):
            start = rng.uniform(0.2, 7.3)
            amplitude = rng.uniform(60, 1500)
            scene = moving_scene(start, step, amplitude, amplitude + rng.uniform(10, 1500))
            lg_depth, lg_amp = learned(static_scene(start, amplitude, scene[0][2]))
            a, b = sensor_taps(scene)
            cases.append(Case(a, b, lg_depth, lg_amp, *random_settings(rng), 'motion_moving'))
    return cases


# Near solve checks

def shift_level(a, b, first, amount):
    """Moves the tap sum of subframes first to 7 by amount. An odd amount also moves their
    tap difference by one, because a + b and a - b have the same parity."""
    a, b = list(a), list(b)
    for k in range(first, 8):
        a[k] += (amount + 1) // 2
        b[k] += amount // 2
    if all(0 <= v < D_MAX for v in a + b):
        return a, b
    return None


def stepped(a, b, k, sign, over):
    """Taps whose tap sum steps at subframe k by sign x (threshold + over)."""
    shift = 0
    for _ in range(8):
        moved = shift_level(a, b, k, shift)
        if moved is None:
            return None
        threshold = spec.step_threshold(*moved)
        want = sign * (threshold + over) - spec.step_sizes(a, b)[k - 1]
        if want == shift:
            return moved
        shift = want
    return None


def quiet_surface(rng):
    """A static surface whose taps stay clear of 0 and 4095 after a step of a few hundred."""
    amplitude = rng.uniform(60, 900)
    ambient = rng.uniform(amplitude + 400, D_MAX - amplitude - 500)
    return rng.uniform(0, 7.5), amplitude, ambient


def step_cases(rng):
    """Single tap-sum steps at every subframe, exactly at the threshold, one count above it
    and well above it, in both directions."""
    cases = []
    for scene_index in range(8):
        surface = quiet_surface(rng)
        a, b = sensor_taps(static_scene(*surface))
        lg_depth, lg_amp = learned(static_scene(*surface))
        settings = (32, 8192) if scene_index < 5 else random_settings(rng)
        for k in range(1, 8):
            for sign, direction in ((1, 'up'), (-1, 'down')):
                for over, name in ((0, 'at'), (1, 'above'), (rng.randint(2, 400), 'large')):
                    taps = stepped(a, b, k, sign, over)
                    if taps is None:
                        continue
                    cases.append(Case(*taps, lg_depth, lg_amp, *settings,
                                      f'step_{name}_{direction}_{k}'))
    return cases


def paired(a, b, pair, sign, over):
    """Taps whose complementary pair sums to sign x (threshold + over), with the tap sum of
    every subframe unchanged. None where the parity or the tap range does not allow it."""
    k, m = spec.COMPLEMENT_PAIRS[pair]
    d = [x - y for x, y in zip(a, b)]
    change = sign * (spec.step_threshold(a, b) + over) - d[k] - d[m]
    if change % 2:
        return None
    a, b = list(a), list(b)
    a[m] += change // 2
    b[m] -= change // 2
    if all(0 <= v < D_MAX for v in (a[m], b[m])):
        return a, b
    return None


def pair_cases(rng):
    """Complementary pairs that fail to cancel while no tap sum steps, exactly at the step
    threshold, one count above it and well above it, in both directions."""
    cases = []
    for scene_index in range(12):
        surface = quiet_surface(rng)
        a, b = sensor_taps(static_scene(*surface))
        lg_depth, lg_amp = learned(static_scene(*surface))
        settings = (32, 8192) if scene_index < 8 else random_settings(rng)
        for pair in range(4):
            for sign, direction in ((1, 'up'), (-1, 'down')):
                for over, name in ((0, 'at'), (1, 'above'), (rng.randint(2, 400), 'large')):
                    taps = paired(a, b, pair, sign, over)
                    if taps is not None:
                        cases.append(Case(*taps, lg_depth, lg_amp, *settings,
                                          f'pair_{name}_{direction}_{pair}'))
    return cases


def stale_cases(rng):
    """Verified pixels whose verified depth lies exactly at 1/64 of the last good depth and
    one unit beyond it, above and below."""
    cases = []
    for _ in range(24):
        amplitude = rng.uniform(100, 1500)
        surface = (rng.uniform(0.3, 7.2), amplitude,
                   amplitude + rng.uniform(50, D_MAX - 2 * amplitude - 50))
        a, b = sensor_taps(static_scene(*surface))
        probe = Case(a, b, 0, 0, 32, 8192, 'probe').evaluate()
        near = probe.debug['spec']
        if not near['near_verified']:
            continue
        _, lg_amp = learned(static_scene(*surface))
        depth = near['near_depth']
        for lg_depth in range(max(1, depth // 4 - depth // 200 - 4),
                              min(1 << 14, depth // 4 + depth // 200 + 5)):
            offset = depth - 4 * lg_depth
            limit = (4 * lg_depth) >> 6
            side = 'above' if offset > 0 else 'below'
            if abs(offset) == limit:
                cases.append(Case(a, b, lg_depth, lg_amp, 32, 8192, f'stale_inside_{side}'))
            elif abs(offset) == limit + 1:
                cases.append(Case(a, b, lg_depth, lg_amp, 32, 8192, f'stale_outside_{side}'))
    return cases


def even_levels(d, level):
    """Taps with differences d and every tap sum within one count of level."""
    a, b = [], []
    for value in d:
        total = level + ((level - value) & 1)
        a.append((total + value) // 2)
        b.append((total - value) // 2)
    return a, b


def zero_last_good_cases(rng):
    """Verified pixels against a last good depth of 0: a verified depth of exactly 0, and
    static surfaces elsewhere."""
    cases = []
    for length in (100, 400, 1200):
        for level in (2500, 3000):
            full100 = phasor(rng.random(), rng.uniform(0, length))
            full80 = phasor(rng.random(), rng.uniform(0, length))
            # near phasors (-2 d2, -2 d3) and (-2 d6, -2 d7) on the positive I axis
            d = [full100[0] - length, full100[1], -length, 0,
                 full80[0] - length, full80[1], -length, 0]
            a, b = even_levels(d, level)
            cases.append(Case(a, b, 0, rng.randint(0, 600), 32, 8192, 'zero_last_good_at_zero'))
    for _ in range(12):
        surface = quiet_surface(rng)
        a, b = sensor_taps(static_scene(*surface))
        _, lg_amp = learned(static_scene(*surface))
        cases.append(Case(a, b, 0, lg_amp, 32, 8192, 'zero_last_good'))
    return cases


def random_case(rng):
    kind = rng.random()
    if kind < 0.3:
        a = [rng.randint(0, D_MAX) for _ in range(8)]
        b = [rng.randint(0, D_MAX) for _ in range(8)]
        label = 'random_taps'
    elif kind < 0.55:
        a, b = sensor_taps(static_scene(*random_surface(rng)))
        label = 'random_static'
    elif kind < 0.9:
        background = random_surface(rng)
        if rng.random() < 0.6:
            scene = edge_scene(background, random_surface(rng), rng.randint(1, 7))
        else:
            scene = moving_scene(background[0], rng.uniform(-0.1, 0.1), background[1], background[2])
        a, b = sensor_taps(scene)
        if rng.random() < 0.7:
            lg_depth, lg_amp = learned(static_scene(*background))
            return Case(a, b, lg_depth, lg_amp, *random_settings(rng), 'random_motion')
        label = 'random_motion'
    else:
        d = [rng.choice((-D_MAX, D_MAX, 0, rng.randint(-D_MAX, D_MAX))) for _ in range(8)]
        a, b = taps_from_differences(rng, d)
        for k in range(8):
            if rng.random() < 0.1:
                a[k] = b[k] = D_MAX
        label = 'random_extreme'
    return Case(a, b, *random_last_good(rng), *random_settings(rng), label)


def irregular_gap(rng):
    draw = rng.random()
    if draw < 0.35:
        return SLOT
    if draw < 0.6:
        return SLOT * rng.randint(2, 6)
    if draw < 0.72:
        return LATENCY
    if draw < 0.9:
        return rng.randint(LATENCY + 1, 140)
    return rng.randint(141, 400)


def legal_gap(gap):
    return gap > 0 and (gap % SLOT == 0 or gap >= LATENCY)


# Coverage

NEAR_BINS = ([('step_alone', k) for k in range(1, 8)]
             + [(name, direction) for name in ('step_at_threshold', 'step_one_above')
                for direction in ('up', 'down')]
             + [('inside_tol_late_step', k) for k in range(3, 8)]
             + [('inside_tol_early_step', k) for k in (1, 2)]
             + [('stale', place, side) for place in ('inside', 'outside')
                for side in ('above', 'below')]
             + [('zero_last_good', 'equal'), ('zero_last_good', 'differ'),
                ('verified', 0), ('verified', 1), ('verified_weight_below_16',)]
             + [('pair_alone', j) for j in range(4)]
             + [('pair_at_threshold',), ('pair_one_above',), ('inside_tol_late_pair',)])


def near_bins(case):
    """Bins of the near solve checks that a vector hits, decided by the specification's rules."""
    near = case.debug['spec']
    steps, verified, depth = near['steps'], near['near_verified'], near['near_depth']
    threshold = spec.step_threshold(case.a, case.b)
    bins = [('verified', verified)]
    for k in range(1, 8):
        if steps == 1 << k:
            bins.append(('step_alone', k))
    for size in spec.step_sizes(case.a, case.b):
        direction = 'up' if size > 0 else 'down'
        if abs(size) == threshold:
            bins.append(('step_at_threshold', direction))
        elif abs(size) == threshold + 1:
            bins.append(('step_one_above', direction))
    pairs = spec.complement_pairs(case.a, case.b)
    d = [x - y for x, y in zip(case.a, case.b)]
    for j, (k, m) in enumerate(spec.COMPLEMENT_PAIRS):
        if pairs == 1 << j and steps == 1:
            bins.append(('pair_alone', j))
        if abs(d[k] + d[m]) == threshold:
            bins.append(('pair_at_threshold',))
        elif abs(d[k] + d[m]) == threshold + 1:
            bins.append(('pair_one_above',))
    if near['residual'] <= case.crt_tol:
        if pairs & spec.LATE_PAIRS and not steps & spec.LATE_STEPS:
            bins.append(('inside_tol_late_pair',))
        for k in range(1, 8):
            if steps >> k & 1:
                if k >= 3:
                    bins.append(('inside_tol_late_step', k))
                elif not steps & spec.LATE_STEPS:
                    bins.append(('inside_tol_early_step', k))
    if verified:
        offset, limit = depth - 4 * case.lg_depth, (4 * case.lg_depth) >> 6
        side = 'above' if offset > 0 else 'below'
        if case.lg_depth and offset and abs(offset) == limit:
            bins.append(('stale', 'inside', side))
        if case.lg_depth and abs(offset) == limit + 1:
            bins.append(('stale', 'outside', side))
        if case.lg_depth == 0:
            bins.append(('zero_last_good', 'equal' if depth == 0 else 'differ'))
        if case.debug['weight'] < 16:
            bins.append(('verified_weight_below_16',))
    return bins


def near_coverage(cases):
    counts = {item: 0 for item in NEAR_BINS}
    for case in cases:
        for item in near_bins(case):
            counts[item] += 1
    return counts


def coverage(cases):
    """Returns the list of coverage items that the cases miss."""
    seen = {item for item, count in near_coverage(cases).items() if count}
    for case in cases:
        debug = case.debug
        seen.add(('full_octants', debug['t1'] >> 13, debug['t2'] >> 13))
        seen.add(('near_octants', debug['t1n'] >> 13, debug['tn'] >> 13))
        for name in ('t1', 't2', 'tn', 't1n'):
            if debug[name] in AXES:
                seen.add(('axis', name, debug[name]))
        seen.add(('wrap', debug['n1'], debug['n2']))
        seen.add(('fallback', debug['fallback']))
        seen.add(('weight', 0 if debug['weight'] == 0 else 16 if debug['weight'] == 16 else 1))
        seen.add(('blend_gain', case.blend_gain))
        seen.add(('crt_tol', case.crt_tol))
        seen.add(('lg_depth', case.lg_depth))
        seen.add(('lg_amp', case.lg_amp))
        seen.add(('label', case.label.split('_')[0]))
        if debug['residual'] == case.crt_tol:
            seen.add(('residual_equals_tol',))
        if debug['residual'] == case.crt_tol + 1:
            seen.add(('residual_one_above_tol',))
        if all(x == y for x, y in zip(case.a, case.b)):
            seen.add(('zero_differences',))
        if any(x == y == D_MAX for x, y in zip(case.a, case.b)):
            seen.add(('saturated_sample',))
        seen.add(('gap', case.gap if case.gap in (SLOT, LATENCY) else
                  'slots' if case.gap % SLOT == 0 else 'late'))
    wanted = [('full_octants', x, y) for x in range(8) for y in range(8)]
    wanted += [('near_octants', x, y) for x in range(8) for y in range(8)]
    wanted += [('axis', name, t) for name in ('t1', 't2', 'tn', 't1n') for t in AXES]
    wanted += [('wrap', n1, n2) for n1, n2 in zip(pixel.CRT_N1, pixel.CRT_N2)]
    wanted += [('fallback', 0), ('fallback', 1), ('weight', 0), ('weight', 1), ('weight', 16)]
    wanted += [('blend_gain', g) for g in (0, 1, 32, 63)]
    wanted += [('crt_tol', t) for t in (0, 65535)]
    wanted += [('lg_depth', 0), ('lg_depth', 16383), ('lg_amp', 0), ('lg_amp', 1023)]
    wanted += [('label', name) for name in ('octant', 'axis', 'crt', 'amplitude', 'saturated',
                                            'last', 'settings', 'residual', 'motion', 'random',
                                            'step', 'pair', 'stale', 'zero')]
    wanted += [('residual_equals_tol',), ('residual_one_above_tol',), ('zero_differences',),
               ('saturated_sample',)]
    wanted += [('gap', SLOT), ('gap', LATENCY), ('gap', 'slots'), ('gap', 'late')]
    wanted += NEAR_BINS
    return [item for item in wanted if item not in seen]


def generate(seed, random_count, back_to_back):
    rng = random.Random(seed)
    directed = (octant_cases(rng) + axis_cases(rng) + crt_cases(rng) + amplitude_cases(rng)
                + last_good_cases(rng) + settings_cases(rng) + residual_cases(rng)
                + motion_cases(rng) + step_cases(rng) + pair_cases(rng) + stale_cases(rng)
                + zero_last_good_cases(rng))
    cases = directed + [random_case(rng) for _ in range(random_count)]
    for index, case in enumerate(cases):
        if case.result is None:
            case.evaluate()
        if index < len(directed) + back_to_back:
            case.gap = SLOT
        else:
            case.gap = irregular_gap(rng)
        assert legal_gap(case.gap)
    cases[0].gap = 3
    return cases, len(directed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('--out', required=True)
    parser.add_argument('--coverage', required=True)
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--random', type=int, default=240000)
    parser.add_argument('--back-to-back', type=int, default=100000,
                        help='random pixels at one start a slot before the irregular gaps')
    args = parser.parse_args()

    cases, directed = generate(args.seed, args.random, args.back_to_back)
    write_vectors(args.out, 'phasor_solve', [case.line() for case in cases])
    labels = {}
    for case in cases:
        labels[case.label] = labels.get(case.label, 0) + 1
    mismatches = []
    for index, case in enumerate(cases):
        errors = spec_errors(case)
        if errors:
            mismatches.append(dict(vector=index, label=case.label, fields=errors))
    near = near_coverage(cases)
    report = dict(vectors=len(cases), directed=directed, random=len(cases) - directed,
                  missing=[list(item) for item in coverage(cases)], labels=labels,
                  near_bins=[[*item, count] for item, count in near.items()],
                  spec_mismatches=len(mismatches), first_spec_mismatches=mismatches[:20])
    with open(args.coverage, 'w') as out:
        json.dump(report, out, indent=1)
    print(f'phasor_solve vectors={len(cases)} directed={directed} missing={len(report["missing"])} '
          f'spec_mismatches={len(mismatches)}')


if __name__ == '__main__':
    main()
