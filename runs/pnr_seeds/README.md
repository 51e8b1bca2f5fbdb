# Place and route on four seeds

Two runs of the whole image on seeds 1 to 4 are recorded here. The second, on commit
bf59c94, is the current one.

## Commit 49494ed, every clock met for setup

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

### Use per unit, seed 3 (`flow/unit_use.py`)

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

### What was not checked

Hold was timed afterwards with OpenSTA on nextpnr's SDF for seeds 1 and 3, from routing runs
of the same netlist with `--sdf` added (runs/pnr_hold); seeds 2 and 4 were not. The clock
crossings are not bounded in routed delays, and the I/O timing at the pins is covered on
paper by the *Interface timing budgets*.

## Commit bf59c94, setup and hold on every seed but one

This run added, since 49494ed, the control-bus request tag, the 80 ns minimum
illumination pulse with its fault cut, the flash, SPI and MDIO timing changes, the row-end
flag queue beside each head's result FIFO, and the hold check, which `flow/pnr.py` now
runs on every seed from nextpnr's own SDF (`flow/hold.py`, OpenSTA). Later commits up to
5da83fe change tests, the model and documents, not the RTL, the LPF or the flow settings.
The four seeds ran side by side while CI and simulations shared the machine. The picture is
seed 3, coloured as above.

![placement](placement-bf59c94.png)

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| head0 rx | 150.0 | 179.0 | 184.5 | 196.9 | 177.3 |
| head1 rx | 150.0 | 185.0 | 186.2 | 193.0 | 189.8 |
| head2 rx | 150.0 | 165.2 | 190.3 | 169.6 | 171.5 |
| head3 rx | 150.0 | 193.7 | 197.5 | 193.4 | 199.8 |
| proc | 90.0 | 123.4 | 123.3 | 119.7 | 114.0 |
| mem | 133.3 | **127.3** | 137.2 | 136.3 | 135.0 |
| eth_tx | 125.0 | 134.9 | 136.0 | 136.9 | 132.2 |
| eth_rx | 127.7 | 139.6 | 127.8 | 128.7 | 127.9 |
| hold, worst slack ns | | +0.263 | +0.359 | +0.317 | +0.263 |
| minutes | | 49.3 | 52.0 | 55.8 | 54.9 |

The committed seed 3 and seeds 2 and 4 meet every clock for setup and hold. Seed 1 misses
mem by 4.5%: its worst path runs from head 2's SDRAM engine read-word state through seven
LUTs to the clock enable of the request column, 7.86 ns of which 6.20 ns is routing. The
same engine holds the tightest mem path of seed 3 (7.33 ns, head 3's load decision into
its bank register), and sdram_core alone reaches only 184.5 to 191.2 MHz of its 178 MHz
target. eth_rx passes by 0.1 to 1.0 MHz on seeds 2 to 4, through the MAC receiver's
header decode into its address registers (6.30 of 7.78 ns routing on seed 3).

Every hold check passed on all 16 same-clock domains; the smallest slack, +0.263 ns, is a
flop feeding a LUT RAM's write address. The 16 pairs of clocks with paths between them are
listed by the check and not timed for hold, since each goes through a crossing of the
clock and reset plan.

```
pnr: $glbnet$mem_clk: 127.3 MHz against 133.3 MHz, MISSED         (seed 1)
pnr: $glbnet$mem_clk: 136.3 MHz against 133.3 MHz, met            (seed 3)
pnr: $glbnet$mem_clk: worst hold slack +0.317 ns, met             (seed 3)
pnr: hold met, 55.8 min, seed 3
```

### Use per unit, seed 3 (`flow/unit_use.py`)

| Unit | LUT4 used (4 heads) | estimate | EBR used | estimate | MULT18 used | estimate | FF used |
|---|---|---|---|---|---|---|---|
| LVDS receiver and framing | 4,952 | 3,600 | 8 | 8 | 0 | 0 | 3,452 |
| Tap calibration and packing | 1,911 | 6,000 | 12 | 16 | 8 | 8 | 2,575 |
| SDRAM controller and arbiter | 9,461 | 8,800 | 16 | 24 | 0 | 0 | 4,926 |
| Phasor solve | 15,035 | 18,400 | 0 | 32 | 28 | 72 | 12,436 |
| Motion, opening and delay line | 19,250 | 10,000 | 68 | 24 | 0 | 24 | 16,825 |
| Head FIFOs and stages | 7,371 | 0 | 20 | 0 | 0 | 0 | 6,095 |
| Gigabit MAC and UDP output | 1,350 | 3,500 | 1 | 16 | 0 | 0 | 1,166 |
| Control, I2C, flash, illumination | 10,431 | 2,500 | 5 | 4 | 0 | 0 | 7,890 |
| Not attributed by name | 7,840 | 0 | 0 | 0 | 0 | 0 | 258 |
| Total | 77,601 | 52,800 | 130 | 124 | 36 | 104 | 55,623 |

The control unit grew by about 1,130 LUTs with the flash pipeline, the pulse rules and the
request tag, and the head FIFOs by the row-end flag queues. Not checked: the clock
crossings in routed delays and the I/O timing at the pins.

### Use per unit with every cell attributed, seed 3 (`make units`)

The table above leaves 7,840 LUTs under "Not attributed by name", most of them carry cells
that nextpnr adds (`$nextpnr_CCU2C_...`) and logic that Yosys named after top-level pins.
`flow/unit_use.py` now takes a cell's unit from its source file when that file is used in
one unit only, from its instance name otherwise, and for the remaining cells from the cells
they drive. Run again on the same routed netlist of bf59c94 seed 3, it leaves no cell over,
and its totals equal the cell counts of the netlist and of nextpnr's report.

| Unit | LUT4 used | estimate | EBR used | estimate | MULT18 used | estimate | FF used |
|---|---|---|---|---|---|---|---|
| LVDS receiver and framing | 5,432 | 3,600 | 8 | 8 | 0 | 0 | 3,424 |
| Tap calibration and packing | 2,039 | 6,000 | 12 | 16 | 8 | 8 | 2,573 |
| SDRAM controller and arbiter | 10,753 | 8,800 | 16 | 24 | 0 | 0 | 5,075 |
| Phasor solve | 17,539 | 18,400 | 0 | 32 | 28 | 72 | 12,440 |
| Motion, opening and delay line | 21,352 | 10,000 | 68 | 24 | 0 | 24 | 16,764 |
| Head FIFOs, counters and restart | 7,425 | 0 | 20 | 0 | 0 | 0 | 6,009 |
| Gigabit MAC and UDP output | 1,534 | 3,500 | 1 | 16 | 0 | 0 | 1,895 |
| Control, I2C, flash, illumination | 11,521 | 2,500 | 5 | 4 | 0 | 0 | 7,439 |
| Clocks and resets | 6 | 0 | 0 | 0 | 0 | 0 | 4 |
| Total | 77,601 | 52,800 | 130 | 124 | 36 | 104 | 55,623 |

```
Cells attributed by source file 65,099, by instance name 60,577, by their nets 7,714.
LUT4s attributed by name that mainly drive another unit's cells: 1,734.
```

| Unit, LUT4s | by name | every cell |
|---|---|---|
| LVDS receiver and framing | 4,952 | 5,432 |
| Tap calibration and packing | 1,911 | 2,039 |
| SDRAM controller and arbiter | 9,461 | 10,753 |
| Phasor solve | 15,035 | 17,539 |
| Motion, opening and delay line | 19,250 | 21,352 |
| Head FIFOs, counters and restart | 7,371 | 7,425 |
| Gigabit MAC and UDP output | 1,350 | 1,534 |
| Control, I2C, flash, illumination | 10,431 | 11,521 |
| Clocks and resets | | 6 |
| Not attributed | 7,840 | 0 |

The source files also move about 730 flops of the MAC's register port and transmitter,
which Yosys named after the control unit's nets, from the control unit to the MAC. A plain
LUT has no source location, so the 1,734 LUTs whose name and driven cells disagree, most
of them between the control unit and the MAC and between the SDRAM controller and the head
FIFOs, bound how far each unit's LUT figure can be trusted. The clocks row holds the PLL
lock inverters, the two top-level reset synchronisers and nextpnr's two constant drivers.
