"""Pixel arithmetic of pixel.py over whole rows and frames with NumPy."""
import numpy as np

from . import pixel
from .pixel import (DEPTH_RANGE, R1_UNITS, R2_UNITS, TURN, CORDIC_ITER, CORDIC_GUARD,
                    INV_GAIN, DEPTH_TO_T2, MODE_BITS, STEP_FLOOR, STEP_SHIFT, STALE_SHIFT,
                    PHASE_GATE, LATE_STEPS, WINDOW_ORDER, COMPLEMENT_PAIRS, LATE_COMPLEMENT)

I64 = np.int64
ATAN = [int(a) for a in pixel.ATAN]
CRT_N1 = np.array(pixel.CRT_N1, dtype=I64)
CRT_N2 = np.array(pixel.CRT_N2, dtype=I64)
MODE_MASK = (1 << MODE_BITS) - 1
CFG_FIELDS = ('gain_a', 'gain_b', 'match_th', 'amp_min', 'blend_gain', 'crt_tol')


def as_i64(value):
    return np.asarray(value, dtype=I64)


# Calibration and saturation

def calibrate(raw, offset, gain):
    value = np.maximum(as_i64(raw) - offset, 0)
    return np.minimum((value * gain + 8192) >> 14, 4095)


def calibrate_sample(raw_a, raw_b, off_a, off_b, gain_a, gain_b):
    raw_a, raw_b = as_i64(raw_a), as_i64(raw_b)
    saturated = (raw_a == 4095) | (raw_b == 4095)
    cal_a = np.where(saturated, 4095, calibrate(raw_a, off_a, gain_a))
    cal_b = np.where(saturated, 4095, calibrate(raw_b, off_b, gain_b))
    return cal_a, cal_b


# 4:3 packing

def pack_samples(tap_a, tap_b):
    """Samples of a row (length divisible by 4) into 32-bit words."""
    s = (as_i64(tap_a) << 12) | as_i64(tap_b)
    s0, s1, s2, s3 = s[..., 0::4], s[..., 1::4], s[..., 2::4], s[..., 3::4]
    w0 = ((s1 & 0xFF) << 24) | s0
    w1 = ((s2 & 0xFFFF) << 16) | (s1 >> 8)
    w2 = (s3 << 8) | (s2 >> 16)
    words = np.stack([w0, w1, w2], axis=-1)
    return words.reshape(s.shape[:-1] + (3 * (s.shape[-1] // 4),))


def unpack_words(words):
    w = as_i64(words)
    w0, w1, w2 = w[..., 0::3], w[..., 1::3], w[..., 2::3]
    s0 = w0 & 0xFFFFFF
    s1 = ((w0 >> 24) & 0xFF) | ((w1 & 0xFFFF) << 8)
    s2 = ((w1 >> 16) & 0xFFFF) | ((w2 & 0xFF) << 16)
    s3 = (w2 >> 8) & 0xFFFFFF
    s = np.stack([s0, s1, s2, s3], axis=-1).reshape(w.shape[:-1] + (4 * (w.shape[-1] // 3),))
    return s >> 12, s & 0xFFF


# CORDIC

def cordic_vec(i, q):
    i, q = as_i64(i), as_i64(q)
    negative = i < 0
    x = np.where(negative, -i, i) << CORDIC_GUARD
    y = np.where(negative, -q, q) << CORDIC_GUARD
    z = np.where(negative, TURN // 2, 0).astype(I64)
    for k in range(CORDIC_ITER):
        up = y >= 0
        xs, ys = x >> k, y >> k
        x, y, z = (np.where(up, x + ys, x - ys), np.where(up, y - xs, y + xs),
                   np.where(up, z + ATAN[k], z - ATAN[k]))
    mag = (x * INV_GAIN + (1 << 17)) >> 18
    return z & (TURN - 1), mag


def cordic_rot(mag, angle):
    a = as_i64(angle) & (TURN - 1)
    x = ((as_i64(mag) * INV_GAIN + (1 << 15)) >> 16) << CORDIC_GUARD
    flip = (a >= 0x4000) & (a < 0xC000)
    x = np.where(flip, -x, x)
    z = np.where(flip, a - 0x8000, np.where(a < 0x8000, a, a - TURN))
    y = np.zeros_like(x)
    for k in range(CORDIC_ITER):
        up = z >= 0
        xs, ys = x >> k, y >> k
        x, y, z = (np.where(up, x - ys, x + ys), np.where(up, y + xs, y - xs),
                   np.where(up, z - ATAN[k], z + ATAN[k]))
    return (x + 2) >> 2, (y + 2) >> 2


# Unwrapping

def phase_to_depth(n, t, r_units):
    return (((as_i64(n) << 16) + t) * r_units + 32768) >> 16


def nearest_wrap(diff):
    diff = as_i64(diff)
    return ((diff > R2_UNITS // 2).astype(I64) + (diff > 3 * R2_UNITS // 2)
            + (diff > 5 * R2_UNITS // 2))


def crt(t1, t2):
    e = 4 * as_i64(t1) - 5 * as_i64(t2)
    m = (e + 32768) >> 16
    index = m & 7
    return CRT_N1[index], CRT_N2[index], np.abs(e - (m << 16))


# Modes

def circ6(a, b):
    d = (as_i64(a) - b) & 63
    return np.where(d >= 32, d - 64, d)


def mode_pack(s, amp, p1, p2):
    return as_i64(s) | (as_i64(amp) << 7) | (as_i64(p1) << 13) | (as_i64(p2) << 19)


def mode_unpack(m):
    m = as_i64(m)
    return m & 127, (m >> 7) & 63, (m >> 13) & 63, (m >> 19) & 63


def mode_distance(x, m):
    xs, xa, x1, x2 = mode_unpack(x)
    ms, ma, m1, m2 = mode_unpack(m)
    return (np.abs(xs - ms) + np.abs(xa - ma) + np.abs(circ6(x1, m1))
            + np.abs(circ6(x2, m2)))


def mode_average(x, m):
    xs, xa, x1, x2 = mode_unpack(x)
    ms, ma, m1, m2 = mode_unpack(m)
    return mode_pack((xs + ms) >> 1, (xa + ma) >> 1,
                     (m1 + (circ6(x1, m1) >> 1)) & 63, (m2 + (circ6(x2, m2) >> 1)) & 63)


# Model state

class ModelState:
    """Model words of a frame as separate field arrays. modes[..., 0] is the newest."""

    def __init__(self, shape):
        self.modes = np.zeros(tuple(shape) + (4,), dtype=I64)
        self.lg_depth = np.zeros(shape, dtype=I64)
        self.lg_amp = np.zeros(shape, dtype=I64)
        self.fill = np.zeros(shape, dtype=I64)
        self.lg_valid = np.zeros(shape, dtype=I64)

    def copy(self):
        other = ModelState(self.fill.shape)
        for name in ('modes', 'lg_depth', 'lg_amp', 'fill', 'lg_valid'):
            setattr(other, name, getattr(self, name).copy())
        return other

    def words(self):
        """128-bit model words as four 32-bit parts, least significant first."""
        m = self.modes
        low = m[..., 0] | (m[..., 1] << 25) | ((m[..., 2] & 0x3FFF) << 50)
        high = ((m[..., 2] >> 14) | (m[..., 3] << 11) | (self.lg_depth << 36)
                | (self.lg_amp << 50) | (self.fill << 60) | (self.lg_valid << 63))
        low, high = low.astype(np.uint64), high.astype(np.uint64)
        mask = np.uint64(0xFFFFFFFF)
        return np.stack([low & mask, low >> np.uint64(32), high & mask, high >> np.uint64(32)],
                        axis=-1).astype(I64)

    @classmethod
    def from_words(cls, words):
        w = as_i64(words).astype(np.uint64)
        low = w[..., 0] | (w[..., 1] << np.uint64(32))
        high = w[..., 2] | (w[..., 3] << np.uint64(32))
        state = cls(w.shape[:-1])
        mask = np.uint64(MODE_MASK)
        state.modes[..., 0] = (low & mask).astype(I64)
        state.modes[..., 1] = ((low >> np.uint64(25)) & mask).astype(I64)
        middle = (low >> np.uint64(50)) | (high << np.uint64(14))
        state.modes[..., 2] = (middle & mask).astype(I64)
        state.modes[..., 3] = ((high >> np.uint64(11)) & mask).astype(I64)
        state.lg_depth = ((high >> np.uint64(36)) & np.uint64(0x3FFF)).astype(I64)
        state.lg_amp = ((high >> np.uint64(50)) & np.uint64(0x3FF)).astype(I64)
        state.fill = ((high >> np.uint64(60)) & np.uint64(7)).astype(I64)
        state.lg_valid = (high >> np.uint64(63)).astype(I64)
        return state


# Stage 1

def tap_sum_steps(a, b, tap_sum):
    """Bit k set where the subframe tap sum moves from subframe k-1 to k by more than the
    step threshold."""
    sums = as_i64(a) + as_i64(b)
    threshold = STEP_FLOOR + (as_i64(tap_sum) >> STEP_SHIFT)
    steps = np.zeros(sums.shape[1:], dtype=I64)
    for k in range(1, 8):
        steps |= (np.abs(sums[k] - sums[k - 1]) > threshold).astype(I64) << k
    return steps


def complement_steps(a, b, tap_sum):
    """Bit j set where complementary pair j of the tap differences fails to cancel by more
    than the step threshold."""
    d = as_i64(a) - as_i64(b)
    threshold = STEP_FLOOR + (as_i64(tap_sum) >> STEP_SHIFT)
    bits = np.zeros(d.shape[1:], dtype=I64)
    for j, (k, m) in enumerate(COMPLEMENT_PAIRS):
        bits |= (np.abs(d[k] + d[m]) > threshold).astype(I64) << j
    return bits


def stage1(a, b, state, cfg, row_valid, model_clear=False, near_wrap=None, step_check=True,
           stale_check=True, near_check=None, complement_check=True):
    """a, b: calibrated taps, shape (8, ...). row_valid broadcasts against a pixel array.

    near_wrap replaces the unwrap against the last good depth of a near solve that failed its
    checks, and step_check and stale_check switch off parts of the design, for a study.
    near_check(verified, t1n, tn, state) returns (verified, fallback_only) and adds a check of
    the near solve, also for a study. fallback_only marks pixels that stage 2 may keep off the
    spatial reference. complement_check False leaves the complementary-sample check out, also
    for a study."""
    a, b = as_i64(a), as_i64(b)
    shape = a.shape[1:]
    row_valid = np.broadcast_to(np.asarray(row_valid, dtype=bool), shape)
    raw_sat = np.any((a == 4095) & (b == 4095), axis=0)
    d = a - b
    tap_sum = a.sum(axis=0) + b.sum(axis=0)
    steps = tap_sum_steps(a, b, tap_sum)
    if complement_check:
        complement = complement_steps(a, b, tap_sum)
    else:
        complement = np.zeros(shape, dtype=I64)
    steps |= (complement != 0).astype(I64)

    # full two-frequency solve
    t1, m1 = cordic_vec(d[0] - d[2], d[1] - d[3])
    t2, m2 = cordic_vec(d[4] - d[6], d[5] - d[7])
    n1, n2, _ = crt(t1, t2)
    depth1 = phase_to_depth(n1, t1, R1_UNITS)
    depth2 = phase_to_depth(n2, t2, R2_UNITS)
    depth2 = np.where(depth2 - depth1 > DEPTH_RANGE // 2, depth2 - DEPTH_RANGE,
                      np.where(depth1 - depth2 > DEPTH_RANGE // 2, depth2 + DEPTH_RANGE, depth2))
    depth_full = (5 * depth1 + 3 * depth2 + 4) >> 3
    depth_full = np.where(depth_full < 0, depth_full + DEPTH_RANGE,
                          np.where(depth_full >= DEPTH_RANGE, depth_full - DEPTH_RANGE, depth_full))
    amp_full = np.minimum((m1 + m2) >> 2, 4095)

    if model_clear:
        state = ModelState(shape)

    # nearest-in-time solve
    in_, qn = -2 * d[6], -2 * d[7]
    tn, mn = cordic_vec(in_, qn)
    t1n, _ = cordic_vec(-2 * d[2], -2 * d[3])
    _, n2n, resid = crt(t1n, tn)
    dtn = (tn * R2_UNITS + 32768) >> 16
    lg_depth = state.lg_depth << 2
    verified = resid <= cfg['crt_tol']
    if step_check:
        verified &= ((steps & LATE_STEPS) == 0) & ((complement & LATE_COMPLEMENT) == 0)
    fallback_only = np.zeros(shape, dtype=bool)
    if near_check is not None:
        verified, fallback_only = near_check(verified, t1n, tn, state)
    verified_depth = n2n * R2_UNITS + dtn
    fallback = nearest_wrap(lg_depth - dtn)
    if near_wrap is not None:
        fallback = near_wrap(fallback, tn, state, cfg)
    depth_near = np.where(verified, verified_depth, fallback * R2_UNITS + dtn)

    # blend with the last good phasor
    lg_amp = state.lg_amp << 2
    t_lg = ((lg_depth * DEPTH_TO_T2 + 8192) >> 14) & (TURN - 1)
    i_lg, q_lg = cordic_rot(2 * lg_amp, t_lg)
    _, err = cordic_vec(in_ - i_lg, qn - q_lg)
    num = err * cfg['blend_gain']
    den = mn + 2 * lg_amp + 1
    weight = np.minimum(16, num // den)
    stale = ~verified
    if stale_check:
        stale |= np.abs(verified_depth - lg_depth) > (lg_depth >> STALE_SHIFT)
    weight = np.where(stale, 16, weight)
    ib = (weight * in_ + (16 - weight) * i_lg + 8) >> 4
    qb = (weight * qn + (16 - weight) * q_lg + 8) >> 4
    tb, mb = cordic_vec(ib, qb)
    dtb = (tb * R2_UNITS + 32768) >> 16
    depth_corr = nearest_wrap(depth_near - dtb) * R2_UNITS + dtb
    depth_corr = np.where(depth_corr >= DEPTH_RANGE, depth_corr - DEPTH_RANGE, depth_corr)
    amp_corr = np.minimum(mb >> 1, 4095)

    # mode update
    x = mode_pack(np.minimum(tap_sum >> 9, 127), amp_full >> 6, t1 >> 10, t2 >> 10)
    invalid = (~row_valid) | raw_sat | (amp_full < cfg['amp_min'])
    rebuilding = state.fill < 4
    modes = state.modes.copy()
    fill = state.fill.copy()

    init = row_valid & rebuilding
    slot = np.clip(3 - state.fill, 0, 3)
    for j in range(4):
        put = init & (slot == j)
        modes[..., j] = np.where(put, x, modes[..., j])
    fill = np.where(init, fill + 1, fill)

    update = row_valid & ~rebuilding & ~invalid
    dist = np.stack([mode_distance(x, state.modes[..., j]) for j in range(4)], axis=-1)
    best = np.argmin(dist, axis=-1)
    best_dist = np.take_along_axis(dist, best[..., None], axis=-1)[..., 0]
    match = best_dist <= cfg['match_th']
    best_mode = np.take_along_axis(state.modes, best[..., None], axis=-1)[..., 0]
    matched = np.empty_like(modes)
    matched[..., 0] = mode_average(x, best_mode)
    for j in range(1, 4):
        # mode j of the result is old mode j-1 for j <= best, else old mode j
        matched[..., j] = np.where(j <= best, state.modes[..., j - 1], state.modes[..., j])
    missed = np.concatenate([x[..., None], state.modes[..., :3]], axis=-1)
    updated = np.where(match[..., None], matched, missed)
    modes = np.where(update[..., None], updated, modes)
    raw_motion = (update & ~match).astype(I64)

    return dict(depth_full=depth_full, amp_full=amp_full,
                depth_corr=depth_corr, amp_corr=amp_corr,
                raw_motion=raw_motion, invalid=invalid.astype(I64),
                rebuilding=rebuilding.astype(I64), row_valid=row_valid.astype(I64), x=x,
                modes=modes, fill=fill, lg_depth=state.lg_depth.copy(),
                lg_amp=state.lg_amp.copy(), lg_valid=state.lg_valid.copy(),
                near_verified=verified.astype(I64), fallback_only=fallback_only.astype(I64),
                near_depth=np.where(verified, verified_depth, dtn), near_phase=tn, steps=steps,
                complement=complement,
                resid=resid, weight=weight)


# 3x3 opening, pixels outside the frame static

def _shifts(mask):
    padded = np.pad(mask, 1)
    rows, cols = mask.shape
    return [padded[1 + i:1 + i + rows, 1 + j:1 + j + cols] for i in (-1, 0, 1) for j in (-1, 0, 1)]


def opening(raw):
    raw = np.asarray(raw).astype(bool)
    eroded = np.logical_and.reduce(_shifts(raw))
    return np.logical_or.reduce(_shifts(eroded)).astype(I64)


# Stage 2

def shifted(image, dr, dc, fill):
    """out[r, c] = image[r + dr, c + dc], and fill where that lies outside the frame."""
    rows, cols = image.shape
    out = np.full_like(image, fill)
    height, width = rows - abs(dr), cols - abs(dc)
    if height > 0 and width > 0:
        out[max(0, -dr):max(0, -dr) + height, max(0, -dc):max(0, -dc) + width] = \
            image[max(0, dr):max(0, dr) + height, max(0, dc):max(0, dc) + width]
    return out


def spatial_reference(s1, window=WINDOW_ORDER, gate=PHASE_GATE):
    """Near depth of the first usable neighbour in window order whose 80 MHz phase lies
    within gate of the pixel's own. Returns (found, depth). gate None takes any usable
    neighbour."""
    usable = (s1['near_verified'] == 1) & (s1['invalid'] == 0)
    phase = s1['near_phase']
    found = np.zeros(phase.shape, dtype=bool)
    reference = np.zeros_like(phase)
    for dr, dc in window:
        candidate = shifted(usable, dr, dc, False) & ~found
        if gate is not None:
            diff = (shifted(phase, dr, dc, 0) - phase) & (TURN - 1)
            candidate &= np.minimum(diff, TURN - diff) <= gate
        reference = np.where(candidate, shifted(s1['near_depth'], dr, dc, 0), reference)
        found |= candidate
    return found, reference


def arrived_last(s1):
    """The only late step of the pixel is at subframe 7."""
    steps = s1['steps']
    complement = s1.get('complement', np.zeros_like(steps))
    return ((((steps >> 7) | (complement >> 3)) & 1) == 1) & ((steps & 0x78) == 0) \
        & ((complement & 4) == 0)


def last_subframe_reference(s1, window=WINDOW_ORDER):
    """Near depth of the first usable neighbour in window order that lies more than 1/64 of
    the pixel's last good depth away from it. Returns (found, depth)."""
    usable = (s1['near_verified'] == 1) & (s1['invalid'] == 0)
    lg_depth = s1['lg_depth'] << 2
    found = np.zeros(lg_depth.shape, dtype=bool)
    reference = np.zeros_like(lg_depth)
    for dr, dc in window:
        depth = shifted(s1['near_depth'], dr, dc, 0)
        candidate = (shifted(usable, dr, dc, False) & ~found
                     & (np.abs(depth - lg_depth) > (lg_depth >> STALE_SHIFT)))
        reference = np.where(candidate, depth, reference)
        found |= candidate
    return found, reference


def stage2(s1, motion, window=WINDOW_ORDER, gate=PHASE_GATE, stepped_output=True, detail=None,
           fallback_only=False, store_stepped=True, last_subframe=False):
    """s1 and motion over a frame (rows, cols). Returns (result words, next model state).
    window, gate and stepped_output differ from the design only for a study, as do
    fallback_only (pixels marked so by stage 1 take no spatial reference) and store_stepped
    (False stores no last good value for a pixel whose tap sum steps). last_subframe adds the
    subframe 7 rule (studied, not yet the design). detail, a dict, receives the pixels
    unwrapped against a neighbour, those that took a neighbour's depth for subframe 7 and the
    stepped pixels."""
    motion = as_i64(motion).astype(bool)
    invalid = s1['invalid'].astype(bool)
    lg_valid_in = s1['lg_valid'].astype(bool)

    # failed near solve unwrapped against a verified neighbour
    found, reference = spatial_reference(s1, window, gate)
    spatial = found & (s1['near_verified'] == 0)
    if fallback_only:
        spatial &= s1['fallback_only'] == 0
    dtn = s1['near_depth']
    depth_spatial = nearest_wrap(reference - dtn) * R2_UNITS + dtn
    depth_spatial = np.where(depth_spatial >= DEPTH_RANGE, depth_spatial - DEPTH_RANGE,
                             depth_spatial)
    depth_corr = np.where(spatial, depth_spatial, s1['depth_corr'])

    # surface seen at subframe 7 only
    last = np.zeros(depth_corr.shape, dtype=bool)
    if last_subframe:
        found_last, reference_last = last_subframe_reference(s1, window)
        last = found_last & (s1['near_verified'] == 0) & arrived_last(s1)
        reference_last = np.where(reference_last >= DEPTH_RANGE, reference_last - DEPTH_RANGE,
                                  reference_last)
        depth_corr = np.where(last, reference_last, depth_corr)

    # static pixel whose tap sum steps inside the frame
    complement = s1.get('complement', np.zeros_like(s1['steps']))
    stepped = (~motion & ((s1['steps'] != 0) | (complement != 0)) & ~invalid & lg_valid_in
               & stepped_output)
    corrected = (motion & ~invalid & lg_valid_in) | stepped
    depth = np.where(corrected, depth_corr, s1['depth_full'])
    amp = np.where(corrected, s1['amp_corr'], s1['amp_full'])
    store = ~corrected & ~motion & ~invalid
    if not store_stepped:
        store &= s1['steps'] == 0
    if detail is not None:
        detail.update(near_referenced=spatial | last, last_subframe=last, stepped=stepped)
    state = ModelState(depth.shape)
    state.modes = s1['modes'].copy()
    state.fill = s1['fill'].copy()
    state.lg_depth = np.where(store, depth >> 2, s1['lg_depth'])
    state.lg_amp = np.where(store, np.minimum(amp >> 2, 1023), s1['lg_amp'])
    state.lg_valid = np.where(store, 1, s1['lg_valid'])
    flags = (motion.astype(I64) | (corrected.astype(I64) << 1)
             | (s1['invalid'] << 2) | (s1['rebuilding'] << 3))
    result = (depth << 16) | (amp << 4) | flags
    return result, state


def process_frame(a, b, state, cfg, row_valid, model_clear=False, variant=None):
    """One frame: a, b of shape (8, rows, cols); row_valid of shape (rows,).

    A variant (see variants.py) changes the settings, the arguments of either stage, the
    opening or the result words for a study, never by default."""
    row_valid = np.asarray(row_valid, dtype=bool)[:, None]
    variant = variant or {}
    cfg = dict(cfg, **variant.get('cfg', {}))
    s1 = stage1(a, b, state, cfg, row_valid, model_clear, **variant.get('stage1', {}))
    motion = variant.get('opening', opening)(s1['raw_motion'])
    result, next_state = stage2(s1, motion, detail=s1, **variant.get('stage2', {}))
    if 'output' in variant:
        result = variant['output'](result, s1, cfg)
    return result, next_state, s1


# Result word fields

def result_fields(words):
    w = as_i64(words)
    return dict(depth=(w >> 16) & 0xFFFF, amp=(w >> 4) & 0xFFF, rebuilding=(w >> 3) & 1,
                invalid=(w >> 2) & 1, corrected=(w >> 1) & 1, motion=w & 1)
