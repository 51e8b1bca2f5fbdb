"""Near solve checks and stage 2, written from the specification's text alone."""

TURN = 1 << 16
R2_UNITS = 15000                 # 80 MHz range, 0.125 mm
DEPTH_RANGE = 60000
STEP_FLOOR = 48
LATE_STEPS = 0xF8                # subframes 3 to 7
COMPLEMENT_PAIRS = ((0, 2), (1, 3), (4, 6), (5, 7))
LATE_PAIRS = 0xC                 # the pairs of subframes 4 to 7
PHASE_GATE = 4096                # 1/16 turn
WRAP_N2 = [0, 1, 2, 3, 0, 1, 2, 3]

# Neighbour order as printed in the specification (row, column offset)
WINDOW_ORDER = (
    (0, -1), (0, 1), (-1, 0), (1, 0), (-1, -1), (-1, 1), (1, -1), (1, 1),
    (0, -2), (0, 2), (-2, 0), (2, 0), (-1, -2), (-1, 2), (1, -2), (1, 2),
    (-2, -1), (-2, 1), (2, -1), (2, 1), (-2, -2), (-2, 2), (2, -2), (2, 2))


def order_by_rule(offsets):
    """Chebyshev distance, then Manhattan distance, then row distance, then the offsets."""
    return tuple(sorted(offsets, key=lambda o: (max(abs(o[0]), abs(o[1])), abs(o[0]) + abs(o[1]),
                                                abs(o[0]), o[0], o[1])))


# Stage 1 near word

def step_threshold(a, b):
    return STEP_FLOOR + (sum(a) + sum(b) >> 6)


def tap_sum_steps(a, b):
    sums = [x + y for x, y in zip(a, b)]
    threshold = step_threshold(a, b)
    return sum(1 << k for k in range(1, 8) if abs(sums[k] - sums[k - 1]) > threshold)


def complement_pairs(a, b):
    """Bit j set where complementary pair j of the tap differences does not cancel."""
    d = [x - y for x, y in zip(a, b)]
    threshold = step_threshold(a, b)
    return sum(1 << j for j, (k, m) in enumerate(COMPLEMENT_PAIRS)
               if abs(d[k] + d[m]) > threshold)


def step_sizes(a, b):
    """S(k) - S(k-1) for k = 1 to 7."""
    sums = [x + y for x, y in zip(a, b)]
    return [sums[k] - sums[k - 1] for k in range(1, 8)]


def near_solve(t1n, tn):
    """(residual, n2) of the two near phases. The rounding of e is a shift, so a half turn
    rounds up."""
    e = 4 * t1n - 5 * tn
    m = (e + TURN // 2) >> 16
    return abs(e - (m << 16)), WRAP_N2[m % 8]


def dtn(tn):
    return (tn * R2_UNITS + 32768) >> 16


def near_word(a, b, t1n, tn, crt_tol):
    """near_verified, near_depth, near_phase and steps of one pixel."""
    pairs = complement_pairs(a, b)
    steps = tap_sum_steps(a, b) | int(pairs != 0)
    residual, n2 = near_solve(t1n, tn)
    verified = int(residual <= crt_tol and not steps & LATE_STEPS and not pairs & LATE_PAIRS)
    depth = n2 * R2_UNITS + dtn(tn) if verified else dtn(tn)
    return dict(near_verified=verified, near_depth=depth, near_phase=tn, steps=steps,
                residual=residual)


def stale(verified_depth, lg_depth):
    """The verified depth has left the last good depth (both compared in 0.125 mm)."""
    last = 4 * lg_depth
    return abs(verified_depth - last) > last >> 6


def nearest_wraps(diff, counts=range(4)):
    """Every wrap count that puts n x 15,000 nearest to diff. Two come back at a tie."""
    best = min(abs(diff - n * R2_UNITS) for n in counts)
    return {n for n in counts if abs(diff - n * R2_UNITS) == best}


def wrap_range(depth):
    return depth - DEPTH_RANGE if depth >= DEPTH_RANGE else depth


def fallback_depths(tn, lg_depth):
    """Stage 1's unwrap of the 80 MHz near phase against the last good depth. Its text gives
    no wrap at 7.5 m, so we take the one of the spatial unwrap, which the result word's range
    of 0 to 59,999 needs."""
    return {wrap_range(n * R2_UNITS + dtn(tn)) for n in nearest_wraps(4 * lg_depth - dtn(tn))}


# Stage 2

def phase_distance(x, y):
    return min((x - y) % TURN, (y - x) % TURN)


def usable(neighbour):
    return neighbour is not None and neighbour['near_verified'] and not neighbour['invalid']


def find_reference(s1, window, gate=PHASE_GATE):
    """Index into window of the reference neighbour, or None."""
    for index, neighbour in enumerate(window):
        if usable(neighbour) and phase_distance(neighbour['near_phase'], s1['near_phase']) <= gate:
            return index
    return None


def unwrap_to(reference, own_dtn):
    """Depths that the spatial unwrap may give. Two at a tie of nearest_wrap."""
    return {wrap_range(n * R2_UNITS + own_dtn) for n in nearest_wraps(reference - own_dtn)}


def stage2(s1, motion, window):
    """Expected result fields and model word fields after stage 2. depth is a set, which
    holds two values only where nearest_wrap has a tie."""
    invalid, last_valid = s1['invalid'], s1['lg_valid']
    stepped = s1['steps'] != 0
    corrected = int(not invalid and last_valid and (motion or stepped))
    reference = None
    if corrected:
        depths = {s1['depth_corr']}
        amp = s1['amp_corr']
        if not s1['near_verified']:
            reference = find_reference(s1, window)
            if reference is not None:
                depths = unwrap_to(window[reference]['near_depth'], s1['near_depth'])
    else:
        depths = {s1['depth_full']}
        amp = s1['amp_full']

    if not invalid and not motion and not corrected:
        last = dict(lg_depth=s1['depth_full'] >> 2, lg_amp=s1['amp_full'] >> 2, lg_valid=1)
    else:
        last = dict(lg_depth=s1['lg_depth'], lg_amp=s1['lg_amp'], lg_valid=last_valid)
    return dict(depth=depths, amp=amp, motion=int(bool(motion)), corrected=corrected,
                invalid=int(bool(invalid)), rebuilding=int(bool(s1['rebuilding'])),
                modes=list(s1['modes']), fill=s1['fill'], reference=reference, **last)


def result_fields(word):
    return dict(depth=(word >> 16) & 0xFFFF, amp=(word >> 4) & 0xFFF, rebuilding=(word >> 3) & 1,
                invalid=(word >> 2) & 1, corrected=(word >> 1) & 1, motion=word & 1)


def model_fields(word):
    """Model word layout of the interface document."""
    return dict(modes=[(word >> 25 * k) & ((1 << 25) - 1) for k in range(4)],
                lg_depth=(word >> 100) & 0x3FFF, lg_amp=(word >> 114) & 0x3FF,
                fill=(word >> 124) & 7, lg_valid=(word >> 127) & 1)


def differences(expected, result_word, model_word):
    """Names of the fields in which the model's words differ from the expectation."""
    got = dict(result_fields(result_word), **model_fields(model_word))
    wrong = [] if got['depth'] in expected['depth'] else ['depth']
    wrong += [name for name in ('amp', 'motion', 'corrected', 'invalid', 'rebuilding', 'modes',
                                'fill', 'lg_depth', 'lg_amp', 'lg_valid')
              if got[name] != expected[name]]
    return wrong


# Frames

def opening(raw):
    """3x3 erosion, then 3x3 dilation, with every pixel outside the frame static."""
    rows, cols = len(raw), len(raw[0])

    def at(image, r, c):
        return image[r][c] if 0 <= r < rows and 0 <= c < cols else 0

    around = [(i, j) for i in (-1, 0, 1) for j in (-1, 0, 1)]
    eroded = [[int(all(at(raw, r + i, c + j) for i, j in around)) for c in range(cols)]
              for r in range(rows)]
    return [[int(any(at(eroded, r + i, c + j) for i, j in around)) for c in range(cols)]
            for r in range(rows)]


def window_of(frame, r, c):
    rows, cols = len(frame), len(frame[0])
    return [frame[r + i][c + j] if 0 <= r + i < rows and 0 <= c + j < cols else None
            for i, j in WINDOW_ORDER]


def frame_stage2(frame):
    """frame: rows of stage 1 dicts, each with raw_motion. Returns the cleaned mask and the
    expectation of every pixel."""
    mask = opening([[pixel['raw_motion'] for pixel in row] for row in frame])
    expected = [[stage2(frame[r][c], mask[r][c], window_of(frame, r, c))
                 for c in range(len(frame[0]))] for r in range(len(frame))]
    return mask, expected
