# Long top-level runs on 591f5e9

`make top-long` from a clean clone of 591f5e9 with an empty HOME: the six top-level runs
marked long, six pytest workers side by side, while four place-and-route runs and a
`make bit` shared the machine. All six passed in 15 min 21 s.

```
python3 -m pytest -q -n 6 --maxschedchunk=1 -p no:cacheprovider -m long tests/test_top.py tests/test_top_ctrl.py
6 passed in 920.61s (0:15:20)
```

Each run compares every UDP payload of every head with the model, and the testbench's
own checkers report at the end (lines from each `sim.log`):

| Run | Simulated | Wall, s | Datagrams a head |
|---|---|---|---|
| fan | 16 ms | 506 | 96 96 96 96 |
| frame_errors | 15 ms | 456 | 64 72 72 72 |
| proc_reset | 15 ms | 451 | 72 72 72 72 |
| unplug | 27 ms | 893 | 160 160 128 160 |
| registers (control unit) | 16 ms | 496 | 80 80 80 80 |
| illumination (control unit) | 17 ms | 514 | 80 80 80 80 |

```
tb_top: sdram errors 0 0 0 0
tb_top: phy errors 0, datagrams 160 160 128 160
tb_top: control errors 0, host commands 70
tb_top: illumination fault errors 0 0 0 0, limit errors 0 0 0 0, short pulses 0 0 0 0, longest on-time 0 0 0 0
```

(unplug; head 2 is pulled twice). The 8-row configuration with `TIME_SCALE` 1000 was
used, as in CI. The runs of 843c4b5 and earlier left no record in this folder.
