"""Pixel arithmetic of the processing pipeline, one pixel at a time.

This scalar code is the normative definition of every fixed-point step. The
vectorised frame model must agree with it bit for bit.
"""
import math

# Sizes and units
DEPTH_RANGE = 60000          # 7.5 m in 0.125 mm
R1_UNITS = 12000             # 100 MHz ambiguity range, 1.5 m
R2_UNITS = 15000             # 80 MHz ambiguity range, 1.875 m
TURN = 1 << 16               # phase word, one turn
CORDIC_ITER = 15
CORDIC_GUARD = 2
INV_GAIN = 39797             # round(65536 / 1.646760258)
DEPTH_TO_T2 = 71583          # round(2**14 * 65536 / 15000)

ATAN = [round(math.atan(2.0 ** -k) / (2 * math.pi) * TURN) for k in range(CORDIC_ITER)]

# m mod 8 of 4*t1 - 5*t2 -> (n1, n2)
CRT_N1 = [0, 1, 2, 3, 1, 2, 3, 4]
CRT_N2 = [0, 1, 2, 3, 0, 1, 2, 3]

# Register reset values
DEFAULTS = dict(
    gain_a=0x4000, gain_b=0x4000,   # 2.14 unsigned
    match_th=6,                     # mode distance, field LSBs
    amp_min=32,                     # result amplitude units
    blend_gain=32,                  # 6 bits
    crt_tol=8192,                   # 1/8 turn of 4*t1 - 5*t2
)

MODE_BITS = 25
MODEL_BITS = 128

# Near solve checks and the spatial unwrap reference
STEP_FLOOR = 48              # tap-sum step, counts
STEP_SHIFT = 6               # plus 1/64 of the 16-tap sum
STALE_SHIFT = 6              # last good depth stale beyond 1/64 of itself
PHASE_GATE = TURN // 16      # neighbour's 80 MHz phase within 1/16 turn
LATE_STEPS = 0xF8            # steps at subframes 3 to 7

# Complementary samples of one frequency (0 and 180, 90 and 270 degrees) cancel on a still
# surface whatever its tap sum. Bit j of the complement word is set when pair j fails to
# cancel, and bit 0 of the steps word when any pair does. Pairs 2 and 3 see subframes 4 to 7
# only, so they count as late steps. Pair 3 alone marks a surface that arrived at subframe 7.
COMPLEMENT_PAIRS = ((0, 2), (1, 3), (4, 6), (5, 7))
LATE_COMPLEMENT = 0xC

# 5x5 neighbours (row, column offset), nearest first: Chebyshev distance, then Manhattan
# distance, then row distance, then the offsets themselves
WINDOW_ORDER = (
    (0, -1), (0, 1), (-1, 0), (1, 0), (-1, -1), (-1, 1), (1, -1), (1, 1),
    (0, -2), (0, 2), (-2, 0), (2, 0), (-1, -2), (-1, 2), (1, -2), (1, 2),
    (-2, -1), (-2, 1), (2, -1), (2, 1), (-2, -2), (-2, 2), (2, -2), (2, 2))


def window_order(rows, cols):
    """Neighbours within rows and cols of the pixel, in the order of WINDOW_ORDER."""
    offsets = [(r, c) for r in range(-rows, rows + 1) for c in range(-cols, cols + 1)
               if (r, c) != (0, 0)]
    return tuple(sorted(offsets, key=lambda o: (max(abs(o[0]), abs(o[1])), abs(o[0]) + abs(o[1]),
                                                abs(o[0]), o[0], o[1])))


# 5 rows by 7 columns, studied for edges that move more than two pixels in five subframes
WIDE_WINDOW_ORDER = window_order(2, 3)


def calibrate(raw, offset, gain):
    v = raw - offset
    if v < 0:
        v = 0
    v = (v * gain + 8192) >> 14
    return min(v, 4095)


def calibrate_sample(raw_a, raw_b, off_a, off_b, gain_a, gain_b):
    if raw_a == 4095 or raw_b == 4095:
        return 4095, 4095
    return calibrate(raw_a, off_a, gain_a), calibrate(raw_b, off_b, gain_b)


def cordic_vec(i, q):
    """Vectoring. Returns (angle in 1/65536 turn, magnitude with gain removed)."""
    if i < 0:
        x, y, z = -i, -q, TURN // 2
    else:
        x, y, z = i, q, 0
    x <<= CORDIC_GUARD
    y <<= CORDIC_GUARD
    for k in range(CORDIC_ITER):
        if y >= 0:
            x, y, z = x + (y >> k), y - (x >> k), z + ATAN[k]
        else:
            x, y, z = x - (y >> k), y + (x >> k), z - ATAN[k]
    mag = (x * INV_GAIN + (1 << 17)) >> 18
    return z & (TURN - 1), mag


def cordic_rot(mag, angle):
    """Rotation of (mag, 0) by angle. Returns (i, q) with gain removed."""
    a = angle & (TURN - 1)
    x = ((mag * INV_GAIN + (1 << 15)) >> 16) << CORDIC_GUARD
    y = 0
    if 0x4000 <= a < 0xC000:
        x = -x
        z = a - 0x8000
    else:
        z = a if a < 0x8000 else a - TURN
    for k in range(CORDIC_ITER):
        if z >= 0:
            x, y, z = x - (y >> k), y + (x >> k), z - ATAN[k]
        else:
            x, y, z = x + (y >> k), y - (x >> k), z + ATAN[k]
    return (x + 2) >> 2, (y + 2) >> 2


def phase_to_depth(n, t, r_units):
    return ((n << 16) + t) * r_units + 32768 >> 16


def nearest_wrap(diff):
    """Number of 80 MHz ranges that best bridges diff (0..3)."""
    n = 0
    if diff > R2_UNITS // 2:
        n = 1
    if diff > 3 * R2_UNITS // 2:
        n = 2
    if diff > 5 * R2_UNITS // 2:
        n = 3
    return n


def crt(t1, t2):
    """Returns (n1, n2, residual) for the 5:4 frequency pair."""
    e = 4 * t1 - 5 * t2
    m = (e + 32768) >> 16
    idx = m & 7
    return CRT_N1[idx], CRT_N2[idx], abs(e - (m << 16))


def circ6(a, b):
    d = (a - b) & 63
    return d - 64 if d >= 32 else d


def mode_pack(s, amp, p1, p2):
    return s | (amp << 7) | (p1 << 13) | (p2 << 19)


def mode_unpack(m):
    return m & 127, (m >> 7) & 63, (m >> 13) & 63, (m >> 19) & 63


def mode_distance(x, m):
    xs, xa, x1, x2 = mode_unpack(x)
    ms, ma, m1, m2 = mode_unpack(m)
    return abs(xs - ms) + abs(xa - ma) + abs(circ6(x1, m1)) + abs(circ6(x2, m2))


def mode_average(x, m):
    xs, xa, x1, x2 = mode_unpack(x)
    ms, ma, m1, m2 = mode_unpack(m)
    return mode_pack((xs + ms) >> 1, (xa + ma) >> 1,
                     (m1 + (circ6(x1, m1) >> 1)) & 63, (m2 + (circ6(x2, m2) >> 1)) & 63)


def model_unpack(word):
    modes = [(word >> (MODE_BITS * i)) & ((1 << MODE_BITS) - 1) for i in range(4)]
    return dict(modes=modes,
                lg_depth=(word >> 100) & 0x3FFF,
                lg_amp=(word >> 114) & 0x3FF,
                fill=(word >> 124) & 7,
                lg_valid=(word >> 127) & 1)


def model_pack(st):
    w = 0
    for i, m in enumerate(st['modes']):
        w |= m << (MODE_BITS * i)
    return (w | (st['lg_depth'] << 100) | (st['lg_amp'] << 114)
            | (st['fill'] << 124) | (st['lg_valid'] << 127))


def stage1(a, b, model_word, cfg, row_valid=True, model_clear=False, complement_check=True):
    """Everything before the opening. a, b: calibrated taps of subframes 0..7.
    complement_check False leaves the complementary-sample check out, for a study."""
    raw_sat = any(a[k] == 4095 and b[k] == 4095 for k in range(8))
    d = [a[k] - b[k] for k in range(8)]
    tap_sum = sum(a) + sum(b)

    # tap-sum steps between subframes, bit k for k-1 to k
    sums = [a[k] + b[k] for k in range(8)]
    step_th = STEP_FLOOR + (tap_sum >> STEP_SHIFT)
    steps = 0
    for k in range(1, 8):
        if abs(sums[k] - sums[k - 1]) > step_th:
            steps |= 1 << k
    complement = 0
    if complement_check:
        for j, (k, m) in enumerate(COMPLEMENT_PAIRS):
            if abs(d[k] + d[m]) > step_th:
                complement |= 1 << j
    if complement:
        steps |= 1

    # full two-frequency solve
    t1, m1 = cordic_vec(d[0] - d[2], d[1] - d[3])
    t2, m2 = cordic_vec(d[4] - d[6], d[5] - d[7])
    n1, n2, _ = crt(t1, t2)
    depth1 = phase_to_depth(n1, t1, R1_UNITS)
    depth2 = phase_to_depth(n2, t2, R2_UNITS)
    if depth2 - depth1 > DEPTH_RANGE // 2:
        depth2 -= DEPTH_RANGE
    elif depth1 - depth2 > DEPTH_RANGE // 2:
        depth2 += DEPTH_RANGE
    depth_full = (5 * depth1 + 3 * depth2 + 4) >> 3
    if depth_full < 0:
        depth_full += DEPTH_RANGE
    elif depth_full >= DEPTH_RANGE:
        depth_full -= DEPTH_RANGE
    amp_full = min((m1 + m2) >> 2, 4095)

    st = model_unpack(model_word)
    if model_clear:
        st = dict(modes=[0, 0, 0, 0], lg_depth=0, lg_amp=0, fill=0, lg_valid=0)

    # nearest-in-time solve from subframes 2, 3 (100 MHz) and 6, 7 (80 MHz)
    in_, qn = -2 * d[6], -2 * d[7]
    tn, mn = cordic_vec(in_, qn)
    t1n, _ = cordic_vec(-2 * d[2], -2 * d[3])
    _, n2n, resid = crt(t1n, tn)
    dtn = (tn * R2_UNITS + 32768) >> 16
    lg_depth = st['lg_depth'] << 2
    # A step at subframe 3 or later means that subframes 2, 3 and 6, 7 saw different
    # surfaces, so a residual inside the tolerance is a chance pass.
    verified = (resid <= cfg['crt_tol'] and not steps & LATE_STEPS
                and not complement & LATE_COMPLEMENT)
    verified_depth = n2n * R2_UNITS + dtn
    if verified:
        depth_near = verified_depth
    else:
        depth_near = nearest_wrap(lg_depth - dtn) * R2_UNITS + dtn

    # blend with the last good phasor at 80 MHz
    lg_amp = st['lg_amp'] << 2
    t_lg = ((lg_depth * DEPTH_TO_T2 + 8192) >> 14) & (TURN - 1)
    i_lg, q_lg = cordic_rot(2 * lg_amp, t_lg)
    _, err = cordic_vec(in_ - i_lg, qn - q_lg)
    num = err * cfg['blend_gain']
    den = mn + 2 * lg_amp + 1
    weight = min(16, num // den)
    # The last good phasor shows the old surface when the near solve failed its checks,
    # or when the verified near depth has left the last good one.
    if not verified or abs(verified_depth - lg_depth) > lg_depth >> STALE_SHIFT:
        weight = 16
    ib = (weight * in_ + (16 - weight) * i_lg + 8) >> 4
    qb = (weight * qn + (16 - weight) * q_lg + 8) >> 4
    tb, mb = cordic_vec(ib, qb)
    dtb = (tb * R2_UNITS + 32768) >> 16
    depth_corr = nearest_wrap(depth_near - dtb) * R2_UNITS + dtb
    if depth_corr >= DEPTH_RANGE:
        depth_corr -= DEPTH_RANGE
    amp_corr = min(mb >> 1, 4095)

    # mode update, as in the clustering scheme
    x = mode_pack(min(tap_sum >> 9, 127), amp_full >> 6, t1 >> 10, t2 >> 10)
    invalid = (not row_valid) or raw_sat or amp_full < cfg['amp_min']
    rebuilding = st['fill'] < 4
    raw_motion = 0
    modes = list(st['modes'])
    fill = st['fill']
    if not row_valid:
        pass
    elif rebuilding:
        modes[3 - fill] = x
        fill += 1
    elif not invalid:
        dist = [mode_distance(x, m) for m in modes]
        j = dist.index(min(dist))
        if dist[j] <= cfg['match_th']:
            modes = [mode_average(x, modes[j])] + modes[:j] + modes[j + 1:]
        else:
            modes = [x] + modes[:3]
            raw_motion = 1

    return dict(depth_full=depth_full, amp_full=amp_full,
                depth_corr=depth_corr, amp_corr=amp_corr,
                raw_motion=raw_motion, invalid=int(invalid), rebuilding=int(rebuilding),
                row_valid=int(row_valid),
                modes=modes, fill=fill, lg_depth=st['lg_depth'], lg_amp=st['lg_amp'],
                lg_valid=st['lg_valid'],
                near_verified=int(verified), near_depth=verified_depth if verified else dtn,
                near_phase=tn, steps=steps, complement=complement,
                debug=dict(t1=t1, t2=t2, tn=tn, t1n=t1n, tb=tb, weight=weight, x=x))


def near_usable(s1):
    """A pixel can lend its near depth to a neighbour."""
    return s1['near_verified'] and not s1['invalid']


def spatial_reference(s1, window):
    """Near depth of the first usable neighbour in WINDOW_ORDER whose 80 MHz phase lies
    within PHASE_GATE of the pixel's own. window holds the neighbours' stage 1 results in
    that order, None outside the frame. Returns (found, depth)."""
    for n in window:
        if n is None or not near_usable(n):
            continue
        diff = (n['near_phase'] - s1['near_phase']) & (TURN - 1)
        if min(diff, TURN - diff) <= PHASE_GATE:
            return True, n['near_depth']
    return False, 0


def arrived_last(s1):
    """The pixel's only late step is at subframe 7."""
    complement = s1.get('complement', 0)
    return bool((s1['steps'] >> 7 | complement >> 3) & 1) and not (s1['steps'] & 0x78
                                                                 or complement & 4)


def last_subframe_reference(s1, window):
    """Near depth of the first usable neighbour that lies more than 1/64 of the pixel's last
    good depth away from it. Returns (found, depth)."""
    lg_depth = s1['lg_depth'] << 2
    for n in window:
        if n is not None and near_usable(n) and \
                abs(n['near_depth'] - lg_depth) > lg_depth >> STALE_SHIFT:
            return True, n['near_depth']
    return False, 0


def stage2(s1, motion, window=(), last_subframe=False):
    """After the opening. window: the neighbours' stage 1 results in window order, None
    outside the frame. last_subframe adds the subframe 7 rule, which is studied and not yet
    part of the design. Returns (result word, model word)."""
    lg_depth, lg_amp, lg_valid = s1['lg_depth'], s1['lg_amp'], s1['lg_valid']
    depth_corr = s1['depth_corr']

    # A failed near solve is unwrapped against a verified neighbour before the last good
    # depth. Its blend weight was 16, so the blend added nothing and this is bit exact.
    if not s1['near_verified']:
        found, reference = spatial_reference(s1, window)
        if found:
            dtn = s1['near_depth']
            depth_corr = nearest_wrap(reference - dtn) * R2_UNITS + dtn
            if depth_corr >= DEPTH_RANGE:
                depth_corr -= DEPTH_RANGE

    # A surface that arrived at subframe 7 is in one sample only, which gives no phase, so
    # the pixel takes the depth of a neighbour that the same edge reached earlier.
    if last_subframe and not s1['near_verified'] and arrived_last(s1):
        found, reference = last_subframe_reference(s1, window)
        if found:
            depth_corr = reference - DEPTH_RANGE if reference >= DEPTH_RANGE else reference

    # A static pixel whose tap sum steps inside the frame mixes two surfaces in its full
    # solve, so it is sent corrected and its full solve is not stored.
    stepped = (not motion and (s1['steps'] or s1.get('complement', 0)) and not s1['invalid']
               and lg_valid)
    corrected = (motion and not s1['invalid'] and lg_valid) or stepped
    if corrected:
        depth, amp = depth_corr, s1['amp_corr']
    else:
        depth, amp = s1['depth_full'], s1['amp_full']
        if not motion and not s1['invalid']:
            lg_depth, lg_amp, lg_valid = depth >> 2, min(amp >> 2, 1023), 1
    flags = (int(bool(motion)) | (int(bool(corrected)) << 1)
             | (s1['invalid'] << 2) | (s1['rebuilding'] << 3))
    result = (depth << 16) | (amp << 4) | flags
    model = model_pack(dict(modes=s1['modes'], lg_depth=lg_depth, lg_amp=lg_amp,
                            fill=s1['fill'], lg_valid=lg_valid))
    return result, model


def opening(raw):
    """3x3 erosion then dilation, pixels outside the frame static. raw: list of rows."""
    rows, cols = len(raw), len(raw[0])

    def at(img, r, c):
        return img[r][c] if 0 <= r < rows and 0 <= c < cols else 0

    ero = [[int(all(at(raw, r + i, c + j) for i in (-1, 0, 1) for j in (-1, 0, 1)))
            for c in range(cols)] for r in range(rows)]
    return [[int(any(at(ero, r + i, c + j) for i in (-1, 0, 1) for j in (-1, 0, 1)))
             for c in range(cols)] for r in range(rows)]
