"""Scene files and their rendering into true range, incidence and reflectivity."""
import copy
import json
import math
import os

import numpy as np

from . import sensor

HEIGHT = 240
WIDTH = 320
FRAME_PERIOD = 1.0 / 45.0
SUBFRAME_PERIOD = FRAME_PERIOD / 8
NO_HIT = 1e9


def _merge(base, override):
    merged = copy.deepcopy(base)
    for key, value in override.items():
        if isinstance(value, dict) and isinstance(merged.get(key), dict):
            merged[key] = _merge(merged[key], value)
        else:
            merged[key] = copy.deepcopy(value)
    return merged


def load(path):
    """Scene dict, with a "base" scene file (same folder) merged under it.

    "head_events" replaces the event list of the heads it names.
    """
    with open(path) as handle:
        scene = json.load(handle)
    if 'base' in scene:
        base = load(os.path.join(os.path.dirname(path), scene.pop('base')))
        base.pop('name', None)
        scene = _merge(base, scene)
    for head, events in scene.pop('head_events', {}).items():
        scene['heads'][int(head)]['events'] = events
    scene.setdefault('name', os.path.splitext(os.path.basename(path))[0])
    return scene


def size_settings(scene, size):
    """Rows, first row and frame count of the 'short' or 'full' size."""
    settings = scene['sizes'][size]
    return settings['rows'], settings.get('row_offset', 0), settings['frames']


# Camera rays

def camera_rays(rows, hfov_deg, yaw_deg=0.0):
    focal = (WIDTH / 2) / math.tan(math.radians(hfov_deg) / 2)
    col = np.arange(WIDTH) + 0.5 - WIDTH / 2
    row = np.asarray(rows, dtype=float) + 0.5 - HEIGHT / 2
    x = np.broadcast_to(col[None, :] / focal, (len(row), WIDTH))
    y = np.broadcast_to(-row[:, None] / focal, (len(row), WIDTH))
    d = np.stack([x, y, np.ones_like(x)], axis=-1)
    d /= np.linalg.norm(d, axis=-1, keepdims=True)
    yaw = math.radians(yaw_deg)
    rotation = np.array([[math.cos(yaw), 0, math.sin(yaw)], [0, 1, 0],
                         [-math.sin(yaw), 0, math.cos(yaw)]])
    return d @ rotation.T


# Primitives: each returns (distance along the ray, cosine of incidence)

def hit_plane(d, item, time_s):
    normal = np.asarray(item['normal'], dtype=float)
    normal /= np.linalg.norm(normal)
    point = np.asarray(item['point'], dtype=float)
    along = d @ normal
    with np.errstate(divide='ignore', invalid='ignore'):
        t = (point @ normal) / along
    t = np.where((t > 0) & np.isfinite(t), t, NO_HIT)
    return t, np.abs(along)


def box_corners(item, time_s):
    shift = np.asarray(item.get('velocity', [0, 0, 0]), dtype=float) * time_s
    low = np.asarray(item['min'], dtype=float) + shift
    return low, np.asarray(item['max'], dtype=float) + shift


def hit_box(d, item, time_s):
    low, high = box_corners(item, time_s)
    with np.errstate(divide='ignore', invalid='ignore'):
        t1 = low / d
        t2 = high / d
    near = np.minimum(t1, t2)
    far = np.maximum(t1, t2)
    near = np.where(np.isnan(near), -np.inf, near)
    far = np.where(np.isnan(far), np.inf, far)
    t_near = near.max(axis=-1)
    t_far = far.min(axis=-1)
    axis = near.argmax(axis=-1)
    hit = (t_near < t_far) & (t_near > 0)
    cosine = np.abs(np.take_along_axis(d, axis[..., None], axis=-1)[..., 0])
    return np.where(hit, t_near, NO_HIT), cosine


def fan_angle_deg(item, time_s):
    return item.get('phase_deg', 0.0) + 360.0 * item['rpm'] / 60.0 * time_s


def fan_polar(d, item):
    center = np.asarray(item['center'], dtype=float)
    with np.errstate(divide='ignore', invalid='ignore'):
        t = center[2] / d[..., 2]
    px = t * d[..., 0] - center[0]
    py = t * d[..., 1] - center[1]
    return t, np.hypot(px, py), np.degrees(np.arctan2(py, px))


def hit_fan(d, item, time_s):
    t, radius, angle = fan_polar(d, item)
    pitch = 360.0 / item['blades']
    offset = (angle - fan_angle_deg(item, time_s)) % pitch
    on_blade = np.minimum(offset, pitch - offset) <= item['blade_deg'] / 2
    hub = radius <= item['hub']
    hit = (t > 0) & (hub | ((radius <= item['radius']) & on_blade))
    return np.where(hit, t, NO_HIT), np.abs(d[..., 2])


def fan_region(d, item):
    t, radius, _ = fan_polar(d, item)
    return (t > 0) & (radius > item['hub']) & (radius <= item['radius'])


HITS = dict(plane=hit_plane, box=hit_box, fan=hit_fan)


def matched_reflectivity(item, wall, times):
    """Reflectivity that gives the front face of a box the tap sum of the wall behind it.

    The ratio of the two sums changes across the face, because ambient light does not fall
    off with the angle of view, so the value is centred between the extremes over a grid
    on the face at the given times."""
    ratios = []
    for time_s in times:
        low, high = box_corners(item, time_s)
        for x in np.linspace(low[0], high[0], 5):
            for y in np.linspace(low[1], high[1], 5):
                point = np.array([x, y, low[2]])
                ray = point / np.linalg.norm(point)
                wall_t, wall_cos = hit_plane(ray[None, :], wall, time_s)
                wall_sum = sensor.mean_tap_sum(wall_t[0], wall_cos[0], wall['reflectivity'])
                box_sum = sensor.mean_tap_sum(np.linalg.norm(point), abs(ray[2]), 1.0)
                ratios.append(wall_sum / box_sum)
    return (min(ratios) + max(ratios)) / 2


class HeadScene:
    """What one head sees."""

    def __init__(self, scene, head):
        self.scene = scene
        self.head = head
        self.view = scene['heads'][head]
        self.items = [dict(item) for item in self.view['items']]
        for item in self.items:
            if item['type'] == 'fan':
                item['rpm'] *= scene.get('fan_rpm_scale', 1.0)
        longest = max(size['frames'] for size in scene['sizes'].values())
        for item in self.items:
            if item.get('reflectivity') == 'match':
                wall = self.items[item['match_item']]
                times = np.linspace(0.0, longest * FRAME_PERIOD, 9)
                item['reflectivity'] = (matched_reflectivity(item, wall, times)
                                        * item.get('match_ratio', 1.0))
        self.sensor = sensor.Sensor(scene['seed'], head)

    def rays(self, rows):
        return camera_rays(rows, self.scene.get('hfov_deg', 70.0), self.view.get('yaw_deg', 0.0))

    def truth(self, frame_index, rows):
        """Range, cosine, reflectivity and item index for the eight subframes."""
        d = self.rays(rows)
        shape = (8,) + d.shape[:-1]
        ranges = np.full(shape, NO_HIT)
        cosines = np.zeros(shape)
        reflectivity = np.zeros(shape)
        index = np.full(shape, -1, dtype=np.int64)
        for k in range(8):
            time_s = frame_index * FRAME_PERIOD + k * SUBFRAME_PERIOD
            for number, item in enumerate(self.items):
                t, cosine = HITS[item['type']](d, item, time_s)
                closer = t < ranges[k]
                ranges[k] = np.where(closer, t, ranges[k])
                cosines[k] = np.where(closer, cosine, cosines[k])
                if item['type'] == 'fan' and 'hub_reflectivity' in item:
                    _, radius, _ = fan_polar(d, item)
                    value = np.where(radius <= item['hub'], item['hub_reflectivity'],
                                     item['reflectivity'])
                else:
                    value = item['reflectivity']
                reflectivity[k] = np.where(closer, value, reflectivity[k])
                index[k] = np.where(closer, number, index[k])
        if np.any(ranges >= NO_HIT):
            raise ValueError(f'head {self.head}: some rays hit nothing')
        return dict(range=ranges, cosine=cosines, reflectivity=reflectivity, item=index)

    def fan_pixels(self, rows):
        d = self.rays(rows)
        mask = np.zeros(d.shape[:-1], dtype=bool)
        for item in self.items:
            if item['type'] == 'fan':
                mask |= fan_region(d, item)
        return mask

    def frame(self, frame_index, rows):
        truth = self.truth(frame_index, rows)
        tap_a, tap_b = self.sensor.expose(frame_index, rows, truth['range'], truth['cosine'],
                                          truth['reflectivity'])
        return tap_a, tap_b, truth


def matched_items(head_scene):
    return [n for n, item in enumerate(head_scene.view['items'])
            if item.get('reflectivity') == 'match']


def tap_sum_match(head_scene, frame_index, rows, number=None):
    """Deviation of A+B on the front face of a matched box (the first one unless number is
    given) from A+B of the wall behind it: worst and mean of |ratio - 1| and the lowest and
    highest ratio over the face's pixels, or None."""
    matched = matched_items(head_scene)
    if not matched:
        return None
    number = matched[0] if number is None else number
    item = head_scene.items[number]
    truth = head_scene.truth(frame_index, rows)
    behind = HeadScene(head_scene.scene, head_scene.head)
    behind.items = [other for n, other in enumerate(behind.items) if n not in matched]
    wall = behind.truth(frame_index, rows)
    front = item['min'][2] + item.get('velocity', [0, 0, 0])[2] * frame_index * FRAME_PERIOD
    d = head_scene.rays(rows)
    # indices of the items behind shift down past every matched item before the wall
    wall_number = item['match_item'] - sum(n < item['match_item'] for n in matched)
    on_face = ((truth['item'][0] == number) & (wall['item'][0] == wall_number)
               & (np.abs(truth['range'][0] * d[..., 2] - front) < 1e-6))
    if not on_face.any():
        return None
    box_sum = sensor.mean_tap_sum(truth['range'][0], truth['cosine'][0], truth['reflectivity'][0])
    wall_sum = sensor.mean_tap_sum(wall['range'][0], wall['cosine'][0], wall['reflectivity'][0])
    ratio = (box_sum / wall_sum)[on_face]
    deviation = np.abs(ratio - 1)
    return dict(item=item.get('name', f'item {number}'), frame_index=frame_index,
                pixels=int(on_face.sum()), worst=float(deviation.max()),
                mean=float(deviation.mean()), low=float(ratio.min()), high=float(ratio.max()))
