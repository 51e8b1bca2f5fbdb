# Full-length top-level run at the full line rate

We ran the top-level testbench on whole 320x240 frames with all four heads sending their
lines back to back, one 968-byte packet every 6.453 us, and a subframe every 2.778 ms, so
each link is silent for 1.229 ms after a subframe. Each scene has 8 frames a head, which
gives 6 steady frame periods after the first frame out. Both scenes, room_target and fan,
passed: every UDP payload of every head matched the frame model, every frame came out
within the latency limit, and the output frame rate of every head equals its input rate.

The run took 6,442 s of Verilator for 208 ms of simulated time a scene (34.6 us/s), both
scenes side by side. It was made on commit 3f567b8 with the testbench files of this change
as they were at the start of the run (sha256 below). The RTL has changed a great deal since
that commit (receiver row hold, SDRAM engine close and power-up, pipeline restart, control
unit, per-domain resets), so these figures describe 3f567b8 and the run has to be repeated
on the landed RTL.

## Command

```
git worktree add -f <dir> 3f567b8 --detach   # then the four files below copied in
make -j2 top-full                            # in <dir>, build linked to its own folder
```

`make top-full` generates the cases with
`python3 -m itof.tbgen <scene> <dir> --size full --frames 8 --spacing back_to_back --subframe-period-us 2777.778`,
builds the testbench with `-O2` and four build jobs, runs each scene as its own target with
a 25 ms drain after the links end, and then runs `tb/top/full_report.py` on each log. A scene
whose run has finished is not run again, so only the report is remade after a change to
the report script. The reports of this record were remade that way with the report script
of this change, which lists the frames in link order.

| File at the run | sha256 |
|---|---|
| tb/top/tb_top.sv | 956c0172d5790a55d5bc963390ae0a6b0441c285127b88f3a16b4adb18679f48 |
| tb/top/run_top.py | 51e9daa3b1aa7f59373c23edc628b1643f3631779c504b72b3819da8614a43b7 |
| mk/top.mk | 0766889098dcd31038425c891ad29c7322add9f3ee0bbc965ec346a17753dd64 |
| tb/top/full_report.py | b29f5a2c8e833afe55f61801bed52418cc71ebfb6c125b93375bb04c6b9ec37e |

Since the run, tb_top.sv gained the reset hooks and the control-unit models, and its FIFO
high-water macro now takes the pointer width from the FIFO itself (same result for these
FIFOs). mk/top.mk gained `.PRECIOUS` for its cases and run status, because make had deleted
them as intermediate files at the end of the run. The cases were made again with tbgen and
were byte for byte the same.

## Results

Both scenes give the same timing figures, because the traffic is the same and the data does
not change the controller's schedule. Only the result FIFO's high-water mark differs.

| Head | Frames in/s | Frames out/s | Worst latency, ms | Mean latency, ms | Efficiency, all | Efficiency, lines and pipeline, mean (worst) | Efficiency, lines only, worst |
|---|---|---|---|---|---|---|---|
| 0 | 45.018 | 45.018 | 15.717 | 15.711 | 0.887 | 0.915 (0.907) | 0.874 |
| 1 | 44.964 | 44.964 | 15.689 | 15.687 | 0.888 | 0.915 (0.908) | 0.875 |
| 2 | 45.018 | 45.018 | 15.695 | 15.689 | 0.887 | 0.915 (0.907) | 0.874 |
| 3 | 45.018 | 45.018 | 15.706 | 15.700 | 0.887 | 0.915 (0.907) | 0.874 |

Latency is taken from the end of the last packet of subframe 7 on the link to the end of the
frame's row 239 datagram at the PHY. Efficiency is data clocks over busy clocks of
`sdram_head`, over the steady part (from the end of the first frame's subframe 7). The last
two columns use the 250 us windows that lie inside a burst of lines on that head's link
(about 290 a head), split by whether the pipeline was also running (controller busy more
than 70% of the window, about 225 windows) or not. The report prints the worst of all these
windows (0.874) and their mean (0.907). The split was computed from the same logs with the
report's own functions and is not part of the report.

| FIFO (words) | Depth | room_target | fan |
|---|---|---|---|
| receive | 1,024 | 2 | 2 |
| SDRAM write | 512 | 113 | 113 |
| to_pipe | 1,024 | 1,024 | 1,024 |
| write_back | 512 | 2 | 2 |
| results | 1,024 | 637 to 737 | 368 to 451 |

The to_pipe FIFO is full most of the time by design, because the SDRAM reader runs ahead of
the pipeline and waits on its ready. No frame was dropped for a held buffer. Head 2 of
room_target has one row flagged invalid (frame 0, row 120), from the scene's corrupted
packet, as the model expects.

| Figure | Specification | Measured |
|---|---|---|
| latency, lines at full rate, no SDRAM stall | 15.71 ms | 15.687 to 15.717 ms |
| margin to 22.22 ms | 5.18 ms (with stalls) | 6.50 ms |
| controller efficiency while lines arrive at full rate | above 80%, estimated near 96% | 91.5% with the pipeline running, 87.4% with lines alone |
| SDRAM write FIFO | a row (240 words) plus 24 words must fit in 512 | 113 |

The efficiency estimate in the *Burst plan* section is about 4.5 points above the measured
figure. The 80% target holds with more than 10 points to spare.

## Frame rate

The output rate of every head equals its input rate to 0.001 frames/s, so the image keeps up
with its heads. The input rates are not exactly 45.000 frames/s. The link model places every
half bit with a delay rounded to 1 ps, which moves the link rate by far more than the drift
that the testbench sets: heads 0, 2 and 3 run 0.04% fast and head 1 0.08% slow, where the
testbench asks for 150, -200, 60 and -90 ppm. We found this by comparing the recorded packet
end times with the link files. The report takes the input rate from the recorded packet
times, so the comparison is not affected.

## Not checked

- The run is on 3f567b8. Nothing here confirms the RTL that has landed since.
- Rows spread evenly (11.57 us a row) were not run, so the latency column of that case is
  not confirmed.
- The stall line of the latency budget (controller at 70%) cannot be produced with this
  controller, which reached 87% or more in every window.
- The heads' drifts are fixed in tb_top.sv (150, -200, 60 and -90 ppm) and the case's
  drift_ppm is not applied, and the link model's rounding adds to them as described above.
- The scenes have no lost link, no restart and no reset. One packet fails its CRC.
- FIFO high-water marks are the true occupancy sampled on each FIFO's write clock by the
  testbench, not the RX_FIFO_HIGH and WRITE_FIFO_HIGH counters of the register map.
- A full to_pipe FIFO says nothing about its margin, and the receive FIFO's mark of 2 words
  reflects that this RTL forwards samples before the CRC (the receiver that holds a row until
  its CRC has passed came later).
