# Crossings and hold with clock skew on seeds 1 to 4 of bf59c94

The flow timed hold with the global clock network at 0 ns and listed the paths between
clocks without bounding them. `flow/hold.py` now gives every hold path of a global clock
0.42 ns of clock uncertainty, and `flow/cdc.py` bounds every path between clocks by its
form (clock and reset plan, sections *Crossings* and *Crossing check of the routed
design*). `flow/pnr.py` runs both after routing and fails on either.

No place and route was run for this record. The routed netlists, the SDF files written in
the routing runs and the nextpnr reports are those of the four seeds of commit bf59c94
(runs/pnr_seeds), and the checks of this change ran on them with
`python3 flow/pnr.py --check-only --seed N --out DIR`, three seeds side by side on a loaded
machine. The release run will replace these figures.

## Hold with the branch skew

Worst hold slack in ns, without the skew (as in runs/pnr_seeds) and with it:

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| head0 rx | +0.359 to -0.061 | +0.359 to -0.061 | +0.359 to -0.061 | +0.359 to -0.061 |
| head1 rx | +0.359 to -0.061 | +0.359 to -0.061 | +0.359 to -0.061 | +0.359 to -0.061 |
| head2 rx | +0.359 to -0.061 | +0.359 to -0.061 | +0.359 to -0.061 | +0.359 to -0.061 |
| head3 rx | +0.317 to -0.103 | +0.359 to -0.061 | +0.359 to -0.061 | +0.359 to -0.061 |
| mem | +0.317 to -0.103 | +0.359 to -0.061 | +0.317 to -0.103 | +0.317 to -0.103 |
| proc | +0.263 to -0.157 | +0.359 to -0.061 | +0.359 to -0.061 | +0.263 to -0.157 |
| eth_tx | +0.359 to -0.061 | +0.359 to -0.061 | +0.359 to -0.061 | +0.359 to -0.061 |
| eth_rx | +0.359 to -0.061 | +0.359 to -0.061 | +0.359 to -0.061 | +0.359 to -0.061 |
| endpoints below zero with the skew | 3,900 | 3,804 | 3,849 | 3,812 |

Every clock of the image is on the global network, so every figure falls by exactly the
0.42 ns, and every seed now misses hold. A flop that feeds its neighbour directly had
+0.359 ns and now has -0.061 ns. The worst paths feed the write address of a LUT RAM in
the same tile or the address of an EBR one row away:

```
hold: $glbnet$proc_clk: worst slack -0.157 ns (head2.pipe.core.opening.column_2_TRELLIS_FF_Q/Q -> head2.pipe.core.opening.line_memory.0.0$DPRAM_COMB0/WAD2)   (seed 1)
hold: $glbnet$mem_clk: worst slack -0.103 ns (head3.memory.core.subframe_fifo.read_pointer_TRELLIS_FF_Q_8/Q -> head3.memory.core.subframe_fifo.storage.ram/ADB11)   (seed 3)
```

The 0.42 ns is the data sheet's skew between any two sinks of the device, and it is an
assumed figure. We sorted the failing paths by where their two registers sit, from
OpenSTA's list of paths below zero and the tap regions of the Trellis database for the
LFE5U-85F, with a script that is not part of the flow. Most join two registers of one
tile, which take their clock from the same wire, and fewer than 140 a seed join two
registers on different branches of the clock network.

| Registers of a failing path | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| in one tile | 3,201 | 3,085 | 3,083 | 3,124 |
| in one row of one tap region | 572 | 590 | 634 | 580 |
| on different branches | 127, worst -0.103 | 129, worst -0.027 | 132, worst -0.103 | 108, worst -0.103 |

## Crossings

OpenSTA finds 1,309 crossing endpoints in 16 clock pairs on every seed, the same pairs as
the hold check. They form 260 crossings: 197 synchronisers, 42 Gray pointers, 13
handshakes, 4 reset bridges and 4 divider resets. The largest figure of each form against
its bound:

| Form | Bound | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| Gray pointer, skew | one source period | 1.927 of 6.666 | 1.631 of 6.666 | 1.667 of 6.666 | 1.747 of 7.500 |
| handshake data | two destination periods | 3.117 of 15.660 | 3.412 of 15.660 | 4.328 of 15.660 | 3.005 of 15.660 |
| reset release spread | one destination period | 1.677 of 6.666 | 1.496 of 6.666 | 2.017 of 6.666 | 1.134 of 6.666 |
| divider reset release | 8 mem periods | 3.085 of 60.000 | 3.606 of 60.000 | 3.990 of 60.000 | 3.703 of 60.000 |
| synchroniser route | 2.000 | **2.535** | 1.722 | 1.858 | **2.070** |

Every seed fails the check on eight endpoints of no form, two for each head:

```
cdc: NO FORM head0.enable_sync.chain_TRELLIS_FF_Q/DI: not a synchroniser: logic joins 3 source flops before the first flop
cdc: NO FORM head0.rx.core.aligned_sync.chain_TRELLIS_FF_Q/DI: not a synchroniser: logic joins 2 source flops before the first flop
```

Both are faults in the RTL. `ctrl_head_io` makes `head_ready` as `power_state == READY`,
and `itof_head` synchronises that compare into mem, so a change of the power state can
glitch through the synchroniser. `head_rx_framer` makes `aligned` as
`deskewed && trained`, which `head_rx_core` synchronises into mem in the same way. Each
must be taken from a flop of its own domain before it crosses.

Seeds 1 and 4 also have synchroniser routes over the 2.0 ns bound:

```
cdc: reset head3.rx.core.rx_reset (mem_clk -> head3.rx.sclk): 1.677 ns against 6.666 ns, met, first to second flop 2.535 ns OUT OF BOUND   (seed 1)
cdc: sync head1.result_path.end_flags.ack_sync (eth_tx_clk -> proc_clk): 2.070 ns against 2.000 ns, OUT OF BOUND   (seed 4)
cdc: gray head1.result_path.results.rd_to_wr (eth_tx_clk -> proc_clk): 1.516 ns against 8.000 ns, met, first to second flop 2.000 ns OUT OF BOUND   (seed 4)
```

nextpnr places the two flops of a synchroniser where their loads pull them, up to 43
tiles apart (seed 1), and 55 to 59 of the 243 first-to-second routes of a seed take 1 ns
or more. Nothing in the flow keeps a synchroniser's flops together yet.

| Step | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| netlist, library and SDF for OpenSTA | 4.0 min | 4.1 min | 3.8 min | about 3 min |
| hold | 1.3 min | 1.3 min | 1.3 min | 0.8 min |
| crossings | 2.1 min | 2.1 min | 2.2 min | 1.6 min |

## Seen to fail

`tests/test_flow.py` runs the crossing check on a small routed design with every form
(`tests/cases/cdc`) and fails it with one Gray pointer bit 10 ns late, one handshake data
bit 25 ns late, one reset bridge flop released 12.5 ns late, one divided-clock flop
released 80 ns late, a synchroniser route 2 ns longer, a synchroniser behind an exclusive
OR of two flops, and a bus taken straight into logic. The planted fault of row 12 in
`tests/mutants.csv`, drawn from `flow/cdc.py`, is caught by those tests.

## Not checked

The figures are nextpnr's timing model, and the branch skew is an assumed data sheet
figure. The ECLKSYNCB stop input, the PLL lock outputs, the pins taken by synchronisers
and the storage of the FIFOs have no path that OpenSTA can time. The full table of the
four seeds follows, written by
`python3 flow/cdc_table.py 1=DIR1/summary.json 2=DIR2/summary.json ...`. Each cell is the
figure in ns, with the first-to-second route in parentheses for pointers and reset
bridges, and bold where it breaks its bound.

| Form | Crossing | From, to | Bound ns | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| gray | `eth.core.request_queue.rd_to_wr` | eth_tx_clk, eth_rx_clk | 8.000 | 1.930 (1.363) | 1.534 (1.031) | 1.792 (1.373) | 1.427 (1.677) |
| gray | `eth.core.request_queue.wr_to_rd` | eth_rx_clk, eth_tx_clk | 7.830 | 1.222 (1.009) | 1.512 (1.154) | 1.458 (1.181) | 1.557 (1.065) |
| gray | `head0.result_path.end_flags.rd_to_wr` | eth_tx_clk, proc_clk | 8.000 | 1.229 (1.216) | 1.115 (0.726) | 0.997 (0.516) | 1.066 (0.609) |
| gray | `head0.result_path.end_flags.wr_to_rd` | proc_clk, eth_tx_clk | 11.111 | 1.261 (0.722) | 1.386 (0.392) | 1.304 (0.316) | 1.048 (0.710) |
| gray | `head0.result_path.results.rd_to_wr` | eth_tx_clk, proc_clk | 8.000 | 1.417 (0.959) | 1.267 (0.787) | 1.321 (0.867) | 1.495 (0.928) |
| gray | `head0.result_path.results.wr_to_rd` | proc_clk, eth_tx_clk | 11.111 | 1.623 (1.142) | 1.390 (1.077) | 1.222 (1.254) | 1.372 (1.013) |
| gray | `head0.rx.core.samples.rd_to_wr` | mem_clk, head0.rx.sclk | 7.500 | 1.553 (1.466) | 1.478 (1.249) | 1.487 (1.179) | 1.575 (1.464) |
| gray | `head0.rx.core.samples.wr_to_rd` | head0.rx.sclk, mem_clk | 6.666 | 1.927 (1.778) | 1.586 (0.941) | 1.568 (1.718) | 1.426 (1.271) |
| gray | `head0.to_pipe.rd_to_wr` | proc_clk, mem_clk | 11.111 | 1.216 (0.392) | 1.383 (0.919) | 1.266 (0.977) | 1.778 (0.609) |
| gray | `head0.to_pipe.wr_to_rd` | mem_clk, proc_clk | 7.500 | 1.430 (0.728) | 1.250 (1.018) | 1.433 (0.760) | 1.618 (0.889) |
| gray | `head0.write_back.rd_to_wr` | mem_clk, proc_clk | 7.500 | 1.417 (0.768) | 1.446 (1.475) | 1.184 (1.203) | 1.510 (1.442) |
| gray | `head0.write_back.wr_to_rd` | proc_clk, mem_clk | 11.111 | 1.172 (0.913) | 1.343 (0.802) | 1.283 (1.113) | 1.469 (0.913) |
| gray | `head1.result_path.end_flags.rd_to_wr` | eth_tx_clk, proc_clk | 8.000 | 1.347 (0.944) | 1.177 (0.733) | 1.665 (1.685) | 1.292 (1.764) |
| gray | `head1.result_path.end_flags.wr_to_rd` | proc_clk, eth_tx_clk | 11.111 | 1.135 (0.516) | 1.297 (0.720) | 1.240 (0.788) | 1.096 (0.768) |
| gray | `head1.result_path.results.rd_to_wr` | eth_tx_clk, proc_clk | 8.000 | 1.445 (1.253) | 1.142 (0.915) | 1.356 (1.246) | **1.516 (2.000)** |
| gray | `head1.result_path.results.wr_to_rd` | proc_clk, eth_tx_clk | 11.111 | 1.400 (0.565) | 1.455 (0.720) | 1.447 (0.609) | 1.368 (0.924) |
| gray | `head1.rx.core.samples.rd_to_wr` | mem_clk, head1.rx.sclk | 7.500 | 1.458 (0.926) | 1.649 (1.465) | 1.482 (0.974) | 1.410 (0.933) |
| gray | `head1.rx.core.samples.wr_to_rd` | head1.rx.sclk, mem_clk | 6.666 | 1.222 (0.808) | 1.631 (1.088) | 1.378 (0.733) | 1.191 (0.994) |
| gray | `head1.to_pipe.rd_to_wr` | proc_clk, mem_clk | 11.111 | 1.404 (0.759) | 1.408 (1.443) | 1.543 (1.858) | 1.348 (1.780) |
| gray | `head1.to_pipe.wr_to_rd` | mem_clk, proc_clk | 7.500 | 1.443 (1.177) | 1.379 (0.971) | 1.359 (1.381) | 1.747 (1.820) |
| gray | `head1.write_back.rd_to_wr` | mem_clk, proc_clk | 7.500 | 1.486 (1.084) | 1.366 (1.237) | 1.204 (1.204) | 1.427 (1.227) |
| gray | `head1.write_back.wr_to_rd` | proc_clk, mem_clk | 11.111 | 1.380 (1.303) | 1.306 (1.128) | 1.530 (1.060) | 1.464 (1.437) |
| gray | `head2.result_path.end_flags.rd_to_wr` | eth_tx_clk, proc_clk | 8.000 | 1.104 (0.385) | 1.227 (0.622) | 1.364 (0.719) | 1.219 (0.717) |
| gray | `head2.result_path.end_flags.wr_to_rd` | proc_clk, eth_tx_clk | 11.111 | 1.370 (0.720) | 1.071 (1.018) | 1.235 (0.923) | 1.324 (0.384) |
| gray | `head2.result_path.results.rd_to_wr` | eth_tx_clk, proc_clk | 8.000 | 1.560 (1.141) | 1.281 (1.184) | 1.496 (1.582) | 1.730 (1.482) |
| gray | `head2.result_path.results.wr_to_rd` | proc_clk, eth_tx_clk | 11.111 | 1.397 (1.046) | 1.533 (1.158) | 1.625 (0.925) | 1.541 (1.343) |
| gray | `head2.rx.core.samples.rd_to_wr` | mem_clk, head2.rx.sclk | 7.500 | 1.408 (0.766) | 1.668 (1.133) | 1.456 (1.013) | 1.645 (1.211) |
| gray | `head2.rx.core.samples.wr_to_rd` | head2.rx.sclk, mem_clk | 6.666 | 1.393 (0.933) | 1.269 (1.224) | 1.667 (1.032) | 1.515 (1.284) |
| gray | `head2.to_pipe.rd_to_wr` | proc_clk, mem_clk | 11.111 | 1.446 (0.737) | 1.380 (1.162) | 1.470 (0.949) | 1.394 (0.946) |
| gray | `head2.to_pipe.wr_to_rd` | mem_clk, proc_clk | 7.500 | 1.291 (0.921) | 1.256 (1.369) | 1.240 (1.023) | 1.395 (1.229) |
| gray | `head2.write_back.rd_to_wr` | mem_clk, proc_clk | 7.500 | 1.223 (0.731) | 1.242 (0.962) | 1.609 (0.999) | 1.413 (0.991) |
| gray | `head2.write_back.wr_to_rd` | proc_clk, mem_clk | 11.111 | 1.519 (1.012) | 1.184 (1.029) | 1.483 (1.233) | 1.540 (0.392) |
| gray | `head3.result_path.end_flags.rd_to_wr` | eth_tx_clk, proc_clk | 8.000 | 1.254 (0.770) | 1.414 (0.720) | 1.387 (1.283) | 1.135 (0.939) |
| gray | `head3.result_path.end_flags.wr_to_rd` | proc_clk, eth_tx_clk | 11.111 | 1.407 (0.705) | 1.149 (0.603) | 1.480 (0.717) | 1.181 (0.623) |
| gray | `head3.result_path.results.rd_to_wr` | eth_tx_clk, proc_clk | 8.000 | 1.197 (1.182) | 1.191 (0.985) | 1.615 (1.130) | 1.273 (1.122) |
| gray | `head3.result_path.results.wr_to_rd` | proc_clk, eth_tx_clk | 11.111 | 1.329 (1.114) | 1.413 (0.922) | 1.770 (1.174) | 1.479 (1.212) |
| gray | `head3.rx.core.samples.rd_to_wr` | mem_clk, head3.rx.sclk | 7.500 | 1.620 (0.794) | 1.348 (0.609) | 1.344 (0.525) | 1.501 (0.609) |
| gray | `head3.rx.core.samples.wr_to_rd` | head3.rx.sclk, mem_clk | 6.666 | 1.519 (0.933) | 1.382 (0.875) | 1.370 (0.753) | 1.226 (0.921) |
| gray | `head3.to_pipe.rd_to_wr` | proc_clk, mem_clk | 11.111 | 1.283 (1.026) | 1.382 (1.257) | 1.388 (1.125) | 1.449 (0.892) |
| gray | `head3.to_pipe.wr_to_rd` | mem_clk, proc_clk | 7.500 | 1.385 (0.739) | 1.303 (1.084) | 1.225 (0.965) | 1.361 (1.244) |
| gray | `head3.write_back.rd_to_wr` | mem_clk, proc_clk | 7.500 | 1.523 (1.011) | 1.404 (0.719) | 1.261 (1.181) | 1.361 (0.941) |
| gray | `head3.write_back.wr_to_rd` | proc_clk, mem_clk | 11.111 | 1.492 (1.196) | 1.457 (0.946) | 1.559 (1.225) | 1.635 (0.801) |
| handshake | `eth.core.address_sync` | eth_tx_clk, eth_rx_clk | 15.660 | 3.117 | 3.412 | 4.328 | 3.005 |
| handshake | `regs.head[0].block_registers.command_crossing` | eth_tx_clk, mem_clk | 15.000 | 1.739 | 1.481 | 1.364 | 2.084 |
| handshake | `regs.head[0].block_registers.settings_crossing` | eth_tx_clk, mem_clk | 15.000 | 1.879 | 1.619 | 1.680 | 1.830 |
| handshake | `regs.head[0].block_registers.snapshot_crossing` | mem_clk, eth_tx_clk | 16.000 | 1.687 | 1.788 | 1.526 | 1.829 |
| handshake | `regs.head[1].block_registers.command_crossing` | eth_tx_clk, mem_clk | 15.000 | 1.723 | 2.331 | 1.544 | 1.918 |
| handshake | `regs.head[1].block_registers.settings_crossing` | eth_tx_clk, mem_clk | 15.000 | 2.086 | 1.921 | 1.778 | 1.542 |
| handshake | `regs.head[1].block_registers.snapshot_crossing` | mem_clk, eth_tx_clk | 16.000 | 1.682 | 1.611 | 1.743 | 1.556 |
| handshake | `regs.head[2].block_registers.command_crossing` | eth_tx_clk, mem_clk | 15.000 | 1.892 | 1.815 | 1.849 | 1.800 |
| handshake | `regs.head[2].block_registers.settings_crossing` | eth_tx_clk, mem_clk | 15.000 | 1.907 | 1.821 | 1.660 | 1.543 |
| handshake | `regs.head[2].block_registers.snapshot_crossing` | mem_clk, eth_tx_clk | 16.000 | 1.738 | 1.599 | 1.739 | 1.815 |
| handshake | `regs.head[3].block_registers.command_crossing` | eth_tx_clk, mem_clk | 15.000 | 1.831 | 1.458 | 1.654 | 1.526 |
| handshake | `regs.head[3].block_registers.settings_crossing` | eth_tx_clk, mem_clk | 15.000 | 1.129 | 1.553 | 1.879 | 1.645 |
| handshake | `regs.head[3].block_registers.snapshot_crossing` | mem_clk, eth_tx_clk | 16.000 | 2.000 | 1.538 | 1.932 | 2.317 |
| reset | `head0.rx.core.rx_reset` | mem_clk, head0.rx.sclk | 6.666 | 1.106 (0.565) | 1.496 (0.392) | 0.972 (0.392) | 1.001 (0.385) |
| reset | `head1.rx.core.rx_reset` | mem_clk, head1.rx.sclk | 6.666 | 1.022 (0.316) | 0.983 (0.316) | 1.026 (0.313) | 0.999 (0.311) |
| reset | `head2.rx.core.rx_reset` | mem_clk, head2.rx.sclk | 6.666 | 0.989 (0.310) | 1.027 (0.313) | 1.023 (0.311) | 1.134 (0.316) |
| reset | `head3.rx.core.rx_reset` | mem_clk, head3.rx.sclk | 6.666 | **1.677 (2.535)** | 1.054 (0.311) | 2.017 (1.837) | 0.959 (0.708) |
| divider | `head0.rx.core.link_monitor.clock_reset` | mem_clk, head0.rx.sclk | 60.000 | 2.504 | 2.490 | 2.547 | 2.320 |
| divider | `head1.rx.core.link_monitor.clock_reset` | mem_clk, head1.rx.sclk | 60.000 | 3.085 | 3.471 | 2.990 | 3.462 |
| divider | `head2.rx.core.link_monitor.clock_reset` | mem_clk, head2.rx.sclk | 60.000 | 2.425 | 2.864 | 2.710 | 2.487 |
| divider | `head3.rx.core.link_monitor.clock_reset` | mem_clk, head3.rx.sclk | 60.000 | 2.711 | 3.606 | 3.990 | 3.703 |
| sync | `eth.core.address_sync.acknowledge_sync` | eth_rx_clk, eth_tx_clk | 2.000 | 0.966 | 0.392 | 0.313 | 0.579 |
| sync | `eth.core.address_sync.dst_reset_sync` | eth_rx_clk, eth_tx_clk | 2.000 | 0.313 | 0.565 | 0.520 | 1.214 |
| sync | `eth.core.address_sync.request_sync` | eth_tx_clk, eth_rx_clk | 2.000 | 0.316 | 0.313 | 0.311 | 0.313 |
| sync | `eth.core.request_queue.ack_sync` | eth_tx_clk, eth_rx_clk | 2.000 | 0.310 | 0.313 | 1.282 | 1.346 |
| sync | `eth.core.request_queue.clear_sync` | eth_rx_clk, eth_tx_clk | 2.000 | 0.745 | 0.565 | 0.609 | 0.380 |
| sync | `eth.core.request_queue.rd_reset_sync` | eth_tx_clk, eth_rx_clk | 2.000 | 0.311 | 0.313 | 1.196 | 0.313 |
| sync | `eth.core.request_queue.want_sync` | eth_tx_clk, eth_rx_clk | 2.000 | 1.005 | 0.380 | 0.723 | 0.392 |
| sync | `eth.core.request_queue.wr_reset_sync` | eth_rx_clk, eth_tx_clk | 2.000 | 1.000 | 0.716 | 0.623 | 1.196 |
| sync | `head0.rebuilding_sync` | proc_clk, mem_clk | 2.000 | 0.316 | 0.316 | 1.371 | 0.311 |
| sync | `head0.restarter.eth_ack_sync` | eth_tx_clk, proc_clk | 2.000 | 0.418 | 0.385 | 0.565 | 0.513 |
| sync | `head0.restarter.eth_request_sync` | proc_clk, eth_tx_clk | 2.000 | 1.028 | 0.565 | 0.385 | 0.795 |
| sync | `head0.restarter.proc_ack_sync` | proc_clk, mem_clk | 2.000 | 1.526 | 0.616 | 0.991 | 0.623 |
| sync | `head0.restarter.proc_request_sync` | mem_clk, proc_clk | 2.000 | 0.734 | 0.418 | 0.943 | 0.742 |
| sync | `head0.restarter.proc_reset_eth` | proc_clk, eth_tx_clk | 2.000 | 0.385 | 1.015 | 0.313 | 0.720 |
| sync | `head0.restarter.proc_reset_sync` | proc_clk, mem_clk | 2.000 | 1.250 | 1.051 | 1.390 | 1.021 |
| sync | `head0.result_path.end_flags.ack_sync` | eth_tx_clk, proc_clk | 2.000 | 0.993 | 0.310 | 0.392 | 0.519 |
| sync | `head0.result_path.end_flags.clear_sync` | proc_clk, eth_tx_clk | 2.000 | 0.310 | 0.752 | 0.316 | 0.565 |
| sync | `head0.result_path.end_flags.rd_reset_sync` | eth_tx_clk, proc_clk | 2.000 | 0.939 | 0.313 | 0.316 | 0.310 |
| sync | `head0.result_path.end_flags.want_sync` | eth_tx_clk, proc_clk | 2.000 | 1.066 | 0.513 | 0.727 | 1.032 |
| sync | `head0.result_path.end_flags.wr_reset_sync` | proc_clk, eth_tx_clk | 2.000 | 0.565 | 0.810 | 0.313 | 0.574 |
| sync | `head0.result_path.results.ack_sync` | eth_tx_clk, proc_clk | 2.000 | 0.310 | 0.385 | 0.392 | 0.313 |
| sync | `head0.result_path.results.clear_sync` | proc_clk, eth_tx_clk | 2.000 | 0.313 | 1.038 | 0.718 | 0.310 |
| sync | `head0.result_path.results.rd_reset_sync` | eth_tx_clk, proc_clk | 2.000 | 0.311 | 0.311 | 0.310 | 1.018 |
| sync | `head0.result_path.results.want_sync` | eth_tx_clk, proc_clk | 2.000 | 0.561 | 0.310 | 0.706 | 0.311 |
| sync | `head0.result_path.results.wr_reset_sync` | proc_clk, eth_tx_clk | 2.000 | 0.311 | 0.525 | 0.516 | 0.609 |
| sync | `head0.rx.core.crc_sync` | head0.rx.sclk, mem_clk | 2.000 | 1.385 | 1.278 | 0.576 | 0.774 |
| sync | `head0.rx.core.good_sync` | head0.rx.sclk, mem_clk | 2.000 | 1.282 | 0.385 | 0.764 | 0.927 |
| sync | `head0.rx.core.link_monitor.monitor_sync` | head0.rx.sclk, mem_clk | 2.000 | 0.385 | 1.239 | 0.785 | 0.392 |
| sync | `head0.rx.core.malformed_sync` | head0.rx.sclk, mem_clk | 2.000 | 0.867 | 0.316 | 0.982 | 1.037 |
| sync | `head0.rx.core.overflow_sync` | head0.rx.sclk, mem_clk | 2.000 | 0.316 | 0.863 | 1.108 | 0.515 |
| sync | `head0.rx.core.rerun_sync` | head0.rx.sclk, mem_clk | 2.000 | 1.158 | 1.133 | 0.523 | 0.516 |
| sync | `head0.rx.core.running_sync` | head0.rx.sclk, mem_clk | 2.000 | 0.773 | 0.313 | 0.313 | 0.311 |
| sync | `head0.rx.core.samples.ack_sync` | mem_clk, head0.rx.sclk | 2.000 | 1.247 | 0.609 | 0.966 | 0.850 |
| sync | `head0.rx.core.samples.clear_sync` | head0.rx.sclk, mem_clk | 2.000 | 1.260 | 0.520 | 0.815 | 0.517 |
| sync | `head0.rx.core.samples.rd_reset_sync` | mem_clk, head0.rx.sclk | 2.000 | 1.550 | 0.783 | 0.316 | 0.392 |
| sync | `head0.rx.core.samples.want_sync` | mem_clk, head0.rx.sclk | 2.000 | 0.384 | 0.518 | 1.118 | 0.758 |
| sync | `head0.rx.core.samples.wr_reset_sync` | head0.rx.sclk, mem_clk | 2.000 | 0.980 | 1.243 | 0.316 | 0.930 |
| sync | `head0.rx.core.trained_sync` | head0.rx.sclk, mem_clk | 2.000 | 0.310 | 0.523 | 1.392 | 0.418 |
| sync | `head0.to_pipe.ack_sync` | proc_clk, mem_clk | 2.000 | 0.316 | 0.310 | 0.316 | 1.066 |
| sync | `head0.to_pipe.clear_sync` | mem_clk, proc_clk | 2.000 | 0.310 | 0.316 | 0.316 | 0.313 |
| sync | `head0.to_pipe.rd_reset_sync` | proc_clk, mem_clk | 2.000 | 0.579 | 0.723 | 0.616 | 0.311 |
| sync | `head0.to_pipe.want_sync` | proc_clk, mem_clk | 2.000 | 0.720 | 0.606 | 0.703 | 0.385 |
| sync | `head0.to_pipe.wr_reset_sync` | mem_clk, proc_clk | 2.000 | 0.613 | 0.392 | 1.099 | 0.418 |
| sync | `head0.write_back.ack_sync` | mem_clk, proc_clk | 2.000 | 0.310 | 0.313 | 0.313 | 0.718 |
| sync | `head0.write_back.clear_sync` | proc_clk, mem_clk | 2.000 | 0.392 | 0.829 | 0.316 | 0.385 |
| sync | `head0.write_back.rd_reset_sync` | mem_clk, proc_clk | 2.000 | 0.565 | 0.733 | 1.153 | 0.376 |
| sync | `head0.write_back.want_sync` | mem_clk, proc_clk | 2.000 | 0.956 | 0.826 | 0.799 | 1.307 |
| sync | `head0.write_back.wr_reset_sync` | proc_clk, mem_clk | 2.000 | 1.038 | 0.385 | 0.316 | 0.515 |
| sync | `head1.rebuilding_sync` | proc_clk, mem_clk | 2.000 | 1.283 | 1.239 | 1.212 | 1.434 |
| sync | `head1.restarter.eth_ack_sync` | eth_tx_clk, proc_clk | 2.000 | 0.316 | 0.926 | 0.949 | 1.705 |
| sync | `head1.restarter.eth_request_sync` | proc_clk, eth_tx_clk | 2.000 | 1.422 | 0.723 | 0.384 | 0.311 |
| sync | `head1.restarter.proc_ack_sync` | proc_clk, mem_clk | 2.000 | 1.270 | 0.392 | 1.029 | 0.313 |
| sync | `head1.restarter.proc_request_sync` | mem_clk, proc_clk | 2.000 | 0.392 | 1.177 | 0.733 | 0.609 |
| sync | `head1.restarter.proc_reset_eth` | proc_clk, eth_tx_clk | 2.000 | 0.311 | 0.961 | 0.310 | 0.311 |
| sync | `head1.restarter.proc_reset_sync` | proc_clk, mem_clk | 2.000 | 0.860 | 0.313 | 1.039 | 0.792 |
| sync | `head1.result_path.end_flags.ack_sync` | eth_tx_clk, proc_clk | 2.000 | 0.311 | 0.390 | 0.316 | **2.070** |
| sync | `head1.result_path.end_flags.clear_sync` | proc_clk, eth_tx_clk | 2.000 | 0.513 | 0.768 | 0.722 | 0.313 |
| sync | `head1.result_path.end_flags.rd_reset_sync` | eth_tx_clk, proc_clk | 2.000 | 0.769 | 0.623 | 0.942 | 0.311 |
| sync | `head1.result_path.end_flags.want_sync` | eth_tx_clk, proc_clk | 2.000 | 0.518 | 0.519 | 0.949 | 1.974 |
| sync | `head1.result_path.end_flags.wr_reset_sync` | proc_clk, eth_tx_clk | 2.000 | 0.310 | 0.313 | 0.856 | 0.310 |
| sync | `head1.result_path.results.ack_sync` | eth_tx_clk, proc_clk | 2.000 | 0.720 | 0.778 | 0.950 | 0.765 |
| sync | `head1.result_path.results.clear_sync` | proc_clk, eth_tx_clk | 2.000 | 0.392 | 0.313 | 0.311 | 0.311 |
| sync | `head1.result_path.results.rd_reset_sync` | eth_tx_clk, proc_clk | 2.000 | 0.313 | 0.758 | 1.176 | 0.609 |
| sync | `head1.result_path.results.want_sync` | eth_tx_clk, proc_clk | 2.000 | 0.418 | 0.856 | 0.311 | 1.585 |
| sync | `head1.result_path.results.wr_reset_sync` | proc_clk, eth_tx_clk | 2.000 | 0.313 | 0.316 | 0.784 | 0.565 |
| sync | `head1.rx.core.crc_sync` | head1.rx.sclk, mem_clk | 2.000 | 0.981 | 1.232 | 1.167 | 0.921 |
| sync | `head1.rx.core.good_sync` | head1.rx.sclk, mem_clk | 2.000 | 0.729 | 0.865 | 0.418 | 0.565 |
| sync | `head1.rx.core.link_monitor.monitor_sync` | head1.rx.sclk, mem_clk | 2.000 | 0.609 | 1.722 | 0.311 | 0.792 |
| sync | `head1.rx.core.malformed_sync` | head1.rx.sclk, mem_clk | 2.000 | 0.310 | 0.316 | 1.424 | 0.961 |
| sync | `head1.rx.core.overflow_sync` | head1.rx.sclk, mem_clk | 2.000 | 1.201 | 1.199 | 1.167 | 1.213 |
| sync | `head1.rx.core.rerun_sync` | head1.rx.sclk, mem_clk | 2.000 | 0.718 | 0.310 | 0.313 | 0.313 |
| sync | `head1.rx.core.running_sync` | head1.rx.sclk, mem_clk | 2.000 | 0.311 | 1.125 | 0.384 | 1.218 |
| sync | `head1.rx.core.samples.ack_sync` | mem_clk, head1.rx.sclk | 2.000 | 1.010 | 1.508 | 0.313 | 0.313 |
| sync | `head1.rx.core.samples.clear_sync` | head1.rx.sclk, mem_clk | 2.000 | 0.313 | 0.565 | 0.752 | 0.548 |
| sync | `head1.rx.core.samples.rd_reset_sync` | mem_clk, head1.rx.sclk | 2.000 | 0.565 | 0.915 | 0.310 | 0.788 |
| sync | `head1.rx.core.samples.want_sync` | mem_clk, head1.rx.sclk | 2.000 | 0.316 | 1.067 | 0.565 | 0.311 |
| sync | `head1.rx.core.samples.wr_reset_sync` | head1.rx.sclk, mem_clk | 2.000 | 0.418 | 0.726 | 0.741 | 0.576 |
| sync | `head1.rx.core.trained_sync` | head1.rx.sclk, mem_clk | 2.000 | 0.313 | 0.311 | 0.385 | 0.972 |
| sync | `head1.to_pipe.ack_sync` | proc_clk, mem_clk | 2.000 | 0.311 | 0.829 | 0.609 | 0.311 |
| sync | `head1.to_pipe.clear_sync` | mem_clk, proc_clk | 2.000 | 0.313 | 0.719 | 0.774 | 1.190 |
| sync | `head1.to_pipe.rd_reset_sync` | proc_clk, mem_clk | 2.000 | 0.316 | 0.733 | 1.500 | 1.284 |
| sync | `head1.to_pipe.want_sync` | proc_clk, mem_clk | 2.000 | 0.316 | 0.599 | 1.280 | 1.322 |
| sync | `head1.to_pipe.wr_reset_sync` | mem_clk, proc_clk | 2.000 | 1.262 | 0.861 | 0.513 | 0.313 |
| sync | `head1.write_back.ack_sync` | mem_clk, proc_clk | 2.000 | 0.987 | 0.936 | 0.311 | 0.527 |
| sync | `head1.write_back.clear_sync` | proc_clk, mem_clk | 2.000 | 1.738 | 0.955 | 0.316 | 0.316 |
| sync | `head1.write_back.rd_reset_sync` | mem_clk, proc_clk | 2.000 | 1.170 | 0.933 | 0.754 | 0.316 |
| sync | `head1.write_back.want_sync` | mem_clk, proc_clk | 2.000 | 0.773 | 0.313 | 0.313 | 0.316 |
| sync | `head1.write_back.wr_reset_sync` | proc_clk, mem_clk | 2.000 | 1.428 | 0.705 | 0.868 | 0.938 |
| sync | `head2.rebuilding_sync` | proc_clk, mem_clk | 2.000 | 1.686 | 1.214 | 0.843 | 0.995 |
| sync | `head2.restarter.eth_ack_sync` | eth_tx_clk, proc_clk | 2.000 | 1.372 | 0.313 | 0.313 | 0.572 |
| sync | `head2.restarter.eth_request_sync` | proc_clk, eth_tx_clk | 2.000 | 1.259 | 0.952 | 1.180 | 0.731 |
| sync | `head2.restarter.proc_ack_sync` | proc_clk, mem_clk | 2.000 | 0.919 | 0.757 | 0.385 | 0.967 |
| sync | `head2.restarter.proc_request_sync` | mem_clk, proc_clk | 2.000 | 0.384 | 0.369 | 0.753 | 0.369 |
| sync | `head2.restarter.proc_reset_eth` | proc_clk, eth_tx_clk | 2.000 | 0.953 | 0.385 | 0.801 | 0.311 |
| sync | `head2.restarter.proc_reset_sync` | proc_clk, mem_clk | 2.000 | 0.609 | 0.999 | 0.316 | 0.781 |
| sync | `head2.result_path.end_flags.ack_sync` | eth_tx_clk, proc_clk | 2.000 | 0.978 | 0.392 | 0.572 | 1.246 |
| sync | `head2.result_path.end_flags.clear_sync` | proc_clk, eth_tx_clk | 2.000 | 0.753 | 1.092 | 0.520 | 0.384 |
| sync | `head2.result_path.end_flags.rd_reset_sync` | eth_tx_clk, proc_clk | 2.000 | 0.938 | 0.882 | 0.313 | 1.029 |
| sync | `head2.result_path.end_flags.want_sync` | eth_tx_clk, proc_clk | 2.000 | 0.937 | 0.978 | 0.710 | 1.038 |
| sync | `head2.result_path.end_flags.wr_reset_sync` | proc_clk, eth_tx_clk | 2.000 | 0.313 | 0.775 | 1.029 | 0.310 |
| sync | `head2.result_path.results.ack_sync` | eth_tx_clk, proc_clk | 2.000 | 0.710 | 0.310 | 0.609 | 1.224 |
| sync | `head2.result_path.results.clear_sync` | proc_clk, eth_tx_clk | 2.000 | 0.719 | 0.313 | 0.723 | 0.310 |
| sync | `head2.result_path.results.rd_reset_sync` | eth_tx_clk, proc_clk | 2.000 | 0.791 | 0.392 | 0.310 | 0.313 |
| sync | `head2.result_path.results.want_sync` | eth_tx_clk, proc_clk | 2.000 | 1.378 | 1.061 | 1.221 | 0.519 |
| sync | `head2.result_path.results.wr_reset_sync` | proc_clk, eth_tx_clk | 2.000 | 0.869 | 0.518 | 1.137 | 0.740 |
| sync | `head2.rx.core.crc_sync` | head2.rx.sclk, mem_clk | 2.000 | 0.383 | 1.171 | 0.818 | 0.311 |
| sync | `head2.rx.core.good_sync` | head2.rx.sclk, mem_clk | 2.000 | 0.715 | 0.310 | 0.754 | 0.385 |
| sync | `head2.rx.core.link_monitor.monitor_sync` | head2.rx.sclk, mem_clk | 2.000 | 0.310 | 0.848 | 0.609 | 0.310 |
| sync | `head2.rx.core.malformed_sync` | head2.rx.sclk, mem_clk | 2.000 | 0.385 | 1.185 | 0.313 | 0.310 |
| sync | `head2.rx.core.overflow_sync` | head2.rx.sclk, mem_clk | 2.000 | 0.781 | 0.311 | 0.751 | 0.574 |
| sync | `head2.rx.core.rerun_sync` | head2.rx.sclk, mem_clk | 2.000 | 1.169 | 0.542 | 0.992 | 0.562 |
| sync | `head2.rx.core.running_sync` | head2.rx.sclk, mem_clk | 2.000 | 0.311 | 0.983 | 0.311 | 0.310 |
| sync | `head2.rx.core.samples.ack_sync` | mem_clk, head2.rx.sclk | 2.000 | 0.418 | 0.385 | 0.311 | 0.705 |
| sync | `head2.rx.core.samples.clear_sync` | head2.rx.sclk, mem_clk | 2.000 | 0.313 | 0.717 | 0.708 | 0.316 |
| sync | `head2.rx.core.samples.rd_reset_sync` | mem_clk, head2.rx.sclk | 2.000 | 0.548 | 0.518 | 0.930 | 0.313 |
| sync | `head2.rx.core.samples.want_sync` | mem_clk, head2.rx.sclk | 2.000 | 0.542 | 0.518 | 0.313 | 0.311 |
| sync | `head2.rx.core.samples.wr_reset_sync` | head2.rx.sclk, mem_clk | 2.000 | 0.925 | 0.976 | 0.311 | 0.313 |
| sync | `head2.rx.core.trained_sync` | head2.rx.sclk, mem_clk | 2.000 | 0.392 | 0.979 | 0.316 | 0.706 |
| sync | `head2.to_pipe.ack_sync` | proc_clk, mem_clk | 2.000 | 0.523 | 0.703 | 0.316 | 0.313 |
| sync | `head2.to_pipe.clear_sync` | mem_clk, proc_clk | 2.000 | 0.311 | 0.310 | 0.316 | 0.316 |
| sync | `head2.to_pipe.rd_reset_sync` | proc_clk, mem_clk | 2.000 | 0.316 | 0.384 | 0.623 | 0.311 |
| sync | `head2.to_pipe.want_sync` | proc_clk, mem_clk | 2.000 | 0.908 | 0.782 | 0.313 | 0.385 |
| sync | `head2.to_pipe.wr_reset_sync` | mem_clk, proc_clk | 2.000 | 0.609 | 0.313 | 0.310 | 0.385 |
| sync | `head2.write_back.ack_sync` | mem_clk, proc_clk | 2.000 | 0.310 | 0.316 | 1.037 | 1.144 |
| sync | `head2.write_back.clear_sync` | proc_clk, mem_clk | 2.000 | 1.191 | 0.720 | 0.316 | 0.746 |
| sync | `head2.write_back.rd_reset_sync` | mem_clk, proc_clk | 2.000 | 0.960 | 0.766 | 0.392 | 0.582 |
| sync | `head2.write_back.want_sync` | mem_clk, proc_clk | 2.000 | 0.936 | 0.385 | 1.255 | 1.292 |
| sync | `head2.write_back.wr_reset_sync` | proc_clk, mem_clk | 2.000 | 0.311 | 0.803 | 0.953 | 0.523 |
| sync | `head3.rebuilding_sync` | proc_clk, mem_clk | 2.000 | 0.703 | 1.259 | 0.313 | 0.987 |
| sync | `head3.restarter.eth_ack_sync` | eth_tx_clk, proc_clk | 2.000 | 0.723 | 0.716 | 0.313 | 0.609 |
| sync | `head3.restarter.eth_request_sync` | proc_clk, eth_tx_clk | 2.000 | 0.761 | 0.957 | 0.369 | 0.966 |
| sync | `head3.restarter.proc_ack_sync` | proc_clk, mem_clk | 2.000 | 0.380 | 0.376 | 1.132 | 1.145 |
| sync | `head3.restarter.proc_request_sync` | mem_clk, proc_clk | 2.000 | 1.587 | 0.316 | 0.997 | 0.313 |
| sync | `head3.restarter.proc_reset_eth` | proc_clk, eth_tx_clk | 2.000 | 0.316 | 1.195 | 0.948 | 0.826 |
| sync | `head3.restarter.proc_reset_sync` | proc_clk, mem_clk | 2.000 | 1.020 | 0.955 | 0.999 | 0.719 |
| sync | `head3.result_path.end_flags.ack_sync` | eth_tx_clk, proc_clk | 2.000 | 0.392 | 0.730 | 0.565 | 0.767 |
| sync | `head3.result_path.end_flags.clear_sync` | proc_clk, eth_tx_clk | 2.000 | 0.418 | 0.764 | 0.313 | 0.562 |
| sync | `head3.result_path.end_flags.rd_reset_sync` | eth_tx_clk, proc_clk | 2.000 | 0.313 | 0.937 | 0.616 | 1.170 |
| sync | `head3.result_path.end_flags.want_sync` | eth_tx_clk, proc_clk | 2.000 | 0.565 | 1.378 | 0.313 | 1.395 |
| sync | `head3.result_path.end_flags.wr_reset_sync` | proc_clk, eth_tx_clk | 2.000 | 0.723 | 0.565 | 0.623 | 1.178 |
| sync | `head3.result_path.results.ack_sync` | eth_tx_clk, proc_clk | 2.000 | 0.609 | 0.523 | 0.741 | 0.316 |
| sync | `head3.result_path.results.clear_sync` | proc_clk, eth_tx_clk | 2.000 | 0.523 | 0.985 | 0.941 | 0.838 |
| sync | `head3.result_path.results.rd_reset_sync` | eth_tx_clk, proc_clk | 2.000 | 0.720 | 0.757 | 0.311 | 0.520 |
| sync | `head3.result_path.results.want_sync` | eth_tx_clk, proc_clk | 2.000 | 0.723 | 0.392 | 0.745 | 0.819 |
| sync | `head3.result_path.results.wr_reset_sync` | proc_clk, eth_tx_clk | 2.000 | 0.311 | 1.116 | 1.005 | 0.313 |
| sync | `head3.rx.core.crc_sync` | head3.rx.sclk, mem_clk | 2.000 | 0.957 | 0.975 | 0.311 | 0.754 |
| sync | `head3.rx.core.good_sync` | head3.rx.sclk, mem_clk | 2.000 | 0.833 | 0.385 | 0.720 | 0.369 |
| sync | `head3.rx.core.link_monitor.monitor_sync` | head3.rx.sclk, mem_clk | 2.000 | 1.178 | 1.190 | 0.982 | 0.311 |
| sync | `head3.rx.core.malformed_sync` | head3.rx.sclk, mem_clk | 2.000 | 0.513 | 1.204 | 0.418 | 0.565 |
| sync | `head3.rx.core.overflow_sync` | head3.rx.sclk, mem_clk | 2.000 | 0.390 | 0.766 | 0.313 | 0.710 |
| sync | `head3.rx.core.rerun_sync` | head3.rx.sclk, mem_clk | 2.000 | 1.307 | 0.520 | 1.200 | 0.726 |
| sync | `head3.rx.core.running_sync` | head3.rx.sclk, mem_clk | 2.000 | 0.311 | 0.390 | 1.104 | 0.310 |
| sync | `head3.rx.core.samples.ack_sync` | mem_clk, head3.rx.sclk | 2.000 | 0.703 | 0.622 | 0.392 | 0.311 |
| sync | `head3.rx.core.samples.clear_sync` | head3.rx.sclk, mem_clk | 2.000 | 0.313 | 0.316 | 1.347 | 0.313 |
| sync | `head3.rx.core.samples.rd_reset_sync` | mem_clk, head3.rx.sclk | 2.000 | 0.523 | 0.418 | 0.316 | 0.310 |
| sync | `head3.rx.core.samples.want_sync` | mem_clk, head3.rx.sclk | 2.000 | 0.760 | 0.392 | 0.768 | 0.311 |
| sync | `head3.rx.core.samples.wr_reset_sync` | head3.rx.sclk, mem_clk | 2.000 | 0.973 | 0.565 | 0.807 | 0.568 |
| sync | `head3.rx.core.trained_sync` | head3.rx.sclk, mem_clk | 2.000 | 0.519 | 1.245 | 0.955 | 0.941 |
| sync | `head3.to_pipe.ack_sync` | proc_clk, mem_clk | 2.000 | 1.073 | 1.139 | 1.082 | 0.316 |
| sync | `head3.to_pipe.clear_sync` | mem_clk, proc_clk | 2.000 | 0.708 | 0.998 | 0.313 | 0.705 |
| sync | `head3.to_pipe.rd_reset_sync` | proc_clk, mem_clk | 2.000 | 0.313 | 0.310 | 0.579 | 0.316 |
| sync | `head3.to_pipe.want_sync` | proc_clk, mem_clk | 2.000 | 0.763 | 0.311 | 0.418 | 0.609 |
| sync | `head3.to_pipe.wr_reset_sync` | mem_clk, proc_clk | 2.000 | 1.452 | 0.310 | 0.392 | 0.609 |
| sync | `head3.write_back.ack_sync` | mem_clk, proc_clk | 2.000 | 0.513 | 1.370 | 0.719 | 0.513 |
| sync | `head3.write_back.clear_sync` | proc_clk, mem_clk | 2.000 | 0.418 | 1.262 | 0.310 | 1.217 |
| sync | `head3.write_back.rd_reset_sync` | mem_clk, proc_clk | 2.000 | 0.568 | 0.969 | 1.207 | 1.174 |
| sync | `head3.write_back.want_sync` | mem_clk, proc_clk | 2.000 | 0.715 | 1.265 | 0.766 | 0.913 |
| sync | `head3.write_back.wr_reset_sync` | proc_clk, mem_clk | 2.000 | 1.216 | 1.538 | 0.576 | 0.767 |
| sync | `regs.head[0].block_registers.command_crossing.acknowledge_sync` | mem_clk, eth_tx_clk | 2.000 | 0.722 | 0.993 | 0.313 | 1.131 |
| sync | `regs.head[0].block_registers.command_crossing.request_sync` | eth_tx_clk, mem_clk | 2.000 | 1.125 | 0.310 | 0.385 | 1.156 |
| sync | `regs.head[0].block_registers.settings_crossing.acknowledge_sync` | mem_clk, eth_tx_clk | 2.000 | 0.572 | 0.609 | 0.754 | 0.719 |
| sync | `regs.head[0].block_registers.settings_crossing.dst_reset_sync` | mem_clk, eth_tx_clk | 2.000 | 0.815 | 0.708 | 0.752 | 0.418 |
| sync | `regs.head[0].block_registers.settings_crossing.request_sync` | eth_tx_clk, mem_clk | 2.000 | 0.316 | 0.313 | 1.203 | 0.316 |
| sync | `regs.head[0].block_registers.snapshot_crossing.acknowledge_sync` | eth_tx_clk, mem_clk | 2.000 | 0.392 | 0.316 | 0.313 | 0.313 |
| sync | `regs.head[0].block_registers.snapshot_crossing.request_sync` | mem_clk, eth_tx_clk | 2.000 | 0.316 | 0.523 | 0.311 | 0.310 |
| sync | `regs.head[1].block_registers.command_crossing.acknowledge_sync` | mem_clk, eth_tx_clk | 2.000 | 0.924 | 0.937 | 0.313 | 0.921 |
| sync | `regs.head[1].block_registers.command_crossing.request_sync` | eth_tx_clk, mem_clk | 2.000 | 0.565 | 1.481 | 1.318 | 0.385 |
| sync | `regs.head[1].block_registers.settings_crossing.acknowledge_sync` | mem_clk, eth_tx_clk | 2.000 | 0.385 | 0.418 | 0.392 | 0.418 |
| sync | `regs.head[1].block_registers.settings_crossing.dst_reset_sync` | mem_clk, eth_tx_clk | 2.000 | 0.548 | 1.197 | 0.821 | 0.893 |
| sync | `regs.head[1].block_registers.settings_crossing.request_sync` | eth_tx_clk, mem_clk | 2.000 | 0.313 | 0.927 | 0.616 | 0.967 |
| sync | `regs.head[1].block_registers.snapshot_crossing.acknowledge_sync` | eth_tx_clk, mem_clk | 2.000 | 0.703 | 0.385 | 0.313 | 0.703 |
| sync | `regs.head[1].block_registers.snapshot_crossing.request_sync` | mem_clk, eth_tx_clk | 2.000 | 0.310 | 1.437 | 0.848 | 0.385 |
| sync | `regs.head[2].block_registers.command_crossing.acknowledge_sync` | mem_clk, eth_tx_clk | 2.000 | 0.731 | 0.310 | 0.311 | 1.176 |
| sync | `regs.head[2].block_registers.command_crossing.request_sync` | eth_tx_clk, mem_clk | 2.000 | 0.392 | 0.725 | 0.613 | 0.385 |
| sync | `regs.head[2].block_registers.settings_crossing.acknowledge_sync` | mem_clk, eth_tx_clk | 2.000 | 0.385 | 0.311 | 0.316 | 0.310 |
| sync | `regs.head[2].block_registers.settings_crossing.dst_reset_sync` | mem_clk, eth_tx_clk | 2.000 | 0.313 | 0.316 | 0.316 | 0.385 |
| sync | `regs.head[2].block_registers.settings_crossing.request_sync` | eth_tx_clk, mem_clk | 2.000 | 0.313 | 0.392 | 0.316 | 0.313 |
| sync | `regs.head[2].block_registers.snapshot_crossing.acknowledge_sync` | eth_tx_clk, mem_clk | 2.000 | 0.392 | 0.609 | 0.313 | 0.311 |
| sync | `regs.head[2].block_registers.snapshot_crossing.request_sync` | mem_clk, eth_tx_clk | 2.000 | 0.316 | 0.548 | 0.565 | 0.719 |
| sync | `regs.head[3].block_registers.command_crossing.acknowledge_sync` | mem_clk, eth_tx_clk | 2.000 | 0.726 | 0.981 | 0.313 | 0.392 |
| sync | `regs.head[3].block_registers.command_crossing.request_sync` | eth_tx_clk, mem_clk | 2.000 | 1.035 | 0.513 | 0.311 | 1.092 |
| sync | `regs.head[3].block_registers.settings_crossing.acknowledge_sync` | mem_clk, eth_tx_clk | 2.000 | 1.161 | 0.609 | 0.316 | 0.572 |
| sync | `regs.head[3].block_registers.settings_crossing.dst_reset_sync` | mem_clk, eth_tx_clk | 2.000 | 0.311 | 1.228 | 0.747 | 0.310 |
| sync | `regs.head[3].block_registers.settings_crossing.request_sync` | eth_tx_clk, mem_clk | 2.000 | 0.310 | 0.840 | 0.717 | 0.311 |
| sync | `regs.head[3].block_registers.snapshot_crossing.acknowledge_sync` | eth_tx_clk, mem_clk | 2.000 | 0.877 | 0.313 | 0.310 | 0.311 |
| sync | `regs.head[3].block_registers.snapshot_crossing.dst_reset_sync` | eth_tx_clk, mem_clk | 2.000 | 1.032 | 1.175 | 0.310 | 0.609 |
| sync | `regs.head[3].block_registers.snapshot_crossing.request_sync` | mem_clk, eth_tx_clk | 2.000 | 1.174 | 0.848 | 0.385 | 0.966 |

| Endpoint of no form | Reason | Seeds |
|---|---|---|
| `head0.enable_sync.chain_TRELLIS_FF_Q/DI` | not a synchroniser: logic joins 3 source flops before the first flop | 1, 2, 3, 4 |
| `head0.rx.core.aligned_sync.chain_TRELLIS_FF_Q/DI` | not a synchroniser: logic joins 2 source flops before the first flop | 1, 2, 3, 4 |
| `head1.enable_sync.chain_TRELLIS_FF_Q/DI` | not a synchroniser: logic joins 3 source flops before the first flop | 1, 2, 3, 4 |
| `head1.rx.core.aligned_sync.chain_TRELLIS_FF_Q/DI` | not a synchroniser: logic joins 2 source flops before the first flop | 1, 2, 3, 4 |
| `head2.enable_sync.chain_TRELLIS_FF_Q/DI` | not a synchroniser: logic joins 3 source flops before the first flop | 1, 2, 3, 4 |
| `head2.rx.core.aligned_sync.chain_TRELLIS_FF_Q/DI` | not a synchroniser: logic joins 2 source flops before the first flop | 1, 2, 3, 4 |
| `head3.enable_sync.chain_TRELLIS_FF_Q/DI` | not a synchroniser: logic joins 3 source flops before the first flop | 1, 2, 3, 4 |
| `head3.rx.core.aligned_sync.chain_TRELLIS_FF_Q/DI` | not a synchroniser: logic joins 2 source flops before the first flop | 1, 2, 3, 4 |
