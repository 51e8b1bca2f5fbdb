# Line coverage of the RTL

We measure line coverage with Verilator's `--coverage-line` over the CI tests and the
long top-level runs. `make coverage` sets `ITOF_COVERAGE=1`, and every test helper that
builds a Verilator testbench then adds the coverage options and builds under
`build/coverage/build`, so the normal builds under `build/` are left alone. Each run
writes its counts to a file of its own in `build/coverage/data`
(`tb/coverage/coverage_file.cpp` replaces Verilator's `$finish` and fatal exit to name the
file, so a run that stops on `$fatal` or an RTL `$error` keeps its counts too).
`flow/coverage.py` then merges the files, writes annotated sources and the table by unit
and file, lists the lines never reached and fails below 90%.

Only lines of `rtl/` count. A line counts when it holds at least one Verilator line or
branch point, and it is covered when any of them was reached. The report also gives the
stricter figure of lines whose every point was reached. A census build of `itof_top`
adds every point of the image at a count of zero, so a line that no run elaborated still
counts against the figure. Structural files (`eth_top`, `itof_clocks`, `pixel_pipe`,
`head_rx`, `sdram_head`, `sdram_ram`, `itof_pkg`) hold no points.

Three kinds of run give no counts:

* runs built on an altered copy of an RTL or model file (the planted faults of the unit
  tests), which the report detects by the copy's file name and leaves out whole,
* the Icarus runs kept for their four-state checks and for the planted faults whose
  checks look for unknown values (`test_rx.py` four-state cases, `test_pipe_smoke.py` and
  `test_solve_smoke.py` four-state runs, `test_eth.py` fault benches, the PHY model
  checks),
* the test files without a simulation (`test_docs`, `test_model`, `test_flow`,
  `test_pins`, `test_io_budget`, `test_spatial_spec`, `test_protocol`), which the target
  leaves out and the report fails on if one of them starts to run a simulator.

The Icarus-only unit benches (`cdc_fifo_tb`, `cdc_handshake_tb`, `result_queue_tb`,
`tap_cal_pack_tb`, `rgmii_align_tb` and the fault-free `tb_eth` scenarios) are built with
Verilator in a coverage run. `rgmii_align_tb` keeps its verdict in Icarus and runs in
Verilator for its counts only, see below.

## Results

RTL of commit 615397d. The first run is `make coverage COVERAGE_JOBS=4
COVERAGE_TOP_JOBS=6` from the testbenches as they stood after the fixes below and before
the new scenarios: 448 unit tests and 2 expected failures passed in 37.7 minutes, the 18
top-level tests (CI and `make top-long`) passed in 121.5 minutes, 161 minutes in all on
a shared 15-core machine. The second column adds the runs of the new scenarios
(`pytest -n 4 tests/test_ctrl_head_io.py tests/test_ctrl_global.py -k "i2c_commands or
mdio"` with the same switch, data merged by `flow/coverage.py`). The unit tests alone
reach 95.5%.

| Unit | Lines | Covered, make coverage | % | Covered, with the new scenarios | % |
|---|---|---|---|---|---|
| cal | 252 | 252 | 100.0 | 252 | 100.0 |
| common | 164 | 163 | 99.4 | 163 | 99.4 |
| ctrl | 1,730 | 1,710 | 98.8 | 1,722 | 99.5 |
| eth | 683 | 665 | 97.4 | 665 | 97.4 |
| pipe | 624 | 598 | 95.8 | 598 | 95.8 |
| rx | 586 | 549 | 93.7 | 549 | 93.7 |
| sdram | 916 | 907 | 99.0 | 907 | 99.0 |
| solve | 304 | 276 | 90.8 | 276 | 90.8 |
| top | 262 | 261 | 99.6 | 261 | 99.6 |
| rtl/ | 5,521 | 5,381 | 97.5 | 5,393 | 97.7 |
| lines with every point reached | 5,521 | 5,339 | 96.7 | 5,353 | 97.0 |

```
data files: 448, accepted 385, left out for altered copies 63
rtl/ overall                                   5521     5393    97.7%
rtl/ lines with every point reached            5521     5353    97.0%
```

The per-file table is `build/coverage/report/table.txt`. Other work changes the RTL in
parallel, so the figures are to be measured again on the release RTL with `make coverage`.

## Run on the release RTL

`make coverage COVERAGE_TOP_JOBS=4` from a clean clone of f06a921 (the RTL of 591f5e9)
with an empty HOME passed in 51 minutes beside one full-length simulation: 535 unit tests
and one strict expected failure in 15.6 minutes, the 20 top-level tests (CI and
`make top-long`) in 35.0 minutes, and the report above its 90% floor. No test failed in
coverage mode.

| Unit | Lines | Covered | % |
|---|---|---|---|
| cal | 252 | 252 | 100.0 |
| common | 166 | 165 | 99.4 |
| ctrl | 1,809 | 1,801 | 99.6 |
| eth | 771 | 759 | 98.4 |
| pipe | 624 | 598 | 95.8 |
| rx | 615 | 592 | 96.3 |
| sdram | 1,015 | 1,008 | 99.3 |
| solve | 304 | 276 | 90.8 |
| top | 262 | 261 | 99.6 |
| rtl/ | 5,818 | 5,712 | 98.2 |
| lines with every point reached | 5,818 | 5,675 | 97.5 |

```
data files: 479, accepted 411, left out for altered copies 68
rtl/ overall                                   5818     5712    98.2%
rtl/ lines with every point reached            5818     5675    97.5%
```

106 lines are never reached. They are of the kinds in the table below, at the line
numbers of this RTL: the elaboration-time functions of `pipe_spatial` (26), `head_rx_train`
(14) and `phasor_cordic` (14), the `case` items of `phasor_solve` that end in `return` (9)
and its unreachable depth wrap (5), the unused defaults of `ctrl_head_io` (5), `ctrl_i2c`
(2) and `eth_rx_align` (1), the busy answer of `ctrl_unit` (1), the malformed-row defences
of `sdram_row_writer` (7) and `eth_tx` (5), the head hold of `eth_tx` (2), the register
record cut by a flush (`eth_regport` 1, `eth_rx` 1), two lines of the RGMII hunt's turn
(`eth_rx_align` 264, 265), the framer's failed start search and retrain request (7), the
trainer's verify rerun (2), the `cdc_fifo` simulation copy (1) and the dead guard of
`head_restart` (1) described below. The list is `build/coverage/report/uncovered.txt`.
Against 615397d, `eth_rx_align` has two untested lines where it had eight, and
`sdram_row_writer` seven unreached lines where it had nine.

## Lines never reached

128 lines are left. 77 of them are lines that Verilator does not count, and the other 51
are paths that no test takes.

| File | Lines | Why |
|---|---|---|
| `pipe/pipe_spatial.sv` | 26 (83 to 108) | `order()` is evaluated only for a localparam of each generate index, at elaboration |
| `rx/head_rx_train.sv` | 28 (63 to 108) | `rotation()`, `training_like()` and their table functions fill localparam tables at elaboration |
| `solve/phasor_cordic.sv` | 14 (27 to 40) | `atan(k)` is taken with a genvar, at elaboration |
| `solve/phasor_solve.sv` | 9 (377 to 380, 562 to 566) | `range_80()` and `range_100()` run every pixel, but Verilator 5.046 never counts a `case` item that ends in `return` (a four-line function called eight times shows the same) |
| `solve/phasor_solve.sv` | 5 (603, 604, 606, 618, 619) | unreachable: the wrap of the depth gap and a negative average. The CRT lookup keeps the two unwrapped depths within 23,993 units (3.0 m) of each other on a 676 x 737 grid of phase pairs of the pixel model, below the 30,000 that the branch tests, and with no wrap the average is never negative |
| `ctrl/ctrl_head_io.sv` | 5 (213 to 217) | unreachable: the default of the power state, whose encodings 6 and 7 are unused |
| `ctrl/ctrl_i2c.sv` | 2 (400, 401) | unreachable: the default of a phase that uses all eight encodings |
| `eth/eth_rx_align.sv` | 1 (235) | unreachable: the default of the search state |
| `ctrl/ctrl_unit.sv` | 1 (234) | unreachable while every block answers within the register file's 1,024-clock limit: the busy answer to a request for a block that still owes an answer |
| `sdram/sdram_row_writer.sv` | 8 (151 to 153, 167, 168, 172, 173, 199) | defence against a malformed row (a missing row end, words past the row, an untagged word). Calibration pads a short row and cuts a long one before the writer, so no test reaches it |
| `sdram/sdram_row_writer.sv` | 1 (144) | not tested: a drop that arrives while a transfer is granted or taking its words |
| `eth/eth_tx.sv` | 5 (211, 216, 292, 293, 296) | defence against a malformed result row (a word of the wrong tag, a row-end flag that the row start did not carry). The result queue delivers whole rows with both flags alike |
| `eth/eth_tx.sv` | 2 (333, 334) | not tested: a head hold in the clock in which the MAC seeks that head's row |
| `eth/eth_regport.sv`, `eth/eth_rx.sv` | 2 (98; 386) | not tested: a register record cut by a flush of its queue, which needs an eth_rx or eth_tx reset within the five clocks of the record |
| `eth/eth_rx_align.sv` | 8 (193, 194, 203 to 205, 228 to 230) | not tested: the hunt's turn when no phase passes within 16 steps, a run that passes a whole period, and a new search after two failed frames close together while aligned. Every case of `test_rgmii_align.py` starts within the hunt's reach |
| `rx/head_rx_framer.sv` | 7 (324 to 329, 360) | not tested: a start search that fails on lane skew beyond the deskew range, and repeated bad starts that ask for retraining |
| `rx/head_rx_train.sv` | 2 (363, 364) | not tested: the verify step failing six times in a row, which reruns training |
| `common/cdc_fifo.sv` | 1 (225) | not tested: the simulation copy of the write-state logic for a write reset during the release wait |
| `top/head_restart.sv` | 1 (225) | see the finding below |

The `head_restart.sv` line is a finding. `P_RES_CLOSED` is left in its first clock on the
`closed_seen` that the write-back step set, because `results_flush` clears it only in that
same clock. In all 370 restarts of the runs the step lasted one clock, and the wait for
the result FIFO's clear (line 225) never came. The restart then relies on `P_RES_OPEN`
seeing the FIFO's level already full one clock after the flush. The head restart
testbench's check that the MAC is released only after the result FIFO's clear handshake
passed in every run, so we found no failure, but the guard is dead.

## Tests added and changed

* `ctrl_head_io_tb`, scenario `i2c_commands` (specification, *Sensor I2C*): on head 1, a
  start alone holds the bus, a stop alone releases it, a stop on a free bus and an empty
  command do nothing, a start with a stop makes both, and SDA held low before a repeated
  start loses arbitration with the queue emptied and both lines released. Planted fault
  `i2c_commands` leaves SDA free, and the arbitration check then fails (10 lines of
  `ctrl_i2c.sv`).
* `ctrl_mdio_tb`, scenario `unmapped` (interface, reply status): offsets 5 to 15 of the
  MDIO block answer "no such register" and read 0.
* `ctrl_mdio_tb`, scenario `poll_link`: the "drop between two polls" step dropped the
  link at mid-period, where it met the poll's second BMSR read, so `link_up` fell and rose
  and the count of 5 came from two single changes. The bounce path (`ctrl_mdio.sv` 357 and
  358) was never taken. The drop now starts 2 us after the poll that raised `link_up`, and
  a new check fails if `link_up` falls. With the old timing the check fails (`link_up
  fell for a drop between polls`).

## Testbench fixes for the coverage builds

* `ctrl_flash_tb` set its bus request with `<=` at the clock edge, from a task. Which clock
  the RTL and the answer check saw it in then followed Verilator's order of evaluation:
  the `read` case failed in builds with `--coverage-line`, `-O0` or `-fno-gate`, with a
  stale buffer read address (FLASH_BUFFER word 0 returned word 2), and `-O0` also failed
  the answer-time check. The request now changes 1 ns after the edge, and the bench passes
  in all four builds. Other benches use the same pattern and passed with coverage, but
  their results may equally depend on the build.
* `cdc_fifo_tb`: Verilator 5.046 stops with an internal error on
  `int'($urandom_range(100)) - 50` in a real expression. It is now written as
  `$urandom_range(100) - 50.0`, which gives the same values.
* `rgmii_align_tb`: Verilator takes a format only as one plain literal, so the end line is
  written in two parts.
* In Verilator, `rgmii_align_tb` loses one frame more before alignment than the bound at
  55% duty (5 against 4, 19 against 18), where Icarus meets it. The cause was not
  investigated, so the coverage run keeps the Icarus verdict and runs Verilator for the
  counts only.

## Not checked

The coverage target itself was run once, before the new scenarios, and their counts were
added from a separate run. CI's planted-fault check (`flow/mutants.py`) and the full-size
runs of `make top-full` give no counts. `tests/test_coverage.py` checks the report on
hand-made data files in CI: two runs that add up, a figure below the limit, a run of an
altered copy, an unparsed line, an empty data folder, a failed test run, a skipped file
that runs a simulator and a test file that runs one without the coverage switch.
