# Four-head iToF depth image

FPGA image for a four-head indirect time-of-flight depth camera on the Lattice
LFE5U-85F-8BG756. Each head sends eight raw subframes a frame over LVDS; the image
calibrates them, keeps a four-mode background model per pixel in the head's own SDRAM,
corrects motion artifacts pixel by pixel, and sends depth, amplitude and flags over
RGMII as one UDP datagram per row.

## Layout

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog of the image, one folder a unit |
| sim/ | behavioural models of the ECP5 primitives, the head link, SDRAM and PHY |
| tb/ | testbenches |
| model/ | bit-exact Python model, scene generator, scoring |
| constraints/ | pin and bank plan (LPF) |
| flow/ | synthesis, place and route, and CI scripts |
| doc/ | specification, interface, design review, pin plan, clocks and resets |
| tests/ | pytest entry points, scene descriptions and test cases |
| runs/ | records of the runs that decided something |
| host/ | host program for register access, bring-up and the depth stream (doc/host_guide.rst) |

## Build and test

The tools are the ones installed on the build machine: Yosys with read_slang,
nextpnr-ecp5, ecppack, OpenSTA (`sta`, for the hold check of the routed design),
Verilator and Icarus Verilog, and Python 3 with NumPy.

Test command (what CI runs): `make ci`

| Target | What it does |
|---|---|
| `make ci` | lint, pin check, short scenes, unit tests and the top-level runs not marked long, planted-fault check, and synthesis and packing of the whole design |
| `make test` | the whole pytest suite, the long top-level runs included |
| `make top-long` | the six top-level runs marked long (15 to 36 minutes each): fan, unplug, frame_errors and proc_reset scenes, and the register and illumination cases of the control unit |
| `make pack` | nextpnr's packing and pre-placement of the last synthesis, with the cells used against the part |
| `make synth`, `make pnr`, `make bit` | whole design on the committed seed (`flow/seed`), the bitstream in build/pnr/3/itof_top.bit, failing on any missed clock, setup, hold or crossing (`flow/hold.py` times hold in OpenSTA on nextpnr's SDF) |
| `make pnr-explore` | the same, reporting timing without failing on it |
| `make ooc UNIT=phasor_solve FREQ=120` | one unit out of context |
| `make units` | use of LUTs, EBRs, multipliers and flops per unit of the committed seed's routed netlist, failing on a cell of no unit |
| `make model-run` | the model on every full-size scene, figures into runs/model; it fails while a scene misses the correction bar |
| `make model` | the Murphi protocol models (rumur), outside CI |
| `make top-full` | the top level on full-size scenes with lines at the full rate, in Verilator, outside CI (about five hours a scene on a shared machine), report by `tb/top/full_report.py` |
| `make netlist-smoke`, `make four-state`, `make coverage` | the synthesised netlist in the top-level testbench, the top level in Icarus from an all-X start, and line coverage of rtl/ over the CI tests and `make top-long` |

`build/` is scratch space and is never committed. Stages rerun when the content of
their inputs changes. CI installs pytest, pytest-xdist, NumPy and docutils from PyPI;
`make model` also needs Debian's rumur, which CI does not install because the protocol
models run outside CI.

## Status

The release RTL is that of 591f5e9; later commits change tests, the host program's register table, documents and run records only. Its three mends (lanes shown aligned on idle links, I2C_READ at 0 while its queue is empty, a page program that leaves the buffer alone) were laid out by a new place and route, not by an ECO, so the tree holds no ECO script. Place and route figures are from seeds 1 to 4 of that RTL and `make bit` on seed 3 from a clean clone of 591f5e9 (runs/pnr_release/README.md); the long top-level runs (`make top-long`) last passed on 591f5e9, from a clean clone in 15 min (runs/top_long/README.md). Other rows name their run. Release 1.0 is not made (see the last known issue). The bitstream of `make bit` on 591f5e9 has SHA-256 de3381cae75fddd11133b0d77124cf03b783e5405c7e04fb08bbf063d9e6a356.

| Requirement | State | Figure and source |
|---|---|---|
| RTL matches the bit-exact model pixel for pixel | met in the CI dry run of c6eb4ae for the short scenes; the long scenes under `make top-long`, 6 runs | real top level in Verilator, four heads on drifting clocks, 8-row frames, every UDP payload compared with the model: room_target, restart and link_errors in CI, fan, unplug, frame_errors and proc_reset under `make top-long` (`tests/test_top.py`), and four control-unit cases (`tests/test_top_ctrl.py`), among them the power-up with idle links. In restart, link_errors, frame_errors and unplug a host script reads every head's counters once the links end, and each must equal the model's count |
| Head-link errors at the top level | met in the short link_errors scene | corrupted frame, subframe and row bits, a spare header bit under a good CRC, packets of 900 and 1,000 bytes and 300 us of noise on running lanes that retrains them, every datagram and counter equal to the model (`tests/test_top.py`) |
| A pulled head stalls nothing, the others lose no frame | met in the short unplug scene | heads 0, 1 and 3 send every datagram while head 2 is pulled twice, once with chatter (`tests/test_top.py`, unplug) |
| Moving-edge pixels off by more than 2% fall by half | met on 4 of 10 edge scenes | room_target 0.455, room_walk 0.439, approach_a 0.326, approach_b 0.376; missed on retreat_a 0.505, retreat_b 0.655, lateral_a 0.604, lateral_b 0.584, band_a 0.513, band_b 0.510 (runs/model/README.md, `make model-run`) |
| Fans stay background | met | 100.00% of fan pixels static once the model is full (runs/model/README.md) |
| Reconnected head back within ten frames | met in the model | 5 frames to a full model after each of four reconnections at full size (runs/model/README.md) |
| Depth within 22.2 ms of the last subframe, 45 frames/s a head | met in the full-length run of c6eb4ae (release RTL) | all four heads at 320x240 with lines back to back, room_target and fan scenes, every payload equal to the model: 45.0 frames/s out on every head, worst latency 15.72 ms, SDRAM efficiency 85.2% in the worst window (runs/top_full/README.md) |
| Every clock met on the pinout, hold too, committed seed and one of three others | met on the committed seed 3 and on seeds 2 and 4; seed 1 misses eth_rx by 1 ps | seeds 1 to 4: receive clocks 160.6 to 211.1 of 150, proc 102.3 to 123.4 of 90, mem 133.5 to 145.7 of 133.3, eth_tx 126.9 to 138.6 of 125, eth_rx 127.70/140.6/146.2/147.3 of 127.71; hold +0.263 ns at worst under the clock-tree model (runs/pnr_release/README.md) |
| Each unit a third faster than its clock alone | met but for ctrl_unit and head_rx_core on one seed each | on 7354488: ctrl_unit 173.4/182.1/166.6 at 167 (seed 3 short by 0.4 MHz), eth_core rx 199.7/187.7 and tx 196.2/190.3 at 167 (runs/ctrl_ooc.md, runs/eth_ooc.md); on b98c17b: sdram_core 202.1/189.5/201.3 at 178 (runs/sdram_ooc.md); on 591f5e9 head_rx_core sclk 234.1/219.2/227.5/198.3 at 200 and mem 227.0/228.4/231.9/234.4 at 178 on seeds 1 to 4 (runs/rx_ooc.md, seed 4 short by 1.7 MHz); solve 167.0/168.2 at 120 (earlier run) |
| SDRAM at 80% efficiency with lines back to back | met | 85.86% in the SDRAM testbench on b98c17b (`tests/test_sdram.py`), 85.2% in the worst window of the full-length run of c6eb4ae, 93.6% with every refresh on the worst bank conflict |
| Every port pinned with its standard, banks consistent | met | `scripts/check_pins.py` on constraints/itof.lpf |
| External interfaces budgeted | met on paper, assumed figures marked | smallest SDRAM margin +0.37 ns; RGMII receive +0.04 ns at 45 and 55% RXC duty with the run-time eye search, three assumed PHY requirements and one on the receive lines; flash by hand, +3.02 ns with ctrl_flash beside bank 8 (doc/io_timing.rst) |
| Control unit (I2C, flash, illumination, triggers, MDIO, counters, head restart) | built and tested at the top level | unit tests of each block (`tests/test_ctrl*.py`, `tests/test_head_restart.py`), four top-level cases (`tests/test_top_ctrl.py`), three while all heads stream and one on the host's power-up with idle links, head restart scene and counter reads (`tests/test_top.py`) |
| Each domain reset alone, an access in the first cycle after | met | `tests/test_top_resets.py`: mem, proc, eth_tx and rx0 to rx3 with eth_rx, each with a register read arriving as the reset ends, and one head's illumination fault held from 19 us before each reset to 4 clocks after it while every head is lit (no enable during a fault) |
| Protocols model-checked | frame buffers and cdc_fifo clear pass | `make model`: nine runs as expected, three faults found and fixed (runs/protocol.md) |
| Planted faults caught | met in the CI dry run of c6eb4ae | `flow/mutants.py --check` on tests/mutants.csv (12 rows, one marked equivalent; row 12 drawn from the crossing check); a check that runs past its timeout counts as a failure |
| Every clock crossing listed, synchronised and bounded in routed delays | met on every seed of the release RTL | `flow/cdc.py` after every routing run: 268 crossings by form, all in bound, none of no form; closest `head2.enable_sync` 2.346 of 3.750 ns on seed 3 (doc/crossing_table.inc, runs/pnr_release/README.md) |

A run of `.ci/run` (which runs `make ci`) from a clean clone of c6eb4ae with an empty HOME passed in 14 minutes on a machine that also ran one full-length simulation: 889 tests passed outside the top level and one strict expected failure (item 47) in 12.1 minutes on five workers, 14 top-level tests passed (13.8 minutes), all 12 planted faults were caught (row 7 is the one marked equivalent), and synthesis and packing passed.

## Known issues

1. The correction misses its bar on six of the ten moving-edge scenes: retreat_a 0.505, retreat_b 0.655, lateral_a 0.604, lateral_b 0.584, band_a 0.513 and band_b 0.510 (ratio of wrong moving-edge pixels, corrected to uncorrected). The wrong pixels come mostly from surfaces seen only at subframe 7 (finding C8), from faces moving along the line of sight at 2 to 3 m/s, where the full solve lags, and from fast edges whose nearest verified pixel lies just outside the 5x5 window. Of the fixes tried, the complementary-sample check is in the design; a 5x7 window with a subframe-7 rule improves every head (retreat_b still 0.602) but costs about 8,000 LUTs that the part does not have; a creep rule, a half-frame depth and a second reference search made things worse (runs/model/README.md).
2. Review finding C1 is only partly closed: a target within about 15 to 21% of the wall's tap sum whose edge arrives at subframe 4 changes no complementary pair, so the chance passes of the residual test that C1 describes remain for that case.
3. A step in illumination or ambient light between subframes, such as 120 Hz flicker with a ripple above about 10%, sets a tap-sum step on every lit pixel, so no pixel is verified and no static pixel stores its last good value (finding C11). No mitigation is built.
4. The corrected flag is set on most fan pixels (76% of their pixel-frames) with the motion flag clear; the interface document says so, but no consumer has been checked against it.
5. Hold is checked by OpenSTA on nextpnr's own SDF (`flow/hold.py`), because nextpnr-ecp5 0.11.1 prints no hold analysis unless it finds a violation and missed a planted one. nextpnr times the global clock network at 0 ns, so the check adds a model of the primary clock tree: a tile's clock arrives later in proportion to its distance from the centre through spine, tap and branch, scaled so that the earliest and latest tiles differ by 0.42 ns, and a path is charged its capture's arrival less its launch's, never below zero. The 0.42 ns is an assumption: it is the ECP5 family data sheet's primary clock skew at speed grade 8 as far as it could be recalled, and the figure was not found in the material at hand; the linear spread and the lack of a fixed part between branches are assumptions too. With 0.42 ns charged to every path alike, every routed seed of bf59c94 missed hold by up to 0.157 ns, almost all of it between flops in one tile, which share one clock wire (runs/pnr_cdc/README.md). The I/O cell registers carry fixed figures of nextpnr (0 ns hold, 0.5 ns clock to output), and the edge-clock side of the IDDRX2F gearboxes and the paths from and to the pins are left to the interface timing budgets.
6. The image takes 77,712 LUT4 and carry cells (93% of the part), 130 EBRs and 36 multipliers on b98c17b, above the requirements' estimates of 52,800, 124 and 104. On seed 3 of bf59c94 (`make units`, every cell attributed) the control unit with the register file takes 11,521 LUTs against its estimate of 2,500 and the motion unit 21,352 against 10,000 (runs/pnr_seeds/README.md).
7. Out of context ctrl_unit reaches 173.4/182.1/166.6 MHz on seeds 1 to 3 at 167, so seed 3 misses by 0.4 MHz in the head I/O block's enable decision (four LUTs, 4.71 of 6.00 ns routing); the same command gave 159.7/164.6/158.8 MHz on 5f2753f, below the 163.2/170.1/170.0 recorded for the same control RTL, for a reason not found (runs/ctrl_ooc.md). eth_core reaches rx 199.7/187.7 and tx 196.2/190.3 MHz at 167 (runs/eth_ooc.md) and sdram_core 202.1/189.5/201.3 at 178 (runs/sdram_ooc.md). On 591f5e9 head_rx_core reaches sclk 234.1/219.2/227.5/198.3 MHz at 200 on seeds 1 to 4, seed 4 short by 1.7 MHz in the framer's quiet counter, and `tests/test_rx.py::test_synthesis` checks seed 1 only (runs/rx_ooc.md). Seed-to-seed spread is about 10 to 35 MHz for nearly the same netlist. The control unit's flash, MDIO and I2C blocks still have paths of six LUTs, and the check that the register blocks' address ranges never overlap has no planted test.
8. The RGMII receive closes on paper only through the run-time eye search, whose PHASESTEP behaviour follows the Trellis ecppll template and our PLL model, not the Lattice documentation or silicon. The budget rests on three assumed PHY requirements (continuous RXC, 50 ps cycle jitter, 0.5% duty drift after the search), and the eye search needs RXD and RX_CTL to change only where their value changes. The search loses up to h + 4 frames from a start h phases past the late edge (12 at the budget's latest start, about 55 from elsewhere) and cannot tell a sampling error from a bad FCS on the line (finding R5). `RX_STATUS`, `RX_FRAMES` and `RX_ERRORS` now show the search state and the receive counts (R9); a frame whose SFD the search missed counts in neither, and the two counts cannot be cleared by the host. A PHY that links below 1000 Mb/s is refused through its registers, but no check of RXC's frequency is built (R7).
9. Many I/O budget terms are assumed, among them the ECP5 pin timing, the DELAYF step, the PLL jitter and the slow-slew delay on which the smallest SDRAM margin (+0.37 ns) rests. The flash budget is worked by hand, needs ctrl_flash beside bank 8 (a floorplan region), and takes the USRMCLK delay and every flash figure as assumed. Sharing an I/O cell between IDDRX1F and the output and tristate registers, and Q1 as the falling-edge sample, follow our model and are not checked against Lattice tools or silicon.
10. The review tests R2, K2, K3, K8, K10 and K11 are written and pass, with limits. R2 runs in the Ethernet testbench, not at the top level, with one start phase 8 phases past the eye (11 requests lost against a bound of 12). K11 times the loader against a register port modelled on the specification's figures, not the real register file (1.698 ms for four good records, 1.843 ms with the host busy, 1.329 ms for four blank ones). The K8 case never stalls calibration, so the second row that a restart may lose is not exercised. An eth_tx reset that cuts an MDIO frame while MDC is high leaves MDC high until the reset ends, where the specification says MDC is low between frames; the PHY is in reset then, and this is not checked. Review rows C10, C11, K11's real-register case and R2's top-level case are marked "None:" with their reasons where no test covers them, and the check of the review table (`test_review_rows_name_their_tests`) confirms that a named test exists, not that it covers the row.
11. The last one or two rows accepted before a restart or link loss may be lost and sent invalid, the last packet before a clock stop is lost because its verdict needs one more byte slot, a short packet followed by fewer than four training pairs takes the next packet with it, and training under full-rate traffic takes up to 1.60 ms where the receiver's budget was 1.0 ms.
12. The model predicts a restart exactly only when the link is quiet for the retraining time, and a proc reset only inside the open frame's subframe 7; a proc reset or an eth_tx reset cuts the datagram on the wire with TX_ER.
13. The register access protocol with busy and resend, and the head restart's acknowledged clears, are not model-checked; the protocol models leave out the settings snapshot, the model clear, frame numbers that do not rise and mem resets (model/protocol/README.md). The cdc_fifo model treats a Gray pointer as one value, which needs the skew between its bits to stay under one period of the source clock.
14. The flash loader takes master-port answers 1 and 3 as done, and an eth_tx reset during a page program can leave part of the page written. A head whose load writes stay busy for 1 ms is reported in `FLASH_STATUS` bits 27:24 until the next load, with its earlier writes applied and its table not committed. With no PHY, MDIO reads all ones and `PHY_STATUS` bit 2 keeps the link down; the identifier is read only after a PHY reset, so a PHY that answers late or a changed `MDIO_POLL` address needs a `PHY_RESET`.
15. The 3x3 opening removes motion bands narrower than three pixels, such as the tap-sum-matched panel of the room scene.
16. The CORDIC angle of the pixel definition is always even, so bit 0 of the phase words is always 0, and a phase difference of exactly 4,097 cannot occur at the phase gate.
17. The bottom border rule of the spatial window cannot be observed, because rows below the frame are always flush words, which are never usable. The offsets between the spatial unit's step, write and result are guaranteed by simulation assertions, not by a proof.
18. Behavioural models of IDDRX2F, CLKDIVF, DELAYF, EHXPLLL (with its dynamic phase), ODDRX1F, IDDRX1F, USRMCLK and the I/O registers follow our reading of the Lattice documentation and are not checked against vendor models.
19. An OFFSET write that reaches mem during the 4.8 us copy of a commit may or may not be part of the new table.
20. Release checks on 591f5e9: `make netlist-smoke` passed (two 8-row frames a head equal to the model, 25.5 min from a clean clone, runs/netlist_smoke/README.md) and `make four-state` passed (no X on any checked output pin after its domain's reset, one frame a head equal to the model, 30.2 min, runs/four_state/README.md); both check only the power-up resets and the first frames. `make coverage` passed on the same RTL with 98.2% of 5,818 rtl/ lines (97.5% with every point reached, 51 min, runs/coverage/README.md). Of the 106 lines never reached, 76 are elaboration-time functions, `case` items that Verilator does not count or unreachable defaults and wraps, and the rest are defences against malformed rows, rare timing windows and retrain paths that no test takes, among them a dead guard in `head_restart` (the wait for the result FIFO's clear).
21. Trellis cannot set DRIVE on 2.5 V pins, so those outputs keep the default drive, assumed 8 mA in the pin plan.
22. The pin checker keeps its own copy of the interface port list; a change to the interface document has to be mirrored by hand.
23. A short scene's frame needs 96% of its period in the pipeline, so the short scenes leave little room for stalls; the links start at 3.5 ms so that the start-up register writes, slowed by the flash loader's hold on the heads, finish first.
24. In the short scenes a replugged head gets 1.2 ms to retrain before its first packet, less than the interface's 2.0 ms with idle lanes (2.4 ms under full-rate traffic); the full-size scenes use 2.0 ms. Head 2 of the restart scene, absent at power-up, locked 1.2 to 1.3 ms after its clock returned, so the scene brings it back where the packets in that margin belong to a frame whose subframe 0 was never sent; a subframe 0 right at the end of the 1.2 ms could be missed.
25. The MDIO frame start a clock after its load (tried in 11c7354) let a second load restart a frame after an eth_tx reset and was taken back; the PHY reset request is registered a clock ahead again (c6e6384), without that frame-start change.
26. The lane-training jitter test runs on pinned seeds 3 and 4, because seeds 5, 6 and 10 would hide a planted fault; the calibration-table race cases fault only at 100% valid and ready.
27. RTL `$error` assertions do not fail the Icarus unit tests except the clock-crossing FIFO tests, which read them from the log; Verilator runs stop on them.
28. The illumination enable gives every pulse at least 10 clocks (80 ns), so a falling `link_trained`, a cleared TRIG_RUN or a lower ILLUM_LIMIT that arrives in a pulse's first 10 clocks acts at its 10th clock, and the on-time can pass a limit lowered during the pulse by up to 9 clocks (never the limit in force at its start, the ceiling or the budget). A host that clears TRIG_RUN and sets it again within 10 clocks of a pulse start still ends that pulse early. A restart or a TRIG_RUN change in mid-period can start the light late in an open window while that frame is sent unflagged (finding K7).
29. A head restart written while eth_tx sees mem in reset (from 2 or 3 eth_tx clocks after the reset starts until 2 or 3 after it ends) is dropped and answered done, as the specification states, and the host can tell only from `RESTARTS`. Offset writes, commits and counter clears caught in the two mem clocks before the head takes them are delivered again after the reset. The command crossing now takes about 11.6 eth_tx clocks a command instead of 10, and the calibration load figures were not measured again with the real loader.
30. An eth_rx reset once aligned loses no request: the search takes up the phase PLL 4 kept (top-level reset runs, every reply within the interface's 25 us). Whether PLL 4 keeps its phase through a real loss of lock, and whether the three search flops without reset start from their initial values on silicon, is not checked. Where the static phase lies inside the first eye more than one step from its middle, the port searches again after every reset and loses 4 requests. The eth_tx reset run still repeats unanswered requests after 20 us, because the interface tells the host to repeat after an eth_tx reset, which also resets the PHY.
31. After light that starts late in its window (a link trained in mid-window, a cleared fault, a restart), the next frame is lit from its trigger only until the on-time budget runs dry and is dark for the rest of its window. From the second window on every frame gets exactly its limit, as long as that limit is at most 45% of the period (`tests/test_ctrl_head_io.py` scenario `illum_late`; the reset runs require exactly 1,000 clocks). A limit above 45% of the period is cut short in every frame, with the light of successive frames swinging about 0.45 P, which no test pins. The duty check of the unit tests allows 45% plus a twentieth of the budget at the window's start, inside the specification's bound.
32. The 0.98 ms write-back limit of the SDRAM reader is tested in the SDRAM testbench only (`test_write_back_limit`, 131,045 mem clocks with a pipeline that never writes back), on the short 6-row bench.
33. A row whose row end alone is flagged invalid leaves whole and flagged invalid through the row-end flag queue beside each head's result FIFO (`result_queue`). The pipeline flags both markers of a row alike, so the queue only guards against a stream that does not. Its unit testbench fails when the row-end write waits for only one of the two FIFOs or when a row is offered before its flag has crossed, but only in the runs where one FIFO's pointers arrive three clocks after the other's (`test_result_queue_with_one_fifo_crossing_late`); with the jitter stand-in alone both faults pass.
34. A `TRIG_PHASE` of P - 1 or more starts the pulse in the last clock of the period, opens no illumination window and gives no light (scenario `phase_end`). A `trig_start` in the clock of the old period's phase hit likewise opens no window for that pulse, which is not tested.
35. The PHY link loss of the top-level control case comes after the last row, so the stream resuming after a link loss is shown only in the Ethernet testbench (`tests/test_eth.py::test_link_loss_in_mid_frame`). Review row C10 is covered by a document section only.
36. A row of the wrong shape at the receive FIFO's output (only an internal fault such as a pointer jump can cause it) is padded or spoilt, marked bad in SDRAM and sent flagged invalid, and the link is kept, as the specification now states (review row F2). It counts only in `ROWS_INVALID`, because no counter tells these rows apart.
37. The full-length run (`make -j2 top-full`) of the release RTL passed on c6eb4ae in 2 h 1 min, beside a coverage run (runs/top_full/README.md). It covers two scenes with no link loss, restart or reset, rows back to back only, and fixed head drifts. Most of its time is Verilator's per-time-step scheduling, driven by about 8 million time steps per ms from the four 600 Mb/s link models, so it runs at 1.5 to 2 ms of simulated time a minute on a quiet machine and about a third of that under heavy load; leaving the domain-reset hooks out of the full-size bench gave 1.27 times in a trial that is not committed, and --threads 4 or 8 gave no gain.
38. Seed 1 of 591f5e9 misses eth_rx at 127.698 of 127.714 MHz, by 1 ps, in the eye search's resume decision (six LUTs into the clock enable of `resumable`, the last net 3.05 ns). mem is met on every seed but with little room on seeds 1 and 4 (133.5 and 134.7 of 133.3). The head restart path into the model write-back FIFO's read side that missed mem on seeds 1 and 4 of 31debc7 (five LUTs, 6.5 ns of routing) is not the worst path of any seed now, but its RTL is unchanged and it can return with another placement; registering the restart's effect on that FIFO's read side is the fix, not made because the change that carried the receiver, I2C and flash mends was kept to them (runs/pnr_release/README.md).
39. A `make ci` dry run of 843c4b5 under a load of about 35 took 80 minutes and planted fault 6 (`pipe_rows.sv`) was not decided within its 2,400 s timeout, which counts as a failure; the dry run of c6eb4ae at a load of about 12 decided every fault and passed in 14 minutes. CI time therefore depends strongly on what else the machine runs, and a loaded CI machine can fail on a timeout alone.
40. The crossing check (`flow/cdc.py`) finds handshake data by name or by source file and held-word start points, but still recognises Gray pointers and requests by instance names (`pointer_sync`, `request_sync`); a renamed or merged flop makes it fail rather than pass. It cannot see the ECLKSYNCB stop input, the PLL lock inputs of the reset bridges, synchronisers fed from pins or the FIFO storage (timed only through the pointer bound).
41. `flow/unit_use.py` attributes every cell, but LUTs from the logic mapper carry no source location and are placed by a neighbouring net's name, so each unit's LUT figure is good to a few hundred at unit boundaries (about 1,700 LUTs mainly drive cells of another unit); its table of design files is kept by hand and fails on an unlisted file.
42. The register port has no duplicate detection, so a resent write is performed again; the interface's *Repeated requests* says which writes a host must check first, and `host/itof_host.py` sends restarts, sensor resets, PHY resets and I2C commands once. The frame height, the image build and the on-time budget cannot be read, the I2C master has no timeout, and a PHY at an MDIO address other than 1 leaves the camera unreachable. The host program and its sequences have run only against a software emulator written from the same reading of the interface.
43. `cdc_fifo`'s Gray-to-binary decode is six LUT levels, the deepest path left in `head_rx_core`; the SDRAM and receiver testbenches reach into internal register names and state encodings of the engine, writer and framer.
44. The eth_rx checks added for the capture windows, the frame verdict and the eye-search turn point do not stop the Icarus Ethernet runs (see issue 28); they stop the Verilator runs and are each planted once in `tests/test_rgmii_align.py`.
45. nextpnr places the eth_rx PLL (PLL 4) in the lower-right site on every seed of the release RTL, so RXC reaches it through 3.71 to 4.25 ns of general routing on seeds 1 to 4 of 591f5e9 instead of the 0.25 ns dedicated route that the RGMII receive budget takes; its +0.04 ns margin does not hold for the routed image (the eye search takes up the fixed delay, not its drift). `itof_clocks` must tie the PLL to EHXPLL_UR, where PLL 3 sits now, with a routed check (clock and reset plan, *PLL sites*).
46. The board rules of the pin and bank plan rest on assumed figures (series resistors and their cost, 50 ohm traces, I/O state during configuration behind the pull-downs, a 100 pF I2C bus, head-pair skew, oscillator tolerance). The head I2C inputs float with the cable out, the PHY's RGMII delays depend on its straps, and the pin table's bitstream check uses a stub top.
47. The eye search can lose h + 5 requests at a link-up where the interface states h + 4: `tests/test_eth.py::test_requests_at_link_up[verilator]` loses 13 from a start 8 phases past the eye and is a strict expected failure; the Icarus case loses 11 or 12 depending on the PHY model's random draws.
48. 20 cells that the floorplan constrains are placed 1 to 3 tiles outside their regions on seed 3 of 591f5e9 (22 at up to 11 tiles on fab891d), for a reason not found; measured EBRs a head are 31 against 29 derived.
49. The power-up test at the top level (`tests/test_top_ctrl.py::test_power_up`) finds STATUS bits 0 and 1 and ILLUM_STATUS bit 5 already set at the host's first read, 0.83 ms into the run, so the top level shows them in time but does not measure their rise; the receiver testbench does (`test_head_rx_idle_lanes_align`, link up at 307 us and aligned at 354 us with idle lanes). The 2.0 ms is counted from time 0, when the link models start their clocks, the strictest reading of power-up step 7. The specification bounds only the fall of ILLUM_STATUS bit 5, and the test gives its rise the 2.0 ms of STATUS. The host script's `pollby` command was seen to fail only in the run on the RTL before the mend, and CI has no planted case of it.
50. I2C_READ directly after the first reset cannot show a stale byte in Verilator, which starts the read queue's RAM at 0; the unit and top-level tests show it on a wrapped queue and after an eth_tx reset.
51. Release 1.0 is not made and not tagged: the eth_rx PLL site breaks the RGMII budget's route term (item 45), and seed 1 misses eth_rx by 1 ps (item 38). `make model-run` on 843c4b5 fails as expected on the six scenes of item 1 (108 min).
