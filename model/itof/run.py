"""Full-size model run: renders every scene, runs the model, scores it and writes the record."""
import argparse
import multiprocessing
import os
import sys
import time

from . import scene as scene_module, score, stimulus, tbgen
from .variants import VARIANTS

# Constants may be set on the tuning set only. The report set was fixed together with it,
# before any tuning, and is only scored.
TUNING_SCENES = ('room_target', 'approach_a', 'retreat_a', 'lateral_a', 'band_a')
REPORT_SCENES = ('room_walk', 'approach_b', 'retreat_b', 'lateral_b', 'band_b')
EDGE_SCENES = TUNING_SCENES + REPORT_SCENES
SCENES = EDGE_SCENES + ('fan', 'fan_detuned', 'unplug')
VARIANT_SCENES = ('room_target', 'room_walk', 'fan')
EDGE_VARIANT_SCENES = EDGE_SCENES + ('fan',)
FAN_CONTROL_SCENE = 'fan_detuned'
EDGE_BARS = dict({name: f'edge_error_le_half_{name}' for name in EDGE_SCENES},
                 room_target='edge_error_corrected_le_half_uncorrected',
                 room_walk='edge_error_held_out_le_half_uncorrected')
BAR_SCENES = dict({bar: name for name, bar in EDGE_BARS.items()},
                  fan_static_ge_95_percent='fan', fan_check_fails_on_detuned_fan=FAN_CONTROL_SCENE,
                  rebuild_le_10_frames='unplug')
# the change proposed for the design, set beside it head by head in the record
PROPOSED_VARIANT = 'edge_set'
FIGURES_BEGIN = '<!-- figures begin: written by model/itof/run.py -->'
FIGURES_END = '<!-- figures end -->'


def head_job(job):
    scene_path, head, size, out_dir, frames, variant = job
    started = time.time()
    scene = scene_module.load(scene_path)
    settings, (stim,) = stimulus.build(scene, size, frames=frames, keep_truth=True, heads=[head])
    entry, model = tbgen.head_case(settings, head, stim, scene['heads'][head], out_dir,
                                   keep_detail=True,
                                   variant=None if variant is None else VARIANTS[variant])
    first = settings['first_frame']

    view = scene_module.HeadScene(scene, head)
    moving = [(n, item.get('name', f'item {n}')) for n, item in enumerate(view.items)
              if any(item.get('velocity', [0, 0, 0])) or item['type'] == 'fan']
    edges = score.empty_edge_stats()
    detection = {}
    for output in model.frames:
        index = score.frame_index(output.number, first)
        score.add_edge_stats(edges, output, stim.truth[index])
        score.add_detection(detection, output, stim.truth[index], moving)

    rows = range(settings['row_offset'], settings['row_offset'] + settings['rows'])
    match = [scene_module.tap_sum_match(view, index, rows, number)
             for number in scene_module.matched_items(view)
             for index in (0, settings['frames'] // 2, settings['frames'] - 1)]
    fan_mask = view.fan_pixels(rows)
    fan = score.fan_stats(model.frames, fan_mask) if fan_mask.any() else None
    rebuild = score.rebuild_frames(model.frames, stim.reconnections, first)
    closes = {}
    for output in model.frames:
        closes[output.close_reason] = closes.get(output.close_reason, 0) + 1
    return dict(scene=scene['name'], variant=variant, head=head, settings=settings, entry=entry,
                edges=edges, detection=detection,
                tap_sum_match=[m for m in match if m is not None], fan=fan, rebuild=rebuild,
                closes=closes, frames_out=len(model.frames),
                seconds=round(time.time() - started, 1))


def summarise(results, size, elapsed, jobs):
    figures = dict(generator='model/itof/run.py', size=size, jobs=jobs,
                   elapsed_s=round(elapsed, 1), scenes={})
    for name in sorted({r['scene'] for r in results}):
        parts = sorted((r for r in results if r['scene'] == name), key=lambda r: r['head'])
        edges = score.empty_edge_stats()
        for part in parts:
            score.merge(edges, part['edges'])
        entry = dict(rows=parts[0]['settings']['rows'], frames=parts[0]['settings']['frames'],
                     edges=score.edge_result(edges),
                     edges_by_head=[score.edge_result(p['edges']) for p in parts],
                     frames_out=[p['frames_out'] for p in parts],
                     detection=[dict(head=p['head'], items=p['detection']) for p in parts],
                     tap_sum_match=[dict(head=p['head'], frames=p['tap_sum_match'])
                                    for p in parts if p['tap_sum_match']],
                     close_reasons=[p['closes'] for p in parts],
                     head_seconds=[p['seconds'] for p in parts])
        fans = [p['fan'] for p in parts if p['fan'] is not None]
        if fans:
            total = dict(frames=0, pixels=0, static=0, stepped=0, excluded_invalid=0,
                         per_frame=[])
            for fan in fans:
                score.merge(total, {k: v for k, v in fan.items() if k != 'per_frame'})
            entry['fan'] = score.fan_result(total)
            entry['fan_by_head'] = [dict(head=p['head'], **score.fan_result(p['fan']))
                                    for p in parts if p['fan'] is not None]
        rebuilds = [dict(head=p['head'], **event) for p in parts for event in p['rebuild']]
        if rebuilds:
            entry['rebuild'] = score.rebuild_result(rebuilds)
        figures['scenes'][name] = entry

    bars = {}
    for name, bar in EDGE_BARS.items():
        if name in figures['scenes']:
            bars[bar] = figures['scenes'][name]['edges']['passed']
    fan = figures['scenes'].get('fan', {}).get('fan')
    if fan:
        bars['fan_static_ge_95_percent'] = fan['passed']
    control = figures['scenes'].get(FAN_CONTROL_SCENE, {}).get('fan')
    if control:
        # the fan whose pattern never repeats must fail the same check
        bars['fan_check_fails_on_detuned_fan'] = not control['passed']
    rebuild = figures['scenes'].get('unplug', {}).get('rebuild')
    if rebuild:
        bars['rebuild_le_10_frames'] = rebuild['passed']
    figures['bars'] = bars
    return figures


def variant_figures(results):
    """Headline figures of each studied variant, per scene."""
    figures = {}
    for name in sorted({r['variant'] for r in results if r['variant']}):
        scenes = summarise([r for r in results if r['variant'] == name], '', 0, 0)['scenes']
        figures[name] = {}
        for scene_name, entry in scenes.items():
            edges = entry['edges']
            row = dict(share_corrected=edges['share_corrected'],
                       share_uncorrected=edges['share_uncorrected'], ratio=edges['ratio'],
                       head_ratios=head_ratios(entry),
                       scored=edges['scored'], excluded_invalid=edges['excluded_invalid'],
                       static_error_corrected=edges['static_error_corrected'],
                       static_scored=edges['static_scored'],
                       static_stepped=edges['static_stepped'],
                       by_arrival=edges['by_arrival'], by_near_check=edges['by_near_check'])
            if 'fan' in entry:
                row['fan_static'] = entry['fan']['share_static']
            if 'rebuild' in entry:
                row['rebuild_worst'] = entry['rebuild']['worst']
            figures[name][scene_name] = row
    return figures


def scene_set(name):
    return 'tuning' if name in TUNING_SCENES else 'report' if name in REPORT_SCENES else '-'


def ratio_text(value):
    return 'n/a' if value is None else f'{value:.3f}'


def head_ratios(entry):
    return [head['ratio'] for head in entry['edges_by_head']]


def share(part, whole):
    return part / whole if whole else None


def percent(value):
    return 'n/a' if value is None else f'{100 * value:.2f}%'


def figures_table(figures):
    lines = [FIGURES_BEGIN, '',
             f"Size {figures['size']}, {figures['jobs']} processes, {figures['elapsed_s']} s.", '',
             '| Figure | Scene | Value | Bar | Met |', '|---|---|---|---|---|']
    scenes = figures['scenes']
    for name, entry in scenes.items():
        edges = entry['edges']
        if name in EDGE_BARS:
            bar, met = 'corrected <= half of uncorrected', 'yes' if edges['passed'] else 'no'
        else:
            bar, met = 'reported only', '-'
        lines.append(f"| Moving-edge pixels off by > 2%, corrected | {name} | "
                     f"{percent(edges['share_corrected'])} of {edges['scored']} | {bar} | {met} |")
        ratio = '' if edges['ratio'] is None else f", ratio {edges['ratio']:.3f}"
        lines.append(f"| Moving-edge pixels off by > 2%, uncorrected | {name} | "
                     f"{percent(edges['share_uncorrected'])}{ratio} | | |")
        lines.append(f"| Still pixels off by > 2%, corrected | {name} | "
                     f"{edges['static_error_corrected']} of {edges['static_scored']} | "
                     f"reported only | - |")
        lines.append(f"| Pixels sent corrected with the motion flag clear | {name} | "
                     f"{percent(share(edges['stepped'], edges['pixels']))} of {edges['pixels']} | "
                     f"reported only | - |")
        if 'fan' in entry:
            fan = entry['fan']
            if name == FAN_CONTROL_SCENE:
                bar, met = '< 95% (control)', 'yes' if not fan['passed'] else 'no'
            else:
                bar, met = '>= 95%', 'yes' if fan['passed'] else 'no'
            lines.append(f"| Fan pixels classed static, model full | {name} | "
                         f"{percent(fan['share_static'])} of {fan['pixels']} | {bar} | {met} |")
            lines.append(f"| Fan pixels sent corrected with the motion flag clear | {name} | "
                         f"{percent(share(fan['stepped'], fan['pixels']))} | reported only | - |")
        if 'rebuild' in entry:
            rebuild = entry['rebuild']
            counts = ', '.join('-' if r['frames'] is None else str(r['frames'])
                               for r in rebuild['events'])
            lines.append(f"| Frames from clock return to a full model | {name} | {counts} | "
                         f"<= 10 | {'yes' if rebuild['passed'] else 'no'} |")
    edge_names = [name for name in EDGE_SCENES if name in scenes]
    if edge_names:
        lines += ['', 'Moving-edge ratio (corrected share over uncorrected share) of every head:',
                  '', '| Scene | Set | Scene ratio | Head 0 | Head 1 | Head 2 | Head 3 '
                  '| Uncorrected share by head |', '|---|---|---|---|---|---|---|---|']
        for name in edge_names:
            entry = scenes[name]
            heads = entry['edges_by_head']
            cells = ' | '.join(ratio_text(head['ratio']) for head in heads)
            shares = ', '.join(percent(head['share_uncorrected']) for head in heads)
            lines.append(f"| {name} | {scene_set(name)} | {ratio_text(entry['edges']['ratio'])} "
                         f"| {cells} | {shares} |")
    if edge_names:
        lines += ['', 'Corrected moving-edge pixels in error, by cause, as a share of the '
                  'uncorrected ones (the four add up to the ratio):', '',
                  '| Scene | Head | Uncorrected in error | Full solve sent | Arrived at subframe 7 '
                  '| Wrong interval | Other |', '|---|---|---|---|---|---|---|']
        for name in edge_names:
            for head, edges in enumerate(scenes[name]['edges_by_head']):
                whole = edges['error_uncorrected']
                cells = ' | '.join(ratio_text(share(edges['by_cause'][cause], whole))
                                   for cause in score.CAUSES)
                lines.append(f'| {name} | {head} | {whole} | {cells} |')
    proposed = figures.get('variants', {}).get(PROPOSED_VARIANT, {})
    compared = [name for name in edge_names if name in proposed]
    if compared:
        lines += ['', f'Ratio of every head, design and {PROPOSED_VARIANT}:', '',
                  f'| Scene | Set | Head | Design | {PROPOSED_VARIANT} |', '|---|---|---|---|---|']
        for name in compared:
            after = proposed[name]['head_ratios']
            for head, edges in enumerate(scenes[name]['edges_by_head']):
                lines.append(f"| {name} | {scene_set(name)} | {head} | "
                             f"{ratio_text(edges['ratio'])} | {ratio_text(after[head])} |")
            lines.append(f"| {name} | {scene_set(name)} | all | "
                         f"{ratio_text(scenes[name]['edges']['ratio'])} | "
                         f"{ratio_text(proposed[name]['ratio'])} |")
    if figures.get('variants'):
        lines += ['', 'Variants studied (not the design), same scenes and stimulus:', '',
                  '| Variant | Scene | Corrected | Uncorrected | Ratio | Head ratios '
                  '| Invalid excluded | Still off | Fan static |',
                  '|---|---|---|---|---|---|---|---|---|']
        for name, variant_scenes in figures['variants'].items():
            for scene_name, row in variant_scenes.items():
                if scene_name not in EDGE_BARS and scene_name != 'fan':
                    continue
                heads = ', '.join(ratio_text(value) for value in row['head_ratios'])
                lines.append(f"| {name} | {scene_name} | {percent(row['share_corrected'])} | "
                             f"{percent(row['share_uncorrected'])} | {ratio_text(row['ratio'])} "
                             f"| {heads} | {row['excluded_invalid']} | "
                             f"{row['static_error_corrected']} | "
                             f"{percent(row.get('fan_static'))} |")
    lines += ['', FIGURES_END]
    return '\n'.join(lines)


def update_record(record_dir, figures):
    os.makedirs(record_dir, exist_ok=True)
    with open(os.path.join(record_dir, 'figures.json'), 'w') as out:
        out.write(tbgen.compact_json(figures) + '\n')
    readme = os.path.join(record_dir, 'README.md')
    table = figures_table(figures)
    text = open(readme).read() if os.path.exists(readme) else '# Model run\n\n'
    if FIGURES_BEGIN in text and FIGURES_END in text:
        head, rest = text.split(FIGURES_BEGIN, 1)
        text = head + table + rest.split(FIGURES_END, 1)[1]
    else:
        text = text.rstrip('\n') + '\n\n' + table + '\n'
    with open(readme, 'w') as out:
        out.write(text)


def main(argv=None):
    parser = argparse.ArgumentParser(prog='python3 -m itof.run', description=__doc__)
    parser.add_argument('--scene-dir', default='tests/cases/scenes')
    parser.add_argument('--scenes', default=','.join(SCENES))
    parser.add_argument('--size', choices=('short', 'full'), default='full')
    parser.add_argument('--frames', type=int)
    parser.add_argument('--jobs', type=int, default=4)
    parser.add_argument('--out', default='build/model/full')
    parser.add_argument('--record', help='folder for figures.json and README.md')
    parser.add_argument('--variant-scenes', default=','.join(VARIANT_SCENES))
    parser.add_argument('--variants', default='',
                        help='comma-separated variants to study besides the design: '
                        + ', '.join(VARIANTS))
    parser.add_argument('--edge-variant-scenes', default=','.join(EDGE_VARIANT_SCENES))
    parser.add_argument('--edge-variants', default='',
                        help='comma-separated variants run on the edge variant scenes')
    args = parser.parse_args(argv)

    started = time.time()
    variants = [(None, args.scenes)]
    variants += [(name, args.variant_scenes) for name in args.variants.split(',') if name]
    variants += [(name, args.edge_variant_scenes)
                 for name in args.edge_variants.split(',') if name]
    for name, _ in variants[1:]:
        if name not in VARIANTS:
            parser.error(f'unknown variant {name}')
    if len({name for name, _ in variants}) != len(variants):
        parser.error('a variant is named twice')
    jobs = []
    for variant, scene_list in variants:
        for name in scene_list.split(','):
            path = os.path.join(args.scene_dir, f'{name}.json')
            out_dir = os.path.join(args.out, name) if variant is None else \
                os.path.join(args.out, 'variants', variant, name)
            os.makedirs(out_dir, exist_ok=True)
            for head in range(len(scene_module.load(path)['heads'])):
                jobs.append((path, head, args.size, out_dir, args.frames, variant))
    with multiprocessing.Pool(args.jobs) as pool:
        everything = pool.map(head_job, jobs, chunksize=1)
    results = [r for r in everything if r['variant'] is None]

    for name in {r['scene'] for r in results}:
        parts = sorted((r for r in results if r['scene'] == name), key=lambda r: r['head'])
        tbgen.write_case_json(os.path.join(args.out, name), parts[0]['settings'],
                              [p['entry'] for p in parts])
    figures = summarise(results, args.size, time.time() - started, args.jobs)
    for bar, scene_name in BAR_SCENES.items():
        if scene_name in args.scenes.split(','):
            figures['bars'].setdefault(bar, False)
    figures['variants'] = variant_figures(everything)
    with open(os.path.join(args.out, 'figures.json'), 'w') as out:
        out.write(tbgen.compact_json(figures) + '\n')
    if args.record:
        update_record(args.record, figures)
    print(figures_table(figures))
    # the record is written first, so a missed bar still leaves its figures behind
    failed = [name for name, met in figures['bars'].items() if not met]
    print('model run: bars missed: ' + ', '.join(failed) if failed else 'model run: every bar met')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
