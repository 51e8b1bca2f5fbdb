"""Writes a testbench case for a scene: head<h>.link, expected_head<h>.bin and case.json."""
import argparse
import json
import os
import sys

from . import head as head_model
from . import link, scene as scene_module, stimulus, udp

HEAD_BLOCK = 0x1000

# Registers of a head that the counter script reads besides the model's counters
REG_STATUS = 0x001
REG_FRAMES_OUT = 0x013
REG_SDRAM_STALLS = 0x019
# high-water marks and the largest level each FIFO can reach, in words (the result FIFO's
# mark includes its two stages in eth_tx)
FIFO_MARKS = {0x01A: 512, 0x01B: 512, 0x01C: 1026}

ASSUMPTIONS = [
    'SDRAM frame buffers start at zero. A row that is missing from a frame keeps what its '
    'buffer held. A packet that failed its CRC is dropped whole and changes nothing.',
    'Within a frame a packet whose (subframe, row) is not later than the last accepted one '
    'is dropped.',
    'A frame opens on a subframe 0 packet whose frame number differs from the last frame '
    'opened, and settings and the offset table commit are taken at that packet.',
    'A frame closes on the next frame start, on a link loss or after gap_timeout_ns without a '
    'packet. Packets of a closed frame are dropped until the next frame opens.',
    'The frame open at a link loss is output in full, missing rows flagged invalid. The first '
    'frame opened after the link comes back is processed with the model cleared.',
    'Chatter never produces a packet that the receiver accepts.',
    'Register writes of an event are complete before its deadline_ns.',
    'A restart is written 20 us after the last packet before it, and the head sends nothing '
    'more for the retraining time. It closes the open frame as a link loss does.',
    'A reset of proc comes while the open frame\'s subframe 7 arrives. Any row of that frame '
    'may be missing (optional_payloads), and the next frame starts a new model.',
]


def head_case(settings, head, stim, view, out_dir, keep_detail=False, variant=None):
    """Writes the head's stimulus and expected payloads. Returns (case.json entry, model).

    The model reads the stimulus back from its file. With a variant, which is only a study,
    no stimulus is written and the model takes the records as they are."""
    expected_path = os.path.join(out_dir, f'expected_head{head}.bin')
    if variant is None:
        records_path = os.path.join(out_dir, f'head{head}.link')
        link.write_link(records_path, stim.records)
        records = link.read_link(records_path)
    else:
        records = stim.records
    model = head_model.HeadModel(head, settings['rows'], retrain_ns=settings['retrain_ns'],
                                 keep_detail=keep_detail, variant=variant)
    register_events = [(time_ns, writes) for time_ns, writes, _ in stim.register_events]
    proc_resets = [reset['time_ns'] for reset in settings.get('proc_resets', [])]
    payloads = model.run(records, register_events, proc_resets)
    with open(expected_path, 'wb') as out:
        out.write(payloads)

    base = HEAD_BLOCK * (head + 1)
    writes = [dict(time_ns=round(time_ns, 1), deadline_ns=round(deadline, 1),
                   writes=[[base + offset, value] for offset, value in pairs])
              for time_ns, pairs, deadline in stim.register_events]
    frames_out = sorted({int.from_bytes(payloads[i + 4:i + 6], 'big')
                         for i in range(0, len(payloads), udp.PAYLOAD_BYTES)})
    return dict(head=head, cfg=stim.cfg, drift_ppm=view.get('drift_ppm', 0),
                lane_skew_ps=view.get('lane_skew_ps', [0, 0]),
                register_writes=writes, link_events=stim.link_events,
                reconnections=stim.reconnections, corrupted_packets=stim.corrupted,
                expected_payloads=len(payloads) // udp.PAYLOAD_BYTES,
                optional_payloads=[list(key) for key in model.optional],
                frames_out_count=len(frames_out),
                crc_errors=model.crc_errors, dropped_packets=model.dropped_packets,
                counters=dict(model.counts),
                last_packet_end_ns=round(sum_record_time(stim.records), 1)), model


def sum_record_time(records):
    total = 0.0
    for kind, argument, _ in records:
        if kind == link.RECORD_PACKET:
            total += (argument + link.PACKET_PAIRS) * link.BYTE_PAIR_NS
        elif kind == link.RECORD_IDLE:
            total += argument * link.BYTE_PAIR_NS
        elif kind in (link.RECORD_UNPLUG, link.RECORD_CHATTER):
            total += argument
        elif kind == link.RECORD_BYTES:
            total += argument // 2 * link.BYTE_PAIR_NS
    return total


def write_case(scene_path, out_dir, size='short', rows=None, frames=None, spacing='back_to_back',
               subframe_period_ns=None, start_idle_ns=None):
    scene = scene_module.load(scene_path)
    settings, heads = stimulus.build(scene, size, rows, frames, spacing, subframe_period_ns,
                                     start_idle_ns)
    os.makedirs(out_dir, exist_ok=True)
    results = [head_case(settings, stim.head, stim, scene['heads'][stim.head], out_dir)
               for stim in heads]
    host = os.path.join(out_dir, 'host.txt')
    if os.path.exists(host):
        os.remove(host)
    if scene.get('counter_check'):
        with open(host, 'w') as out:
            out.write(counter_script(settings, [model for _, model in results]))
    return write_case_json(out_dir, settings, [entry for entry, _ in results])


def counter_script(settings, models):
    """Host script that reads every head's counters once the links have ended and the last
    frames are out, and expects the counts of the model."""
    if any(model.optional for model in models):
        raise ValueError('the counters cannot be predicted for a scene with optional rows')
    # the last frame may wait for the gap timeout, then takes about a frame to process
    timeout_us = round((settings['gap_timeout_ns'] + 3 * settings['frame_period_ns']) / 1e3)
    lines = ['# Counters once the links have ended, as the model predicts them', 'links']
    for model in models:
        base = HEAD_BLOCK * (model.head + 1)
        lines.append(f"poll {base + REG_FRAMES_OUT:04X} FFFFFFFF "
                     f"{model.counts['frames_out']:08X} {timeout_us}")
    for model in models:
        base = HEAD_BLOCK * (model.head + 1)
        lines.append(f'note head {model.head} counters')
        lines.append(f'read {base + REG_STATUS:04X} 00000003 00000003')
        for offset, name in sorted(head_model.COUNTERS.items()):
            lines.append(f'read {base + offset:04X} FFFFFFFF {model.counts[name]:08X}')
        # The SDRAM write FIFO never fills at the full line rate (specification, section
        # Memory), so calibration never waits for it.
        lines.append(f'read {base + REG_SDRAM_STALLS:04X} FFFFFFFF 00000000')
        for offset, words in FIFO_MARKS.items():
            lines.append(f'within {base + offset:04X} 00000001 {words:08X}')
    lines.append('note end of script')
    return '\n'.join(lines) + '\n'


def write_case_json(out_dir, settings, entries):
    # the testbench's own hook for a proc reset, see itof_head
    plusargs = [arg for reset in settings.get('proc_resets', [])
                for arg in (f"+proc_reset_us={reset['time_ns'] / 1e3:.3f}",
                            f"+proc_reset_len_us={reset['length_ns'] / 1e3:.3f}")]
    case = dict(generator='model/itof/tbgen.py', **settings, plusargs=plusargs, heads=entries,
                assumptions=ASSUMPTIONS)
    with open(os.path.join(out_dir, 'case.json'), 'w') as out:
        out.write(compact_json(case) + '\n')
    return case


def compact_json(value, indent=0):
    """JSON with dicts one key a line and lists of plain values on one line."""
    pad = ' ' * (indent + 1)
    if isinstance(value, dict):
        if not value:
            return '{}'
        items = [f'{pad}{json.dumps(key)}: {compact_json(item, indent + 1)}'
                 for key, item in value.items()]
        return '{\n' + ',\n'.join(items) + '\n' + ' ' * indent + '}'
    if isinstance(value, list) and any(isinstance(item, dict) for item in value):
        items = [pad + compact_json(item, indent + 1) for item in value]
        return '[\n' + ',\n'.join(items) + '\n' + ' ' * indent + ']'
    return json.dumps(value)


def main(argv=None):
    parser = argparse.ArgumentParser(prog='python3 -m itof.tbgen', description=__doc__)
    parser.add_argument('scene')
    parser.add_argument('out_dir')
    parser.add_argument('--size', choices=('short', 'full'), default='short')
    parser.add_argument('--rows', type=int)
    parser.add_argument('--frames', type=int)
    parser.add_argument('--spacing', choices=('back_to_back', 'even'), default='back_to_back')
    parser.add_argument('--subframe-period-us', type=float,
                        help='subframe spacing on the link (default: 2.78 ms scaled by rows/240)')
    parser.add_argument('--start-idle-us', type=float,
                        help='training before the first packet (default 400 us short, 3 ms full)')
    args = parser.parse_args(argv)
    period = None if args.subframe_period_us is None else args.subframe_period_us * 1e3
    start = None if args.start_idle_us is None else args.start_idle_us * 1e3
    try:
        case = write_case(args.scene, args.out_dir, args.size, args.rows, args.frames, args.spacing,
                          period, start)
    except (ValueError, OSError) as error:
        print(f'tbgen: {error}', file=sys.stderr)
        return 1
    counts = ', '.join(f"head {h['head']} {h['expected_payloads']}" for h in case['heads'])
    print(f"tbgen: {case['scene']} {case['rows']} rows x {case['frames']} frames "
          f"into {args.out_dir}: payloads {counts}")
    return 0


if __name__ == '__main__':
    sys.exit(main())
