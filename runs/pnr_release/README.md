# Place and route of the release RTL, seeds 1 to 4

The RTL of 591f5e9 (the receiver, I2C and flash mends on top of 31debc7) was synthesised
once and placed and routed on seeds 1 to 4 side by side with `make pnr-explore SEED=n`
(nextpnr-ecp5 --placer static), each run followed by the hold check under the clock-tree
skew model (`flow/hold.py`) and the crossing check (`flow/cdc.py`). `make bit` from a clean
clone of 591f5e9 with an empty HOME ran beside them on the committed seed 3, from a netlist
of the same SHA-1 (51a0ee78…), and repeated seed 3's figures exactly. It passed in 30 min
and its bitstream has SHA-256
de3381cae75fddd11133b0d77124cf03b783e5405c7e04fb08bbf063d9e6a356.

## Results (MHz)

| Clock | Target MHz | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| rx0 | 150.0 | 192.1 | 196.3 | 176.4 | 190.8 |
| rx1 | 150.0 | 211.1 | 190.5 | 188.7 | 208.4 |
| rx2 | 150.0 | 199.7 | 160.6 | 190.5 | 191.1 |
| rx3 | 150.0 | 201.7 | 199.6 | 207.1 | 191.3 |
| proc | 90.0 | 102.3 | 110.6 | 123.4 | 117.2 |
| mem | 133.3 | 133.5 | 141.2 | 145.7 | 134.7 |
| eth_tx | 125.0 | 131.2 | 135.8 | 126.9 | 138.6 |
| eth_rx | 127.7 | **127.70** | 140.6 | 146.2 | 147.3 |
| hold, worst slack ns (tree model) | | +0.271 | +0.263 | +0.269 | +0.269 |
| crossings in bound | | 268 of 268 | 268 of 268 | 268 of 268 | 268 of 268 |
| all met | | no | yes | yes | yes |
| minutes | | 22.6 | 23.6 | 23.8 | 22.1 |

Every seed uses 77,687 LUT4 and carry cells, 56,659 flops, 130 EBRs and 36 multipliers.
Seeds 2, 3 and 4 meet every clock, hold and every crossing; seed 3 is the committed seed.
The crossings are four fewer than before because the lanes-aligned synchroniser of each
head is gone (STATUS bit 1 now follows the trained flag's own synchroniser). The closest
crossing is `head2.enable_sync` on every seed, 2.346 of 3.750 ns on seed 3.

Against the runs of 31debc7 (same four seeds):

| | 31debc7 | 591f5e9 |
|---|---|---|
| mem, worst of four seeds | 126.6 | 133.5 |
| eth_rx, worst of four seeds | 129.0 | 127.70 |
| receive clocks, worst of four seeds | 158.7 | 160.6 |
| proc, worst of four seeds | 102.9 | 102.3 |
| seeds meeting every check | 2 and 3 | 2, 3 and 4 |
| minutes a seed | 55 to 66 | 22 to 24 |

The runs took less than half the time of the last record because the machine carried only
one other long job (`make top-long`) beside them.

## Seed 1

Seed 1 misses eth_rx at 127.698 MHz against 127.714, by 1 ps, in the eye search's resume
decision: six LUTs from `phase_earlier` to the clock enable of `resumable`, whose last net
takes 3.05 ns.

```
Info:      logic  0.18  4.78 Source eth.core.receive_align.first_run_LUT4_C.F
Info:    routing  3.05  7.83 Net eth.core.receive_align.first_run_LUT4_C_Z (73,37) -> ...
Info:      setup  0.00  7.83 Source eth.core.receive_align.resumable_TRELLIS_FF_Q.CE
Info: 1.48 ns logic, 6.36 ns routing
```

mem has little room on seeds 1 and 4 (133.5 and 134.7 of 133.3). On seed 1 its worst path
is the calibration gain multiply of head 0 (3.46 ns logic, 4.03 ns routing), on seed 4 the
frame-buffer configuration load of head 3 (1.29 ns logic, 6.13 ns routing). The restart
path into the write-back FIFO that missed on seeds 1 and 4 of 31debc7 is not the worst on
any seed of this run; its RTL did not change, so it can come back with another placement.

## PLL sites

The PLLs sit where they did on 31debc7, PLL 4 (eth_rx) in the lower-right site on every
seed. RXC reaches it through 3.71 to 4.25 ns of general routing (nextpnr's SDF), not the
dedicated route that the RGMII receive budget takes (clock and reset plan, *PLL sites*).

## Not checked here

The hold check times the fabric only; the I/O cells are left to the interface timing
budgets. No full-length simulation, netlist simulation, four-state run or coverage run was
made on this RTL.

![placement](placement-591f5e9.png)

Placement of seed 3 (`flow/placement.py`): heads 0 and 1 in dark and light blue on the
left, heads 2 and 3 in orange and yellow on the right, the MAC in pink, the register file in
green and the control unit in black, the rest grey.
