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
