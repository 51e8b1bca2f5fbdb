# Smoke run of the synthesised netlist

We ran the flat netlist of the whole image, as Yosys writes it after `synth_ecp5`, in the
top-level testbench on a short scene with two frames of 8 rows a head. Every UDP payload of
all four heads, 16 a head, equals the model, and every check of `tb/top/run_top.py` passed
(SDRAM and PHY models, register replies, control models). `make netlist-smoke` took 65.6
minutes from a clean build folder: synthesis 9 min, the Verilator build of the netlist 29 min
with two compiler jobs, and the run 27.7 min for 4.04 ms of simulated time (2.45 us a
second).

Run on 615397d with the changes that add `make netlist-smoke` (the RTL edits of
runs/four_state included), on a 15-core machine shared with other work, Yosys 0.69 and
Verilator 5.046.

## Command

```
make netlist-smoke              # NETLIST_JOBS=2 for this run, 3 by default
```

The target synthesises with `flow/synth.py --rows 8 --time-scale 1000 --flat-only --verilog`,
builds the bench with `tb/top/run_top.py --netlist`, writes the case and runs it with
`tb/top/netlist_smoke.py`. The first two steps are stages, kept while their inputs stay the
same. The run fails on any payload that differs from the model or is missing, on a case with
fewer than two whole frames a head, on a failed build, and on every check of the RTL runs.

Report lines:

```
tb_top: time 4043.0 us, links ended 1111, packets 128 128 128 128
tb_top: register writes 16, replies 24, sent again 2
tb_top: sdram errors 0 0 0 0
tb_top: phy errors 0, datagrams 16 16 16 16
head  expected  received  missing  extra  differ   words  order  skipped
   0        16        16        0      0       0       0      0        0
   3        16        16        0      0       0       0      0        0
compare: PASS
netlist smoke: pass (27.7 minutes)
```

## The case

`tests/cases/scenes/room_plain.json` is room_target without its events, two frames at the
short size. Every head's calibration comes from the flash, as in the four-state run, so the
links start at 1.8 ms, and the run ends 800 us after the links, by which time a frame has
been processed and sent (the last payload left at 3.96 ms).

An earlier run of the same bench on the plain short case, with all 2,588 start-up register
writes from the host and the links at 3.5 ms, also matched the model on 16 payloads a head.
It took 65 minutes for 8.94 ms. Its netlist came from the RTL before the Icarus edits
(runs/four_state), which Yosys proved equivalent, and a MULT18X18D model of the same
behaviour that was then dropped for the existing one. The host's register path was run
through a netlist there.

## What is not the release netlist

The release netlist (`make synth`) has `ROWS` 240 and `TIME_SCALE` 1. The testbench needs
`ROWS` 8, the short frame, and `TIME_SCALE` 1000, which divides the control unit's power,
reset, PHY and flash timers so that start-up fits in microseconds. `ROWS` enters the RTL only
as the last-row constant of row comparisons (`pipe_core`, `pipe_opening`, `pipe_spatial`,
`sdram_frames`, `sdram_row_reader`, `sdram_row_writer`, `eth_tx`), and `TIME_SCALE` only as
timer reload values (`ctrl_head_io`, `ctrl_flash`, `ctrl_mdio`). No memory, multiplier, data
path or state machine depends on either, so the two netlists come from the same script and
differ in a few comparators and counters:

| Cells | Release (240, 1) | Smoke (8, 1000) |
|---|---|---|
| LUT4 | 42,128 | 42,066 |
| CCU2C | 12,075 | 11,987 |
| TRELLIS_FF | 55,971 | 55,971 |
| DP16KD / PDPW16KD | 110 / 20 | 110 / 20 |
| MULT18X18D | 36 | 36 |
| TRELLIS_DPR16X4 | 660 | 660 |

(flat synthesis of both with `flow/synth.py --flat-only`; the release figures are before
packing, not the 77,601 LUTs after place and route.) The smoke run therefore tests what
Yosys made of every unit: memory inference and its block RAM forms, the multipliers, flop
mapping with their set, reset and enable, carry chains, and the flattening across units.

## Cell models

| Cells | Model |
|---|---|
| LUT4, CCU2C, TRELLIS_FF, TRELLIS_DPR16X4 | Yosys's ECP5 library where it lies (`common_sim.vh`, `ccu2c_sim.vh`) |
| `$_TBUF_` (top-level tristates) | Yosys's `simcells.v` |
| EHXPLLL, CLKDIVF, ECLKSYNCB, DELAYF, IDDRX2F, IDDRX1F, ODDRX1F, USRMCLK, PDPW16KD | the design's own models in `sim/ecp5`, the same as the RTL runs, because Yosys ships these as black boxes |
| DP16KD | `sim/netlist/DP16KD.v`, new, for the two forms of this netlist (1024 x 18 and 512 x 36, port A writes, port B reads, asynchronous output reset); any other setting stops the run |
| MULT18X18D | `tb/solve/mult18x18d.v`, combinational, as in the solve unit's netlist test |
| TRELLIS_IO | `sim/netlist/TRELLIS_IO.v`, because Verilator cannot build the test of T against Z in Yosys's model; the build reads Yosys's file and leaves that one module out |

`tests/test_netlist_cells.py` synthesises a fixture with both block RAM forms and both
multiplier kinds and runs it against its RTL on these models (80,000 values, no mismatch);
the same run with one byte lane of the DP16KD model taken from the wrong half gives 19,509
mismatches.

## Testbench in netlist mode

`tb/top/tb_top.sv` under `TB_NETLIST` probes nothing inside the DUT, because the flat netlist
keeps few RTL names. The host starts once eight reads of ID in a row have been answered, in
place of the RTL's link and eye-search flags, and the SDRAM models apply their power-up rules
from the start in place of following the controller's reset, which only happens at power-up
here. The start-up trace, the FIFO and SDRAM statistics and the domain-reset hooks are left
out.

## Run on 591f5e9

`make netlist-smoke` from a clean clone of 591f5e9 with an empty HOME passed in 25.5
minutes, the run itself 11.6 minutes, on a machine shared with the release runs. Every
payload equals the model:

```
head  expected  received  missing  extra  differ   words  order  skipped
   0        16        16        0      0       0       0      0        0
   1        16        16        0      0       0       0      0        0
   2        16        16        0      0       0       0      0        0
   3        16        16        0      0       0       0      0        0
compare: PASS
netlist smoke: pass (11.6 minutes)
```

## Not checked

The run is two-state: Verilator starts every netlist flop at its `REGSET` value, as Yosys's
model does. It has no timing. The primitives in `sim/ecp5` are the same models as in the RTL
runs, so the run says nothing about them. Only the short room scene was run, not the error,
unplug, restart or reset scenes. The release netlist itself (`ROWS` 240) was not simulated,
because a 240-row frame lasts 22 ms, about two and a half hours of this simulation.
