# Pixel pipeline

Each head has one `pixel_pipe` in the 90 MHz proc domain. It takes the head's rows from
SDRAM, runs one pixel every 20 clocks through the phasor solve and the motion detector,
cleans the motion mask with a 3×3 opening, and sends one result word and one model word
per pixel. The arithmetic is exactly that of `model/itof/pixel.py` (stage 1, opening and
stage 2), and the stream words are those of the interface document (Internal streams).

| Module | Contents |
|---|---|
| `pixel_pipe` | `pipe_core` and `phasor_solve` (from `rtl/solve`) |
| `pipe_core` | slot schedule, pixel context, back end, delay line, stage 2, output FIFOs |
| `pipe_rows` | stream parser, 4:3 unpacking, two chunk banks |
| `pipe_motion` | mode update (match, average, replace, initialisation) |
| `pipe_opening` | erosion and dilation with their line buffers |
| `pipe_spatial` | near-word line and 5×5 window, spatial unwrap reference |
| `pipe_fifo` | small synchronous FIFO |

## Ports

| Port | Dir | Width | Use |
|---|---|---|---|
| `clk`, `rst_n` | in | 1 | proc clock, synchronous reset, low active |
| `in_valid`, `in_ready`, `in_data` | in, out, in | 1, 1, 36 | stream from SDRAM: frame start, three settings words, rows of five chunks, frame end |
| `wb_valid`, `wb_ready`, `wb_data` | out, in, out | 1, 1, 36 | model write-back: row start, 1,280 model words, row end |
| `res_valid`, `res_ready`, `res_data` | out, in, out | 1, 1, 36 | results: row start, 320 result words, row end |
| `rebuilding` | out | 1 | the model is still being rebuilt |
| `idle` | out | 1 | no pixel, flush step or output word in flight, for the head restart |

No port accepts or offers a word while `rst_n` is low. Both output row starts carry the
frame number in bits 31:16, the subframe field 7 in bits 15:13, the row in bits 12:5 and
the row-invalid flag in bit 0. A row end carries the row-invalid flag in bit 0.

## Normal operation

`pipe_rows` parses the stream. The settings words and the frame start's number and
model-cleared bit are held as pending values, and the packed subframe words and model words
of each 64-pixel chunk are written into one of two banks. A bank holds the chunk's samples
as pairs (512 × 48 bits over both banks) and its model words (512 × 32 bits), which is
three EBRs. The parser fills one bank while the slot schedule reads the other, so SDRAM
reads of the next chunk overlap the processing of this one. A chunk takes 640 input words
and 1,280 clocks of processing, so the input is busy half of the time at full rate.

The slot counter runs freely from 0 to 19. At clock 19 the registered ready flag decides
whether the next slot carries a pixel, a flush step or nothing, so a stall always costs
whole slots and every solve start lies a whole number of slots after the last one, as the
solve's shared CORDIC schedule needs. A pixel slot is ready when its chunk is in a bank,
the pixel context FIFO has room, and both output FIFOs have room for everything the slot
can still write.

| Clock of a pixel slot | Step |
|---|---|
| 0 | reserve output room, take the pending settings if this is the first pixel of a frame |
| 0 to 7 | read the eight samples, and the four model words in clocks 0 to 3 |
| 2 to 9 | collect taps, tap sum and the saturated flag |
| 10 | start the solve, push the pixel context, release the bank after pixel 63 |

The context (model word, tap sum, saturated, row valid, first pixel of a frame, 147 bits)
waits in an 8-entry FIFO until the solve's `done`. The output FIFOs hold 16 result words
and 64 model words, and a slot reserves 2 and 5 words when it is issued, since a row
start or a row end can come with its pixel. All three FIFOs are LUT RAM. With these sizes
the pipeline keeps full rate for any solve latency up to 128 clocks, where the result
FIFO's room runs out, and slows by whole slots beyond that. The solve in `rtl/solve`
takes 70.

Every `done`, and every flush slot at its clock 0, starts one run of the back end.

| Clock of a back-end run | Step |
|---|---|
| 0 | latch the solve outputs and the context |
| 1 | start the mode update, read the delay line, shift the read-ahead column into the window |
| 2 to 5 | test the 23 older neighbours of the centre (usable, phase gate, border), reduce by priority |
| 6 | mode update done, shift the raw motion bit into the opening, write the delay line and the near word |
| 7 to 9 | test the newest neighbour, final select, unwrapped depth ready |
| 7 to 12 | read the next column of near words ahead |
| 10 | opening done, stage 2 on the pixel leaving the delay line, with the spatial depth and the stepped rule |
| 11 to 16 | write row start, result and model words, row end |
| 17 | release the output room, advance the delay line |

A run takes 18 clocks, so it is done before the next one can start.

## Delay line and opening

The cleaned motion bit of a pixel depends on the raw bits up to two rows and two pixels
ahead of it, so each pixel's stage-1 results wait for 2 × 320 + 2 = 642 slots. The word
holds what stage 2 needs:

| Field | Bits |
|---|---|
| updated modes | 100 |
| fill | 3 |
| last good depth, amplitude, valid | 25 |
| full depth and amplitude | 28 |
| corrected depth and amplitude | 28 |
| invalid, rebuilding, row valid | 3 |
| near verified, any tap-sum step | 2 |
| total | 189 |

642 words of 189 bits fit in eleven EBRs in their 1024 × 18 shape. The line is read and
written at the same address in one back-end run, read first.

`pipe_opening` keeps the raw and eroded bits of the last two rows in a 320 × 4 line buffer
(LUT RAM). The erosion is formed one row and one pixel behind the newest bit and the
dilation one row and one pixel behind that. Terms outside the frame are masked by the
position of the centre, so the bits left in the line buffers by the last frame or a reset
are never used, and two frames never mix.

`pipe_spatial` keeps the near words (usable, near depth, near phase, 33 bits) of the four
rows above the newest one in three 512 × 36 EBRs, 1,280 words used, and a 5×5 register
window centred on the pixel that stage 2 finishes next. Its positions and border masks
follow the opening's, so words of another frame, of flush slots or from before a reset
are never a reference. A failed centre takes the first usable neighbour in the fixed
priority order whose phase lies within 1/16 turn of its own, and its near depth is
unwrapped against it. Simulation assertions check the spacing of step, write and stage 2.

## Frame ends

After the last pixel of a frame (row `ROWS - 1`, column 319) the schedule waits until the
frame end has been read, the pixel context FIFO is empty and the back end idle, then runs
642 flush slots. Waiting for the frame end makes sure the end flag of the last row is
known before that row reaches stage 2. They shift
static bits into the opening and push the last two rows out, so the frame leaves without
waiting for the next one. The wait and the flush take 12,840 clocks plus about five
slots, 0.14 ms at 90 MHz. The next frame's first pixel takes the pending settings, frame
number and model-cleared bit, and its context resets the delay line address and the
opening's positions. With `ROWS` below 240 every count follows.

## Special cases

A row whose row start has bit 0 set is processed with `row_valid` low. Its results are
flagged invalid and its model words go back unchanged, apart from the clearing below.

A row whose row end alone has bit 0 set also leaves invalid: its result row start, every
result word (invalid set, corrected clear, the full solve) and its row end. `pipe_rows`
keeps the end flag of each row by row number, and stage 2 reads it, which it can because
stage 2 of row r runs only once row r + 2 is issued. Its last good values are kept, but its
modes and fill were already updated in stage 1, which runs before the row end arrives, and
its neighbours may still take it as a spatial reference. The SDRAM reader always puts the
same flag in both markers, so this only guards against a stream that does not.

In a frame whose frame start has bit 0 set, every model word is taken as zero, both for
the solve's last good value and for the mode update.

`rebuilding` is 1 after reset and is raised at the first pixel of a model-cleared frame.
At the start of each frame's flush it takes the OR of the result's rebuilding flag over
that frame, so it falls at the end of the first frame in which no pixel was rebuilding.

A frame start anywhere in the stream restarts the parser and drops a part-filled bank.
Each bank keeps the row number and chunk index of its row start, and the schedule takes the
frame's last pixel from them, not from a count of its own. A frame cut short (as the
to-pipeline FIFO's clear leaves one after a mem reset) therefore cannot shift the next
frame: the next frame's first pixel resets the positions of the opening, the spatial line
and the delay line, and the part of the cut frame still in the delay line never leaves.
The rows of the cut frame that had reached stage 2 do leave, the last of them in part, and
the head restart's downstream clear, which runs before the next frame after a mem reset,
drops such a partial row before the MAC can see it.

## Verification

`tests/test_pipe_smoke.py` drives `pixel_pipe` with eight 320 × 8 frames made by
`tb/pipe/pipe_case.py` from `pixel.py`, and compares every result word and every model
word. The frames cover random, saturated and low-amplitude taps against crafted model
words (near matches, ties, phases across the wrap), a model-cleared frame with an invalid
row, four rebuilding frames, moving targets with an invalid row, a settings change, and a
last frame with no frame after it. Most runs use `tb/pipe/phasor_solve_stub.sv`, which
replays the model's solve for each start and checks every solve input. One run uses
`rtl/solve`.

| Test | Checks |
|---|---|
| full rate | all words, exactly 20 clocks between starts within a frame, flush time after the last input, `rebuilding` |
| back pressure | all words with 45% input gaps and 97% and 92% output stalls, stalls by whole slots |
| solve latency 5 and 128 | all words, exactly 20 clocks between starts within a frame |
| solve latency 5 and 150, with stalls | all words |
| reset in mid-traffic | all words after a reset in frame 6, with the stream resumed in the first clock after reset |
| three-row frames | all words with `ROWS = 3` |
| cut frame | a frame cut after its row 3 and no frame end, then whole frames: the cut frame's words up to pixel (1, 317) and every later word |
| with the solve | all words with `rtl/solve` |
| four-state | Icarus: no unknown control output after reset, all words |

The case has one row (frame 4, row 1) whose row end alone is flagged invalid, checked word
for word in every run, and the planted fault `row end flag` (stage 2 ignoring that flag)
must change the output. The cut-frame run fails on the pipeline as it was before rows were
taken from the markers (run by hand on the earlier RTL, frame 0x0000 row 5 wrong).

Each check is also run once on a deliberately bad input (a wrong expected word, a wrong
solve input, a truncated run, starts off the slot grid, a late last word, a wrong
`rebuilding` sequence, a forced unknown output, a port forced open in reset, a `done`
without a start and a lint error) and must fail there. Full 320 × 240 frames are not run
here, and no simulation uses the synthesized netlist.
