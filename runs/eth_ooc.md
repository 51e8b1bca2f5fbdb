# Gigabit MAC, out of context at 167 MHz

`eth_core` is everything of the MAC between the RGMII I/O cells, so it was placed and
routed alone on the LFE5U-85F, CABGA756, speed grade 8, with 167 MHz on both `tx_clk`
and `rx_clk`, a third above the 125 MHz of eth_tx and eth_rx. All four seeds meet it.
`eth_top` adds only the six ODDRX1F and five IDDRX1F cells, which the out-of-context
mode cannot place.

```
python3 flow/ooc.py --top eth_core --freq 167 --seed N --out build/eth/ooc_seedN \
  rtl/common/itof_pkg.sv rtl/common/sync_bit.sv rtl/common/cdc_fifo.sv \
  rtl/common/cdc_handshake.sv rtl/eth/eth_crc32.sv rtl/eth/eth_rx.sv \
  rtl/eth/eth_regport.sv rtl/eth/eth_tx.sv rtl/eth/eth_core.sv
```

The script runs `synth_ecp5 -nowidelut` and then `nextpnr-ecp5 --out-of-context --freq 167
--placer static`, and it fails when a clock misses the target. It was run for seeds 1 to 4,
two at a time, with Yosys 0.69+post, nextpnr-0.11.1 and the shared CDC primitives as they
stood at the time of the run.

## Results

| Seed | tx_clk (MHz) | rx_clk (MHz) | Worst slack at 167 MHz (ns) | rx to tx, tx to rx (ns) |
|---|---|---|---|---|
| 1 | 175.3 | 180.4 | 0.28 (tx_clk) | 1.18, 1.13 |
| 2 | 187.0 | 174.5 | 0.26 (rx_clk) | 1.16, 1.16 |
| 3 | 174.3 | 182.7 | 0.25 (tx_clk) | 1.13, 1.13 |
| 4 | 175.1 | 186.7 | 0.28 (tx_clk) | 1.12, 1.16 |

The last column is nextpnr's largest routed delay between the two clocks. The router does
not time these paths, and every one of them ends in a synchroniser or in a handshake word
that is held stable, so they only need to stay well below the 8 ns period, which they do.

| Resource | Used | Requirements' estimate |
|---|---|---|
| LUT4 and carry cells (TRELLIS_COMB) | 2,184 | 3,500 |
| Flip-flops | 1,991 | |
| EBR (DP16KD) | 1 | 16 |

Synthesis gives 1,770 LUT4 and 152 CCU2C. The one EBR is the 128-word request queue.
The MAC holds no frame buffer, because every frame is built as it is sent: header bytes
from one 54-byte shift register, stream words straight from the head queues.

On every seed the tx_clk path runs from the PREP step count through the address word
multiplexer into the IPv4 checksum adder of `eth_tx` (seed 1: 2.22 ns logic, 3.48 ns
routing), and the rx_clk path from the first frame-end stage of `eth_rx` into the record
register and its push control (seed 2: 1.29 ns logic, 4.44 ns routing).

## How we got there

The first runs used an earlier script with nextpnr's default placer on seed 1. The
request queue then held 32 words, which `cdc_fifo` builds in distributed RAM, and its read
path (pointer, LUT RAM read, output register) took 7.2 ns inside the FIFO. Making the queue
128 words deep moves it into block RAM, whose read address path is short, but the EBR
output has no register and takes 4.26 ns, and the register port decoded it straight away
(112 MHz). The register port now registers each queue word before looking at it. The
queue's own read path, from its read pointer through `rd_valid` to the EBR address, then
stood at about 6.2 ns. It is not among the worst paths of the last runs, in which
`cdc_fifo` had also been revised by its owner.

On the receive side the header fields were picked out by comparing the 11-bit byte count
with ranges, which built carry chains on every capture enable, and the queue level was
compared with a limit after the FIFO's own subtraction. A six-bit saturating header
offset, byte values decoded one cycle ahead and a room test on the top four bits of the
level removed both.

On the transmit side the worst path ran from the selected head through the `res_valid`
and tag multiplexers into the word buffer enables, and the same logic drove `res_ready`.
The head queue is now read in two steps, a sample cycle that registers the word, its tag
and `res_row_ready`, and a take cycle that acts on the registers. That also keeps the MAC
out of the read address path of each head's result FIFO in the full design. The next
worst path ended on the enables of the 432 header flops, so the header is now loaded and
given its checksum from registered flags, one cycle after the decision. Last, the PREP
steps were selected by range compares on the 11-bit count, a carry chain in front of the
checksum adder, and now come from the low three bits.

| Step | Seeds | tx_clk (MHz) | rx_clk (MHz) | Worst path |
|---|---|---|---|---|
| first run, queue in distributed RAM | 1 | 139.4 | 143.1 | queue read through LUT RAM |
| queue in block RAM | 1 | 112.3 | 173.2 | EBR output into the register port decode |
| queue word registered | 1 | 155.8 | 193.7 | queue read pointer to the EBR address, inside `cdc_fifo` |
| six-bit header offset | 1 | 160.6 | 182.2 | the same |
| bytes decoded ahead, `flow/ooc.py` | 1 to 4 | 151.1 to 175.1 | 182.6 to 185.8 | head multiplexer into the word buffer enables |
| sample and take | 1 to 4 | 172.0 to 179.3 | 170.2 to 192.0 | control to capture enables |
| TX_ER on a frame cut by reset | 1 to 4 | 162.8 to 178.3 | 177.1 to 192.9 | SEEK decision to the header enables |
| header loaded from registered flags | 1 to 4 | 167.8 to 175.9 | 184.0 to 201.3 | PREP step compare and checksum adder |
| PREP step from the low count bits | 1 to 4 | 174.3 to 187.0 | 174.5 to 186.7 | step count, address word, checksum adder |

The first four rows come from the default placer and the rest from the static placer of
`flow/ooc.py`. Between the fourth and fifth rows the interlock between register accesses
and stream headers was added as well, so the rows are not one change each. The seventh
row failed on seed 4 (162.8 MHz), and the same netlist gave up to 16 MHz between seeds.

## Row-end flag from the queue

The MAC now takes each row's invalid flag from the row start and from a queue of row-end
flags beside each head's result FIFO (`result_queue`), and sends every word of an invalid
row with its invalid flag set and corrected flag clear. `eth_core` and `result_queue`
were run again out of context at 167 MHz, seeds 1 and 2, with the same script and sources
as above plus `eth_rx_align.sv`, which `eth_core` now instantiates. The "before" rows are
the parent commit, run with the same tools.

| Unit | Seed | tx_clk or eth_clk (MHz) | rx_clk or proc_clk (MHz) | LUT4, FF, EBR |
|---|---|---|---|---|
| `eth_core` before | 1 | 192.0 | 167.3 | 2,018, 2,123, 1 |
| `eth_core` before | 2 | 180.7 | 160.9 (misses) | |
| `eth_core` after | 1 | 194.0 | 175.3 | 2,012, 2,124, 1 |
| `eth_core` after | 2 | 187.0 | 169.6 | |
| `result_queue` | 1 | 182.3 | 222.8 | 277, 410, 2 |
| `result_queue` | 2 | 182.3 | 238.8 | |

```
eth_core, seed 1 (after)
Info: Max frequency for clock 'tx_clk': 194.02 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'rx_clk': 175.25 MHz (PASS at 167.00 MHz)
result_queue, seed 1
Info: Max frequency for clock 'proc_clk': 222.82 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock  'eth_clk': 182.32 MHz (PASS at 167.00 MHz)
```

On `eth_core` the worst tx_clk path now ends on the registered `res_ready` pop of
`eth_tx` (1.48 ns logic, 3.68 ns routing), and the worst rx_clk path is in the frame
decode of `eth_rx` on seed 1 and the eye search goal of `eth_rx_align` on seed 2. On
`result_queue` the eth_clk path is the result FIFO's block RAM output into its first
stage (4.44 ns logic, 1.04 ns routing), and the proc_clk path runs from the flag queue's
write reset flop into the result FIFO's room flop (1.29 ns logic, 3.19 ns routing).

The transmit side stays above 187 MHz on both seeds. The receive side, which this change
does not touch, varies from 160.9 to 175.3 MHz between seeds and netlists, and seed 2
of the parent misses 167 MHz in the frame decode of `eth_rx`. The
queue's eth_clk figure is the block RAM read of the result FIFO, as before. Its write
join, where a row end waits for both FIFOs, is decoded from the pipeline's output FIFO
in the full design and is not timed here, and no full-design place and route was run
for this change.

## Not checked

The RGMII pins themselves are not in this run. Their budget is in *Interface timing
budgets*, section *RGMII*, and the I/O cells are checked only in simulation, with our own
models of ODDRX1F and IDDRX1F. Hold was not looked at separately.

## Receive side at 167 MHz, commit 662258d and after

In the whole image eth_rx passes by only 0.1 to 1.0 MHz, through the receiver's header
decode into its address registers with most of the path in routing, so the receive side
needs more margin than its figure alone shows. Out of context, commit 662258d, whose
`cdc_handshake` differs from the runs above, gives rx_clk 177.2 and 160.2 MHz and tx_clk
187.0 and 183.7 MHz on seeds 1 and 2 (`make ooc UNIT=eth_core FREQ=167 SEED=n`), so seed
2 misses. On both seeds the rx_clk path is in the eye search, from the goal through two
adders in series (`goal + 1 + late_edge`, and the turn compare `goal == origin - TURN`)
back into the goal (seed 2: 2.38 ns logic, 3.86 ns routing). The header capture enables
of `eth_rx`, the path of the whole image, decoded the 6-bit byte offset, `is_ip` and
`is_arp` and the take, up to six LUTs in front of 48 flops, and the frame end compared
the whole MAC and IP addresses in the clock of the verdict.

### Changes

- Each capture window (MAC, IP and port fields and the two checksum sums) is a flag
  worked out a byte ahead from the offset, so a capture enable is the take and one flop.
- The MAC, broadcast and IP compares are taken in 16-bit parts, and the checksum tests
  whole, a clock ahead of the frame end stage. Every field is complete by byte 54 and no
  frame shorter than 64 bytes passes, so the parts are final when a frame ends. A new
  device address thus counts a clock after it has crossed. The frame end stage then
  registers the header verdict (a record wanted, headers bad), and the verdict at the
  frame end needs only the frame check and the queue room. Records and counters move in
  the same clocks as before.
- The eye search keeps the first failing goal on the late side instead of the last good
  one, which makes the centre one adder, and keeps the turn point beside the origin.
  Since 9ae3920 the search also decides, as it parks, whether the phase is safe to
  resume after an eth_rx reset. That test now reads the same single sum for the middle,
  and the early and late edges as the goal and `late_fail` themselves.

Simulation `$error` checks hold the windows against the offset decode, the verdict
against the whole-word compares, and the turn point against the origin.
`tests/test_rgmii_align.py::test_rtl_checks_catch_planted_flags` plants a wrong flag for
each behind a plusarg, and each run prints its check's message. The planted late-edge
fault of the search test now forces the goal to `late_fail - 1`, the same phase as before.

### Results

| Seed | rx_clk 662258d | rx_clk after | tx_clk 662258d | tx_clk after |
|---|---|---|---|---|
| 1 | 177.2 | 210.1 | 187.0 | 188.9 |
| 2 | 160.2 | 205.8 | 183.7 | 192.3 |

```
Info: Max frequency for clock 'tx_clk': 188.86 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'rx_clk': 210.08 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'tx_clk': 192.34 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'rx_clk': 205.85 MHz (PASS at 167.00 MHz)
```

The worst rx_clk path is still in the eye search goal (seed 1: 1.30 ns logic, 3.46 ns
routing). On tx_clk it is the `eth_tx` control on seed 1 (1.30, 4.00) and the request
queue's block RAM output into the register port on seed 2 (4.26, 0.94); `eth_tx` was
not changed. The unit takes 2,010 LUT4, 212 CCU2C and 2,147 flip-flops (2,023, 203 and
2,124 before).

`tests/test_eth.py` and `tests/test_rgmii_align.py` passed on this RTL. The whole image
was not placed and routed, so the eth_rx margin there is not measured.

### On 5f2753f

The change was carried onto 5f2753f, whose eye search resumes after an eth_rx reset,
and both were run again side by side with the same command. On 5f2753f alone rx_clk
misses on both seeds, in the search goal as on 662258d (seed 1: 2.48 ns logic, 3.75 ns
routing).

| Seed | rx_clk 5f2753f | rx_clk after | tx_clk 5f2753f | tx_clk after |
|---|---|---|---|---|
| 1 | 160.4 | 199.7 | 182.9 | 196.2 |
| 2 | 164.0 | 187.7 | 179.4 | 190.3 |

```
Info: Max frequency for clock 'rx_clk': 199.72 MHz (PASS at 167.00 MHz)
Info: Max frequency for clock 'rx_clk': 187.73 MHz (PASS at 167.00 MHz)
```

After the change the worst rx_clk path of seed 1 still runs from the goal back into the
goal (1.76 ns logic, 3.24 ns routing), and that of seed 2 from the frame watch into the
clock enable of the search state (1.29, 4.03). The resume adds flops and state terms
to the search, which is why rx_clk is 10 to 18 MHz below the figures on 662258d. The
unit takes 2,120 LUT4, 210 CCU2C and 2,181 flip-flops (2,123, 210 and 2,158 on
5f2753f). `tests/test_eth.py` and `tests/test_rgmii_align.py` passed on the merged RTL.
