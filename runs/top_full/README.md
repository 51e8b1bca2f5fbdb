# Full-length top-level run at the full line rate

We ran the top-level testbench on whole 320x240 frames with all four heads sending their
lines back to back, one 968-byte packet every 6.453 us, and a subframe every 2.778 ms, so
each link is silent for 1.229 ms after a subframe. Each scene has 8 frames a head, which
gives 6 steady frame periods after the first frame out. Both scenes, room_target and fan,
passed: every UDP payload of every head matched the frame model, every frame came out
within the latency limit, and the output frame rate of every head equals its input rate.

The run was made on commit c6eb4ae, whose RTL is the release RTL of 591f5e9, with
`make -j2 top-full` from a clean clone with an empty HOME, both scenes side by side. It
took 2 h 1 min of wall time with the testbench build, for 208 ms of simulated time a
scene, while a coverage run shared the machine for its first hour and a half. The earlier
runs of this record, on e7c0ce9 and 3f567b8, gave the same rates and latencies to within
4 us; the SDRAM efficiency is lower now, after the change of the SDRAM command timing.

## Command

```
git clone <repository> <dir> && cd <dir> && git checkout c6eb4ae
make -j2 top-full                            # build linked to its own folder
```

`make top-full` generates the cases with
`python3 -m itof.tbgen <scene> <dir> --size full --frames 8 --spacing back_to_back --subframe-period-us 2777.778`,
builds the testbench with `-O2` and four build jobs, runs each scene as its own target with
a 25 ms drain after the links end, and then runs `tb/top/full_report.py` on each log. A scene whose run has finished is not run again.

## Results

Both scenes give the same timing figures, because the traffic is the same and the data does
not change the controller's schedule. Only the result FIFO's high-water mark differs.

| Head | Frames in/s | Frames out/s | Worst latency, ms | Mean latency, ms | Efficiency, steady part | Efficiency, worst 250 us window of full-rate lines | Controller busy |
|---|---|---|---|---|---|---|---|
| 0 | 45.018 | 45.018 | 15.721 | 15.716 | 0.877 | 0.852 | 0.552 |
| 1 | 44.964 | 44.964 | 15.693 | 15.691 | 0.878 | 0.852 | 0.551 |
| 2 | 45.018 | 45.018 | 15.699 | 15.694 | 0.877 | 0.852 | 0.552 |
| 3 | 45.018 | 45.018 | 15.710 | 15.705 | 0.877 | 0.852 | 0.552 |

Report lines (room_target):

```
head    in/s   out/s  periods  frames  worst ms  mean ms    eff  eff lines   busy  rx  sd wr  to_pipe  wr back  results  dropped
   0  45.018  45.018        6     8/8    15.721   15.716  0.877      0.852  0.552   2    149     1024        2      729        0
   1  44.964  44.964        6     8/8    15.693   15.691  0.878      0.852  0.551   2    151     1024        2      720        0
   2  45.018  45.018        6     8/8    15.699   15.694  0.877      0.852  0.552   2    149     1024        2      628        0
   3  45.018  45.018        6     8/8    15.710   15.705  0.877      0.852  0.552   2    149     1024        2      679        0
  head 0: 65531 15.715, 65532 15.715, 65533 15.715, 65534 15.715, 65535 15.721, 0 15.715, 1 15.715, 2 15.715
result: pass
```

Latency is taken from the end of the last packet of subframe 7 on the link to the end of the
frame's row 239 datagram at the PHY. Efficiency is data clocks over busy clocks of `sdram_head`, over the steady part (from the
end of the first frame's subframe 7). The worst-window column takes the 250 us windows that
lie inside a burst of lines on that head's link.

| FIFO (words) | Depth | room_target | fan |
|---|---|---|---|
| receive | 1,024 | 2 | 2 |
| SDRAM write | 512 | 149 to 151 | 149 to 151 |
| to_pipe | 1,024 | 1,024 | 1,024 |
| write_back | 512 | 2 | 2 |
| results | 1,024 | 628 to 729 | 368 to 450 |

The to_pipe FIFO is full most of the time by design, because the SDRAM reader runs ahead of
the pipeline and waits on its ready. No frame was dropped for a held buffer. Head 2 of
room_target has one row flagged invalid (frame 0, row 120), from the scene's corrupted
packet, as the model expects.

| Figure | Specification | Measured |
|---|---|---|
| latency, lines at full rate, no SDRAM stall | 15.71 ms | 15.691 to 15.721 ms |
| margin to 22.22 ms | 5.18 ms (with stalls) | 6.50 ms |
| controller efficiency while lines arrive at full rate | above 80%, estimated near 96% | 85.2% in the worst window, 87.7% over the steady part |
| SDRAM write FIFO | a row (240 words) plus 24 words must fit in 512 | 151 |

The efficiency estimate in the *Burst plan* section is above the measured figure. The 80% target holds with more than 5 points to spare.

## Frame rate

The output rate of every head equals its input rate to 0.001 frames/s, so the image keeps up
with its heads. The input rates are not exactly 45.000 frames/s. The link model places every
half bit with a delay rounded to 1 ps, which moves the link rate by far more than the drift
that the testbench sets: heads 0, 2 and 3 run 0.04% fast and head 1 0.08% slow, where the
testbench asks for 150, -200, 60 and -90 ppm. We found this by comparing the recorded packet
end times with the link files. The report takes the input rate from the recorded packet
times, so the comparison is not affected.

## Not checked

- Rows spread evenly (11.57 us a row) were not run, so the latency column of that case is
  not confirmed.
- The stall line of the latency budget (controller at 70%) cannot be produced with this
  controller, which reached 85% or more in every window.
- The heads' drifts are fixed in tb_top.sv (150, -200, 60 and -90 ppm) and the case's
  drift_ppm is not applied, and the link model's rounding adds to them as described above.
- The scenes have no lost link, no restart and no reset. One packet fails its CRC.
- FIFO high-water marks are the true occupancy sampled on each FIFO's write clock by the
  testbench, not the RX_FIFO_HIGH and WRITE_FIFO_HIGH counters of the register map.
- A full to_pipe FIFO says nothing about its margin.
