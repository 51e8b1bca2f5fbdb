"""Changes to the pipeline studied against the design. None is used unless run.py asks."""
import numpy as np

from . import frame as fm
from .pixel import DEPTH_TO_T2, STALE_SHIFT, TURN, WIDE_WINDOW_ORDER, WINDOW_ORDER


# Openings

def _vertical_shifts(mask):
    padded = np.pad(mask, ((1, 1), (0, 0)))
    rows = mask.shape[0]
    return [padded[i:i + rows] for i in range(3)]


def vertical_opening(raw):
    """Opening with a 3x1 column, pixels outside the frame static. A band of motion one
    pixel wide survives as long as it is three rows high."""
    raw = np.asarray(raw).astype(bool)
    eroded = np.logical_and.reduce(_vertical_shifts(raw))
    return np.logical_or.reduce(_vertical_shifts(eroded)).astype(fm.I64)


def no_opening(raw):
    return np.asarray(raw).astype(fm.I64)


# Unwrap of a failed near solve without a verified neighbour

def mode_wrap(fallback, tn, state, cfg):
    """Unwrap with the 100 MHz phase of the stored mode whose 80 MHz phase is nearest, when
    one lies within two steps (11 degrees), instead of the last good depth."""
    best = np.full(tn.shape, 99, dtype=fm.I64)
    wrap = fallback.copy()
    for j in range(4):
        _, _, p1, p2 = fm.mode_unpack(state.modes[..., j])
        distance = np.abs(fm.circ6(tn >> 10, p2))
        _, n2, resid = fm.crt((p1 << 10) + 512, tn)
        better = (distance < best) & (distance <= 2) & (resid <= cfg['crt_tol']) & (state.fill >= 4)
        wrap = np.where(better, n2, wrap)
        best = np.where(better, distance, best)
    return wrap


# Result words

def set_invalid(result, pixels):
    return np.where(pixels, result | 4, result)


def corrected(result):
    return ((result >> 1) & 1) == 1


def unsure_invalid(result, s1, cfg):
    """A corrected pixel still unwrapped against the last good depth (near solve failed its
    checks and no verified neighbour in the window) is sent invalid."""
    found, _ = fm.spatial_reference(s1)
    return set_invalid(result, corrected(result) & (s1['near_verified'] == 0) & ~found)


def last_step_invalid(result, s1, cfg):
    """A corrected pixel whose tap sum steps at subframe 7 is sent invalid. Its new surface
    is in one subframe only, and one two-tap sample gives no phase."""
    return set_invalid(result, corrected(result) & ((s1['steps'] >> 7) & 1 == 1))


# Near phases against the last good depth

DEPTH_TO_T1 = round(2 ** 14 * TURN / 12000)
# same width as the phase gate, and not tuned
LAST_GOOD_MATCH = TURN // 16


def _phase_match(phase, reference):
    diff = (fm.as_i64(phase) - reference) & (TURN - 1)
    return np.minimum(diff, TURN - diff) <= LAST_GOOD_MATCH


def last_good_matches(t1n, tn, state):
    """Whether t1n and tn lie within LAST_GOOD_MATCH of the last good depth's 100 MHz and
    80 MHz phases, where there is a last good depth."""
    lg_depth = state.lg_depth << 2
    t1_lg = ((lg_depth * DEPTH_TO_T1 + 8192) >> 14) & (TURN - 1)
    t2_lg = ((lg_depth * DEPTH_TO_T2 + 8192) >> 14) & (TURN - 1)
    known = state.lg_valid == 1
    return known, _phase_match(t1n, t1_lg), _phase_match(tn, t2_lg)


def one_phase_check(verified, t1n, tn, state):
    """A near solve is not verified when one of its two phases matches the last good depth
    and the other does not. One pair then still sees the old surface."""
    known, match1, match2 = last_good_matches(t1n, tn, state)
    return verified & ~(known & (match1 != match2)), np.zeros_like(verified)


def returning_background(verified, t1n, tn, state):
    """A near solve that failed its checks, whose 80 MHz pair matches the last good depth
    and whose 100 MHz pair does not, shows the background coming back during the frame. It
    is unwrapped against the last good depth, never against a neighbour, which may still
    show the target."""
    known, match1, match2 = last_good_matches(t1n, tn, state)
    return verified, known & ~match1 & match2 & ~verified


def returning_background_forced(verified, t1n, tn, state):
    """As returning_background, and a verified pixel with the same phase pattern is no
    longer verified, so it takes the same path."""
    known, match1, match2 = last_good_matches(t1n, tn, state)
    back = known & ~match1 & match2
    return verified & ~back, back


def both_near_checks(verified, t1n, tn, state):
    verified, _ = one_phase_check(verified, t1n, tn, state)
    return returning_background(verified, t1n, tn, state)


def stepped_unsure(result, s1):
    """Static pixels sent corrected for a tap-sum step whose near solve is neither verified
    nor unwrapped against a neighbour. A pixel kept on the last good depth as returning
    background is left out."""
    return (corrected(result) & ((result & 1) == 0) & (s1['near_verified'] == 0)
            & ~s1['near_referenced'].astype(bool) & (s1['fallback_only'] == 0))


def stepped_unsure_full(result, s1, cfg):
    """Such a pixel sends its full solve with the corrected flag clear. It is still not
    stored as the last good value."""
    pixels = stepped_unsure(result, s1)
    full = (s1['depth_full'] << 16) | (s1['amp_full'] << 4) | (result & 0xD)
    return np.where(pixels, full, result)


def stepped_unsure_invalid(result, s1, cfg):
    return set_invalid(result, stepped_unsure(result, s1))


# Neighbours that stage 1 of pixel (r, c) has already seen in scan order and that one row
# of line buffer holds: (r, c-2), (r, c-1) and (r-1, c-2) to (r-1, c+2)
CAUSAL_WINDOW = tuple(offset for offset in WINDOW_ORDER
                      if offset[0] == -1 or (offset[0] == 0 and offset[1] < 0))


# Static pixel whose verified near depth has left its last good depth

def creeping_static(result, s1, cfg):
    """A pixel sent its full solve with neither flag, whose verified near depth lies more than
    1/64 of its last good depth from it, is sent corrected. Its full solve is still stored."""
    lg_depth = s1['lg_depth'] << 2
    pixels = (((result & 7) == 0) & (s1['lg_valid'] == 1) & (s1['near_verified'] == 1)
              & (np.abs(s1['near_depth'] - lg_depth) > (lg_depth >> STALE_SHIFT)))
    word = (s1['depth_corr'] << 16) | (s1['amp_corr'] << 4) | (result & 0xF) | 2
    return np.where(pixels, word, result)


# the wide window and the subframe 7 rule together, measured and not carried to the RTL
EDGE_SET = dict(stage2=dict(window=WIDE_WINDOW_ORDER, last_subframe=True))

VARIANTS = dict(
    no_opening=dict(opening=no_opening),
    vertical_opening=dict(opening=vertical_opening),
    mode_wrap=dict(stage1=dict(near_wrap=mode_wrap)),
    unsure_invalid=dict(output=unsure_invalid),
    last_step_invalid=dict(output=last_step_invalid),
    causal_window=dict(stage2=dict(window=CAUSAL_WINDOW)),
    blend_gain_63=dict(cfg=dict(blend_gain=63)),
    no_spatial_reference=dict(stage2=dict(window=())),
    no_phase_gate=dict(stage2=dict(gate=None)),
    no_step_check=dict(stage1=dict(step_check=False)),
    no_stale_weight=dict(stage1=dict(stale_check=False)),
    no_stepped_output=dict(stage2=dict(stepped_output=False)),
    one_phase_check=dict(stage1=dict(near_check=one_phase_check)),
    returning_background=dict(stage1=dict(near_check=returning_background),
                              stage2=dict(fallback_only=True)),
    returning_background_forced=dict(stage1=dict(near_check=returning_background_forced),
                                     stage2=dict(fallback_only=True)),
    store_unstepped_only=dict(stage2=dict(store_stepped=False)),
    stepped_unsure_full=dict(output=stepped_unsure_full),
    stepped_unsure_invalid=dict(output=stepped_unsure_invalid),
    review_all=dict(stage1=dict(near_check=both_near_checks),
                    stage2=dict(fallback_only=True, store_stepped=False),
                    output=stepped_unsure_invalid),
    no_complement_check=dict(stage1=dict(complement_check=False)),
    wide_window=dict(stage2=dict(window=WIDE_WINDOW_ORDER)),
    last_subframe=dict(stage2=dict(last_subframe=True)),
    edge_set=EDGE_SET,
    creeping_static=dict(output=creeping_static),
)
