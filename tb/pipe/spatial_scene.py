"""Frames for the spatial unwrap of stage 2, built cell by cell from exact taps.

Every window puts a failed pixel in its centre, blocks the neighbours ahead of a chosen one
in WINDOW_ORDER and fills the rest with usable decoys. The chosen neighbour, the decoys, the
blockers and the centre's last good depth use different 80 MHz wrap counts, so a wrong pick
changes the result. Cells outside the windows are usable decoys too, which makes a border
term that is not masked show up as well.
"""
import math
import random

from itof import pixel

WIDTH = 320
BASE = 1500                 # tap level
AMP = 1200                  # tap difference amplitude
BUMP = 400                  # tap-sum step, added to both taps of one subframe
PHASE_DEPTH = 4000          # depth within an 80 MHz range of the common phase
DECOY = 3                   # wrap count of the decoys
FAR_SHIFT = 8192            # phase offset well outside the gate
GATE = pixel.PHASE_GATE
PHASE_STEP = 2              # the CORDIC angle is always even, so a phase moves in steps of 2

# Cell kinds: 'ref' verified, 'early' verified with a tap-sum step at subframe 1, 'step' failed
# by a step at subframe 3 or later, 'crt' failed by the residual, 'amp' and 'sat' verified but
# invalid (no amplitude, subframe 0 saturated), 'far+' and 'far-' verified at 1/8 turn from
# the window's phase. A cell also carries its wrap count m and, for a phase inside or at the
# gate, a phase shift.

# neighbours that fail or that cannot be used, in turn
BLOCKERS = ('step', 'amp', 'far+', 'sat', 'crt', 'far-')
MOTION_BLOCKERS = ('step', 'crt', 'far+', 'far-')

_phase_cache = {}


def differences(depth_100, depth_80):
    d = []
    for k in range(8):
        units, depth = (pixel.R1_UNITS, depth_100) if k < 4 else (pixel.R2_UNITS, depth_80)
        d.append(round(AMP * math.cos(2 * math.pi * depth / units - (k % 4) * math.pi / 2)))
    return d


def near_phase(d6, d7):
    return pixel.cordic_vec(-2 * d6, -2 * d7)[0]


def exact_phase(d6, d7, target):
    """Tap differences of subframes 6 and 7 near (d6, d7) whose near angle is exactly target."""
    key = (d6, d7, target)
    if key not in _phase_cache:
        for radius in range(200):
            ring = [(d6 + i, d7 + j) for i in range(-radius, radius + 1) for j in (-radius, radius)]
            ring += [(d6 + i, d7 + j) for i in (-radius, radius) for j in range(1 - radius, radius)]
            hits = [p for p in ring if near_phase(*p) == target]
            if hits:
                _phase_cache[key] = hits[0]
                break
        else:
            raise ValueError(f'no taps near {d6}, {d7} give the phase {target}')
    return _phase_cache[key]


def shift_of(cell):
    return {'far+': FAR_SHIFT, 'far-': -FAR_SHIFT}.get(cell['kind'], cell.get('shift', 0))


def wraps(cell):
    """80 MHz wrap count of the cell's depth, which a phase shift can carry over a range."""
    moved = cell.get('phase_depth', PHASE_DEPTH) + shift_of(cell) * pixel.R2_UNITS / pixel.TURN
    return int(math.floor(moved / pixel.R2_UNITS + cell['m'])) % 4


def cell_taps(cell):
    """Calibrated taps (a, b) of one cell."""
    kind, shift = cell['kind'], shift_of(cell)
    phase_depth = cell.get('phase_depth', PHASE_DEPTH)
    moved = phase_depth + shift * pixel.R2_UNITS / pixel.TURN
    d = differences(moved + pixel.R2_UNITS * cell['m'], moved)
    if shift:
        own = differences(phase_depth, phase_depth)
        target = (near_phase(own[6], own[7]) + shift) & (pixel.TURN - 1)
        d[6], d[7] = exact_phase(d[6], d[7], target)
    if kind == 'crt':
        # the 100 MHz near phasor turned by 1/8 turn puts the residual near half a turn
        turned = differences(moved + pixel.R2_UNITS * cell['m'] + pixel.R1_UNITS / 8, moved)
        d[0], d[1], d[2], d[3] = turned[0], turned[1], turned[2], turned[3]
    if kind == 'amp':
        # a surface too faint to be valid, whose complementary samples still cancel
        d = [round(x / 48) for x in d]
    a = [BASE + (x + 1) // 2 for x in d]
    b = [BASE - x // 2 for x in d]
    bump = {'step': cell.get('bump', 7), 'early': 1}.get(kind)
    if bump is not None:
        a[bump] += BUMP
        b[bump] += BUMP
    if kind == 'sat':
        a[0] = b[0] = 4095
    return a, b


def check_cell(cell, s1):
    """The stage 1 result must have the properties the cell was built for."""
    kind = cell['kind']
    usable_kinds = ('ref', 'early', 'far+', 'far-', 'amp', 'sat')
    problems = []
    if kind in usable_kinds and not s1['near_verified']:
        problems.append('near solve not verified')
    if kind in ('step', 'crt') and s1['near_verified']:
        problems.append('near solve verified')
    if (kind in ('amp', 'sat')) != bool(s1['invalid']):
        problems.append(f"invalid is {s1['invalid']}")
    if kind in ('ref', 'far+', 'far-', 'crt') and s1['steps']:
        problems.append(f"steps {s1['steps']:#x}")
    if kind == 'early' and (not s1['steps'] or s1['steps'] & pixel.LATE_STEPS):
        problems.append(f"steps {s1['steps']:#x}")
    if kind == 'step' and not s1['steps'] & pixel.LATE_STEPS:
        problems.append(f"steps {s1['steps']:#x}")
    if s1['near_verified'] and s1['near_depth'] // pixel.R2_UNITS != wraps(cell):
        problems.append(f"near depth {s1['near_depth']}, wrap {wraps(cell)}")
    if problems:
        raise ValueError(f'cell {cell}: ' + ', '.join(problems))


def model_word(cell, x, depth):
    """Model word: mode 0 is the pixel's own value unless the cell is to be moving."""
    s, amp, p1, p2 = pixel.mode_unpack(x)
    far = [pixel.mode_pack((s + 40 + 20 * i) % 128, amp, p1, p2) for i in range(4)]
    modes = far if cell.get('motion') else [x] + far[1:]
    lg_depth = cell.get('lg', (depth >> 2) & 0x3FFF)
    return pixel.model_pack(dict(modes=modes, lg_depth=lg_depth, lg_amp=300, fill=4,
                                 lg_valid=cell.get('lg_valid', 1)))


def decoy(phase_depth=PHASE_DEPTH):
    return dict(kind='ref', m=DECOY, phase_depth=phase_depth)


def fallback_lg(m, phase_depth=PHASE_DEPTH):
    """Last good depth whose unwrap gives wrap count m."""
    return (phase_depth + pixel.R2_UNITS * m) >> 2


class Layout:
    """Cells of one frame. A window claims its cells, and the cells that the line buffer
    holds in place of its terms beyond the left and right edges must stay decoys."""

    def __init__(self, rows):
        self.rows = rows
        self.cells = {}
        self.decoys = set()
        self.windows = []

    def inside(self, r, c):
        return 0 <= r < self.rows and 0 <= c < WIDTH

    def place(self, r, c, centre, around, tag, expect=None):
        """around: {WINDOW_ORDER index: cell}, expect: the index of the neighbour that must be
        chosen, -1 for none. Returns False when the window does not fit."""
        if not self.inside(r, c):
            return False
        claims = {(r, c): centre}
        keep = set()
        for i, (dr, dc) in enumerate(pixel.WINDOW_ORDER):
            rr, cc = r + dr, c + dc
            if self.inside(rr, cc):
                claims[(rr, cc)] = around.get(i, decoy(centre.get('phase_depth', PHASE_DEPTH)))
            elif 0 <= rr < self.rows:
                # beyond a side edge the line buffer holds the previous or next row
                rr += -1 if cc < 0 else 1
                if self.inside(rr, cc % WIDTH):
                    keep.add((rr, cc % WIDTH))
        if any(p in self.cells or p in self.decoys for p in claims) or any(p in self.cells for p in keep):
            return False
        self.cells.update(claims)
        self.decoys |= keep
        self.windows.append(dict(tag=tag, row=r, column=c, expect=expect))
        return True

    def place_in_row(self, r, centre, around, tag, start=2, expect=None):
        for c in range(start, WIDTH - 2):
            if self.place(r, c, centre, around, tag, expect):
                return c
        return None

    def cell(self, r, c):
        return self.cells.get((r, c), decoy())


def chosen_window(k, in_frame, rng, motion=False, centre_kind='step', bump=3, reference='ref'):
    """A window whose first usable neighbour is k. in_frame: the window indices inside the frame."""
    m = k % 3
    around = {}
    blockers = MOTION_BLOCKERS if motion else BLOCKERS
    for n, i in enumerate(j for j in range(k) if j in in_frame):
        kind = blockers[(n + k) % len(blockers)]
        cell = dict(kind=kind, m=(m + 2) % 3, bump=3 + (n + k) % 5)
        if motion and i < 8:
            cell['motion'] = True
        around[i] = cell
    around[k] = dict(kind=reference, m=m, motion=motion and k < 8)
    if motion:
        for i in range(k + 1, 8):
            around[i] = dict(decoy(), motion=True)
    centre = dict(kind=centre_kind, m=rng.randrange(4), bump=bump, lg=fallback_lg((m + 1) % 3),
                  motion=motion)
    return centre, around


def in_frame_indices(r, c, rows):
    return {i for i, (dr, dc) in enumerate(pixel.WINDOW_ORDER)
            if 0 <= r + dr < rows and 0 <= c + dc < WIDTH}


def blocked_window(rng):
    around = {i: dict(kind=BLOCKERS[i % len(BLOCKERS)], m=rng.randrange(4), bump=3 + i % 5)
              for i in range(24)}
    return dict(kind='step', m=0, bump=5, lg=fallback_lg(2)), around


def gate_window(first_shift, second_shift, phase_depth):
    """The first neighbour at first_shift from the centre's phase, the second at second_shift."""
    around = {0: dict(kind='ref', m=0, shift=first_shift, phase_depth=phase_depth),
              1: dict(kind='ref', m=1, shift=second_shift, phase_depth=phase_depth)}
    centre = dict(kind='step', m=2, bump=6, lg=fallback_lg(2, phase_depth), phase_depth=phase_depth)
    return centre, around


def random_window(rng):
    phase_depth = PHASE_DEPTH
    motion = rng.random() < 0.4
    around = {}
    for i in range(24):
        kind = rng.choice(('ref', 'ref', 'early', 'step', 'crt', 'amp', 'sat', 'far+', 'far-'))
        cell = dict(kind=kind, m=rng.randrange(4), bump=rng.randrange(3, 8), phase_depth=phase_depth,
                    motion=motion and i < 8 and kind not in ('amp', 'sat'))
        if kind == 'ref' and rng.random() < 0.3:
            cell['shift'] = rng.choice((-GATE - PHASE_STEP, -GATE, GATE, GATE + PHASE_STEP))
        around[i] = cell
    centre = dict(kind='crt' if motion else 'step', m=rng.randrange(4), bump=rng.randrange(3, 8),
                  lg=fallback_lg(rng.randrange(4)), motion=motion, lg_valid=int(rng.random() < 0.9))
    return centre, around


def layout_a(rows, rng):
    """Every window position, the side edges and the top and bottom rows."""
    layout = Layout(rows)
    middle = min(3, (rows - 1) // 2)

    # side edges, away from each other's wrapped terms
    for r, c, k in ((1, 0, 23), (rows - 2, WIDTH - 1, 20)):
        in_frame = in_frame_indices(r, c, rows)
        if k in in_frame:
            centre, around = chosen_window(k, in_frame, rng)
            layout.place(r, c, centre, around, f'edge {r},{c}', expect=k)

    in_frame = in_frame_indices(middle, 100, rows)
    for k in sorted(in_frame):
        reference = 'early' if k % 4 == 3 else 'ref'
        centre, around = chosen_window(k, in_frame, rng, bump=3 + k % 5, reference=reference)
        layout.place_in_row(middle, centre, around, f'position {k}', expect=k)
    top_and_bottom(layout, rng, ((0, 22), (0, 23), (1, 22), (rows - 1, 21), (rows - 2, 21)), 150)
    return layout


def top_and_bottom(layout, rng, centres, start, last=195):
    for r, k in centres:
        in_frame = in_frame_indices(r, 100, layout.rows)
        if k not in in_frame:
            continue
        centre, around = chosen_window(k, in_frame, rng)
        column = layout.place_in_row(r, centre, around, f'row {r}, position {k}', start=start, expect=k)
        if column is not None and column > last:
            raise ValueError('row windows reach the columns of the next frame\'s top rows')


def layout_b(rows, rng, corners):
    """Two corners, the top rows below the last frame's decoys, the phase gate, moving
    centres, a blocked window and random windows."""
    layout = Layout(rows)
    middle = min(3, (rows - 1) // 2)
    for r, c in corners:
        in_frame = in_frame_indices(r, c, rows)
        centre, around = chosen_window(max(in_frame), in_frame, rng)
        layout.place(r, c, centre, around, f'corner {r},{c}', expect=max(in_frame))
    top_and_bottom(layout, rng, ((0, 22), (0, 23), (1, 22), (1, 23), (0, 8)), 200, last=WIDTH)

    # gate, with the centre's phase in the middle of the turn and next to its wrap
    wrap_high = round(pixel.R2_UNITS * (pixel.TURN - 1500) / pixel.TURN)
    wrap_low = round(pixel.R2_UNITS * 1500 / pixel.TURN)
    outside = GATE + PHASE_STEP
    for first, second, phase_depth in ((outside, GATE, PHASE_DEPTH), (-outside, -GATE, PHASE_DEPTH),
                                       (GATE, -GATE, PHASE_DEPTH), (-GATE, GATE, PHASE_DEPTH),
                                       (outside, GATE, wrap_high), (-outside, -GATE, wrap_low),
                                       (GATE, 0, wrap_high), (-GATE, 0, wrap_low)):
        centre, around = gate_window(first, second, phase_depth)
        expect = 1 if abs(first) > GATE else 0
        layout.place_in_row(middle, centre, around, f'gate {first} {second}', expect=expect)

    in_frame = in_frame_indices(middle, 100, rows)
    for k in (0, 3, 9, 15, 23):
        if k in in_frame:
            centre, around = chosen_window(k, in_frame, rng, motion=True, centre_kind='crt')
            layout.place_in_row(middle, centre, around, f'moving, position {k}', expect=k)
    centre, around = blocked_window(rng)
    layout.place_in_row(middle, centre, around, 'blocked', expect=-1)
    centre, around = chosen_window(2, set(range(24)), rng)
    centre['lg_valid'] = 0
    layout.place_in_row(middle, centre, around, 'last good not valid')

    for _ in range(40):
        centre, around = random_window(rng)
        layout.place_in_row(middle, centre, around, 'random', start=rng.randrange(2, 190))
    return layout


def layouts(rows, seed):
    rng = random.Random(seed)
    return [layout_a(rows, rng),
            layout_b(rows, rng, ((0, 0), (rows - 1, WIDTH - 1))),
            layout_b(rows, rng, ((0, WIDTH - 1), (rows - 1, 0)))]


def frame_cells(layout, cfg):
    """Taps and model words of a layout, each cell checked against stage 1."""
    taps, models = [], []
    for r in range(layout.rows):
        taps.append([])
        models.append([])
        for c in range(WIDTH):
            cell = layout.cell(r, c)
            a, b = cell_taps(cell)
            s1 = pixel.stage1(a, b, 0, cfg)
            check_cell(cell, s1)
            taps[r].append((a, b))
            models[r].append(model_word(cell, s1['debug']['x'], s1['near_depth']))
    return taps, models
