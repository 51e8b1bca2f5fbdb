# head_rx_core out of context on 591f5e9

`sh tb/rx/synth.sh OUT SEED rx` on seeds 1 to 4, which asks sclk for 200 MHz and mem for
178 MHz, a third over their 150 and 133.33 MHz (`tests/test_rx.py::test_synthesis` runs
seed 1 and requires both).

| Seed | sclk MHz | mem MHz |
|---|---|---|
| 1 | 234.1 | 227.0 |
| 2 | 219.2 | 228.4 |
| 3 | 227.5 | 231.9 |
| 4 | **198.3** | 234.4 |

Once the framer's aligned flop was removed, seed 1 gave 198.6 MHz on sclk in the lane
trainer's boundary check, a byte select from the 16-bit history and its compare with 0xF0
(5.03 ns, five levels, 3.71 ns of routing). On 581acce the same seed gave 220.5. The check
now compares every byte position a clock ahead, as the history is loaded, and the slot only
picks the boundary's result; the figures above are from that RTL.

Seed 4 misses by 1.7 MHz in the framer's quiet counter, from a lane byte through the
training-byte decode to the counter's reset:

```
Info:   clk-to-q  0.40  0.40 Source train.lane1_byte_TRELLIS_FF_Q_6.Q
Info:    routing  1.01  1.40 Net lane1_byte[6]
...
Info:      setup  0.29  5.04 Source framer.quiet1_TRELLIS_FF_Q_2.LSR
Info: 1.60 ns logic, 3.45 ns routing
```

In the whole image the receive clocks reach 160.6 to 211.1 MHz of 150 on seeds 1 to 4
(runs/pnr_release/README.md).
