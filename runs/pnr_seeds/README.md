# Place and route on four seeds, every clock met for setup

The whole image was synthesised once (`make synth`, `synth_ecp5 -nowidelut`, Yosys 0.69)
and placed and routed on seeds 1 to 4 side by side (`make pnr-explore SEED=n`,
nextpnr-ecp5 0.11.1, `--placer static`, the committed LPF and floorplan). The tree was
commit 49494ed, whose RTL, LPF and flow settings are those of d9c4416. An earlier run of
d9c4416 itself gave the same figures to the last digit on every seed, so the flow is
repeatable. Seed 3 is the committed seed (`flow/seed`). The picture is seed 3, coloured by
head (blues left, oranges right), MAC (pink), register file (green) and control unit
(black).

![placement](placement.png)

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| head0 rx | 150.0 | 189.1 | 186.7 | 195.8 | 198.3 |
| head1 rx | 150.0 | 180.4 | 202.8 | 205.1 | 198.8 |
| head2 rx | 150.0 | 179.5 | 197.8 | 209.1 | 196.6 |
| head3 rx | 150.0 | 203.2 | 206.1 | 205.5 | 199.5 |
| proc | 90.0 | 118.2 | 124.8 | 122.9 | 123.3 |
| mem | 133.3 | 138.5 | 140.2 | 138.0 | 135.4 |
| eth_tx | 125.0 | 136.0 | 133.6 | 136.8 | 136.6 |
| eth_rx | 127.7 | 148.7 | 131.9 | 130.7 | 127.9 |
| hold, worst slack ns | | +0.263 | not run | +0.317 | not run |
| minutes | | 60.8 | 68.1 | 75.3 | 58.0 |

Every seed meets every clock for setup. The run times are two to three times those of an
idle machine, because simulations ran beside them (an idle run takes 20 to 30 minutes).
Against the last record (runs/pnr_control, commit 0728bea, no seed met every clock) the
gain comes from three changes: the head I/O block's register decode and the I2C queue
head taken from registers (11c7354), and the clock-crossing FIFO's write state written as
plain next-state logic, so that synthesis no longer folds five levels of conditions into
the flops' enable and reset pins (ae14adb). On 11c7354 alone seeds 2 to 4 still missed one
receive clock each (138.6 to 149.7 MHz), all in that FIFO state.

Worst path of each tight clock on seed 3, from `nextpnr.log`:

```
eth_tx  7.31 ns  control.block_offset[37] -> control.mdio.mdio_out (LSR)   1.94 ns logic, 5.37 ns routing
mem     7.25 ns  head3.counting.write_level -> head3.counting.count_low     1.65 ns logic, 5.59 ns routing
eth_rx  7.66 ns  eth.core.receiver.is_11 -> eth.core.receiver (FF CE)       1.48 ns logic, 6.18 ns routing
```

## Use per unit, seed 3 (`flow/unit_use.py`)

| Unit | LUT4 used (4 heads) | estimate | EBR used | estimate | MULT18 used | estimate | FF used |
|---|---|---|---|---|---|---|---|
| LVDS receiver and framing | 5,125 | 3,600 | 8 | 8 | 0 | 0 | 3,489 |
| Tap calibration and packing | 1,838 | 6,000 | 12 | 16 | 8 | 8 | 2,565 |
| SDRAM controller and arbiter | 9,184 | 8,800 | 16 | 24 | 0 | 0 | 4,864 |
| Phasor solve | 15,027 | 18,400 | 0 | 32 | 28 | 72 | 12,436 |
| Motion, opening and delay line | 19,305 | 10,000 | 68 | 24 | 0 | 24 | 16,825 |
| Head FIFOs and stages | 7,231 | 0 | 20 | 0 | 0 | 0 | 5,864 |
| Gigabit MAC and UDP output | 1,359 | 3,500 | 1 | 16 | 0 | 0 | 1,173 |
| Control, I2C, flash, illumination | 9,302 | 2,500 | 5 | 4 | 0 | 0 | 7,629 |
| Not attributed by name | 8,095 | 0 | 0 | 0 | 0 | 0 | 333 |
| Total | 76,466 | 52,800 | 130 | 124 | 36 | 104 | 55,178 |

Other cells of seed 3: 285 of 365 I/O, 139 IOLOGIC and 104 SIOLOGIC, 10 DCCA and all four
PLLs. The control unit grew by about 840 LUTs since 0728bea with the registered decode and
the counter and flash changes.

## What was not checked

Hold was timed afterwards with OpenSTA on nextpnr's SDF for seeds 1 and 3, from routing runs
of the same netlist with `--sdf` added (runs/pnr_hold); seeds 2 and 4 were not. The clock
crossings are not bounded in routed delays, and the I/O timing at the pins is covered on
paper by the *Interface timing budgets*.
