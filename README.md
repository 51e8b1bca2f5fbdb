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

## Build and test

The tools are the ones installed on the build machine: Yosys with read_slang,
nextpnr-ecp5, ecppack, Verilator and Icarus Verilog, and Python 3 with NumPy.

Test command (what CI runs): `make ci`

| Target | What it does |
|---|---|
| `make ci` | lint, pin check, short scenes, unit and top-level tests, planted-fault check, and synthesis, place and route and packing of the whole design |
| `make test` | the pytest suite alone |
| `make synth`, `make pnr`, `make bit` | whole design on the committed seed (`flow/seed`), failing on any missed clock |
| `make pnr-explore` | the same, reporting timing without failing on it |
| `make ooc UNIT=phasor_solve FREQ=120` | one unit out of context |
| `make model-run` | the model on every full-size scene, figures into runs/model; it fails while a scene misses the correction bar |
| `make model` | the Murphi protocol models (rumur), outside CI |
| `make top-full` | the top level on full-size scenes with lines at the full rate, in Verilator, outside CI (about two hours a scene), report by `tb/top/full_report.py` |

`build/` is scratch space and is never committed. Stages rerun when the content of
their inputs changes. CI installs pytest, pytest-xdist, NumPy and docutils from PyPI;
`make model` also needs Debian's rumur, which CI does not install because the protocol
models run outside CI.

## Status

Figures are from commit 0728bea, the RTL as landed (later commits change documents, tests, records, the CI script, the committed seed and the unplug stimulus), unless a row names another run; runs/ holds the records.

| Requirement | State | Figure and source |
|---|---|---|
| RTL matches the bit-exact model pixel for pixel | met: every top-level run passed in the CI run of commit 1b83cc9 except unplug, which matches since the stimulus fix of 8993f8d (run by hand) | real top level in Verilator, four heads on drifting clocks, 8-row frames, every UDP payload compared with the model: room_target, fan, unplug, restart, frame_errors and proc_reset (`tests/test_top.py`), and three control-unit cases (`tests/test_top_ctrl.py`) |
| A pulled head stalls nothing, the others lose no frame | met in the short unplug scene | heads 0, 1 and 3 send every datagram while head 2 is pulled twice, once with chatter (`tests/test_top.py`, unplug) |
| Moving-edge pixels off by more than 2% fall by half | met on 4 of 10 edge scenes | room_target 0.455, room_walk 0.439, approach_a 0.326, approach_b 0.376; missed on retreat_a 0.505, retreat_b 0.655, lateral_a 0.604, lateral_b 0.584, band_a 0.513, band_b 0.510 (runs/model/README.md, `make model-run`) |
| Fans stay background | met | 100.00% of fan pixels static once the model is full (runs/model/README.md) |
| Reconnected head back within ten frames | met in the model | 5 frames to a full model after each of four reconnections at full size (runs/model/README.md) |
| Depth within 22.2 ms of the last subframe, 45 frames/s a head | met in a full-length run of an earlier commit | all four heads at 320x240 with lines back to back: 45.0 frames/s out on every head, worst latency 15.72 ms, SDRAM efficiency 90.7% at worst (runs/top_full/README.md, commit 3f567b8) |
| Every clock met on the pinout, committed seed and one of three others | not met | no seed of four meets every clock: seed 3, the committed one, misses only eth_tx at 121.2 of 125 MHz; over seeds 1 to 4 mem 115.8 to 135.5 of 133.3, eth_tx 121.1 to 127.8, receive clocks 130.4 to 194.1 of 150, eth_rx 124.1 to 137.5 of 127.7, proc 117.1 to 127.2 of 90; hold not analysed (runs/pnr_control/README.md) |
| Each unit a third faster than its clock alone | not met for every unit | solve 167.0/168.2 MHz at 120; ctrl_regs 169.3/159.3 and ctrl_unit 153.9 at 166; head_rx_core 175.9 to 202.5 at 200 (four seeds); sdram_core 189.4/184.5/191.2/190.0 (four seeds) at 178 |
| SDRAM at 80% efficiency with lines back to back | met | 86.75% in the SDRAM testbench (`tests/test_sdram.py`), 90.7% at worst in the full-length run, 93.6% with every refresh on the worst bank conflict |
| Every port pinned with its standard, banks consistent | met | `scripts/check_pins.py` on constraints/itof.lpf |
| External interfaces budgeted | met on paper, assumed figures marked | smallest SDRAM margin +0.37 ns; RGMII receive +0.04 ns at 45 and 55% RXC duty with the run-time eye search and three assumed PHY requirements; flash by hand, +3.02 ns with ctrl_flash beside bank 8 (doc/io_timing.rst) |
| Control unit (I2C, flash, illumination, triggers, MDIO, counters, head restart) | built and tested at the top level | unit tests written from the specification apart from the RTL (`tests/test_ctrl*.py`), three top-level cases while all heads stream (`tests/test_top_ctrl.py`), head restart scene (`tests/test_top.py`) |
| Each domain reset alone, an access in the first cycle after | met | `tests/test_top_resets.py`: mem, proc, eth_tx and rx0 to rx3 with eth_rx, each with a register read arriving as the reset ends |
| Protocols model-checked | frame buffers and cdc_fifo clear pass | `make model`: nine runs as expected, three faults found and fixed (runs/protocol.md) |
| Planted faults caught | met: rows 1 to 8 caught or marked equivalent in the CI run of 1b83cc9, rows 9 and 10 caught by hand | `flow/mutants.py --check` on tests/mutants.csv (10 rows, one marked equivalent) |

The last complete run of `make ci` from a clean clone, commit 1b83cc9, took 56 minutes on a build machine shared with other runs: 680 tests passed, 3 expected failures and one failure (the unplug scene, fixed since), eight planted faults caught or marked equivalent, and synthesis, place and route of seed 2 and packing done. Place and route of the whole part alone takes about 35 minutes at 91% of the LUTs, so CI stays well above its twenty-minute aim; the test suite now hands the top-level runs to separate workers first and builds the top-level testbench once a run.

## Known issues

1. The correction misses its bar on six of the ten moving-edge scenes: retreat_a 0.505, retreat_b 0.655, lateral_a 0.604, lateral_b 0.584, band_a 0.513 and band_b 0.510 (ratio of wrong moving-edge pixels, corrected to uncorrected). The wrong pixels come mostly from surfaces seen only at subframe 7 (finding C8), from faces moving along the line of sight at 2 to 3 m/s, where the full solve lags, and from fast edges whose nearest verified pixel lies just outside the 5x5 window. Of the fixes tried, the complementary-sample check is in the design; a 5x7 window with a subframe-7 rule improves every head (retreat_b still 0.602) but costs about 8,000 LUTs that the part does not have; a creep rule, a half-frame depth and a second reference search made things worse (runs/model/README.md).
2. Review finding C1 is only partly closed: a target within about 15 to 21% of the wall's tap sum whose edge arrives at subframe 4 changes no complementary pair, so the chance passes of the residual test that C1 describes remain for that case.
3. A step in illumination or ambient light between subframes, such as 120 Hz flicker with a ripple above about 10%, sets a tap-sum step on every lit pixel, so no pixel is verified and no static pixel stores its last good value (finding C11). No mitigation is built.
4. The corrected flag is set on most fan pixels (76% of their pixel-frames) with the motion flag clear; the interface document says so, but no consumer has been checked against it.
5. No seed meets every clock on the landed RTL (runs/pnr_control/README.md): seed 3, the committed seed, misses eth_tx at 121.2 of 125 MHz, and the other seeds miss mem (115.8 to 129.4 of 133.3), one or two receive clocks (130.4 to 149.8 of 150) or eth_rx (124.1 of 127.7). The image fills 91% of the LUTs and routing is 70 to 80% of every worst path. The fixes made since the control unit went in (the register blocks cut by about 5,400 LUTs, one register decode per head with a bus stage per control block, registered compares in lane training and in the SDRAM engine, the illumination compare a clock ahead, and the register file left out of the floorplan) brought eth_tx from 103.6 to between 121.1 and 127.8 MHz and mem from 116.6 to between 115.8 and 135.5. The worst remaining paths are the MAC word advance into a head's result stage clear and the register address into a head's start pulse (eth_tx), the calibration unit's table bank flag (mem), and lane training's plain flags (receive clocks).
6. Hold is not checked: nextpnr-ecp5 0.11.1 prints no hold analysis for this device and did not report a planted violation, so the flow reports hold as not analysed and the sign-off target `make pnr` fails on it.
7. The image takes 76,078 LUTs (91% of the part), 130 EBRs and 36 multipliers, above the requirements' estimates of 52,800, 124 and 104. The control unit with the register file takes about 8,461 LUTs against its estimate of 2,500, the motion unit about 18,500 against 10,000 (`flow/unit_use.py`, runs/pnr_control/README.md).
8. Out of context some units are not a third faster than their clock: ctrl_unit 153.9 MHz at 166 (the flash controller's answer decode), ctrl_regs 159.3 on one of two seeds (the address fanout into four heads' decode), head_rx_core 175.9 on one of four seeds at 200 (the framer's hold-buffer write), sdram_core 189.4/184.5/191.2/190.0 (four seeds) at 178.
9. The RGMII receive closes on paper only through the run-time eye search, whose PHASESTEP behaviour follows the Trellis ecppll template and our PLL model, not the Lattice documentation or silicon. The budget rests on three assumed PHY requirements (continuous RXC, 50 ps cycle jitter, 0.5% duty drift after the search). The search loses up to h + 4 frames from a start h phases past the late edge (12 at the budget's latest start, about 55 from elsewhere), cannot tell a sampling error from a bad FCS on the line (finding R5), and no register shows its state or the receive counts (R9). A PHY that links below 1000 Mb/s is refused through its registers, but no check of RXC's frequency is built (R7).
10. Many I/O budget terms are assumed, among them the ECP5 pin timing, the DELAYF step, the PLL jitter and the slow-slew delay on which the smallest SDRAM margin (+0.37 ns) rests. The flash budget is worked by hand, needs ctrl_flash beside bank 8 (a floorplan region), and takes the USRMCLK delay and every flash figure as assumed. Sharing an I/O cell between IDDRX1F and the output and tristate registers, and Q1 as the falling-edge sample, follow our model and are not checked against Lattice tools or silicon.
11. The illumination enable still gives single pulses of one or two clocks in two unit scenarios (at a restart of the trigger by TRIG_RUN, and once in the illumination scenario), which the driver model flags as shorter than 80 ns (`tests/test_ctrl_head_io.py::test_no_short_enable_pulse`, strict expected failures). A restart or a TRIG_RUN change in mid-period can start the light late in an open window while that frame is sent unflagged (finding K7).
12. ``ctrl_regs`` alone takes an answer that comes after its 1,024-clock timeout, while the next control-unit access waits, as that access's answer (`tests/test_ctrl.py`, strict expected failure); ``ctrl_unit`` prevents it by never asking a block that still owes an answer, which no test drives directly.
13. Tests proposed by the reviews and not written: the host-model burst at link-up (R2), the restart near a mem reset edge (K9), the load-time bound (K11), the head and PHY pins across an eth_tx reset at the top level (K2, K3), the restart 2 us after a packet's verdict (K8) and an ``I2C_STATUS`` clear in the clock of a NACK (K10).
14. The last one or two rows accepted before a restart or link loss may be lost and sent invalid, the last packet before a clock stop is lost because its verdict needs one more byte slot, a short packet followed by fewer than four training pairs takes the next packet with it, and training under full-rate traffic takes up to 1.60 ms where the receiver's budget was 1.0 ms.
15. The model predicts a restart exactly only when the link is quiet for the retraining time, and a proc reset only inside the open frame's subframe 7; a proc reset or an eth_tx reset cuts the datagram on the wire with TX_ER.
16. The register access protocol with busy and resend, and the head restart's acknowledged clears, are not model-checked; the protocol models leave out the settings snapshot, the model clear, frame numbers that do not rise and mem resets (model/protocol/README.md). The cdc_fifo model treats a Gray pointer as one value, which needs the skew between its bits to stay under one period of the source clock.
17. The flash loader gives up a head whose writes stay busy for 1 ms with its earlier writes applied and no status bit, takes master-port answers 1 and 3 as done, and an eth_tx reset during a page program can leave part of the page written. With no PHY fitted MDIO reads all ones, so the link counts as up.
18. An eth_tx reset powers every head down and up and resets the PHY; the host must set the trigger, illumination and sensor again. The head pins during it are not checked at the top level.
19. The 3x3 opening removes motion bands narrower than three pixels, such as the tap-sum-matched panel of the room scene.
20. The CORDIC angle of the pixel definition is always even, so bit 0 of the phase words is always 0, and a phase difference of exactly 4,097 cannot occur at the phase gate.
21. The bottom border rule of the spatial window cannot be observed, because rows below the frame are always flush words, which are never usable. The offsets between the spatial unit's step, write and result are guaranteed by simulation assertions, not by a proof.
22. Behavioural models of IDDRX2F, CLKDIVF, DELAYF, EHXPLLL (with its dynamic phase), ODDRX1F, IDDRX1F, USRMCLK and the I/O registers follow our reading of the Lattice documentation and are not checked against vendor models.
23. An OFFSET write that reaches mem during the 4.8 us copy of a commit may or may not be part of the new table.
24. Not done yet among the release checks: clock crossings bounded in routed delays, line coverage of 90%, the smoke test on the synthesised netlist of the whole design, and the four-state Icarus run of the top level. The full-length run was made on commit 3f567b8 and a rerun on the landed RTL was started and stopped at 87 of its 208 ms of simulated time to make room for the landing checks, so it has to be repeated.
25. Trellis cannot set DRIVE on 2.5 V pins, so those outputs keep the default drive, assumed 8 mA in the pin plan.
26. The pin checker keeps its own copy of the interface port list; a change to the interface document has to be mirrored by hand.
27. A short scene's frame needs 96% of its period in the pipeline, so the short scenes leave little room for stalls; the links start at 3.5 ms so that the start-up register writes, slowed by the flash loader's hold on the heads, finish first.
28. In the short scenes a replugged head gets 1.2 ms to retrain before its first packet, less than the interface's 2.0 ms with idle lanes (2.4 ms under full-rate traffic); the full-size scenes use 2.0 ms.
