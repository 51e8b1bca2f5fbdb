# SDRAM channel

Each head owns one 32-bit SDR SDRAM at 133.33 MHz, and `sdram_head` is everything between that
memory and the rest of the head: the subframe writes from the packer, the row stream read for
the pipeline, the model write-back and the pins. It holds two frame buffers of eight subframes
and the model of every pixel, laid out as in *Interface of the four-head iToF image*, section
*SDRAM address map*.

## How it works

Three tagged streams come in or go out, each through a 512-word FIFO in one block RAM:

- The subframe writer takes packer rows, asks the frame bookkeeping whether the row belongs to
  an open frame, and writes its 240 words in transfers of up to 64 words.
- The row reader sends, for every released row, a row start, five chunks and a row end. A chunk
  is eight subframe reads of 48 words and four model reads of 64 words. Subframe `k` sits in bank
  `k mod 4`, so the eight reads alternate banks.
- The model writer writes each row of 1,280 write-back words in 20 transfers of 64 words.

A fixed-priority arbiter passes transfers to the command engine: subframe writes first, then
model writes when their FIFO is half full, then reads, then the remaining model writes. Reads and
model writes are weighed against each other from the requests of the clock before, so a grant
is a short decode of flops, while a subframe write still wins in the clock it asks. The engine
keeps rows open and holds two transfers. A granted transfer is first taken into a request
register, which loads on every clock, and moves into the engine's second slot a clock later, so
the arbiter's decision reaches only that register's valid flag and not the enables of the slot.
While the bursts of one transfer go out back to back, the engine precharges and activates the
bank of the next one in the free command slots, so a change of bank costs no data cycles.
Commands are chosen on every other cycle and applied on the cycle after, which keeps choice and
state update in separate cycles at 178 MHz. It refreshes every 2,000 cycles (tREFI is 2,083) and
runs the power-up sequence after reset.

Every decision in the channel is kept to about four or five LUT levels from flops, because the
whole image spreads a head's channel over a region and adds 4 to 6 ns of routing to a mem path.
The bank flags are worked out from what the applied command does to each bank and whether its
counter runs out in that clock, the FIFOs hold the tag flags of their head word in flops, the
frame bookkeeping answers a row query from two registered steps a clock after it is asked, and
wide compares are taken as the borrow of a subtraction on the carry chain. Simulation checks
hold each flag that is worked out ahead against the counter or buffer it stands for, and every
access against the row open in its bank (runs/sdram_ooc.md).

For example, row 5 of frame 12 is read as: frame 12 is in buffer 0, so chunk 0 reads columns
0 to 47 of SDRAM row 5 in banks 0, 1, 2 and 3 (subframes 0 to 3), then of row 261 in banks 0 to 3
(subframes 4 to 7), then columns 0 to 255 of row 1029 in bank 0 (the model of pixels 0 to 63).

## Ports of `sdram_head`

| Port | Dir | Width | Use |
|---|---|---|---|
| `clk`, `clk_ext`, `rst_n` | in | 1 | mem clock, its shifted copy for the clock pin, mem reset |
| `wr_valid`, `wr_ready`, `wr_data` | in, out, in | 36 | subframe rows from the packer |
| `frame_cfg`, `frame_cfg_valid`, `frame_cfg_frame` | in | 74, 1, 16 | settings snapshot of a frame |
| `model_clear_req` | in | 1 | mark the next frame started as model cleared (level or pulse) |
| `close_frame` | in | 1 | close the open frame (gap timeout or link loss) |
| `flush_request`, `flush_done` | out, in | 1 | four-phase request for the downstream clear before the first frame after a restart or reset |
| `abandon`, `abandoning` | in, out | 1 | drop the frame being read and the write-back it owes (proc reset) |
| `write_idle`, `write_stall`, `write_level` | out | 1, 1, 11 | writer idle, calibration held by a full subframe FIFO, subframe FIFO words |
| `frame_opened`, `frame_dropped`, `frame_no_start`, `row_out_of_range` | out | 1 | one-clock counter events |
| `rd_valid`, `rd_ready`, `rd_data` | out, in, out | 36 | processing stream to the pipeline FIFO |
| `wb_valid`, `wb_ready`, `wb_data` | in, out, in | 36 | model write-back from the pipeline |
| `sd_*` | out, inout | 56 pins | SDRAM clock, command, address, data and masks |
| `stat_wr_fifo_high` | out | 16 | most words ever held by the subframe FIFO |
| `stat_busy_cycles`, `stat_data_cycles` | out | 32 | free-running cycle counts, see below |

A cycle is busy when any port has a transfer waiting, the engine holds one, a refresh is due or
data is on the bus. A data cycle carries one word. Efficiency is data cycles over busy cycles.

| Parameter | As built | Use |
|---|---|---|
| `ROWS` | 240 | rows of a frame |
| `READ_EXTRA` | 1 | cycles after CAS before the read data are sampled |
| `READ_FALLING` | 1 | sample read data on the falling edge in IDDRX1F; 0 samples on the rising edge in IFS1P3IX and adds a fabric register, as before the read capture fix |

## Pins and read capture

Every pin is registered in its I/O cell. Commands, address, masks and write data leave
OFS1P3IX and OFS1P3JX registers on mem, and `sd_clk` is mem_ext forwarded by an ODDRX1F, 297
degrees (6.19 ns) behind mem. Read data are sampled on the falling edge of mem by an IDDRX1F in
each data pin's cell, and the cell hands the word to the fabric on Q1 at the next rising edge.
The engine takes it from there without another register. The phase and the capture edge come
from *Interface timing budgets*, section *Read capture*, which also explains why IDDRX1F is used
rather than an input register on the inverted clock.

For example, a read that the engine applies at edge A reaches the pads at A + 3 (`code_q`,
`code_q2`, the I/O register). The SDRAM takes it on its own clock edge, drives word 0 tAC after
the edge two cycles later, and the IDDRX1F samples it at A + 7.5 and hands it over at A + 8, when
`read_valid` rises. `READ_DELAY` = CAS + 3 + `READ_EXTRA` = 7 counts exactly these edges. A
write follows a read by at least CAS + BL + `T_TURN` = 12 cycles, so the last read word is taken
half a cycle before the FPGA's own write data can reach its input cells, and the SDRAM has let
go of the bus tHZ after its last word. The budget gives +7.15 ns and +2.30 ns for these two.

## Frames

A frame takes the buffer of its parity (`frame mod 2`) with its first row of subframe 0, and
only while that buffer is free, otherwise its rows are dropped and it is counted. Row `r` is
released when row `r`, or a later row, of subframe 7 has been written. Every row is released
when the frame closes, which happens with its last row of subframe 7, with any row of another
frame or with `close_frame`. A row of another frame closes the open frame also when it cannot
open its own, because its buffer is held or its subframe 0 was lost. Each row keeps an 8-bit
mask of the subframe rows that came with a good CRC. A row whose mask is not full goes out
flagged invalid, with the words that the buffer holds, so the stream format never changes. A
buffer is freed once the reader has sent its frame end and the write-back of its last row has
been written.

`close_frame` takes effect at once, also while the writer holds an accepted row. That row is
still written to the SDRAM, but its end changes neither the release nor the mask, so it goes
out flagged invalid. Marking it would lower the release of the closed frame, and the reader
would wait for ever on the next row, or it would leave a mask bit for the next frame in the
buffer. We do not let the close wait for the row's end either, because after a lost link the
calibration unit ends the cut row only at the next row start, when the head comes back. The
buffer can be freed while the row is still being written, which is harmless, since no frame
can take a buffer before the writer has finished its row.

For example, the link is lost in the middle of row 100 of subframe 7. Rows 0 to 99 already have
their subframe 7 and go out valid where their masks are full, and rows 100 to 239 go out
flagged invalid. The frame leaves while the head is away, and when the head comes back the cut
row ends with a failed CRC and is dropped.

A frame closed early leaves at the pace at which its remaining rows are read. With the pipeline
taking every word at once, a row is 3,200 words read and 1,280 written back, and lines back to
back keep 28 % of the cycles busy with subframe writes. At the efficiency of 80 % that the tests
require, a row thus takes at most 4,480 / (0.80 - 0.28) = 8,600 cycles, and the testbench allows
`ROWS` x 8,600 + 4,000 cycles from the close to the frame end. At 240 rows that is 2,068,000
cycles (15.5 ms), inside the specification's 22.2 ms. Where the frame before it still holds the
other buffer, twice as many rows are allowed.

Row `r` of a frame is read only after the write-back of row `r` of the frame before it has been
written, so the model read is never stale. With 240 rows this never waits in practice.

## Reset

The I/O registers take the reset synchronously, so the command pins change to deselect with
DQM high on the first clock edge of reset and never pass through another command. The engine
takes a mem reset only after it has let the commands already on their way reach the pins and
issued one precharge all, so no row stays open through the reset while the clock runs. After
every reset it waits 100 us and runs the whole power-up sequence. The
first frame after any reset is marked model cleared. The ports stay not ready until the
power-up sequence and the clearing of the row masks are done.

## Input FIFO size

The subframe FIFO must cover the longest time a subframe transfer can wait while lines arrive
at the full rate of one line packet every 6.45 us (0.279 words a cycle). In the worst case the
engine first finishes the transfer it is on and the one already queued behind it, each at most
8 bursts of 8 cycles plus about 16 cycles to change row, then a refresh (about 22 cycles), the
read-to-write turnaround (12 cycles) and the activate of the write itself (8 cycles). That is
about 200 cycles, or 1.5 us, in which 56 words arrive. The writer asks for a transfer with 64
words and two spare in the FIFO, so about 125 words must fit. The FIFO holds 516 words, four
times that, which also covers a packer that bursts at its peak of 0.75 words a cycle (about 215
words). The highest fill seen in the full-size runs was 114 words.

## Results

The figures come from `python3 -m pytest tests/test_sdram.py`, which builds and runs everything
below in `build/sdram/`. Efficiency does not depend on the board delays, so the full-size runs
use the lumped output timing of the top-level bench (see below).

| Run | Result |
|---|---|
| Full frames, lines back to back, pipeline at its nominal rate, frame 1 arriving while frame 0 is processed | efficiency 85.86 %, bus use 74.41 %, no input stall, last row 15.54 ms after the last subframe |
| Same, pipeline taking every word at once | efficiency 93.67 % |
| 6-row frames, lines back to back, fast pipeline, slow corner | efficiency 93.13 % |
| Out-of-context place and route of `sdram_core`, seeds 1 to 4 | 200.7, 197.5, 206.0, 186.0 MHz at a 178 MHz constraint |
| Use of `sdram_core` (seed 1) | 1,813 LUT4, 340 CCU2C, 25 DPR16X4, 1,457 FF, 4 EBR |
| I/O placement check on bank 6 pins (IOLOGIC) and bank 0 pins (SIOLOGIC) | all 56 pins registered in their I/O cells, read data in IDDRX1F (Q1) |
| 6-row frames with the read capture as built, fast and slow corner | every word right, no SDRAM model error |
| One frame with the capture before the fix (rising edge, `READ_EXTRA` 0, 270 degrees), fast and slow corner | every word but word 0 wrong (11,519 of 11,520), no SDRAM model error |
| Frames closed early, 6 rows: `lost_start`, `held_buffer`, `close_in_row`, `stall_in_row`, `head_lost` | frame end 16,647, 53,097, 23,993, 23,837 and 23,837 cycles after the close (bounds 55,600, 107,200 and 55,600) |
| `lost_start` with 240 rows | frame end 779,863 cycles (5.85 ms) after the first row of frame 1 (bound 15.5 ms) |

The I/O cells are not part of the out-of-context run, which has none, so the path from Q1 into
the reader is timed only in the placed design. The placement check puts `sdram_io` on real pins
with a pattern source and reads the placed netlist: every output has its register in the I/O
cell (OREG), every data pin its tristate register (TSREG) and an IDDRX1F whose Q1 alone is used
(MODE=IDDRX1_ODDRX1, CLKIMUX=CLK), and the clock pin is an ODDRX1F.

## What the testbench covers

`tb/sdram/tb_sdram.sv` drives `sdram_head` against the behavioural SDRAM model in
`sim/models/sdram_model.sv`, which checks the power-up sequence and every timing rule of its
header, tIS and tIH on its inputs included, and counts each broken one. Its read data follow
tAC and tOH with X in between. The testbench checks every word read against what was written,
in chunk order, and at the end reads the memory model directly to check the address map. It
covers lines back to back and evenly spaced, a missing subframe row, a CRC failure, a frame
dropped because both buffers were held, frames closed by the next frame and by `close_frame`,
and a reset of the mem domain in the middle of traffic, with the command pins checked during
the reset and every port offered a word in the first cycle after it.

Five more scenarios close a frame early. Each checks the frame end against the bound above and
then sends two more frames, which must both be taken. In the last three, frame 2 lacks the cut
row as well, so a mask bit left over from frame 0 would show as a valid row.

| Scenario | Frame 0 (or 1) is closed by |
|---|---|
| `lost_start` | the first row of frame 1, whose subframe 0 is lost, while frame 0 lacks its last two rows of subframe 7 |
| `held_buffer` | the first row of frame 2, dropped because frame 0 holds its buffer, while frame 1 lacks its last row |
| `close_in_row` | `close_frame` while the writer holds row `ROWS / 2` of subframe 7, which then goes on |
| `stall_in_row` | the same, with the row stalled until frame 0 has left and its buffer is free |
| `head_lost` | the same, with the row ended by a failed row end only after frame 0 has left |

`tests/test_sdram.py` also runs these scenarios on copies of `sdram_frames.sv` changed back to
the rules before the fix, and on a copy in which the close waits for the row's end, and expects
them to fail: `lost_start`, `held_buffer` and `close_in_row` by a frame that never leaves,
`stall_in_row` by a stale mask bit, and `head_lost` by a close that waits for the head.

Between the FPGA pins and the model the testbench places the board and I/O cell delays of the
interface budget, one figure for each path at the fast or slow corner: the clock path, the
command and write data path, the output enable path, and the read data path with the setup and
hold of the capture cell. A read word that changes inside that setup and hold window reaches
the capture cell as a wrong value. The bench also checks that DQ is never driven from both
sides at the SDRAM pins and that the FPGA pins change only on clock edges. Run with the corner
`lumped`, it has no board and gives the model access and hold times that include the clock and
read data paths, as the top-level bench does. The figures come from
`constraints/io_budget.json` through `tests/test_sdram.py`, which also checks that the top-level
bench uses the same access and hold times.

Each of the bench's checks is shown to fail on a deliberately broken input, the model's on a
controller whose write recovery is one cycle short, the board checks on a late clock (tIH), on
an output enable that arrives too early (both sides driving) and on a run without delays. The
engine's own check of its bank flags against their counters stops a run on a copy whose
activate counter is taken as run out a clock early.

Not covered here: the PLL jitter, CLKOS offset and clock skew terms of the budget, and the
derate between early and late paths within a corner, which only the budget takes; a real
SDRAM; the four-state (Icarus) run, which the SDRAM model supports through its sparse memory
but which was not run.
