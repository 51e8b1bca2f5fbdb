# Control unit, out of context at 166 MHz

`ctrl_unit` runs on eth_tx at 125 MHz, so out of context it must reach 166 MHz, a third
faster. It was placed and routed alone with `make ooc UNIT=ctrl_unit FREQ=166 SEED=n`
(Yosys `synth_ecp5 -nowidelut`, nextpnr-0.11.1 `--out-of-context --placer static`) on
seeds 1 to 3, three at a time.

## Results

| Seed | Before (MHz) | Worst path before | After (MHz) | Worst path after |
|---|---|---|---|---|
| 1 | 156.9 | MDIO bus decode, load, `mdio_out` reset pin | 175.4 | head 2 I2C queue level into the shift register enable |
| 2 | 155.1 | MDIO reset wait compare, `reset_request`, `link_next`, link counter enable | 176.9 | MDIO bus decode into the frame header |
| 3 | 158.1 | flash record magic compare on the merged word | 170.0 | MDIO owner and settling flags into the read data |

Before is commit 49494ed. The unit uses 6,625 LUT4 and carry cells, 3,503 flip-flops
(20 more than before) and one EBR.

We also placed `ctrl_flash` with `ctrl_spi` alone, behind a scratch wrapper that registers
every port as `ctrl_unit` does, at 185 MHz. It reached 183.6 and 173.7 MHz on seeds 1 and
2 before the change and 195.5 and 193.3 MHz after. Its worst path is now the block RAM's
clock-to-output (4.1 to 4.3 ns) into the flop that registers the RAM output, so no logic
path of the flash controller is left above it.

## Cause and fix

Three kinds of path were long. In the flash controller the receive side decoded the state
and the op for every byte, compared the magic on the merged word, and the record check,
the master port's busy limit, the poll limit and the write address each compared a wide
counter in the clock that used the result. In the SPI engine the byte-complete compare ran
through a carry chain into the enables of the receive flops. In the MDIO master the bus
decode reached the pin flops through the load, and the 11-bit wait compare fed the PHY
reset request and from there the link counter.

Each compare whose inputs stand still for at least a clock before it is used is now a
flop: the receive mode, the record check, the SPI byte and frame flags, the index flags
of the record writes and the MDIO reset request. The timer limits follow the count as
flags, the record read address counts beside the write index, and the buffer write port is
steered by the store alone. The start decision in IDLE and the MDIO load are written flat
so that the bus decode meets the state only in the last LUT, and the MDIO pins follow the
engine's `active` alone, because a frame is never loaded while one runs. Every change keeps
the ports cycle for cycle, and a simulation `$error` holds each new form against the old
expression. `tests/test_ctrl_global.py` plants one fault in a copy of each and checks that
its message stops the run.

## Not checked

The top-level runs that build the control unit and are not marked long (room_target,
restart, the flash run, and the mem, proc, eth_tx and receiver resets) passed on the RTL
before the last change, the flat start decision in IDLE. Of these, only the eth_tx reset
run was repeated on the final RTL, and it passed. The long top-level runs (`make top-long`)
were not run. The paths left are in the head I/O block and the MDIO bus answer, and the
head I/O block was not changed here.

## With the other control changes, commit bf59c94

The figures above come from the flash, SPI and MDIO changes alone. Commit bf59c94 also
holds the illumination pulse rules in the head I/O block and the request tag of the
control bus. There ctrl_unit gives 162.2, 167.4 and 166.3 MHz on seeds 1 to 3 at 166
(`flow/ooc.py`, same settings), so seed 1 misses by 2%. Its worst path starts at the
registered block hit, goes through the decision to forward the request (a block that
still owes an answer is not asked) and ends in head 3's offset decode, which synthesis
moved in front of the block's request register; 1.65 ns of its 6.16 ns is logic. The
top-level runs not marked long and `make top-long` passed on this RTL.

## With the receive status, PHY identifier and flash give-up changes, at 167 MHz

`make ooc UNIT=ctrl_unit FREQ=167 SEED=n` on the RTL before and after the changes that
add the PHY identifier read to `ctrl_mdio` and the given-up bits to `ctrl_flash`.

| Seed | Before (MHz) | After, first form (MHz) | After (MHz) | Worst path after |
|---|---|---|---|---|
| 1 | 162.2 | 158.1 | 163.2 | head 1 I2C block into its shift register enable |
| 2 | 167.4 | 158.3 | 170.1 | flash controller state into a clock enable |
| 3 | 166.3 | 156.7 | 170.0 | head 1 sensor reset flop into the head I/O block |

The first form set a head's given-up bit in the load's busy answer, which put the head
decode and the busy limit on the clock enable of the flash state flops (seed 3 ended
there) and moved enough logic that head 2's illumination budget spread across the die on
seeds 1 and 2. The bit is now taken a clock late from the three masks the load already
keeps: a head that has left the load with neither its loaded nor its invalid bit was
given up. The unit then uses 4,347 LUT4 and 3,675 flip-flops, 7 and 8 more than before.
Seed 1 is still short of 167 MHz, on a path of the I2C block that was not changed here.

## Request forward and illumination budget, at 167 MHz

This change was made on commit 662258d, before the illumination and receive status
changes above, and then carried onto 5f2753f. Commit 662258d gives 162.2, 167.4 and
166.3 MHz on seeds 1 to 3 (`make ooc UNIT=ctrl_unit FREQ=167 SEED=n`, seeds side by side
with their own build folders), the same figures as bf59c94, so seeds 1 and 3 miss. Each seed stops on a different path, and every one of
them is five to seven LUTs deep with more than 4.3 ns of routing:

| Seed | Worst path on 662258d | Logic, routing (ns) |
|---|---|---|
| 1 | registered block hit, the forward decision, head 3's offset decode into `read_only` | 1.66, 4.51 |
| 2 | power state through `head_ready` and the sensor reset request into the power timer | 1.66, 4.32 |
| 3 | on-time and limit flags through the budget compare into `room` | 1.48, 4.54 |

On seed 1 synthesis also folds the registered offset of each head block into a ROM of
its decode, so the decode sits between the forward decision and the flop.

### Changes

- The block hits of the control bus never overlap (an exhaustive check of the 65,536
  addresses finds none), so a block is asked when its own hit is set and it owes no
  answer. The ask is one gate from the flops instead of three, and a simulation `$error`
  stops a run in which two hits are set.
- `ctrl_head_io` takes the sensor reset request from `reset_asked`, the flop that already
  held the decoded write, and the power sequencer reads state 4 from `head_ready`, which
  is a flop loaded from `ready_next` since 72e6e39, instead of decoding the state register.
- The zero and short flags of ILLUM_LIMIT are decoded when the value is written, once
  for the write and once for the register, which takes two 24-bit compares off
  `limit_zero` and `limit_short`.
- The illumination budget is kept as both of its next values, spent and gained, with its
  covers-a-clock and room flags worked out for both, and a copy of the enable flop picks
  one. Before, `enable_next` steered all 24 budget flops. An earlier step that compared
  the next budget values themselves with the room figure put two carry chains and a
  saturation in series, and its first run gave 171.8, 175.2 and 167.9 MHz. On 662258d the
  dry flag cleared on a full budget, so a full flag was kept for both values as well. On
  5f2753f the dry flag clears at the next period start, and the full flag is gone.

Every new flop is held against the expression it replaces by a simulation `$error`
(`reset_asked`, the limit flags, and the budget against a copy loaded through
`enable_next`), and `head_ready` by its own check against the state.
`tests/test_ctrl_head_io.py::test_rtl_checks_catch_planted_flags` builds one copy of the
block with four wrong flags behind plusargs, and each must stop its scenario with its
own message.

### Results on 662258d

| Seed | 662258d (MHz) | After (MHz) | Worst path after | Logic, routing (ns) |
|---|---|---|---|---|
| 1 | 162.2 | 180.3 | flash controller state into the buffer EBR address | 1.47, 4.08 |
| 2 | 167.4 | 174.7 | enable copy through the budget into its spent and gained flops | 1.30, 4.43 |
| 3 | 166.3 | 190.8 | on-time into the `reached_on` compare, two carry chains | 2.50, 2.74 |

```
Info: Max frequency for clock 'clk': 180.31 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'clk': 174.70 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'clk': 190.77 MHz (PASS at 167.00 MHz)
```

The unit takes 7,419 LUT4 and carry cells (7,522 before) and 3,791 flip-flops (3,667
before), most of the new flops being the second budget register of each head.

The flash, MDIO and I2C blocks were not changed. They hold most of the paths now left
at six LUTs, and the flash path is the worst of seed 1. The tests run on this RTL were
`tests/test_ctrl.py`, `tests/test_ctrl_global.py`, `tests/test_ctrl_head_io.py` and the
top-level control case not marked long; the long top-level runs and the whole design's
place and route were not run.

### Results on 5f2753f

Commit 5f2753f and the same commit with this change were run side by side with the same
command, each seed in its own build folder. Commit 5f2753f misses 167 MHz on every seed,
each time through the head I/O block or its I2C queue with 4.6 to 4.8 ns of routing. Its
control RTL is that of the section above, whose table gives 163.2, 170.1 and 170.0 MHz,
and we did not find why these runs come out lower.

| Seed | 5f2753f (MHz) | Worst path on 5f2753f | After (MHz) | Worst path after | Logic, routing (ns) |
|---|---|---|---|---|---|
| 1 | 159.7 | budget of head 1 into the on-time counter | 173.4 | enable copy of head 2 through the budget mux and carry chain into a budget flop | 2.05, 3.71 |
| 2 | 164.6 | on-time of head 2 through the reach compare into a flop fed by `ready_next` | 182.1 | flash load answer into the flash controller's operation flags | 1.48, 4.02 |
| 3 | 158.8 | head 3 I2C queue into the `sda_oe` enable | 166.6 (misses) | a flag of head 3 through four LUTs into `enable_next` and the on-time counter's clock enable | 1.29, 4.71 |

```
Info: Max frequency for clock 'clk': 173.40 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'clk': 182.12 MHz (PASS at 167.00 MHz)
Warning: Max frequency for clock 'clk': 166.58 MHz (FAIL at 167.00 MHz)
```

Seed 3 still misses by 0.4 MHz. Its path is the enable decision of the head I/O block,
which this change left at four LUTs, and most of it is routing from one end of the head
block to the other. The unit takes 4,352 LUT4, 1,204 CCU2C and 3,791 flip-flops (4,314,
1,256 and 3,679 on 5f2753f). `tests/test_ctrl.py`, `tests/test_ctrl_global.py` and
`tests/test_ctrl_head_io.py` passed on the merged RTL. The top-level runs and the whole
design's place and route were not run.
