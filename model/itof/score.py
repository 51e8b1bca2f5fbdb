"""Scores of the model output against the scene truth.

Moving-edge pixels. A pixel is a changed pixel of a frame when its true range at
subframe 7 differs from its true range at subframe 0 by more than CHANGE_M (1 cm). The
moving-edge pixels of the frame are the changed pixels and every pixel of the frame within
one pixel of one (the 3x3 dilation of the changed set, clipped at the frame border). A
moving-edge pixel is in error when its output depth differs from its true range at
subframe 7 by more than 2% of that range. The share is taken over the moving-edge pixels
whose output carries neither the model-rebuilding flag nor the invalid flag (both left-out
counts are reported). The same pixels are scored for
the corrected output (result word depth) and for the uncorrected full two-frequency solve
of the same subframes. The bar is corrected share <= half the uncorrected share. Still
pixels are the other pixels of the frame without either flag. Stepped pixels are those sent
corrected with the motion flag clear.

Fan pixels are those whose ray meets the disc swept by a fan's blades, hub left out. The
static share is taken over fan pixels of frames whose output carries no rebuilding flag
on any pixel, leaving out pixels flagged invalid. Bar: at least 95%.

The corrected moving-edge pixels in error are also split by cause: the full solve was sent
(the pixel was left static and showed no step, or had no last good value), the surface seen
at subframe 7 arrived only then, the depth lies in the wrong 80 MHz interval (off by more
than WRONG_INTERVAL_M), or none of these (noise of the near solve, a surface that moved
within the frame).

Frames to a full model is the index of the first frame whose output carries no rebuilding
flag on any pixel, less the index of the frame during which the head's clock came back.
Bar: at most 10.
"""
import numpy as np

from .frame import result_fields

CHANGE_M = 0.01
ERROR_SHARE = 0.02
DEPTH_UNIT_M = 0.125e-3
FAN_STATIC_BAR = 0.95
REBUILD_BAR = 10
JUMP_BINS_M = (0.0, 0.5, 1.0, 1.5, 2.0, 10.0)
SMALL_JUMP_M = 0.2
WRONG_INTERVAL_M = 0.9
CAUSES = ('full_solve_sent', 'arrived_at_subframe_7', 'wrong_interval', 'other')


def dilate(mask):
    padded = np.pad(mask, 1)
    rows, cols = mask.shape
    out = np.zeros_like(mask)
    for i in range(3):
        for j in range(3):
            out |= padded[i:i + rows, j:j + cols]
    return out


def frame_index(number, first_frame):
    return (number - first_frame) & 0xFFFF


def empty_edge_stats():
    return dict(frames=0, edge_pixels=0, excluded_invalid=0, excluded_rebuilding=0, scored=0,
                error_corrected=0, error_uncorrected=0, static_scored=0,
                static_error_corrected=0, static_error_uncorrected=0, static_motion=0,
                static_stepped=0, corrected_flagged=0, pixels=0, stepped=0,
                by_arrival={str(k): [0, 0, 0] for k in list(range(8)) + ['ring']},
                by_arrival_small_jump={str(k): [0, 0, 0] for k in range(8)},
                by_jump={f'{low:.1f}-{high:.1f}': [0, 0, 0]
                         for low, high in zip(JUMP_BINS_M[:-1], JUMP_BINS_M[1:])},
                by_near_check=dict(verified=[0, 0, 0], neighbour=[0, 0, 0],
                                   last_good=[0, 0, 0]),
                by_cause={cause: 0 for cause in CAUSES})


ARRIVAL_GROUPS = dict(during_100mhz=(1, 2, 3), between_halves=(4,), during_80mhz=(5, 6, 7))


def add_detection(stats, output, truth, items):
    """Changed pixels of each moving item: count, raw motion and motion after the opening,
    by when the edge arrived."""
    fields = result_fields(output.results)
    changed = np.abs(truth['last'] - truth['first']) > CHANGE_M
    flagged = fields['motion'].astype(bool)
    raw = output.raw_motion.astype(bool)
    counted = changed & ~fields['invalid'].astype(bool) & ~fields['rebuilding'].astype(bool)
    for number, name in items:
        touched = counted & ((truth['item_first'] == number) | (truth['item_last'] == number))
        groups = stats.setdefault(name, {key: [0, 0, 0] for key in ARRIVAL_GROUPS})
        for key, arrivals in ARRIVAL_GROUPS.items():
            group = touched & np.isin(truth['arrival'], arrivals)
            groups[key][0] += int(group.sum())
            groups[key][1] += int((group & raw).sum())
            groups[key][2] += int((group & flagged).sum())


def add_edge_stats(stats, output, truth):
    """One frame. output: FrameOutput; truth: truth_summary of the same frame."""
    fields = result_fields(output.results)
    first, last = truth['first'].astype(float), truth['last'].astype(float)
    changed = np.abs(last - first) > CHANGE_M
    edge = dilate(changed)
    invalid = fields['invalid'].astype(bool)
    rebuilding = fields['rebuilding'].astype(bool)
    scored = edge & ~invalid & ~rebuilding
    out_m = fields['depth'] * DEPTH_UNIT_M
    full_m = output.depth_full * DEPTH_UNIT_M
    bad_corr = np.abs(out_m - last) > ERROR_SHARE * last
    bad_full = np.abs(full_m - last) > ERROR_SHARE * last

    stats['frames'] += 1
    stats['edge_pixels'] += int(edge.sum())
    stats['excluded_invalid'] += int((edge & invalid).sum())
    stats['excluded_rebuilding'] += int((edge & rebuilding & ~invalid).sum())
    stats['scored'] += int(scored.sum())
    stats['error_corrected'] += int((scored & bad_corr).sum())
    stats['error_uncorrected'] += int((scored & bad_full).sum())
    stats['corrected_flagged'] += int((scored & fields['corrected'].astype(bool)).sum())

    still = ~edge & ~invalid & ~rebuilding
    stats['static_scored'] += int(still.sum())
    stats['static_error_corrected'] += int((still & bad_corr).sum())
    stats['static_error_uncorrected'] += int((still & bad_full).sum())
    stats['static_motion'] += int((still & fields['motion'].astype(bool)).sum())
    stepped = fields['corrected'].astype(bool) & ~fields['motion'].astype(bool)
    stats['static_stepped'] += int((still & stepped).sum())
    stats['pixels'] += int((~invalid & ~rebuilding).sum())
    stats['stepped'] += int((~invalid & ~rebuilding & stepped).sum())

    # where the corrected output fails: arrival subframe, jump and near-solve checks
    arrival = truth['arrival']
    for key in stats['by_arrival']:
        group = scored & (changed & (arrival == int(key)) if key != 'ring' else ~changed)
        tally(stats['by_arrival'][key], group, bad_corr, bad_full)
    jump = np.abs(last - first)
    for key in stats['by_arrival_small_jump']:
        group = scored & changed & (arrival == int(key)) & (jump <= SMALL_JUMP_M)
        tally(stats['by_arrival_small_jump'][key], group, bad_corr, bad_full)
    for (low, high), key in zip(zip(JUMP_BINS_M[:-1], JUMP_BINS_M[1:]), stats['by_jump']):
        group = scored & changed & (jump > max(low, CHANGE_M)) & (jump <= high)
        tally(stats['by_jump'][key], group, bad_corr, bad_full)
    wrong = scored & bad_corr
    sent_corrected = fields['corrected'].astype(bool)
    last_only = changed & (arrival == 7)
    far = np.abs(out_m - last) > WRONG_INTERVAL_M
    causes = stats['by_cause']
    causes['full_solve_sent'] += int((wrong & ~sent_corrected).sum())
    wrong &= sent_corrected
    causes['arrived_at_subframe_7'] += int((wrong & last_only).sum())
    causes['wrong_interval'] += int((wrong & ~last_only & far).sum())
    causes['other'] += int((wrong & ~last_only & ~far).sum())

    verified = output.near_verified.astype(bool)
    neighbour = output.near_referenced.astype(bool)
    checks = stats['by_near_check']
    tally(checks['verified'], scored & verified, bad_corr, bad_full)
    tally(checks['neighbour'], scored & neighbour, bad_corr, bad_full)
    tally(checks['last_good'], scored & ~verified & ~neighbour, bad_corr, bad_full)


def tally(counts, group, bad_corr, bad_full):
    counts[0] += int(group.sum())
    counts[1] += int((group & bad_corr).sum())
    counts[2] += int((group & bad_full).sum())


def merge(total, part):
    for key, value in part.items():
        if isinstance(value, dict):
            merge(total.setdefault(key, {}), value)
        elif isinstance(value, list):
            current = total.setdefault(key, [0] * len(value))
            for i, v in enumerate(value):
                current[i] += v
        else:
            total[key] = total.get(key, 0) + value
    return total


def edge_result(stats):
    scored = stats['scored']
    if scored == 0:
        return dict(stats, share_corrected=None, share_uncorrected=None, ratio=None, passed=False)
    corrected = stats['error_corrected'] / scored
    uncorrected = stats['error_uncorrected'] / scored
    ratio = corrected / uncorrected if uncorrected else None
    return dict(stats, share_corrected=corrected, share_uncorrected=uncorrected, ratio=ratio,
                passed=bool(uncorrected and corrected <= 0.5 * uncorrected))


def fan_stats(frames, fan_mask):
    counts = dict(frames=0, pixels=0, static=0, stepped=0, excluded_invalid=0, per_frame=[])
    for output in frames:
        fields = result_fields(output.results)
        if fields['rebuilding'].any():
            continue
        valid = fan_mask & ~fields['invalid'].astype(bool)
        static = valid & ~fields['motion'].astype(bool)
        counts['frames'] += 1
        counts['pixels'] += int(valid.sum())
        counts['static'] += int(static.sum())
        counts['stepped'] += int((static & fields['corrected'].astype(bool)).sum())
        counts['excluded_invalid'] += int((fan_mask & ~valid).sum())
        counts['per_frame'].append(round(static.sum() / max(1, valid.sum()), 4))
    return counts


def fan_result(counts):
    share = counts['static'] / counts['pixels'] if counts['pixels'] else None
    passed = share is not None and share >= FAN_STATIC_BAR
    return dict(counts, share_static=share, passed=bool(passed))


def rebuild_frames(frames, reconnections, first_frame):
    """Frames from each clock return to the first frame with a full model."""
    result = []
    for event in reconnections:
        back_index = event['frame_index_at_return']
        found = None
        for output in frames:
            if output.start_ns <= event['clock_back_ns']:
                continue
            if not result_fields(output.results)['rebuilding'].any():
                found = frame_index(output.number, first_frame)
                break
        count = None if found is None or back_index is None else found - back_index
        result.append(dict(clock_back_ns=event['clock_back_ns'], frame_index_at_return=back_index,
                           first_full_frame_index=found, frames=count))
    return result


def rebuild_result(events):
    measured = [event['frames'] for event in events if event['frames'] is not None]
    return dict(events=events, worst=max(measured) if measured else None,
                unmeasured=len(events) - len(measured),
                passed=bool(measured) and len(measured) == len(events)
                and max(measured) <= REBUILD_BAR)
