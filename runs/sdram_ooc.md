# SDRAM channel and head receiver, out of context

Each unit must reach a third above its clock when it is placed alone, because the whole
image takes that margin back. For `sdram_core` (mem, 133.3 MHz) that is 178 MHz, and for
`head_rx_core` (receive clock 150 MHz) 200 MHz, which `flow/ooc.py` applies to both of its
clocks. On seed 1 of the whole image of bf59c94, mem missed at 127.3 MHz in head 2's SDRAM
engine, on a path from the row reader's state through seven LUTs to the clock enable of the
engine's second transfer slot (the request column), 6.20 of its 7.86 ns routing. Alone,
`sdram_core` passed with 181.9 to 194.4 MHz, but with paths of five to seven LUTs that the
whole image stretches by 4 to 6 ns of routing.

The units were placed and routed with `make ooc UNIT=sdram_core FREQ=178 SEED=n` (n = 1 to 3)
and `make ooc UNIT=head_rx_core FREQ=200 SEED=n` (n = 1, 2), Yosys 0.69 (`synth_ecp5
-nowidelut`) and nextpnr-0.11.1 (`--out-of-context --placer static`). The before figures come
from commit 615397d, run as `flow/ooc.py` with the same arguments into separate folders so
that seeds could run side by side, and the after figures from this change on that commit.

## Results

| Unit, clock | Seed | Before (MHz) | After (MHz) | Worst path after |
|---|---|---|---|---|
| `sdram_core`, clk | 1 | 181.9 | 202.1 | engine choice into the command row register, 5 LUTs |
| | 2 | 194.4 | 189.5 | row reader state into its walk registers, 5 LUTs |
| | 3 | 188.4 | 201.3 | engine choice into the command registers, 5 LUTs |
| `head_rx_core`, sclk | 1 | 213.3 | 218.2 | training window flags into the reference enable, 5 LUTs |
| | 2 | **192.5** | 205.6 | training window flags into the steady enable, 5 LUTs |
| `head_rx_core`, mem_clk | 1 | 217.9 | 244.9 | FIFO clear handshake into its reset pin |
| | 2 | 241.1 | 215.8 | link monitor edge count (carry chain) into its window flag |

Seed 2 of `head_rx_core` missed its receive clock before the change. Both units now pass on
every seed. The worst path before was, for `sdram_core`, the subframe writer's fill compare
(a carry chain, then five LUTs) on seed 1, the frame
bookkeeping's query compare on seed 2, and the arbiter's choice into the enable of the
engine's second slot on seed 3, the same kind of path that failed in the whole image. For
`head_rx_core` the receive clock's worst path on both seeds ran from the slot and trained
flags through five LUTs into the reset pin of the framer's row phase.

```
before, sdram_core seed 1   Info: Max frequency for clock 'clk': 181.85 MHz (PASS at 178.00 MHz)
                            Info: 1.94 ns logic, 3.56 ns routing
after,  sdram_core seed 2   Info: Max frequency for clock 'clk': 189.50 MHz (PASS at 178.00 MHz)
                            Info: 1.29 ns logic, 3.98 ns routing
before, head_rx_core seed 2 Warning: Max frequency for clock    'sclk': 192.53 MHz (FAIL at 200.00 MHz)
after,  head_rx_core seed 2 Info: Max frequency for clock    'sclk': 205.59 MHz (PASS at 200.00 MHz)
```

Logic levels in front of every register input, counted by `flow/logic_depth.py` on the
netlist that `flow/ooc.py` makes (a carry chain counts as one level where it is entered):

| Unit | Levels before: 5, 6, 7 | Levels after: 5, 6, 7 | Worst before | Worst after |
|---|---|---|---|---|
| `sdram_core` | 156, 48, 1 | 149, 0, 0 | 7, subframe writer fill compare | 5 |
| `head_rx_core` | 117, 6, 0 | 78, 2, 0 | 6, training rotation table and count, FIFO Gray decode | 6, FIFO Gray decode |

Within `sdram_core` the engine, the row writers, the row reader and the frame bookkeeping
each had paths of six or seven levels and now have five at most. The critical path of each
out-of-context report has five LUTs after the change on every seed and clock, where
`sdram_core` seed 1 had two carry cells and five LUTs. The figures vary by up to 13 MHz
between seeds of one netlist, and Yosys's mapper lets paths grow up to the delay of its own
longest path, so a depth of five is reached in many places rather than in one.

## Cause and fix

In `sdram_core` the decisions that feed clock enables and wide multiplexers were made from
values that were themselves the end of a decode or a carry chain. The arbiter's choice fed
the enable of the 27 flops of the engine's second slot, so the reader's state, its room
flag and the priority decode sat in front of them. A granted transfer now goes into a
request register that loads on every clock, and the grant sets only its valid flag. The
transfer moves into the slot a clock later, and a grant is given only while both are empty.
Reads and model writes are weighed against each other from the requests of the clock before,
so each grant is a short decode of flops, while a subframe write still wins at once.

The engine's bank flags were the zero test of each counter's next value, after its
decrement and its reload. They are now worked out from what the applied command does to
the bank and whether the counter runs out in that clock, and the all-bank flags, the open
flag and the refresh tick are registered the same way. The current slot compares its row
with every bank's a clock ahead of its hit flag, and a flag marks its last burst. In the
row writers the transfer size plus one is a register of its own, the FIFO fill compare is
the borrow of a subtraction, the last take is a flag, and the transfer walk no longer waits
on the drop condition, which never applies in the states that set it. The FIFOs hold the
tag flags of their head word in flops and set their marker flag with the count. The frame
bookkeeping sees a row query a clock late and answers it from two registered steps, the
compares of the fields and then the decision for both buffers. The row reader's walk
registers and settings word no longer wait on the abandon, and its limit and write-back
flags are registered.

In `head_rx_core` the framer's row phase is next-state logic of its own, which keeps the
slot, state and cut conditions out of its reset pin, and the hold buffer's fill compares
are taken from copies of the read pointer that run ahead of it. Training finds the rotation
of its reference byte in two steps. The link monitor sets its packet and training limit
flags with the counts and marks the first window of a probe with a flag of its own.

## Schedule and checks

Four changes move the SDRAM schedule by a clock: a transfer reaches the engine's second slot
a clock later, reads and model writes are weighed a clock late, a row query is answered a
clock later, and the current slot's hit flag is known a clock later after a load. The
write-back wait before a cleared frame also ends a clock later. `tests/test_sdram.py`,
which runs the channel against the SDRAM model with its timing checks, gives:

| Run | Before | After |
|---|---|---|
| Full frames, nominal pipeline, efficiency | 86.75 % | 85.86 % |
| Full frames, fast pipeline, efficiency | 93.67 % | 93.67 % |
| 6-row frames, slow corner, efficiency | 93.56 % | 93.13 % |
| Every refresh on the worst bank conflict, efficiency | 93.66 % | 93.60 % |
| Latency, last row after the last subframe | 15.54 ms | 15.54 ms |
| Subframe FIFO high-water mark, full frames | 104 words | 106 words |
| `lost_start` at 240 rows, frame out after the close | 779,863 cycles | 779,863 cycles |
| SDRAM model errors | 0 | 0 |

The efficiency stays above the 80 % target with no input stall. The nominal run counts 1 %
more busy cycles for the same data cycles, because a transfer waits a clock longer before it
is taken.

Every flag that is now worked out ahead is held in simulation against the counter, buffer or
pointers it stands for (`$error` in `sdram_engine`, `sdram_fifo`, `sdram_row_writer`,
`head_rx_framer` and `head_rx_monitor`), and the engine checks every access against the
row open in its bank. The engine's check stopped the first version of this change, whose
hit flag kept a value loaded before it was known. `tests/test_sdram.py` builds the engine
with one bank flag that runs out a clock early and expects its check to stop the run. Each
of the other checks was seen to stop a run once on a copy with one flag changed: the
FIFO's head flag taken from the wrong entry, the writer's last take a word late, the
monitor's packet limit one packet early (`crc_burst` case) and the framer's fill flag from
the wrong pointer (`nominal` case).

Two test files changed with the RTL. The SDRAM model took a command on its way at a reset
only while the reset lasted, so after a reset shorter than the flight a read issued just
before it counted as a command before the power-up precharge. It is now taken within the
same four clocks after the reset too. The change of schedule put a read in that clock in
the 3-clock reset of the mem reset case, which the parent commit had passed by its timing.
The refresh conflict case of the testbench makes a refresh due by forcing the refresh
timer, and now forces the registered tick with it. In `tests/test_rx.py` the planted fault
that drops the training limit from the monitor's loss condition is written for the flag.

On the final RTL `tests/test_sdram.py` passed (42 tests), as did `tests/test_rx.py`,
`tests/test_rx_fifo_jump.py` (with its expected failure), `tests/test_flow.py`, `make lint`
and the short top-level room scene (`tests/test_top.py`, room_target, every payload equal to
the model, 17.7 minutes).

## Not checked

The whole image was not placed and routed, so the seed-1 path of bf59c94 is shown gone only
in the out-of-context netlist and in its logic depth. `head_rx_core`'s mem clock has one
path of six levels left in the Gray decode of `cdc_fifo`, which the other units share and
which was not changed. The long top-level runs (`make top-long`) were not run. The row
reader's write-back limit of 131,071 clocks is still not reached by any test, so its
registered flag is not simulated to its end.
