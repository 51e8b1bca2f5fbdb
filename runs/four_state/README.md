# Four-state run of the top level in Icarus

We ran the real top level (`itof_top` with the RTL, the models of `sim/ecp5` and the
peripherals of `sim/models`) in Icarus Verilog from power-up, with every flop and memory at
X except the ones listed below, on a case that sends one whole frame a head. A checker in
`tb/top/tb_top.sv` (define `TB_FOUR_STATE`) samples every output and inout pin of `itof_top`
on both edges of its domain's clock from the first edge after that domain's reset ends.
No pin was X or Z after its domain's reset in 824,783 samples of the eth_tx pins and 879,768
of each head's SDRAM pins, and the 8 payloads of every head equal the model. The planted X was
caught at the first sample. `make four-state` took 98.4 minutes, above the hour we aimed at:
Icarus simulates the top level at about 1.8 s a microsecond (3.30 ms in 98 minutes), and the
case is already the shortest that sends a whole frame a head.

Run on 615397d with the changes that add `make four-state` (the Icarus fixes listed below,
`tb/top/four_state.py`, the checker), on a 15-core machine shared with other work, Icarus
Verilog 13.0.

## Command

```
make four-state            # python3 tb/top/four_state.py --build build/four_state
```

The target writes the case, builds the testbench with `iverilog -g2012 -DTB_FOUR_STATE`,
first runs a copy of the RTL with a planted X, which must fail, and then runs the case, and
fails on any X or Z sample, a domain never sampled, an output port of `itof_top` that the
checker does not name, a payload that differs from the model or is missing, and every check
of `tb/top/run_top.py`.

## The case

`tests/cases/scenes/room_plain.json` is room_target without its events. The case has one
frame of 8 rows a head (`itof.tbgen ... --size short --frames 1 --start-idle-us 1800`), and
every head's calibration comes from the flash (`tb/top/flash_image.py`), so the host writes
only 16 settings and none of the 2,560 offset words. That and the early link start cut the
simulated time from about 5.0 ms (the same frame with the host's writes and the links at
3.5 ms) to 3.30 ms. The flash loader finished the four heads at 386.7, 770.6, 1154.0 and 1537.4 us, so the first packet at
1.8 ms has 263 us in hand. In Verilator, links started at 1.0 and 1.5 ms gave wrong pixels on
heads 2 and 3 and on head 3, whose offsets were not yet loaded. A frame is sent within about
a frame period of its last packet, so the run ends 800 us after the links; the last payload
left at 3.22 ms in the Verilator run of the same case.

## Results

| Check | Result |
|---|---|
| planted X on `head*_trig` | caught at 2440.1 ns, 2 samples, run failed as it must |
| samples of the eth_tx pins | 824,783, none X or Z |
| samples of each head's SDRAM pins | 879,768, none X or Z (Z allowed on DQ) |
| output and inout ports of `itof_top` named by the checker | 72 of 72, and CCLK |
| payloads equal to the model | 8 of 8 on every head |
| SDRAM, PHY, control and illumination models | no errors |
| run time | 98.4 min (about 1 min for the planted run, 97 min for the case) |

```
tb_top: time 3301.7 us, links ended 1111, packets 64 64 64 64
tb_top: register writes 16, replies 62, sent again 0
tb_top: sdram errors 0 0 0 0
tb_top: pins eth_tx 824783 samples: head3_trig head2_trig ... flash_io[0] CCLK
tb_top: pins mem0 879768 samples: sd0_clk sd0_cke ... sd0_dq[0]
tb_top: x errors 0
head  expected  received  missing  extra  differ   words  order  skipped
   0         8         8        0      0       0       0      0        0
   3         8         8        0      0       0       0      0        0
compare: PASS
four-state room_plain: pass (98.4 minutes)
```

An X of the peripheral models was found on the way: the illumination driver model counted
the enable leaving X at time 0 as a 0 ns pulse. The model now counts a pulse only after a
rising edge it has seen. No X came from the RTL.

## The checker

| Domain | Clock sampled | Reset that starts the sampling | Pins |
|---|---|---|---|
| eth_tx | `eth_tx_clk`, both edges | `eth_tx_rst_n` | head trig, illum_en, pwr_en, rst_n, SCL and SDA, RGMII TXC, TX_CTL, TXD, MDC, MDIO, PHY reset, flash CS and I/O, CCLK behind USRMCLK |
| mem, per head | `mem_clk`, both edges | the head's `mem_rst_n` | SDRAM clock, CKE, command, BA, A, DQM, DQ |

The checker reads the release at the edge after the reset's own edge and samples that edge,
so a flop without reset is still X there. The following pins float or are driven by the
other side at times, and the checker treats them so:

| Pins | Why they may float | What is checked |
|---|---|---|
| `sd*_dq` | the controller drives them only for write data | X fails, Z is allowed; a byte lane that the SDRAM model drives is left out, because the model puts X on it between tOH and tAC |
| `head*_scl`, `head*_sda` | open-drain I2C | the board's pull-ups in the testbench make a released pin 1, so X and Z both fail |
| `phy_mdio` | the PHY drives it in a read | as above, with the pull-up |
| `flash_io[1]` | the flash drives it (its data out); the image drives IO0, IO2 and IO3 | as above, with the pull-ups |

The planted X removes `trig <= 1'b0;` from the reset branch of `rtl/ctrl/ctrl_head_io.sv` in
a copy, so `head*_trig` is X until its first clock after the reset. The checker reported it
at the first sample:

```
tb_top: ERROR X or Z at 2440.1 ns on head0_trig=x head1_trig=x head2_trig=x head3_trig=x
tb_top: ERROR X or Z at 2444.1 ns on head0_trig=x head1_trig=x head2_trig=x head3_trig=x
four-state: planted X, simulator exit 0, 2 reports naming head0_trig
```

`tests/test_four_state_checks.py` shows the summary checks failing on an X count, an unsampled
domain, a pin left out and a missing summary.

## Start values

Icarus starts every variable at X. These RTL declarations and `initial` blocks set a value,
and each is what the device has after configuration: Yosys writes the value into the flop's
`REGSET` (checked by name in the flat netlist of `make netlist-smoke`) or into the block RAM's
`INITVAL`, which is zero.

| RTL | Start value | In the netlist |
|---|---|---|
| `cdc_handshake` request, acknowledge | 0 | `REGSET=RESET` |
| `cdc_fifo` states, again, room and filled flags (21 instances) | states 2'b10, flags 0 | `RESET`, and `SET` on bit 1 of each state |
| `head_rx_train` slot | 0 | `RESET` |
| `ctrl_head_io` fault latch and fault cut | 1 | `SET` |
| `sdram_engine` reset request, stop, engine reset, DQM code registers | 2'b11, 1, 0, 4'b1111 | `SET`, `SET`, `RESET`, `SET` |
| `eth_core` enable_before | 0 | `RESET` |
| `ctrl_mdio` MDC, MDIO enable and value, MDC counter | 0, 0, 1, 0 | `RESET`, `RESET`, `SET`, `RESET` |
| `tap_cal_pack` offset tables and shadow table | all 0 | DP16KD with `INITVAL` 0 |
| `pipe_rows` row-end flags | all 0 | LUT RAM with bit 0 of each word 0 |
| `itof_head` proc-reset hook (`ifndef SYNTHESIS`) | off | not in the netlist, testbench only |

The block RAM model `sim/ecp5/PDPW16KD.v` starts at the device's power-up value, zero in the
array and the output latches. Memories that the RTL leaves without a start value start at X,
which is stricter than the device. The other models that set a start value stand for hard
blocks: the PLLs start unlocked with no phase shift, DELAYF at its `DEL_VALUE` tap, the I/O
registers at their `GSR` value (0 for `IFS1P3IX` and `OFS1P3IX`, 1 for `OFS1P3JX`), and
CLKDIVF at 0, which `clock_reset` overrides from the first clock of mem, because the link
monitor resets to it.

## Changes for Icarus

Icarus 13 did not build the top level as it stood. These edits keep one source for both
simulators and change no behaviour. The five RTL files were proved equivalent to their
committed versions with Yosys (`prep -flatten; memory_map; async2sync`, then `equiv_make`,
`equiv_simple`, `equiv_induct`, `equiv_status -assert`; 268 to 17,313 `$equiv` cells a
module, all proved), and the check failed on a copy with one changed state.

| File | Edit |
|---|---|
| `rtl/ctrl/ctrl_head.sv` | member-by-member assignment for a named assignment pattern; the table-collision assertion moved below the signals it reads |
| `rtl/sdram/sdram_engine.sv` | the same for the upcoming transfer; an enum cast around a conditional |
| `rtl/ctrl/ctrl_flash.sv`, `rtl/ctrl/ctrl_mdio.sv`, `rtl/sdram/sdram_row_reader.sv` | enum casts around conditionals; the flash assertions moved below their signals; the settings word selected through a named signal |
| `sim/models/sdram_model.sv`, `spi_flash.sv`, `i2c_sensor.sv` | fixed arrays with X for "never written" where Icarus has no associative arrays, no `inside`, and the forked word driver started from a task of its own |
| `sim/models/illum_driver.sv` | an enable leaving X at power-up is no longer counted as a short pulse |
| `tb/top/tb_top.sv` | the domain-reset hooks, which force variables that ports drive, are left out under `TB_FOUR_STATE` |

## Run on 591f5e9

`make four-state` from a clean clone of 591f5e9 with an empty HOME passed in 30.2 minutes
on a machine shared with the release runs: no X on any checked pin after its domain's
reset, and one frame a head equal to the model.

```
tb_top: pin checks in eth_tx resets 251, I2C line falls 0 0 0 0
tb_top: x errors 0
compare: PASS
four-state room_plain: pass (30.2 minutes)
```

## Not checked

Input pins, internal nodes and the head-restart, reset and fault hooks of the testbench were
not part of this run; only the power-up reset of each domain happens in it. The SDRAM data
pins are not checked while the SDRAM model drives them. The flash loader brings in the
calibration here, while the CI scenes write it from the host. Frames after the first and the
other short scenes were not run in Icarus, because a millisecond of the top level takes
about 30 minutes of Icarus time.
