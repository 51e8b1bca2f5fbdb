# Hold of the whole image on seeds 1 and 3

The flow had no hold figure for the routed image. nextpnr-ecp5 0.11.1 prints a hold
section only when it finds violations and did not report a violation planted on a
fabric-routed clock. We now time hold with OpenSTA on nextpnr's own SDF after every
place and route (`flow/hold.py`, called by `flow/pnr.py`, method in the clock and reset
plan, section *Hold timing of the routed design*).

Both runs took the netlist of `make synth` on commit 49494ed (RTL unchanged by the flow
work) and ran `make pnr-explore` with nextpnr-ecp5 0.11.1, `--placer static`, the
committed LPF and floorplan, and `--sdf` added. The two seeds ran side by side on a
machine shared with other work, so the times are long.

## Results

| Clock | Setup MHz, target | Seed 1 setup | Seed 1 hold slack ns | Seed 3 setup | Seed 3 hold slack ns |
|---|---|---|---|---|---|
| head0 rx | 150.0 | 189.1 | +0.359 | 195.8 | +0.317 |
| head1 rx | 150.0 | 180.4 | +0.359 | 205.1 | +0.359 |
| head2 rx | 150.0 | 179.5 | +0.359 | 209.1 | +0.359 |
| head3 rx | 150.0 | 203.2 | +0.359 | 205.5 | +0.359 |
| mem | 133.3 | 138.5 | +0.359 | 138.0 | +0.358 |
| proc | 90.0 | 118.2 | +0.317 | 122.9 | +0.317 |
| eth_tx | 125.0 | 136.0 | +0.263 | 136.8 | +0.359 |
| eth_rx | 127.7 | 148.7 | +0.359 | 130.7 | +0.359 |

Every clock meets setup and hold on both seeds. The check saw 133,021 cells, of which
58,170 hold state (55,178 flip-flops, 2,624 LUT RAM cells, 130 EBRs and 243 I/O cell
registers, less 5 idle output cells), with 58,256 clock pins, every one reached by its
clock. 16 pairs of clocks have paths between them, all through the crossings of the
clock and reset plan. The smallest slacks come from three kinds of path:

```
hold: $glbnet$eth_tx_clk: worst slack 0.263 ns (regs.head[0].block_registers.snapshot_crossing.dst_data_TRELLIS_FF_Q_5/Q -> regs.head[0].block_registers.copy_memory.0.1$DPRAM_COMB0/WAD2)
hold: $glbnet$proc_clk: worst slack 0.317 ns (head2.pipe.core.spatial.read_address_TRELLIS_FF_Q_5/Q -> head2.pipe.core.spatial.blocks[2].memory.0.0/ADB13)
hold: $glbnet$mem_clk: worst slack 0.359 ns (head0.cal.capture_frame_TRELLIS_FF_Q_12/Q -> head0.cal.frame_cfg_frame_TRELLIS_FF_Q_13/M)
```

A flip-flop feeding the M input of its neighbour gives 0.329 ns clock to Q plus about
0.26 ns of routing less the 0.231 ns hold requirement, so +0.359 ns is the floor of a
direct connection on a global clock, whose network nextpnr times at 0 ns.

| Step | Seed 1 | Seed 3 |
|---|---|---|
| nextpnr with SDF | 49.8 min | 60.0 min |
| hold check (Yosys netlist, OpenSTA) | 3.5 min, 1.7 GB | 3.7 min, 1.7 GB |

## Seen to fail

A copy of the seed 1 SDF with the proc clock reaching the CLKB pin of
`head2.pipe.core.spatial.blocks[2].memory.0.0` 0.5 ns late fails the check:

```
hold: $glbnet$proc_clk: worst slack -0.183 ns (head2.pipe.core.spatial.read_address_TRELLIS_FF_Q_5/Q -> head2.pipe.core.spatial.blocks[2].memory.0.0/ADB13)
hold: 58170 registers of 133021 cells, MISSED, 3.3 min
```

`tests/test_flow.py` does the same in CI on a small design (`tests/cases/hold`) placed
and routed in a few seconds, on a fabric-routed clock and on a global clock, and feeds
the check an unknown SDF statement, a missing connection delay, a flip-flop and a LUT
RAM without their checks, a missing cell and a file cut short.

## Reloading a routed netlist

nextpnr can reload `routed.json` and write an SDF without placing or routing
(`--no-pack --no-place --no-route --sdf`, 1.9 min and 3.6 GB for seed 1). The file is not
the same as the one written in the routing run: 25,509 carry arcs differ (FCI to FCO
0 ns in the run, 0.050 to 0.056 ns after the reload, and FCI to F 0.207 to 0.293 ns
against 0.179 to 0.328 ns). Every worst hold slack came out the same, but the flow
writes the SDF in the routing run, which is the one that matches nextpnr's own setup
figures.

## Not checked

Seeds 2 and 4 were not run with the check. The hold figures are nextpnr's timing model,
with the global clock network at 0 ns and fixed figures for the I/O cell registers, and
leave out the edge-clock side of the IDDRX2F gearboxes and the paths from and to the
pins, as the clock and reset plan states. The run through `make pnr` on the committed
seed with the check built in was not repeated after the check was wired in; the check
was run on the outputs of both runs by the same code that `flow/pnr.py` calls.
