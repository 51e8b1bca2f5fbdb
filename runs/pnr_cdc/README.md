# Crossings and hold with clock skew on seeds 1 to 4 of bf59c94

The flow timed hold with the global clock network at 0 ns and listed the paths between
clocks without bounding them. `flow/hold.py` now adds the skew of the primary clock
network from a model of its tree, and `flow/cdc.py` bounds every path between clocks by
its form (clock and reset plan, sections *Skew of the primary clock network*, *Crossings*
and *Crossing check of the routed design*). `flow/pnr.py` runs both after routing and
fails on either.

No place and route was run for this record. The routed netlists, the SDF files written in
the routing runs and the nextpnr reports are those of the four seeds of commit bf59c94
(runs/pnr_seeds), and the checks ran on them with
`python3 flow/pnr.py --check-only --seed N --out DIR`, seeds 1 to 3 side by side and
then seed 4, on a loaded machine. The RTL has changed since bf59c94 (`head_ready` and
`aligned` now leave on flops), so the crossings below are those of the old netlists. The
release run will replace these figures.

## Hold with the clock tree model

A first version of the check gave every hold path of a global clock the whole device
skew, 0.42 ns, as a clock uncertainty. Every figure then fell by exactly 0.42 ns, and
every seed missed hold at about 3,800 endpoints. A flop that feeds its neighbour had
+0.359 ns and got -0.061 ns. We sorted the failing paths by where their two registers
sit, with a script that is not part of the flow, and most of them join two registers of
one tile, which take their clock from the same wire:

| Registers of a path below zero with 0.42 ns | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| in one tile | 3,201 | 3,085 | 3,083 | 3,124 |
| in one row of one tap region | 572 | 590 | 634 | 580 |
| on different branches | 127, worst -0.103 | 129, worst -0.027 | 132, worst -0.103 | 108, worst -0.103 |

The 0.42 ns is the spread between the earliest and the latest load of the device, so the
check now spreads it over the tree. A tile's arrival grows with its distance along the
tree, 5.12 ps a tile, and a path is charged its capture's arrival less its launch's,
never less than zero. Worst hold slack in ns under the model, with the worst figures
without skew and with the blanket 0.42 ns kept for the record:

| Clock | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| head0 rx | +0.359 | +0.359 | +0.359 | +0.359 |
| head1 rx | +0.359 | +0.359 | +0.359 | +0.359 |
| head2 rx | +0.359 | +0.359 | +0.359 | +0.359 |
| head3 rx | +0.302 | +0.359 | +0.359 | +0.359 |
| mem | +0.269 | +0.284 | +0.309 | +0.307 |
| proc | +0.263 | +0.269 | +0.310 | +0.263 |
| eth_tx | +0.359 | +0.269 | +0.359 | +0.359 |
| eth_rx | +0.359 | +0.359 | +0.359 | +0.359 |
| worst under the model | +0.263 | +0.269 | +0.309 | +0.263 |
| worst without skew | +0.263 | +0.359 | +0.317 | +0.263 |
| worst with 0.42 ns on every path | -0.157 | -0.061 | -0.103 | -0.157 |
| endpoints below zero under the model | 0 | 0 | 0 | 0 |
| endpoints below zero with 0.42 ns on every path | 3,900 | 3,804 | 3,849 | 3,812 |

Every seed now meets hold, by +0.263 ns at worst. The model lowers the worst figure of a
clock by up to 0.090 ns. On seed 2 that happens to three clocks in the same way, each on
a path from column 44 to column 43 or 42 of one row (rows 55, 88 and 5). Columns 43 and
44 are neighbours but hang on the ends of the branches of the taps at columns 31 and 58,
26 tiles apart along the tree, so the capture is charged 0.133 ns (0.128 ns from 44 to
42). For eth_tx the path runs from `control.head[0].io.width_copy` at X44/Y55 into a flop
of the trigger logic at X43/Y55 (placements read from the routed netlist by hand):

```
pnr: $glbnet$eth_tx_clk: worst hold slack +0.269 ns (+0.359 ns without skew), met   (seed 2)
pnr: $glbnet$mem_clk: worst hold slack +0.284 ns (+0.359 ns without skew), met   (seed 2)
pnr: $glbnet$proc_clk: worst hold slack +0.269 ns (+0.359 ns without skew), met   (seed 2)
pnr: $glbnet$proc_clk: worst hold slack +0.263 ns (+0.263 ns without skew), met   (seed 1)
```

The worst path of seeds 1 and 4 is the one that was worst without skew, a flop into the
write address of a LUT RAM of the opening's line memory in the same tile (X111/Y85 and
X108/Y8).

## Crossings

OpenSTA finds 1,309 crossing endpoints in 16 clock pairs on every seed, the same pairs as
the hold check. They form 260 crossings: 197 synchronisers, 42 Gray pointers, 13
handshakes, 4 reset bridges and 4 divider resets. The crossing figures still add the
whole 0.42 ns where two flops of one clock are compared. A synchroniser is now bounded by
its settling budget: the first flop's clock to output, the route to the second flop and
its setup may take half the destination period, 3.333 ns at 150 MHz. The largest figure
of each form against its bound:

| Form | Bound | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|
| Gray pointer, skew | one source period | 1.927 of 6.666 | 1.631 of 6.666 | 1.667 of 6.666 | 1.747 of 7.500 |
| handshake data | two destination periods | 3.117 of 15.660 | 3.412 of 15.660 | 4.328 of 15.660 | 3.005 of 15.660 |
| reset release spread | one destination period | 1.677 of 6.666 | 1.496 of 6.666 | 2.017 of 6.666 | 1.134 of 6.666 |
| divider reset release | 8 mem periods | 3.085 of 60.000 | 3.606 of 60.000 | 3.990 of 60.000 | 3.703 of 60.000 |
| synchroniser, clock to second flop | half a destination period | 2.930 of 3.333 | 1.903 of 3.333 | 2.232 of 3.333 | 2.175 of 3.750 |

The two routes over the former 2.0 ns bound are inside the budget. The longest is the
first two flops of a reset bridge in a receive domain, 0.395 ns clock to output and a
2.535 ns route, which leaves 0.403 ns more than half of the 6.666 ns period:

```
pnr: cdc: reset head3.rx.core.rx_reset (mem_clk -> head3.rx.sclk): 1.677 ns against 6.666 ns, met, first to second flop 2.930 ns against 3.333 ns   (seed 1)
pnr: cdc: sync head1.result_path.end_flags.ack_sync (eth_tx_clk -> proc_clk): 2.465 ns against 5.555 ns, met   (seed 4)
```

nextpnr places the two flops of a synchroniser where their loads pull them, up to 43
tiles apart (seed 1), and nothing in the flow keeps them together.

Every seed still fails the check on eight endpoints of no form, two for each head, because
the netlists predate the RTL change:

```
pnr: cdc: NO FORM head0.enable_sync.chain_TRELLIS_FF_Q/DI: not a synchroniser: logic joins 3 source flops before the first flop
pnr: cdc: NO FORM head0.rx.core.aligned_sync.chain_TRELLIS_FF_Q/DI: not a synchroniser: logic joins 2 source flops before the first flop
```

Both were faults in the RTL. `ctrl_head_io` made `head_ready` as `power_state == READY`,
and `itof_head` synchronised that compare into mem, so a change of the power state could
glitch through the synchroniser. `head_rx_framer` made `aligned` as
`deskewed && trained`, which `head_rx_core` synchronised into mem in the same way. Now
`head_ready` is a flop loaded with the next clock's `ready_next`, so it keeps its timing,
and `aligned` is a flop one receive clock later. Until the next place and route, the fix is
shown at the RTL level: `tests/test_flow.py` elaborates the whole design in Yosys and
finds every one of its 616 `sync_bit` fed by a flop or a pin. The same function on the
RTL of 14184c0 lists exactly the eight synchronisers above, the four `enable_sync` fed by
an `$eq` and the four `aligned_sync` by a `$logic_and`.

| Step | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| netlist, library and SDF for OpenSTA | 3.7 min | 3.7 min | 3.7 min | 2.7 min |
| hold, both passes | 1.1 min | 1.1 min | 1.2 min | 1.2 min |
| crossings | 1.7 min | 1.7 min | 1.6 min | 1.3 min |

## Seen to fail

`tests/test_flow.py` moves the registers of a small routed design (`tests/cases/hold`)
between tiles. With every register in the latest tile of the device and the launch of
the worst path in the earliest, that path (+0.403 ns without skew) fails by 0.017 ns,
and it passes at 0 ns. With every register in one tile it passes with the figures it has
without skew, where the blanket 0.42 ns would fail it, and a launch moved later than its
capture earns no credit. The crossing check fails on the small design with every form
(`tests/cases/cdc`) with one Gray pointer bit 10 ns late, one handshake data bit 25 ns
late, one reset bridge flop released 12.5 ns late, one divided-clock flop released 80 ns
late, a synchroniser route that leaves 0.1 ns less than half a period to settle, a
synchroniser behind an exclusive OR of two flops, and a bus taken straight into logic. The
RTL test of the synchroniser inputs fails on `head_rx_core` with the framer's `aligned`
made combinational again. The planted faults of rows 11 and 12 in `tests/mutants.csv`,
drawn from `flow/hold.py` and `flow/cdc.py`, are caught by these tests.

## Not checked

The figures are nextpnr's timing model. The device skew is an assumed data sheet figure,
and its spread over the tree is our own model, with no fixed part for two branches and
nothing from silicon. The ECLKSYNCB stop input, the PLL lock outputs, the pins taken by
synchronisers and the storage of the FIFOs have no path that OpenSTA can time. The full
table of the four seeds follows, written by
`python3 flow/cdc_table.py 1=DIR1/summary.json 2=DIR2/summary.json ...`. Each cell is the
figure in ns, with the first-to-second path of the synchronisers and its bound in
parentheses for pointers and reset bridges, and bold where it breaks its bound.

| Form | Crossing | From, to | Bound ns | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|---|---|---|
| gray | `eth.core.request_queue.rd_to_wr` | eth_tx_clk, eth_rx_clk | 8.000 | 1.930 (1.758 of 3.915) | 1.534 (1.426 of 3.915) | 1.792 (1.768 of 3.915) | 1.427 (2.072 of 3.915) |
| gray | `eth.core.request_queue.wr_to_rd` | eth_rx_clk, eth_tx_clk | 7.830 | 1.222 (1.404 of 4.000) | 1.512 (1.549 of 4.000) | 1.458 (1.576 of 4.000) | 1.557 (1.460 of 4.000) |
| gray | `head0.result_path.end_flags.rd_to_wr` | eth_tx_clk, proc_clk | 8.000 | 1.229 (1.611 of 5.555) | 1.115 (1.121 of 5.555) | 0.997 (0.911 of 5.555) | 1.066 (1.004 of 5.555) |
| gray | `head0.result_path.end_flags.wr_to_rd` | proc_clk, eth_tx_clk | 11.111 | 1.261 (1.117 of 4.000) | 1.386 (0.787 of 4.000) | 1.304 (0.711 of 4.000) | 1.048 (1.105 of 4.000) |
| gray | `head0.result_path.results.rd_to_wr` | eth_tx_clk, proc_clk | 8.000 | 1.417 (1.354 of 5.555) | 1.267 (1.182 of 5.555) | 1.321 (1.262 of 5.555) | 1.495 (1.323 of 5.555) |
| gray | `head0.result_path.results.wr_to_rd` | proc_clk, eth_tx_clk | 11.111 | 1.623 (1.537 of 4.000) | 1.390 (1.472 of 4.000) | 1.222 (1.649 of 4.000) | 1.372 (1.408 of 4.000) |
| gray | `head0.rx.core.samples.rd_to_wr` | mem_clk, head0.rx.sclk | 7.500 | 1.553 (1.861 of 3.333) | 1.478 (1.644 of 3.333) | 1.487 (1.574 of 3.333) | 1.575 (1.859 of 3.333) |
| gray | `head0.rx.core.samples.wr_to_rd` | head0.rx.sclk, mem_clk | 6.666 | 1.927 (2.173 of 3.750) | 1.586 (1.336 of 3.750) | 1.568 (2.113 of 3.750) | 1.426 (1.666 of 3.750) |
| gray | `head0.to_pipe.rd_to_wr` | proc_clk, mem_clk | 11.111 | 1.216 (0.787 of 3.750) | 1.383 (1.314 of 3.750) | 1.266 (1.372 of 3.750) | 1.778 (1.004 of 3.750) |
| gray | `head0.to_pipe.wr_to_rd` | mem_clk, proc_clk | 7.500 | 1.430 (1.123 of 5.555) | 1.250 (1.413 of 5.555) | 1.433 (1.155 of 5.555) | 1.618 (1.284 of 5.555) |
| gray | `head0.write_back.rd_to_wr` | mem_clk, proc_clk | 7.500 | 1.417 (1.163 of 5.555) | 1.446 (1.870 of 5.555) | 1.184 (1.598 of 5.555) | 1.510 (1.837 of 5.555) |
| gray | `head0.write_back.wr_to_rd` | proc_clk, mem_clk | 11.111 | 1.172 (1.308 of 3.750) | 1.343 (1.197 of 3.750) | 1.283 (1.508 of 3.750) | 1.469 (1.308 of 3.750) |
| gray | `head1.result_path.end_flags.rd_to_wr` | eth_tx_clk, proc_clk | 8.000 | 1.347 (1.339 of 5.555) | 1.177 (1.128 of 5.555) | 1.665 (2.080 of 5.555) | 1.292 (2.159 of 5.555) |
| gray | `head1.result_path.end_flags.wr_to_rd` | proc_clk, eth_tx_clk | 11.111 | 1.135 (0.911 of 4.000) | 1.297 (1.115 of 4.000) | 1.240 (1.183 of 4.000) | 1.096 (1.163 of 4.000) |
| gray | `head1.result_path.results.rd_to_wr` | eth_tx_clk, proc_clk | 8.000 | 1.445 (1.648 of 5.555) | 1.142 (1.310 of 5.555) | 1.356 (1.641 of 5.555) | 1.516 (2.395 of 5.555) |
| gray | `head1.result_path.results.wr_to_rd` | proc_clk, eth_tx_clk | 11.111 | 1.400 (0.960 of 4.000) | 1.455 (1.115 of 4.000) | 1.447 (1.004 of 4.000) | 1.368 (1.319 of 4.000) |
| gray | `head1.rx.core.samples.rd_to_wr` | mem_clk, head1.rx.sclk | 7.500 | 1.458 (1.321 of 3.333) | 1.649 (1.860 of 3.333) | 1.482 (1.369 of 3.333) | 1.410 (1.328 of 3.333) |
| gray | `head1.rx.core.samples.wr_to_rd` | head1.rx.sclk, mem_clk | 6.666 | 1.222 (1.203 of 3.750) | 1.631 (1.483 of 3.750) | 1.378 (1.128 of 3.750) | 1.191 (1.389 of 3.750) |
| gray | `head1.to_pipe.rd_to_wr` | proc_clk, mem_clk | 11.111 | 1.404 (1.154 of 3.750) | 1.408 (1.838 of 3.750) | 1.543 (2.253 of 3.750) | 1.348 (2.175 of 3.750) |
| gray | `head1.to_pipe.wr_to_rd` | mem_clk, proc_clk | 7.500 | 1.443 (1.572 of 5.555) | 1.379 (1.366 of 5.555) | 1.359 (1.776 of 5.555) | 1.747 (2.215 of 5.555) |
| gray | `head1.write_back.rd_to_wr` | mem_clk, proc_clk | 7.500 | 1.486 (1.479 of 5.555) | 1.366 (1.632 of 5.555) | 1.204 (1.599 of 5.555) | 1.427 (1.622 of 5.555) |
| gray | `head1.write_back.wr_to_rd` | proc_clk, mem_clk | 11.111 | 1.380 (1.698 of 3.750) | 1.306 (1.523 of 3.750) | 1.530 (1.455 of 3.750) | 1.464 (1.832 of 3.750) |
| gray | `head2.result_path.end_flags.rd_to_wr` | eth_tx_clk, proc_clk | 8.000 | 1.104 (0.780 of 5.555) | 1.227 (1.017 of 5.555) | 1.364 (1.114 of 5.555) | 1.219 (1.112 of 5.555) |
| gray | `head2.result_path.end_flags.wr_to_rd` | proc_clk, eth_tx_clk | 11.111 | 1.370 (1.115 of 4.000) | 1.071 (1.413 of 4.000) | 1.235 (1.318 of 4.000) | 1.324 (0.779 of 4.000) |
| gray | `head2.result_path.results.rd_to_wr` | eth_tx_clk, proc_clk | 8.000 | 1.560 (1.536 of 5.555) | 1.281 (1.579 of 5.555) | 1.496 (1.977 of 5.555) | 1.730 (1.877 of 5.555) |
| gray | `head2.result_path.results.wr_to_rd` | proc_clk, eth_tx_clk | 11.111 | 1.397 (1.441 of 4.000) | 1.533 (1.553 of 4.000) | 1.625 (1.320 of 4.000) | 1.541 (1.738 of 4.000) |
| gray | `head2.rx.core.samples.rd_to_wr` | mem_clk, head2.rx.sclk | 7.500 | 1.408 (1.161 of 3.333) | 1.668 (1.528 of 3.333) | 1.456 (1.408 of 3.333) | 1.645 (1.606 of 3.333) |
| gray | `head2.rx.core.samples.wr_to_rd` | head2.rx.sclk, mem_clk | 6.666 | 1.393 (1.328 of 3.750) | 1.269 (1.619 of 3.750) | 1.667 (1.427 of 3.750) | 1.515 (1.679 of 3.750) |
| gray | `head2.to_pipe.rd_to_wr` | proc_clk, mem_clk | 11.111 | 1.446 (1.132 of 3.750) | 1.380 (1.557 of 3.750) | 1.470 (1.344 of 3.750) | 1.394 (1.341 of 3.750) |
| gray | `head2.to_pipe.wr_to_rd` | mem_clk, proc_clk | 7.500 | 1.291 (1.316 of 5.555) | 1.256 (1.764 of 5.555) | 1.240 (1.418 of 5.555) | 1.395 (1.624 of 5.555) |
| gray | `head2.write_back.rd_to_wr` | mem_clk, proc_clk | 7.500 | 1.223 (1.126 of 5.555) | 1.242 (1.357 of 5.555) | 1.609 (1.394 of 5.555) | 1.413 (1.386 of 5.555) |
| gray | `head2.write_back.wr_to_rd` | proc_clk, mem_clk | 11.111 | 1.519 (1.407 of 3.750) | 1.184 (1.424 of 3.750) | 1.483 (1.628 of 3.750) | 1.540 (0.787 of 3.750) |
| gray | `head3.result_path.end_flags.rd_to_wr` | eth_tx_clk, proc_clk | 8.000 | 1.254 (1.165 of 5.555) | 1.414 (1.115 of 5.555) | 1.387 (1.678 of 5.555) | 1.135 (1.334 of 5.555) |
| gray | `head3.result_path.end_flags.wr_to_rd` | proc_clk, eth_tx_clk | 11.111 | 1.407 (1.100 of 4.000) | 1.149 (0.998 of 4.000) | 1.480 (1.112 of 4.000) | 1.181 (1.018 of 4.000) |
| gray | `head3.result_path.results.rd_to_wr` | eth_tx_clk, proc_clk | 8.000 | 1.197 (1.577 of 5.555) | 1.191 (1.380 of 5.555) | 1.615 (1.525 of 5.555) | 1.273 (1.517 of 5.555) |
| gray | `head3.result_path.results.wr_to_rd` | proc_clk, eth_tx_clk | 11.111 | 1.329 (1.509 of 4.000) | 1.413 (1.317 of 4.000) | 1.770 (1.569 of 4.000) | 1.479 (1.607 of 4.000) |
| gray | `head3.rx.core.samples.rd_to_wr` | mem_clk, head3.rx.sclk | 7.500 | 1.620 (1.189 of 3.333) | 1.348 (1.004 of 3.333) | 1.344 (0.920 of 3.333) | 1.501 (1.004 of 3.333) |
| gray | `head3.rx.core.samples.wr_to_rd` | head3.rx.sclk, mem_clk | 6.666 | 1.519 (1.328 of 3.750) | 1.382 (1.270 of 3.750) | 1.370 (1.148 of 3.750) | 1.226 (1.316 of 3.750) |
| gray | `head3.to_pipe.rd_to_wr` | proc_clk, mem_clk | 11.111 | 1.283 (1.421 of 3.750) | 1.382 (1.652 of 3.750) | 1.388 (1.520 of 3.750) | 1.449 (1.287 of 3.750) |
| gray | `head3.to_pipe.wr_to_rd` | mem_clk, proc_clk | 7.500 | 1.385 (1.134 of 5.555) | 1.303 (1.479 of 5.555) | 1.225 (1.360 of 5.555) | 1.361 (1.639 of 5.555) |
| gray | `head3.write_back.rd_to_wr` | mem_clk, proc_clk | 7.500 | 1.523 (1.406 of 5.555) | 1.404 (1.114 of 5.555) | 1.261 (1.576 of 5.555) | 1.361 (1.336 of 5.555) |
| gray | `head3.write_back.wr_to_rd` | proc_clk, mem_clk | 11.111 | 1.492 (1.591 of 3.750) | 1.457 (1.341 of 3.750) | 1.559 (1.620 of 3.750) | 1.635 (1.196 of 3.750) |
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
| reset | `head0.rx.core.rx_reset` | mem_clk, head0.rx.sclk | 6.666 | 1.106 (0.960 of 3.333) | 1.496 (0.787 of 3.333) | 0.972 (0.787 of 3.333) | 1.001 (0.780 of 3.333) |
| reset | `head1.rx.core.rx_reset` | mem_clk, head1.rx.sclk | 6.666 | 1.022 (0.711 of 3.333) | 0.983 (0.711 of 3.333) | 1.026 (0.708 of 3.333) | 0.999 (0.706 of 3.333) |
| reset | `head2.rx.core.rx_reset` | mem_clk, head2.rx.sclk | 6.666 | 0.989 (0.705 of 3.333) | 1.027 (0.708 of 3.333) | 1.023 (0.706 of 3.333) | 1.134 (0.711 of 3.333) |
| reset | `head3.rx.core.rx_reset` | mem_clk, head3.rx.sclk | 6.666 | 1.677 (2.930 of 3.333) | 1.054 (0.706 of 3.333) | 2.017 (2.232 of 3.333) | 0.959 (1.103 of 3.333) |
| divider | `head0.rx.core.link_monitor.clock_reset` | mem_clk, head0.rx.sclk | 60.000 | 2.504 | 2.490 | 2.547 | 2.320 |
| divider | `head1.rx.core.link_monitor.clock_reset` | mem_clk, head1.rx.sclk | 60.000 | 3.085 | 3.471 | 2.990 | 3.462 |
| divider | `head2.rx.core.link_monitor.clock_reset` | mem_clk, head2.rx.sclk | 60.000 | 2.425 | 2.864 | 2.710 | 2.487 |
| divider | `head3.rx.core.link_monitor.clock_reset` | mem_clk, head3.rx.sclk | 60.000 | 2.711 | 3.606 | 3.990 | 3.703 |
| sync | `eth.core.address_sync.acknowledge_sync` | eth_rx_clk, eth_tx_clk | 4.000 | 1.361 | 0.787 | 0.708 | 0.974 |
| sync | `eth.core.address_sync.dst_reset_sync` | eth_rx_clk, eth_tx_clk | 4.000 | 0.708 | 0.960 | 0.915 | 1.609 |
| sync | `eth.core.address_sync.request_sync` | eth_tx_clk, eth_rx_clk | 3.915 | 0.711 | 0.708 | 0.706 | 0.708 |
| sync | `eth.core.request_queue.ack_sync` | eth_tx_clk, eth_rx_clk | 3.915 | 0.705 | 0.708 | 1.677 | 1.741 |
| sync | `eth.core.request_queue.clear_sync` | eth_rx_clk, eth_tx_clk | 4.000 | 1.140 | 0.960 | 1.004 | 0.775 |
| sync | `eth.core.request_queue.rd_reset_sync` | eth_tx_clk, eth_rx_clk | 3.915 | 0.706 | 0.708 | 1.591 | 0.708 |
| sync | `eth.core.request_queue.want_sync` | eth_tx_clk, eth_rx_clk | 3.915 | 1.400 | 0.775 | 1.118 | 0.787 |
| sync | `eth.core.request_queue.wr_reset_sync` | eth_rx_clk, eth_tx_clk | 4.000 | 1.395 | 1.111 | 1.018 | 1.591 |
| sync | `head0.rebuilding_sync` | proc_clk, mem_clk | 3.750 | 0.711 | 0.711 | 1.766 | 0.706 |
| sync | `head0.restarter.eth_ack_sync` | eth_tx_clk, proc_clk | 5.555 | 0.813 | 0.780 | 0.960 | 0.908 |
| sync | `head0.restarter.eth_request_sync` | proc_clk, eth_tx_clk | 4.000 | 1.423 | 0.960 | 0.780 | 1.190 |
| sync | `head0.restarter.proc_ack_sync` | proc_clk, mem_clk | 3.750 | 1.921 | 1.011 | 1.386 | 1.018 |
| sync | `head0.restarter.proc_request_sync` | mem_clk, proc_clk | 5.555 | 1.129 | 0.813 | 1.338 | 1.137 |
| sync | `head0.restarter.proc_reset_eth` | proc_clk, eth_tx_clk | 4.000 | 0.780 | 1.410 | 0.708 | 1.115 |
| sync | `head0.restarter.proc_reset_sync` | proc_clk, mem_clk | 3.750 | 1.645 | 1.446 | 1.785 | 1.416 |
| sync | `head0.result_path.end_flags.ack_sync` | eth_tx_clk, proc_clk | 5.555 | 1.388 | 0.705 | 0.787 | 0.914 |
| sync | `head0.result_path.end_flags.clear_sync` | proc_clk, eth_tx_clk | 4.000 | 0.705 | 1.147 | 0.711 | 0.960 |
| sync | `head0.result_path.end_flags.rd_reset_sync` | eth_tx_clk, proc_clk | 5.555 | 1.334 | 0.708 | 0.711 | 0.705 |
| sync | `head0.result_path.end_flags.want_sync` | eth_tx_clk, proc_clk | 5.555 | 1.461 | 0.908 | 1.122 | 1.427 |
| sync | `head0.result_path.end_flags.wr_reset_sync` | proc_clk, eth_tx_clk | 4.000 | 0.960 | 1.205 | 0.708 | 0.969 |
| sync | `head0.result_path.results.ack_sync` | eth_tx_clk, proc_clk | 5.555 | 0.705 | 0.780 | 0.787 | 0.708 |
| sync | `head0.result_path.results.clear_sync` | proc_clk, eth_tx_clk | 4.000 | 0.708 | 1.433 | 1.113 | 0.705 |
| sync | `head0.result_path.results.rd_reset_sync` | eth_tx_clk, proc_clk | 5.555 | 0.706 | 0.706 | 0.705 | 1.413 |
| sync | `head0.result_path.results.want_sync` | eth_tx_clk, proc_clk | 5.555 | 0.956 | 0.705 | 1.101 | 0.706 |
| sync | `head0.result_path.results.wr_reset_sync` | proc_clk, eth_tx_clk | 4.000 | 0.706 | 0.920 | 0.911 | 1.004 |
| sync | `head0.rx.core.crc_sync` | head0.rx.sclk, mem_clk | 3.750 | 1.780 | 1.673 | 0.971 | 1.169 |
| sync | `head0.rx.core.good_sync` | head0.rx.sclk, mem_clk | 3.750 | 1.677 | 0.780 | 1.159 | 1.322 |
| sync | `head0.rx.core.link_monitor.monitor_sync` | head0.rx.sclk, mem_clk | 3.750 | 0.780 | 1.634 | 1.180 | 0.787 |
| sync | `head0.rx.core.malformed_sync` | head0.rx.sclk, mem_clk | 3.750 | 1.262 | 0.711 | 1.377 | 1.432 |
| sync | `head0.rx.core.overflow_sync` | head0.rx.sclk, mem_clk | 3.750 | 0.711 | 1.258 | 1.503 | 0.910 |
| sync | `head0.rx.core.rerun_sync` | head0.rx.sclk, mem_clk | 3.750 | 1.553 | 1.528 | 0.918 | 0.911 |
| sync | `head0.rx.core.running_sync` | head0.rx.sclk, mem_clk | 3.750 | 1.168 | 0.708 | 0.708 | 0.706 |
| sync | `head0.rx.core.samples.ack_sync` | mem_clk, head0.rx.sclk | 3.333 | 1.642 | 1.004 | 1.361 | 1.245 |
| sync | `head0.rx.core.samples.clear_sync` | head0.rx.sclk, mem_clk | 3.750 | 1.655 | 0.915 | 1.210 | 0.912 |
| sync | `head0.rx.core.samples.rd_reset_sync` | mem_clk, head0.rx.sclk | 3.333 | 1.945 | 1.178 | 0.711 | 0.787 |
| sync | `head0.rx.core.samples.want_sync` | mem_clk, head0.rx.sclk | 3.333 | 0.779 | 0.913 | 1.513 | 1.153 |
| sync | `head0.rx.core.samples.wr_reset_sync` | head0.rx.sclk, mem_clk | 3.750 | 1.375 | 1.638 | 0.711 | 1.325 |
| sync | `head0.rx.core.trained_sync` | head0.rx.sclk, mem_clk | 3.750 | 0.705 | 0.918 | 1.787 | 0.813 |
| sync | `head0.to_pipe.ack_sync` | proc_clk, mem_clk | 3.750 | 0.711 | 0.705 | 0.711 | 1.461 |
| sync | `head0.to_pipe.clear_sync` | mem_clk, proc_clk | 5.555 | 0.705 | 0.711 | 0.711 | 0.708 |
| sync | `head0.to_pipe.rd_reset_sync` | proc_clk, mem_clk | 3.750 | 0.974 | 1.118 | 1.011 | 0.706 |
| sync | `head0.to_pipe.want_sync` | proc_clk, mem_clk | 3.750 | 1.115 | 1.001 | 1.098 | 0.780 |
| sync | `head0.to_pipe.wr_reset_sync` | mem_clk, proc_clk | 5.555 | 1.008 | 0.787 | 1.494 | 0.813 |
| sync | `head0.write_back.ack_sync` | mem_clk, proc_clk | 5.555 | 0.705 | 0.708 | 0.708 | 1.113 |
| sync | `head0.write_back.clear_sync` | proc_clk, mem_clk | 3.750 | 0.787 | 1.224 | 0.711 | 0.780 |
| sync | `head0.write_back.rd_reset_sync` | mem_clk, proc_clk | 5.555 | 0.960 | 1.128 | 1.548 | 0.771 |
| sync | `head0.write_back.want_sync` | mem_clk, proc_clk | 5.555 | 1.351 | 1.221 | 1.194 | 1.702 |
| sync | `head0.write_back.wr_reset_sync` | proc_clk, mem_clk | 3.750 | 1.433 | 0.780 | 0.711 | 0.910 |
| sync | `head1.rebuilding_sync` | proc_clk, mem_clk | 3.750 | 1.678 | 1.634 | 1.607 | 1.829 |
| sync | `head1.restarter.eth_ack_sync` | eth_tx_clk, proc_clk | 5.555 | 0.711 | 1.321 | 1.344 | 2.100 |
| sync | `head1.restarter.eth_request_sync` | proc_clk, eth_tx_clk | 4.000 | 1.817 | 1.118 | 0.779 | 0.706 |
| sync | `head1.restarter.proc_ack_sync` | proc_clk, mem_clk | 3.750 | 1.665 | 0.787 | 1.424 | 0.708 |
| sync | `head1.restarter.proc_request_sync` | mem_clk, proc_clk | 5.555 | 0.787 | 1.572 | 1.128 | 1.004 |
| sync | `head1.restarter.proc_reset_eth` | proc_clk, eth_tx_clk | 4.000 | 0.706 | 1.356 | 0.705 | 0.706 |
| sync | `head1.restarter.proc_reset_sync` | proc_clk, mem_clk | 3.750 | 1.255 | 0.708 | 1.434 | 1.187 |
| sync | `head1.result_path.end_flags.ack_sync` | eth_tx_clk, proc_clk | 5.555 | 0.706 | 0.785 | 0.711 | 2.465 |
| sync | `head1.result_path.end_flags.clear_sync` | proc_clk, eth_tx_clk | 4.000 | 0.908 | 1.163 | 1.117 | 0.708 |
| sync | `head1.result_path.end_flags.rd_reset_sync` | eth_tx_clk, proc_clk | 5.555 | 1.164 | 1.018 | 1.337 | 0.706 |
| sync | `head1.result_path.end_flags.want_sync` | eth_tx_clk, proc_clk | 5.555 | 0.913 | 0.914 | 1.344 | 2.369 |
| sync | `head1.result_path.end_flags.wr_reset_sync` | proc_clk, eth_tx_clk | 4.000 | 0.705 | 0.708 | 1.251 | 0.705 |
| sync | `head1.result_path.results.ack_sync` | eth_tx_clk, proc_clk | 5.555 | 1.115 | 1.173 | 1.345 | 1.160 |
| sync | `head1.result_path.results.clear_sync` | proc_clk, eth_tx_clk | 4.000 | 0.787 | 0.708 | 0.706 | 0.706 |
| sync | `head1.result_path.results.rd_reset_sync` | eth_tx_clk, proc_clk | 5.555 | 0.708 | 1.153 | 1.571 | 1.004 |
| sync | `head1.result_path.results.want_sync` | eth_tx_clk, proc_clk | 5.555 | 0.813 | 1.251 | 0.706 | 1.980 |
| sync | `head1.result_path.results.wr_reset_sync` | proc_clk, eth_tx_clk | 4.000 | 0.708 | 0.711 | 1.179 | 0.960 |
| sync | `head1.rx.core.crc_sync` | head1.rx.sclk, mem_clk | 3.750 | 1.376 | 1.627 | 1.562 | 1.316 |
| sync | `head1.rx.core.good_sync` | head1.rx.sclk, mem_clk | 3.750 | 1.124 | 1.260 | 0.813 | 0.960 |
| sync | `head1.rx.core.link_monitor.monitor_sync` | head1.rx.sclk, mem_clk | 3.750 | 1.004 | 2.117 | 0.706 | 1.187 |
| sync | `head1.rx.core.malformed_sync` | head1.rx.sclk, mem_clk | 3.750 | 0.705 | 0.711 | 1.819 | 1.356 |
| sync | `head1.rx.core.overflow_sync` | head1.rx.sclk, mem_clk | 3.750 | 1.596 | 1.594 | 1.562 | 1.608 |
| sync | `head1.rx.core.rerun_sync` | head1.rx.sclk, mem_clk | 3.750 | 1.113 | 0.705 | 0.708 | 0.708 |
| sync | `head1.rx.core.running_sync` | head1.rx.sclk, mem_clk | 3.750 | 0.706 | 1.520 | 0.779 | 1.613 |
| sync | `head1.rx.core.samples.ack_sync` | mem_clk, head1.rx.sclk | 3.333 | 1.405 | 1.903 | 0.708 | 0.708 |
| sync | `head1.rx.core.samples.clear_sync` | head1.rx.sclk, mem_clk | 3.750 | 0.708 | 0.960 | 1.147 | 0.943 |
| sync | `head1.rx.core.samples.rd_reset_sync` | mem_clk, head1.rx.sclk | 3.333 | 0.960 | 1.310 | 0.705 | 1.183 |
| sync | `head1.rx.core.samples.want_sync` | mem_clk, head1.rx.sclk | 3.333 | 0.711 | 1.462 | 0.960 | 0.706 |
| sync | `head1.rx.core.samples.wr_reset_sync` | head1.rx.sclk, mem_clk | 3.750 | 0.813 | 1.121 | 1.136 | 0.971 |
| sync | `head1.rx.core.trained_sync` | head1.rx.sclk, mem_clk | 3.750 | 0.708 | 0.706 | 0.780 | 1.367 |
| sync | `head1.to_pipe.ack_sync` | proc_clk, mem_clk | 3.750 | 0.706 | 1.224 | 1.004 | 0.706 |
| sync | `head1.to_pipe.clear_sync` | mem_clk, proc_clk | 5.555 | 0.708 | 1.114 | 1.169 | 1.585 |
| sync | `head1.to_pipe.rd_reset_sync` | proc_clk, mem_clk | 3.750 | 0.711 | 1.128 | 1.895 | 1.679 |
| sync | `head1.to_pipe.want_sync` | proc_clk, mem_clk | 3.750 | 0.711 | 0.994 | 1.675 | 1.717 |
| sync | `head1.to_pipe.wr_reset_sync` | mem_clk, proc_clk | 5.555 | 1.657 | 1.256 | 0.908 | 0.708 |
| sync | `head1.write_back.ack_sync` | mem_clk, proc_clk | 5.555 | 1.382 | 1.331 | 0.706 | 0.922 |
| sync | `head1.write_back.clear_sync` | proc_clk, mem_clk | 3.750 | 2.133 | 1.350 | 0.711 | 0.711 |
| sync | `head1.write_back.rd_reset_sync` | mem_clk, proc_clk | 5.555 | 1.565 | 1.328 | 1.149 | 0.711 |
| sync | `head1.write_back.want_sync` | mem_clk, proc_clk | 5.555 | 1.168 | 0.708 | 0.708 | 0.711 |
| sync | `head1.write_back.wr_reset_sync` | proc_clk, mem_clk | 3.750 | 1.823 | 1.100 | 1.263 | 1.333 |
| sync | `head2.rebuilding_sync` | proc_clk, mem_clk | 3.750 | 2.081 | 1.609 | 1.238 | 1.390 |
| sync | `head2.restarter.eth_ack_sync` | eth_tx_clk, proc_clk | 5.555 | 1.767 | 0.708 | 0.708 | 0.967 |
| sync | `head2.restarter.eth_request_sync` | proc_clk, eth_tx_clk | 4.000 | 1.654 | 1.347 | 1.575 | 1.126 |
| sync | `head2.restarter.proc_ack_sync` | proc_clk, mem_clk | 3.750 | 1.314 | 1.152 | 0.780 | 1.362 |
| sync | `head2.restarter.proc_request_sync` | mem_clk, proc_clk | 5.555 | 0.779 | 0.764 | 1.148 | 0.764 |
| sync | `head2.restarter.proc_reset_eth` | proc_clk, eth_tx_clk | 4.000 | 1.348 | 0.780 | 1.196 | 0.706 |
| sync | `head2.restarter.proc_reset_sync` | proc_clk, mem_clk | 3.750 | 1.004 | 1.394 | 0.711 | 1.176 |
| sync | `head2.result_path.end_flags.ack_sync` | eth_tx_clk, proc_clk | 5.555 | 1.373 | 0.787 | 0.967 | 1.641 |
| sync | `head2.result_path.end_flags.clear_sync` | proc_clk, eth_tx_clk | 4.000 | 1.148 | 1.487 | 0.915 | 0.779 |
| sync | `head2.result_path.end_flags.rd_reset_sync` | eth_tx_clk, proc_clk | 5.555 | 1.333 | 1.277 | 0.708 | 1.424 |
| sync | `head2.result_path.end_flags.want_sync` | eth_tx_clk, proc_clk | 5.555 | 1.332 | 1.373 | 1.105 | 1.433 |
| sync | `head2.result_path.end_flags.wr_reset_sync` | proc_clk, eth_tx_clk | 4.000 | 0.708 | 1.170 | 1.424 | 0.705 |
| sync | `head2.result_path.results.ack_sync` | eth_tx_clk, proc_clk | 5.555 | 1.105 | 0.705 | 1.004 | 1.619 |
| sync | `head2.result_path.results.clear_sync` | proc_clk, eth_tx_clk | 4.000 | 1.114 | 0.708 | 1.118 | 0.705 |
| sync | `head2.result_path.results.rd_reset_sync` | eth_tx_clk, proc_clk | 5.555 | 1.186 | 0.787 | 0.705 | 0.708 |
| sync | `head2.result_path.results.want_sync` | eth_tx_clk, proc_clk | 5.555 | 1.773 | 1.456 | 1.616 | 0.914 |
| sync | `head2.result_path.results.wr_reset_sync` | proc_clk, eth_tx_clk | 4.000 | 1.264 | 0.913 | 1.532 | 1.135 |
| sync | `head2.rx.core.crc_sync` | head2.rx.sclk, mem_clk | 3.750 | 0.778 | 1.566 | 1.213 | 0.706 |
| sync | `head2.rx.core.good_sync` | head2.rx.sclk, mem_clk | 3.750 | 1.110 | 0.705 | 1.149 | 0.780 |
| sync | `head2.rx.core.link_monitor.monitor_sync` | head2.rx.sclk, mem_clk | 3.750 | 0.705 | 1.243 | 1.004 | 0.705 |
| sync | `head2.rx.core.malformed_sync` | head2.rx.sclk, mem_clk | 3.750 | 0.780 | 1.580 | 0.708 | 0.705 |
| sync | `head2.rx.core.overflow_sync` | head2.rx.sclk, mem_clk | 3.750 | 1.176 | 0.706 | 1.146 | 0.969 |
| sync | `head2.rx.core.rerun_sync` | head2.rx.sclk, mem_clk | 3.750 | 1.564 | 0.937 | 1.387 | 0.957 |
| sync | `head2.rx.core.running_sync` | head2.rx.sclk, mem_clk | 3.750 | 0.706 | 1.378 | 0.706 | 0.705 |
| sync | `head2.rx.core.samples.ack_sync` | mem_clk, head2.rx.sclk | 3.333 | 0.813 | 0.780 | 0.706 | 1.100 |
| sync | `head2.rx.core.samples.clear_sync` | head2.rx.sclk, mem_clk | 3.750 | 0.708 | 1.112 | 1.103 | 0.711 |
| sync | `head2.rx.core.samples.rd_reset_sync` | mem_clk, head2.rx.sclk | 3.333 | 0.943 | 0.913 | 1.325 | 0.708 |
| sync | `head2.rx.core.samples.want_sync` | mem_clk, head2.rx.sclk | 3.333 | 0.937 | 0.913 | 0.708 | 0.706 |
| sync | `head2.rx.core.samples.wr_reset_sync` | head2.rx.sclk, mem_clk | 3.750 | 1.320 | 1.371 | 0.706 | 0.708 |
| sync | `head2.rx.core.trained_sync` | head2.rx.sclk, mem_clk | 3.750 | 0.787 | 1.374 | 0.711 | 1.101 |
| sync | `head2.to_pipe.ack_sync` | proc_clk, mem_clk | 3.750 | 0.918 | 1.098 | 0.711 | 0.708 |
| sync | `head2.to_pipe.clear_sync` | mem_clk, proc_clk | 5.555 | 0.706 | 0.705 | 0.711 | 0.711 |
| sync | `head2.to_pipe.rd_reset_sync` | proc_clk, mem_clk | 3.750 | 0.711 | 0.779 | 1.018 | 0.706 |
| sync | `head2.to_pipe.want_sync` | proc_clk, mem_clk | 3.750 | 1.303 | 1.177 | 0.708 | 0.780 |
| sync | `head2.to_pipe.wr_reset_sync` | mem_clk, proc_clk | 5.555 | 1.004 | 0.708 | 0.705 | 0.780 |
| sync | `head2.write_back.ack_sync` | mem_clk, proc_clk | 5.555 | 0.705 | 0.711 | 1.432 | 1.539 |
| sync | `head2.write_back.clear_sync` | proc_clk, mem_clk | 3.750 | 1.586 | 1.115 | 0.711 | 1.141 |
| sync | `head2.write_back.rd_reset_sync` | mem_clk, proc_clk | 5.555 | 1.355 | 1.161 | 0.787 | 0.977 |
| sync | `head2.write_back.want_sync` | mem_clk, proc_clk | 5.555 | 1.331 | 0.780 | 1.650 | 1.687 |
| sync | `head2.write_back.wr_reset_sync` | proc_clk, mem_clk | 3.750 | 0.706 | 1.198 | 1.348 | 0.918 |
| sync | `head3.rebuilding_sync` | proc_clk, mem_clk | 3.750 | 1.098 | 1.654 | 0.708 | 1.382 |
| sync | `head3.restarter.eth_ack_sync` | eth_tx_clk, proc_clk | 5.555 | 1.118 | 1.111 | 0.708 | 1.004 |
| sync | `head3.restarter.eth_request_sync` | proc_clk, eth_tx_clk | 4.000 | 1.156 | 1.352 | 0.764 | 1.361 |
| sync | `head3.restarter.proc_ack_sync` | proc_clk, mem_clk | 3.750 | 0.775 | 0.771 | 1.527 | 1.540 |
| sync | `head3.restarter.proc_request_sync` | mem_clk, proc_clk | 5.555 | 1.982 | 0.711 | 1.392 | 0.708 |
| sync | `head3.restarter.proc_reset_eth` | proc_clk, eth_tx_clk | 4.000 | 0.711 | 1.590 | 1.343 | 1.221 |
| sync | `head3.restarter.proc_reset_sync` | proc_clk, mem_clk | 3.750 | 1.415 | 1.350 | 1.394 | 1.114 |
| sync | `head3.result_path.end_flags.ack_sync` | eth_tx_clk, proc_clk | 5.555 | 0.787 | 1.125 | 0.960 | 1.162 |
| sync | `head3.result_path.end_flags.clear_sync` | proc_clk, eth_tx_clk | 4.000 | 0.813 | 1.159 | 0.708 | 0.957 |
| sync | `head3.result_path.end_flags.rd_reset_sync` | eth_tx_clk, proc_clk | 5.555 | 0.708 | 1.332 | 1.011 | 1.565 |
| sync | `head3.result_path.end_flags.want_sync` | eth_tx_clk, proc_clk | 5.555 | 0.960 | 1.773 | 0.708 | 1.790 |
| sync | `head3.result_path.end_flags.wr_reset_sync` | proc_clk, eth_tx_clk | 4.000 | 1.118 | 0.960 | 1.018 | 1.573 |
| sync | `head3.result_path.results.ack_sync` | eth_tx_clk, proc_clk | 5.555 | 1.004 | 0.918 | 1.136 | 0.711 |
| sync | `head3.result_path.results.clear_sync` | proc_clk, eth_tx_clk | 4.000 | 0.918 | 1.380 | 1.336 | 1.233 |
| sync | `head3.result_path.results.rd_reset_sync` | eth_tx_clk, proc_clk | 5.555 | 1.115 | 1.152 | 0.706 | 0.915 |
| sync | `head3.result_path.results.want_sync` | eth_tx_clk, proc_clk | 5.555 | 1.118 | 0.787 | 1.140 | 1.214 |
| sync | `head3.result_path.results.wr_reset_sync` | proc_clk, eth_tx_clk | 4.000 | 0.706 | 1.511 | 1.400 | 0.708 |
| sync | `head3.rx.core.crc_sync` | head3.rx.sclk, mem_clk | 3.750 | 1.352 | 1.370 | 0.706 | 1.149 |
| sync | `head3.rx.core.good_sync` | head3.rx.sclk, mem_clk | 3.750 | 1.228 | 0.780 | 1.115 | 0.764 |
| sync | `head3.rx.core.link_monitor.monitor_sync` | head3.rx.sclk, mem_clk | 3.750 | 1.573 | 1.585 | 1.377 | 0.706 |
| sync | `head3.rx.core.malformed_sync` | head3.rx.sclk, mem_clk | 3.750 | 0.908 | 1.599 | 0.813 | 0.960 |
| sync | `head3.rx.core.overflow_sync` | head3.rx.sclk, mem_clk | 3.750 | 0.785 | 1.161 | 0.708 | 1.105 |
| sync | `head3.rx.core.rerun_sync` | head3.rx.sclk, mem_clk | 3.750 | 1.702 | 0.915 | 1.595 | 1.121 |
| sync | `head3.rx.core.running_sync` | head3.rx.sclk, mem_clk | 3.750 | 0.706 | 0.785 | 1.499 | 0.705 |
| sync | `head3.rx.core.samples.ack_sync` | mem_clk, head3.rx.sclk | 3.333 | 1.098 | 1.017 | 0.787 | 0.706 |
| sync | `head3.rx.core.samples.clear_sync` | head3.rx.sclk, mem_clk | 3.750 | 0.708 | 0.711 | 1.742 | 0.708 |
| sync | `head3.rx.core.samples.rd_reset_sync` | mem_clk, head3.rx.sclk | 3.333 | 0.918 | 0.813 | 0.711 | 0.705 |
| sync | `head3.rx.core.samples.want_sync` | mem_clk, head3.rx.sclk | 3.333 | 1.155 | 0.787 | 1.163 | 0.706 |
| sync | `head3.rx.core.samples.wr_reset_sync` | head3.rx.sclk, mem_clk | 3.750 | 1.368 | 0.960 | 1.202 | 0.963 |
| sync | `head3.rx.core.trained_sync` | head3.rx.sclk, mem_clk | 3.750 | 0.914 | 1.640 | 1.350 | 1.336 |
| sync | `head3.to_pipe.ack_sync` | proc_clk, mem_clk | 3.750 | 1.468 | 1.534 | 1.477 | 0.711 |
| sync | `head3.to_pipe.clear_sync` | mem_clk, proc_clk | 5.555 | 1.103 | 1.393 | 0.708 | 1.100 |
| sync | `head3.to_pipe.rd_reset_sync` | proc_clk, mem_clk | 3.750 | 0.708 | 0.705 | 0.974 | 0.711 |
| sync | `head3.to_pipe.want_sync` | proc_clk, mem_clk | 3.750 | 1.158 | 0.706 | 0.813 | 1.004 |
| sync | `head3.to_pipe.wr_reset_sync` | mem_clk, proc_clk | 5.555 | 1.847 | 0.705 | 0.787 | 1.004 |
| sync | `head3.write_back.ack_sync` | mem_clk, proc_clk | 5.555 | 0.908 | 1.765 | 1.114 | 0.908 |
| sync | `head3.write_back.clear_sync` | proc_clk, mem_clk | 3.750 | 0.813 | 1.657 | 0.705 | 1.612 |
| sync | `head3.write_back.rd_reset_sync` | mem_clk, proc_clk | 5.555 | 0.963 | 1.364 | 1.602 | 1.569 |
| sync | `head3.write_back.want_sync` | mem_clk, proc_clk | 5.555 | 1.110 | 1.660 | 1.161 | 1.308 |
| sync | `head3.write_back.wr_reset_sync` | proc_clk, mem_clk | 3.750 | 1.611 | 1.933 | 0.971 | 1.162 |
| sync | `regs.head[0].block_registers.command_crossing.acknowledge_sync` | mem_clk, eth_tx_clk | 4.000 | 1.117 | 1.388 | 0.708 | 1.526 |
| sync | `regs.head[0].block_registers.command_crossing.request_sync` | eth_tx_clk, mem_clk | 3.750 | 1.520 | 0.705 | 0.780 | 1.551 |
| sync | `regs.head[0].block_registers.settings_crossing.acknowledge_sync` | mem_clk, eth_tx_clk | 4.000 | 0.967 | 1.004 | 1.149 | 1.114 |
| sync | `regs.head[0].block_registers.settings_crossing.dst_reset_sync` | mem_clk, eth_tx_clk | 4.000 | 1.210 | 1.103 | 1.147 | 0.813 |
| sync | `regs.head[0].block_registers.settings_crossing.request_sync` | eth_tx_clk, mem_clk | 3.750 | 0.711 | 0.708 | 1.598 | 0.711 |
| sync | `regs.head[0].block_registers.snapshot_crossing.acknowledge_sync` | eth_tx_clk, mem_clk | 3.750 | 0.787 | 0.711 | 0.708 | 0.708 |
| sync | `regs.head[0].block_registers.snapshot_crossing.request_sync` | mem_clk, eth_tx_clk | 4.000 | 0.711 | 0.918 | 0.706 | 0.705 |
| sync | `regs.head[1].block_registers.command_crossing.acknowledge_sync` | mem_clk, eth_tx_clk | 4.000 | 1.319 | 1.332 | 0.708 | 1.316 |
| sync | `regs.head[1].block_registers.command_crossing.request_sync` | eth_tx_clk, mem_clk | 3.750 | 0.960 | 1.876 | 1.713 | 0.780 |
| sync | `regs.head[1].block_registers.settings_crossing.acknowledge_sync` | mem_clk, eth_tx_clk | 4.000 | 0.780 | 0.813 | 0.787 | 0.813 |
| sync | `regs.head[1].block_registers.settings_crossing.dst_reset_sync` | mem_clk, eth_tx_clk | 4.000 | 0.943 | 1.592 | 1.216 | 1.288 |
| sync | `regs.head[1].block_registers.settings_crossing.request_sync` | eth_tx_clk, mem_clk | 3.750 | 0.708 | 1.322 | 1.011 | 1.362 |
| sync | `regs.head[1].block_registers.snapshot_crossing.acknowledge_sync` | eth_tx_clk, mem_clk | 3.750 | 1.098 | 0.780 | 0.708 | 1.098 |
| sync | `regs.head[1].block_registers.snapshot_crossing.request_sync` | mem_clk, eth_tx_clk | 4.000 | 0.705 | 1.832 | 1.243 | 0.780 |
| sync | `regs.head[2].block_registers.command_crossing.acknowledge_sync` | mem_clk, eth_tx_clk | 4.000 | 1.126 | 0.705 | 0.706 | 1.571 |
| sync | `regs.head[2].block_registers.command_crossing.request_sync` | eth_tx_clk, mem_clk | 3.750 | 0.787 | 1.120 | 1.008 | 0.780 |
| sync | `regs.head[2].block_registers.settings_crossing.acknowledge_sync` | mem_clk, eth_tx_clk | 4.000 | 0.780 | 0.706 | 0.711 | 0.705 |
| sync | `regs.head[2].block_registers.settings_crossing.dst_reset_sync` | mem_clk, eth_tx_clk | 4.000 | 0.708 | 0.711 | 0.711 | 0.780 |
| sync | `regs.head[2].block_registers.settings_crossing.request_sync` | eth_tx_clk, mem_clk | 3.750 | 0.708 | 0.787 | 0.711 | 0.708 |
| sync | `regs.head[2].block_registers.snapshot_crossing.acknowledge_sync` | eth_tx_clk, mem_clk | 3.750 | 0.787 | 1.004 | 0.708 | 0.706 |
| sync | `regs.head[2].block_registers.snapshot_crossing.request_sync` | mem_clk, eth_tx_clk | 4.000 | 0.711 | 0.943 | 0.960 | 1.114 |
| sync | `regs.head[3].block_registers.command_crossing.acknowledge_sync` | mem_clk, eth_tx_clk | 4.000 | 1.121 | 1.376 | 0.708 | 0.787 |
| sync | `regs.head[3].block_registers.command_crossing.request_sync` | eth_tx_clk, mem_clk | 3.750 | 1.430 | 0.908 | 0.706 | 1.487 |
| sync | `regs.head[3].block_registers.settings_crossing.acknowledge_sync` | mem_clk, eth_tx_clk | 4.000 | 1.556 | 1.004 | 0.711 | 0.967 |
| sync | `regs.head[3].block_registers.settings_crossing.dst_reset_sync` | mem_clk, eth_tx_clk | 4.000 | 0.706 | 1.623 | 1.142 | 0.705 |
| sync | `regs.head[3].block_registers.settings_crossing.request_sync` | eth_tx_clk, mem_clk | 3.750 | 0.705 | 1.235 | 1.112 | 0.706 |
| sync | `regs.head[3].block_registers.snapshot_crossing.acknowledge_sync` | eth_tx_clk, mem_clk | 3.750 | 1.272 | 0.708 | 0.705 | 0.706 |
| sync | `regs.head[3].block_registers.snapshot_crossing.dst_reset_sync` | eth_tx_clk, mem_clk | 3.750 | 1.427 | 1.570 | 0.705 | 1.004 |
| sync | `regs.head[3].block_registers.snapshot_crossing.request_sync` | mem_clk, eth_tx_clk | 4.000 | 1.569 | 1.243 | 0.780 | 1.361 |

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
