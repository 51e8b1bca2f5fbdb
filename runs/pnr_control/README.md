# Place and route of the whole image with the control unit

The control unit, the register bus with its timeout, the per-head counters and the head
restart grew the image from 61,141 to 76,078 LUTs, 90% of the part. This record holds the
runs of the whole image that were made with them. Each run synthesised one tree
(`make synth`, `synth_ecp5 -nowidelut`, Yosys 0.69) and placed and routed it on several seeds
side by side with nextpnr-ecp5 0.11.1, `--placer static`, the committed LPF and the floorplan
script, through `make pnr-explore` so that every seed reports. The machine was shared with
simulations, so the run times are long. The picture is seed 3 of the last run, coloured by
head (blues left, oranges right), MAC (pink), register file (green) and control unit (black).

![placement](placement.png)

## Runs

| Tree | Change | COMB used | mem, seeds | eth_tx, seeds | Other misses |
|---|---|---|---|---|---|
| working tree between 83068d2 and 21b17fb | control unit in, counter copies in LUT RAM | 74,089 (88.6%) | stopped | stopped | the strict legaliser had not finished after 17 minutes with the register file in a region beside the MAC |
| the same tree, register file region removed | floorplan without the register file region | 74,089 | 116.6 (seed 1) | 103.6 (seed 1) | head 2 rx 139.9 |
| working tree at 68dfead | head restart, counters, receiver hold, flash and MDIO fixes | 75,295 (90.0%) | 130.9 (seed 2) | 108.4 (seed 2) | head 2 rx 121.8, head 0 rx 148.9 |
| 0728bea | register bus decode per head and bus stages per block, lane training compares, SDRAM decisions from flags, illumination compare a clock ahead | 76,078 (91.0%) | 115.8, 129.4, 133.5, 135.5 | 125.8, 127.8, 121.2, 121.1 | see below |

The first three runs were made on snapshots of the working tree while the changes were
landing, so only their causes carry over; the last run is on a commit and rebuilds from it.

## Last run, commit 0728bea

Later commits change documents, tests, records, the flow's CI script and the unplug
stimulus, not the RTL, the LPF or the flow settings.

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| head0 rx | 150.0 | 130.4 | 143.6 | 174.7 | 142.4 |
| head1 rx | 150.0 | 174.2 | 194.1 | 192.5 | 167.1 |
| head2 rx | 150.0 | 168.3 | 149.8 | 164.6 | 157.5 |
| head3 rx | 150.0 | 146.3 | 174.0 | 177.0 | 140.6 |
| proc | 90.0 | 117.1 | 118.7 | 127.2 | 123.7 |
| mem | 133.3 | 115.8 | 129.4 | 133.5 | 135.5 |
| eth_tx | 125.0 | 125.8 | 127.8 | 121.2 | 121.1 |
| eth_rx | 127.7 | 137.5 | 128.6 | 136.1 | 124.1 |
| hold | | not analysed | not analysed | not analysed | not analysed |
| minutes | | 34.8 | 35.8 | 31.9 | 31.0 |

No seed meets every clock. Seed 3, now the committed seed, misses only eth_tx, by 3%.
Hold is not analysed by nextpnr-ecp5 for this device (README known issues).

Worst paths, from each seed's report (routing is 70 to 80% of every one of them):

- eth_tx, seed 3, 8.25 ns: the MAC's word advance, through its load decision, to the result
  stage of head 0 that the head restart clears. Seed 4, 8.26 ns: the register file's captured
  address through the control-unit decode to a head's start pulse and its offset table
  address.
- mem, seed 1, 8.63 ns: the calibration unit's entered word to its table bank flag
  (`active`); seed 2, 7.73 ns: the table copy's write into the same flag.
- receive clocks, seeds 1, 2 and 4: lane training's decisions into its `plain0` and
  `plain1` flags, 6.7 to 7.7 ns, most of it routing in a head region that is full.

## Use per unit, seed 3 (`flow/unit_use.py`)

| Unit | LUT4 used (4 heads) | estimate | EBR used | estimate | MULT18 used | estimate | FF used |
|---|---|---|---|---|---|---|---|
| LVDS receiver and framing | 5,083 | 3,600 | 8 | 8 | 0 | 0 | 3,390 |
| Tap calibration and packing | 1,905 | 6,000 | 12 | 16 | 8 | 8 | 2,558 |
| SDRAM controller and arbiter | 9,108 | 8,800 | 16 | 24 | 0 | 0 | 4,821 |
| Phasor solve | 15,010 | 18,400 | 0 | 32 | 28 | 72 | 12,436 |
| Motion, opening and delay line | 19,188 | 10,000 | 68 | 24 | 0 | 24 | 16,818 |
| Head FIFOs and stages | 7,357 | 0 | 20 | 0 | 0 | 0 | 5,911 |
| Gigabit MAC and UDP output | 1,453 | 3,500 | 1 | 16 | 0 | 0 | 1,185 |
| Control, I2C, flash, illumination | 8,461 | 2,500 | 5 | 4 | 0 | 0 | 7,317 |
| Not attributed by name | 8,513 | 0 | 0 | 0 | 0 | 0 | 367 |
| Total | 76,078 | 52,800 | 130 | 124 | 36 | 104 | 54,803 |

"Not attributed by name" are cells that nextpnr or Yosys named after generated nets, mostly
carry chains. The control unit with the register file is more than three times its estimate:
four head control blocks with their I2C masters (about 970 LUTs each), four register blocks
with fourteen counters each (about 1,030 each), the flash controller (about 870) and MDIO.

## What was not checked

Hold, the routed delays of the clock crossings, and the I/O timing at the pins, which the
router does not time (see the interface timing budgets). The remaining misses were not
worked on after this run.
