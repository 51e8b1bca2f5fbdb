# Frame model

The model in `itof/` follows a head from its line packets to its UDP payloads, bit for bit.
`pixel.py` defines the pixel arithmetic one pixel at a time, and `frame.py` does exactly
the same over whole frames with NumPy (int64). Around that, `head.py` keeps what a head
holds across frames: the receiver state, the two SDRAM frame buffers, the registers with
the offset table copies, and the 128-bit model words. The scene generator renders what
each head sees, and `tbgen` turns a scene into testbench stimulus and expected output.

Stage 2 of a pixel sees the stage 1 results of its 5x5 window. `frame.py` forms the window
by shifting whole frames, so a neighbour beyond an edge of the frame is simply absent and
never lends its near depth. That is the rule of the delay line as well, where those slots
belong to the other frame, to flush slots or to the other end of a row.

| Module | Contents |
|---|---|
| `pixel.py` | normative scalar pixel arithmetic, with the studied wide window and subframe 7 rule behind options that default to the design |
| `frame.py` | calibration, 4:3 packing, CORDIC, solves, mode update, opening and stage 2 with its 5x5 window over arrays |
| `link.py` | line packets, CRC-16/CCITT-FALSE, `.link` stimulus records |
| `udp.py` | UDP stream payloads |
| `head.py` | one head across frames, from link records to payloads |
| `sensor.py` | two-tap sensor with noise, gain mismatch and dark offsets (assumed figures in its header) |
| `scene.py` | scene files, ray casting of planes, boxes and fans |
| `stimulus.py` | link schedule, pulls and stalls, register writes |
| `tbgen.py` | testbench case writer |
| `compare.py` | received against expected payloads |
| `score.py` | moving-edge error, fan static share, frames to a full model |
| `run.py` | full-size run of every scene and the run record |
| `variants.py` | pipeline changes studied against the design, never used by default |

Every module runs from `model/` on the path, for example
`PYTHONPATH=model python3 -m itof.tbgen tests/cases/scenes/room_target.json build/cases/room_target`.

## Frame rules of a head

The receiver opens a frame on a subframe 0 packet whose frame number differs from the last
frame it opened. The head settings (`GAIN_A` to `CRT_TOL`) are captured at that packet, and a
pending offset table commit swaps the copies there too, so one set of values serves all
eight subframes and the processing of that frame. Every accepted packet of the open frame
is calibrated and written to buffer `frame mod 2`. A packet that failed its CRC or has a
malformed header is only counted, because the receiver holds each row until its CRC and
header have passed.

A frame closes on the first of these:

- a packet with another frame number (next frame start),
- a link loss (an unplug or chatter record),
- no packet for `GAP_TIMEOUT_NS` = 3.0 ms, which is longer than the 2.78 ms subframe period
  and more than twice the 1.24 ms that can pass between subframes at the full line rate.

A closed frame is processed as a whole and every row is sent. A row is flagged invalid when
one of its eight subframe rows is missing or failed its CRC. Its pixels carry the invalid
flag and leave their model words as they were, and their depth is computed from whatever
the buffer holds (the buffers start at zero). Packets of a closed frame are dropped, and so
is every packet until a new frame opens.

The first frame opened after power-up, after a link loss and after a restart
(`CONTROL` bit 0) is processed with the model cleared. The modes then fill over four frames,
during which results carry the model-rebuilding flag. After a link loss nothing is received
for `retrain_ns` after the clock comes back. A subframe 0 packet inside that time would make
the result depend on the receiver's training time, so the model refuses such a stimulus.

## Scenes

A scene file (`tests/cases/scenes/*.json`) names a seed, the first frame number, the two
sizes and, for each of the four heads, the primitives it sees and the events of its link.
`base` takes another scene file as the starting point, and `head_events` replaces the
event lists of the heads it names. The camera is a pinhole at the origin looking along +z
with +y up (70 degrees across, 320 x 240), the floor at y = -0.35 m. Subframe `k` of
frame `i` shows the scene at `i / 45 s + k * 2.78 ms`.

| Scene | Heads | What it exercises |
|---|---|---|
| `room_target` | four rooms with walls at 3.6 to 4.4 m and boxes at 1.5 to 2.5 m moving at 1 to 2 m/s | edges arriving in both halves of a frame, a panel whose tap sum is within about 1% of the wall behind it and 1.5 m in front of it (same 100 MHz phase), a saturating retroreflective marker, a CRC error (head 2), register changes during the run |
| `fan` | fans of three and four blades whose patterns repeat every three or four frames | fan pixels staying background |
| `fan_detuned` | the fans 3.7% faster, so the pattern never repeats | control for the fan check, which must fail here |
| `unplug` | `room_target`, with head 2 pulled during subframe 7, 2, 0 and 5 (full size) or 7 and 2 (short), with chatter, plus a 4 ms stall that the gap timeout closes | link loss, reconnection, rebuild, gap close |
| `room_walk` | four other rooms (a corridor 5.2 m deep, a slanted back wall, a low ceiling), a walker coming towards the camera at 1.8 m/s, a load moving down the image at 1.2 m/s, targets from 8 cm to 1 m wide at 1.2 to 4.3 m moving at 0.6 to 2.5 m/s, a near cart passing in front of a far box | held-out check of the correction, written after the near-solve constants were set on `room_target` and never used to set them |
| `approach_a`, `approach_b` | a near and a far target a head coming towards the camera at 0.5, 1.0, 2.0 and 3.0 m/s (heads 0 to 3), from 1.1 to 5.5 m, straight on (a) or at an angle (b, with a walker, a pallet, a cart and a 20 cm box) | approaching targets at several speeds and ranges |
| `retreat_a`, `retreat_b` | the same targets moving away at the same speeds | retreating targets |
| `lateral_a`, `lateral_b` | targets crossing the image at the same speeds at 1.5 to 4.6 m (b also a pole, a load moving down and a 20 cm box) | sideways motion |
| `band_a`, `band_b` | panels whose tap sum is 10, 15, 20 and 25% above and below that of the wall behind them (`match_ratio`), 0.3 to 2.0 m in front of it, moving sideways, down or slowly towards the camera | targets that make no tap-sum step |

The edge scenes are split into two sets, fixed together before any constant was set on
them. Constants may be chosen on the tuning set (`room_target`, `approach_a`, `retreat_a`,
`lateral_a`, `band_a`). The report set (`room_walk`, `approach_b`, `retreat_b`,
`lateral_b`, `band_b`) comes from other rooms, seeds and targets of the same kinds and is
only scored. `run.py` lists both, and every edge scene carries the bar of the correction.

A matched box (`"reflectivity": "match"`) takes the reflectivity that gives its front face
the tap sum of the item `match_item` behind it, times `match_ratio` (1.0 unless given).
Ambient light does not fall off with the angle of view, so the ratio drifts by a few percent
as a panel crosses the image. `run.py` records the lowest and highest ratio on the face of
every matched box in the first, middle and last frame.

The short size is 320 x 8 (a band of the full image) for 10 to 15 frames, the full size
320 x 240 for 30 to 34 frames. Full-size data is rendered into `build/` only.

Event kinds: `pull` (from a position to a position, with optional chatter before and
after), `stall` (the head sends nothing for a time, then goes on where it stopped),
`corrupt` (one bit of one packet, with `fix_crc` to send the CRC of the changed packet),
`length` (one packet cut short or run on into noise, `bytes` long), `garbage` (noise on
running lanes for `duration_ns`, then training bytes for the retraining time, with the
packets from one position to another not sent), `registers` (writes and offset changes,
with an optional commit), `restart`, `drop`, `reorder` and `extra_rows`. A position is a
frame index, a subframe and a fraction of the rows. Noise never holds the training byte or
a start byte, so the receiver can neither resynchronise inside it nor frame a false packet.

The scenes below are made for the top-level testbench and are not scored.

| Scene | What it exercises |
|---|---|
| `restart` | heads 1 and 3 restarted by register in mid-frame and in subframe 7 |
| `frame_errors` | subframe 0 lost (head 0), rows past the frame (head 1), the last rows of every subframe lost (head 2), a repeated and a swapped row (head 3) |
| `proc_reset` | proc reset alone in subframe 7 of frame 4 |
| `link_errors` | header bytes corrupted, one with its CRC made right (head 0), a 900 and a 1,000-byte packet (head 1), `GAIN_A` and `MATCH_TH` written in one subframe (head 2), 300 us of noise that retrains the lanes (head 3) |

## Counters

The model counts what the register map's head counters count: `FRAMES_IN`, `CRC_ERRORS`,
`ROWS_INVALID`, `FRAMES_OUT`, `FRAMES_DROPPED` (always 0, because the model never holds a
buffer), `FRAMES_NO_START`, `LINK_LOSSES` (one for each run of unplug and chatter records),
`RETRAINS` (one for each stretch of noise), `ROWS_MALFORMED` and `RESTARTS`. A packet is
taken in this order: inside the retraining time it is lost uncounted, then a failed CRC
counts in `CRC_ERRORS`, then nonzero spare bits of the subframe byte or a row of `ROWS` or
more count in `ROWS_MALFORMED`. A short packet counts in `ROWS_MALFORMED` when the next
start bytes come inside its length, and otherwise in `CRC_ERRORS`, because the receiver
then reads training bytes as the rest of the packet. A packet without its start bytes, a
short packet cut after fewer than four training pairs and noise shorter than 2,048 byte
pairs are refused as ambiguous, because the receiver's search then decides the outcome.

A scene with `"counter_check": true` gets a `host.txt` from `tbgen`. The top-level testbench
runs it after the case's register writes: it waits for every link to end, polls
`FRAMES_OUT` of each head until the model's count, then reads `STATUS` (link up, lanes
trained) and every counter and expects the model's counts. `SDRAM_STALLS` must read 0,
because the write FIFO never fills at the full line rate, and each high-water mark must lie
between 1 and the size of its FIFO.

## Testbench files

`python3 -m itof.tbgen SCENE.json OUTDIR [--size short|full] [--rows N] [--frames F]
[--spacing back_to_back|even] [--subframe-period-us T] [--start-idle-us T]` writes
`head<h>.link`, `expected_head<h>.bin` and `case.json`. Subframes start every 2.78 ms
scaled by rows/240 (92.6 us for 8 rows) unless `--subframe-period-us` is given. With
`back_to_back` the rows of a subframe follow each other without idle, with `even` they are
spread over the subframe period. The model reads its own `.link` file back to make the
expected output.

| `case.json` field | Meaning |
|---|---|
| `width`, `rows`, `frames`, `first_frame` | image size, frames each head sends, number of the first frame |
| `byte_pair_ns`, `subframe_period_ns`, `frame_period_ns` | link timing of the case |
| `start_idle_ns` | training before the first packet (2.5 ms short, 6 ms full), for lane training, SDRAM initialisation and the setup writes |
| `gap_timeout_ns`, `retrain_ns` | the model's gap timeout, and the time after a reconnection within which no subframe 0 arrives |
| `heads[].cfg` | register values written at setup |
| `heads[].drift_ppm`, `heads[].lane_skew_ps` | for the head link model |
| `heads[].register_writes` | `time_ns`, `deadline_ns` and `[word address, value]` pairs, the first entry being the setup (offset table, commit, settings) |
| `heads[].link_events`, `heads[].reconnections` | unplug, chatter, garbage and wrong-length records with their times, and when the clock came back |
| `heads[].counters` | the head counters the model predicts, named as in the register map |
| `heads[].expected_payloads`, `frames_out_count` | size of the expected output |
| `assumptions` | the rules above that the RTL must follow for the case to match |

`python3 -m itof.compare CASE_DIR OUT_DIR` reads `received_head<h>.bin` next to the expected
files. It prints expected, received, missing and extra payloads per head and the first
mismatches by head, frame, row, column and field, and exits with 1 on any difference, on a
missing file and on a file that is not whole payloads.

## Make targets

| Target | Result |
|---|---|
| `model-cases` | short cases in `build/cases/<scene>/` |
| `model-run` | full-size cases in `build/model/full/<scene>/`, scores, the studied variants, `runs/model/figures.json` and the figures in `runs/model/README.md` (about 28 minutes on 6 processes of a shared machine). It fails while a bar is missed, after writing the record. |
| `model-test` | `tests/test_model.py` (under 1 minute) |
