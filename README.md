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
nextpnr-ecp5, ecppack, OpenSTA (`sta`, for the hold check of the routed design),
Verilator and Icarus Verilog, and Python 3 with NumPy.

Test command (what CI runs): `make ci`

| Target | What it does |
|---|---|
| `make ci` | lint, pin check, short scenes, unit tests and the top-level runs not marked long, planted-fault check, and synthesis and packing of the whole design |
| `make test` | the whole pytest suite, the long top-level runs included |
| `make top-long` | the six top-level runs marked long (15 to 36 minutes each): fan, unplug, frame_errors and proc_reset scenes, and the register and illumination cases of the control unit |
| `make pack` | nextpnr's packing and pre-placement of the last synthesis, with the cells used against the part |
| `make synth`, `make pnr`, `make bit` | whole design on the committed seed (`flow/seed`), failing on any missed clock, setup or hold (`flow/hold.py` times hold in OpenSTA on nextpnr's SDF) |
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

Figures are from commit ae14adb unless a row names another run. Commit d9c4416 returns the MDIO master to its form before ae14adb's parent and gives the pin tests their own folders; its CI run and its four seeds are given below.

| Requirement | State | Figure and source |
|---|---|---|
| RTL matches the bit-exact model pixel for pixel | met: every top-level run passed in the CI run of commit 1b83cc9 except unplug, which matches since the stimulus fix of 8993f8d (run by hand) | real top level in Verilator, four heads on drifting clocks, 8-row frames, every UDP payload compared with the model: room_target, fan, unplug, restart, frame_errors and proc_reset (`tests/test_top.py`), and three control-unit cases (`tests/test_top_ctrl.py`) |
| A pulled head stalls nothing, the others lose no frame | met in the short unplug scene | heads 0, 1 and 3 send every datagram while head 2 is pulled twice, once with chatter (`tests/test_top.py`, unplug) |
| Moving-edge pixels off by more than 2% fall by half | met on 4 of 10 edge scenes | room_target 0.455, room_walk 0.439, approach_a 0.326, approach_b 0.376; missed on retreat_a 0.505, retreat_b 0.655, lateral_a 0.604, lateral_b 0.584, band_a 0.513, band_b 0.510 (runs/model/README.md, `make model-run`) |
| Fans stay background | met | 100.00% of fan pixels static once the model is full (runs/model/README.md) |
| Reconnected head back within ten frames | met in the model | 5 frames to a full model after each of four reconnections at full size (runs/model/README.md) |
| Depth within 22.2 ms of the last subframe, 45 frames/s a head | met in a full-length run of commit e7c0ce9 | all four heads at 320x240 with lines back to back: 45.0 frames/s out on every head, worst latency 15.72 ms, SDRAM efficiency 87.7% in the worst window (runs/top_full/README.md) |
| Every clock met on the pinout, committed seed and one of three others | met for setup on commit ae14adb; setup and hold met on seeds 1 and 3 of commit 49494ed (the RTL of d9c4416) (hold slack +0.263 ns at worst, eth_tx on seed 1; runs/pnr_hold/README.md), seeds 2 and 4 not checked for hold | seeds 1 to 4 all meet every clock: eth_tx 133.2 to 138.4 of 125, mem 140.0 to 146.6 of 133.3, receive clocks 169.4 to 205.8 of 150, eth_rx 132.1 to 151.4 of 127.7, proc 114.2 to 124.2 of 90 (`make pnr-explore`, nextpnr-ecp5 --placer static, 20 to 23 minutes a seed); on 11c7354 only seed 1 met every clock and seeds 2 to 4 missed one receive clock in the FIFO write state fixed by ae14adb. On d9c4416 seeds 1 to 4 again meet every clock: eth_tx 133.6 to 136.8, mem 135.4 to 140.2, receive clocks 179.5 to 209.1, eth_rx 127.9 to 148.7, proc 118.2 to 124.8 (25.8 to 30.8 minutes a seed). No run record or picture was committed for these runs |
| Each unit a third faster than its clock alone | not met for every unit | ctrl_unit 170.6/171.3 at 166 on 11c7354 (with the MDIO change that d9c4416 takes back, not rerun); head_rx_core sclk 204.3/218.0 at 200 on ae14adb; solve 167.0/168.2 at 120; sdram_core 189.4/184.5/191.2/190.0 at 178 |
| SDRAM at 80% efficiency with lines back to back | met | 86.75% in the SDRAM testbench (`tests/test_sdram.py`), 90.7% at worst in the full-length run, 93.6% with every refresh on the worst bank conflict |
| Every port pinned with its standard, banks consistent | met | `scripts/check_pins.py` on constraints/itof.lpf |
| External interfaces budgeted | met on paper, assumed figures marked | smallest SDRAM margin +0.37 ns; RGMII receive +0.04 ns at 45 and 55% RXC duty with the run-time eye search and three assumed PHY requirements; flash by hand, +3.02 ns with ctrl_flash beside bank 8 (doc/io_timing.rst) |
| Control unit (I2C, flash, illumination, triggers, MDIO, counters, head restart) | built and tested at the top level | unit tests written from the specification apart from the RTL (`tests/test_ctrl*.py`), three top-level cases while all heads stream (`tests/test_top_ctrl.py`), head restart scene (`tests/test_top.py`) |
| Each domain reset alone, an access in the first cycle after | met | `tests/test_top_resets.py`: mem, proc, eth_tx and rx0 to rx3 with eth_rx, each with a register read arriving as the reset ends |
| Protocols model-checked | frame buffers and cdc_fifo clear pass | `make model`: nine runs as expected, three faults found and fixed (runs/protocol.md) |
| Planted faults caught | met: rows 1 to 8 caught or marked equivalent in the CI run of 1b83cc9, rows 9 and 10 caught by hand | `flow/mutants.py --check` on tests/mutants.csv (10 rows, one marked equivalent) |

A run of `make ci` from a clean clone of d9c4416 passed in 37.0 minutes with four place-and-route seeds running beside it: 687 tests passed, 3 expected failures, every planted fault caught or marked equivalent, synthesis and packing done. An earlier run from a clean clone of ae14adb with an empty HOME took 28.4 minutes on an otherwise idle 15-core machine: 685 tests passed, 3 expected failures, 2 failures (a race of parallel processes on one stub netlist in the pin tests, and the eth_tx reset run, where the PHY model saw an MDIO opcode of 11 after the reset; d9c4416 fixes the race and takes back the MDIO change that caused the second), all ten planted faults caught or marked equivalent, synthesis and packing done. The six long top-level runs (`make top-long`) passed on 11c7354 in 22 minutes.

## Known issues

1. The correction misses its bar on six of the ten moving-edge scenes: retreat_a 0.505, retreat_b 0.655, lateral_a 0.604, lateral_b 0.584, band_a 0.513 and band_b 0.510 (ratio of wrong moving-edge pixels, corrected to uncorrected). The wrong pixels come mostly from surfaces seen only at subframe 7 (finding C8), from faces moving along the line of sight at 2 to 3 m/s, where the full solve lags, and from fast edges whose nearest verified pixel lies just outside the 5x5 window. Of the fixes tried, the complementary-sample check is in the design; a 5x7 window with a subframe-7 rule improves every head (retreat_b still 0.602) but costs about 8,000 LUTs that the part does not have; a creep rule, a half-frame depth and a second reference search made things worse (runs/model/README.md).
2. Review finding C1 is only partly closed: a target within about 15 to 21% of the wall's tap sum whose edge arrives at subframe 4 changes no complementary pair, so the chance passes of the residual test that C1 describes remain for that case.
3. A step in illumination or ambient light between subframes, such as 120 Hz flicker with a ripple above about 10%, sets a tap-sum step on every lit pixel, so no pixel is verified and no static pixel stores its last good value (finding C11). No mitigation is built.
4. The corrected flag is set on most fan pixels (76% of their pixel-frames) with the motion flag clear; the interface document says so, but no consumer has been checked against it.
5. Setup timing is met on all four seeds for d9c4416 (and for ae14adb), but no run record or placement picture of these runs is in runs/ (the last record is runs/pnr_control/README.md, commit 0728bea, where no seed met every clock). The committed seed is still 3.
6. Hold is checked by OpenSTA on nextpnr's own SDF (`flow/hold.py`), because nextpnr-ecp5 0.11.1 prints no hold analysis unless it finds a violation and missed a planted one. Seeds 1 and 3 meet hold on every clock (+0.263 to +0.359 ns); seeds 2 and 4 have not been run with the check. The figures are nextpnr's timing model: the global clock network counts as 0 ns, the I/O cell registers carry fixed figures of nextpnr (0 ns hold, 0.5 ns clock to output), and the edge-clock side of the IDDRX2F gearboxes and the paths from and to the pins are left to the interface timing budgets. Paths between clocks are listed and not timed.
7. The image takes 76,078 LUTs (91% of the part), 130 EBRs and 36 multipliers, above the requirements' estimates of 52,800, 124 and 104. The control unit with the register file takes about 8,461 LUTs against its estimate of 2,500, the motion unit about 18,500 against 10,000 (`flow/unit_use.py`, runs/pnr_control/README.md).
8. Out of context some units are not a third faster than their clock: head_rx_core sclk 204.3 on one of two seeds at 200 is close, sdram_core 189.4/184.5/191.2/190.0 (four seeds) at 178 is not, and ctrl_unit has not been rerun with the MDIO master of d9c4416 (144.6 to 153.4 at 166 before the head I/O and I2C changes, 170.6/171.3 with them and the MDIO change).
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
24. Not done yet among the release checks: clock crossings bounded in routed delays, line coverage of 90%, the smoke test on the synthesised netlist of the whole design, and the four-state Icarus run of the top level. The full-length run was made on e7c0ce9, before the control-unit and FIFO timing changes.
25. Trellis cannot set DRIVE on 2.5 V pins, so those outputs keep the default drive, assumed 8 mA in the pin plan.
26. The pin checker keeps its own copy of the interface port list; a change to the interface document has to be mirrored by hand.
27. A short scene's frame needs 96% of its period in the pipeline, so the short scenes leave little room for stalls; the links start at 3.5 ms so that the start-up register writes, slowed by the flash loader's hold on the heads, finish first.
28. In the short scenes a replugged head gets 1.2 ms to retrain before its first packet, less than the interface's 2.0 ms with idle lanes (2.4 ms under full-rate traffic); the full-size scenes use 2.0 ms.
29. The MDIO frame start a clock after its load (tried in 11c7354) let a second load restart a frame after an eth_tx reset; it was taken back, so the MDIO path that limited ctrl_unit out of context is as before.
30. The lane-training jitter test runs on pinned seeds 3 and 4, because seeds 5, 6 and 10 would hide a planted fault; the calibration-table race cases fault only at 100% valid and ready.
31. RTL `$error` assertions do not fail the Icarus unit tests except the clock-crossing FIFO tests, which read them from the log; Verilator runs stop on them.
32. CI runs 28 to 37 minutes, above its twenty-minute aim, with the six longest top-level runs left to `make top-long`.
33. Two fixes were worked out and are not in the image: an 80 ns minimum for the illumination enable with a fault cut taken straight from the pin (it brought ctrl_unit to 162.5/152.4 MHz out of context at 166), and a request tag on the control bus so that ctrl_regs drops an answer that comes after its timeout (ctrl_unit 167.3/168.5 at 166); neither ran at the top level. Known issues 11 and 12 stand until they land.
