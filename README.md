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

Figures are from commit bf59c94 unless a row names another run. Later commits up to 5da83fe change tests, the model, the flow's planted-fault table and documents, not the RTL, the LPF or the flow settings.

| Requirement | State | Figure and source |
|---|---|---|
| RTL matches the bit-exact model pixel for pixel | met in the CI runs of bf59c94 and 5da83fe for the short scenes; the long scenes passed under `make top-long` on 5f114e1 (same RTL), 6 runs in 38 minutes | real top level in Verilator, four heads on drifting clocks, 8-row frames, every UDP payload compared with the model: room_target, restart and link_errors in CI, fan, unplug, frame_errors and proc_reset under `make top-long` (`tests/test_top.py`), and three control-unit cases (`tests/test_top_ctrl.py`). In restart, link_errors, frame_errors and unplug a host script reads every head's counters once the links end, and each must equal the model's count |
| Head-link errors at the top level | met in the short link_errors scene | corrupted frame, subframe and row bits, a spare header bit under a good CRC, packets of 900 and 1,000 bytes and 300 us of noise on running lanes that retrains them, every datagram and counter equal to the model (`tests/test_top.py`) |
| A pulled head stalls nothing, the others lose no frame | met in the short unplug scene | heads 0, 1 and 3 send every datagram while head 2 is pulled twice, once with chatter (`tests/test_top.py`, unplug) |
| Moving-edge pixels off by more than 2% fall by half | met on 4 of 10 edge scenes | room_target 0.455, room_walk 0.439, approach_a 0.326, approach_b 0.376; missed on retreat_a 0.505, retreat_b 0.655, lateral_a 0.604, lateral_b 0.584, band_a 0.513, band_b 0.510 (runs/model/README.md, `make model-run`) |
| Fans stay background | met | 100.00% of fan pixels static once the model is full (runs/model/README.md) |
| Reconnected head back within ten frames | met in the model | 5 frames to a full model after each of four reconnections at full size (runs/model/README.md) |
| Depth within 22.2 ms of the last subframe, 45 frames/s a head | met in a full-length run of commit e7c0ce9 | all four heads at 320x240 with lines back to back: 45.0 frames/s out on every head, worst latency 15.72 ms, SDRAM efficiency 87.7% in the worst window (runs/top_full/README.md); not rerun since the timing, control and output changes |
| Every clock met on the pinout, hold too, committed seed and one of three others | met on the committed seed 3 and on seeds 2 and 4 of bf59c94, setup and hold; seed 1 misses mem | seeds 2, 3 and 4: receive clocks 169.6 to 199.8 of 150, proc 114.0 to 123.3 of 90, mem 135.0 to 137.2 of 133.3, eth_tx 132.2 to 136.9 of 125, eth_rx 127.8 to 128.7 of 127.7; hold slack +0.263 ns at worst on every seed. Seed 1 meets all but mem, 127.3 MHz, in head 2's SDRAM engine (`make pnr-explore`, nextpnr-ecp5 --placer static, hold by OpenSTA on nextpnr's SDF; runs/pnr_seeds/README.md) |
| Each unit a third faster than its clock alone | not met for every unit | ctrl_unit 162.2/167.4/166.3 at 166 on seeds 1 to 3 of bf59c94; eth_core rx 175.3/169.6 and tx 194.0/187.0 at 167 (runs/eth_ooc.md); head_rx_core sclk 204.3/218.0 at 200 on ae14adb; solve 167.0/168.2 at 120; sdram_core 189.4/184.5/191.2/190.0 at 178 |
| SDRAM at 80% efficiency with lines back to back | met | 86.75% in the SDRAM testbench (`tests/test_sdram.py`), 87.7% in the worst window of the full-length run of e7c0ce9, 93.6% with every refresh on the worst bank conflict |
| Every port pinned with its standard, banks consistent | met | `scripts/check_pins.py` on constraints/itof.lpf |
| External interfaces budgeted | met on paper, assumed figures marked | smallest SDRAM margin +0.37 ns; RGMII receive +0.04 ns at 45 and 55% RXC duty with the run-time eye search and three assumed PHY requirements; flash by hand, +3.02 ns with ctrl_flash beside bank 8 (doc/io_timing.rst) |
| Control unit (I2C, flash, illumination, triggers, MDIO, counters, head restart) | built and tested at the top level | unit tests of each block (`tests/test_ctrl*.py`, `tests/test_head_restart.py`), three top-level cases while all heads stream (`tests/test_top_ctrl.py`), head restart scene and counter reads (`tests/test_top.py`) |
| Each domain reset alone, an access in the first cycle after | met | `tests/test_top_resets.py`: mem, proc, eth_tx and rx0 to rx3 with eth_rx, each with a register read arriving as the reset ends, and one head's illumination fault held from 19 us before each reset to 4 clocks after it while every head is lit (no enable during a fault) |
| Protocols model-checked | frame buffers and cdc_fifo clear pass | `make model`: nine runs as expected, three faults found and fixed (runs/protocol.md) |
| Planted faults caught | met in the CI run of bf59c94 (rows 1 to 10); row 11, drawn from the hold check afterwards, caught in the CI run of 5da83fe | `flow/mutants.py --check` on tests/mutants.csv (11 rows, one marked equivalent); a check that runs past its timeout now counts as a failure |

A run of `make ci` from a clean clone of 5da83fe with an empty HOME passed in 28.8 minutes, its first half beside the end of four place-and-route runs and the long top-level runs and its second half on an otherwise idle 15-core machine: 751 tests passed and 2 expected failures outside the top level (`mem_reset_start` of the head restart and `test_wrong_shape_is_a_link_loss`, known issues 30 and 37), 12 top-level tests passed, all 11 planted faults caught, synthesis and packing done. The restart scene set the time (27.0 minutes), followed by the flash case, room_target and link_errors (21 to 23 minutes). The run of bf59c94 with four place-and-route seeds beside it also passed in 28.8 minutes. The six long top-level runs (`make top-long`) passed on 5f114e1 in 38 minutes.

## Known issues

1. The correction misses its bar on six of the ten moving-edge scenes: retreat_a 0.505, retreat_b 0.655, lateral_a 0.604, lateral_b 0.584, band_a 0.513 and band_b 0.510 (ratio of wrong moving-edge pixels, corrected to uncorrected). The wrong pixels come mostly from surfaces seen only at subframe 7 (finding C8), from faces moving along the line of sight at 2 to 3 m/s, where the full solve lags, and from fast edges whose nearest verified pixel lies just outside the 5x5 window. Of the fixes tried, the complementary-sample check is in the design; a 5x7 window with a subframe-7 rule improves every head (retreat_b still 0.602) but costs about 8,000 LUTs that the part does not have; a creep rule, a half-frame depth and a second reference search made things worse (runs/model/README.md).
2. Review finding C1 is only partly closed: a target within about 15 to 21% of the wall's tap sum whose edge arrives at subframe 4 changes no complementary pair, so the chance passes of the residual test that C1 describes remain for that case.
3. A step in illumination or ambient light between subframes, such as 120 Hz flicker with a ripple above about 10%, sets a tap-sum step on every lit pixel, so no pixel is verified and no static pixel stores its last good value (finding C11). No mitigation is built.
4. The corrected flag is set on most fan pixels (76% of their pixel-frames) with the motion flag clear; the interface document says so, but no consumer has been checked against it.
5. Hold is checked by OpenSTA on nextpnr's own SDF (`flow/hold.py`), because nextpnr-ecp5 0.11.1 prints no hold analysis unless it finds a violation and missed a planted one. All four seeds of bf59c94 meet hold on every clock (+0.263 to +0.359 ns). The figures are nextpnr's timing model: the global clock network counts as 0 ns, the I/O cell registers carry fixed figures of nextpnr (0 ns hold, 0.5 ns clock to output), and the edge-clock side of the IDDRX2F gearboxes and the paths from and to the pins are left to the interface timing budgets. Paths between clocks are listed and not timed.
6. The image takes 77,601 LUTs (92% of the part), 130 EBRs and 36 multipliers on seed 3 of bf59c94, above the requirements' estimates of 52,800, 124 and 104. The control unit with the register file takes about 10,431 LUTs against its estimate of 2,500, the motion unit about 19,250 against 10,000 (`flow/unit_use.py`, runs/pnr_seeds/README.md).
7. Out of context some units are not a third faster than their clock: ctrl_unit 162.2 MHz on seed 1 at 166 (167.4 and 166.3 on seeds 2 and 3), limited by the request forward decision into a head block's offset decode; sdram_core 189.4/184.5/191.2/190.0 (four seeds) at 178; head_rx_core sclk 204.3 on one of two seeds at 200 (ae14adb).
8. The RGMII receive closes on paper only through the run-time eye search, whose PHASESTEP behaviour follows the Trellis ecppll template and our PLL model, not the Lattice documentation or silicon. The budget rests on three assumed PHY requirements (continuous RXC, 50 ps cycle jitter, 0.5% duty drift after the search). The search loses up to h + 4 frames from a start h phases past the late edge (12 at the budget's latest start, about 55 from elsewhere), cannot tell a sampling error from a bad FCS on the line (finding R5), and no register shows its state or the receive counts (R9). A PHY that links below 1000 Mb/s is refused through its registers, but no check of RXC's frequency is built (R7).
9. Many I/O budget terms are assumed, among them the ECP5 pin timing, the DELAYF step, the PLL jitter and the slow-slew delay on which the smallest SDRAM margin (+0.37 ns) rests. The flash budget is worked by hand, needs ctrl_flash beside bank 8 (a floorplan region), and takes the USRMCLK delay and every flash figure as assumed. Sharing an I/O cell between IDDRX1F and the output and tristate registers, and Q1 as the falling-edge sample, follow our model and are not checked against Lattice tools or silicon.
10. Tests proposed by the reviews and not written: the host-model burst at link-up (R2), the load-time bound (K11), the head and PHY pins across an eth_tx reset at the top level (K2, K3), the restart 2 us after a packet's verdict (K8) and an ``I2C_STATUS`` clear in the clock of a NACK (K10).
11. The last one or two rows accepted before a restart or link loss may be lost and sent invalid, the last packet before a clock stop is lost because its verdict needs one more byte slot, a short packet followed by fewer than four training pairs takes the next packet with it, and training under full-rate traffic takes up to 1.60 ms where the receiver's budget was 1.0 ms.
12. The model predicts a restart exactly only when the link is quiet for the retraining time, and a proc reset only inside the open frame's subframe 7; a proc reset or an eth_tx reset cuts the datagram on the wire with TX_ER.
13. The register access protocol with busy and resend, and the head restart's acknowledged clears, are not model-checked; the protocol models leave out the settings snapshot, the model clear, frame numbers that do not rise and mem resets (model/protocol/README.md). The cdc_fifo model treats a Gray pointer as one value, which needs the skew between its bits to stay under one period of the source clock.
14. The flash loader gives up a head whose writes stay busy for 1 ms with its earlier writes applied and no status bit, takes master-port answers 1 and 3 as done, and an eth_tx reset during a page program can leave part of the page written. With no PHY fitted MDIO reads all ones, so the link counts as up.
15. An eth_tx reset powers every head down and up and resets the PHY; the host must set the trigger, illumination and sensor again. The head pins during it are not checked at the top level.
16. The 3x3 opening removes motion bands narrower than three pixels, such as the tap-sum-matched panel of the room scene.
17. The CORDIC angle of the pixel definition is always even, so bit 0 of the phase words is always 0, and a phase difference of exactly 4,097 cannot occur at the phase gate.
18. The bottom border rule of the spatial window cannot be observed, because rows below the frame are always flush words, which are never usable. The offsets between the spatial unit's step, write and result are guaranteed by simulation assertions, not by a proof.
19. Behavioural models of IDDRX2F, CLKDIVF, DELAYF, EHXPLLL (with its dynamic phase), ODDRX1F, IDDRX1F, USRMCLK and the I/O registers follow our reading of the Lattice documentation and are not checked against vendor models.
20. An OFFSET write that reaches mem during the 4.8 us copy of a commit may or may not be part of the new table.
21. Not done yet among the release checks: clock crossings bounded in routed delays, line coverage of 90%, the smoke test on the synthesised netlist of the whole design, and the four-state Icarus run of the top level. The full-length run was made on e7c0ce9, before the control-unit, FIFO timing and output changes; a run on 82273a3 was started and stopped at 38 of 208 ms, because it ran at less than half speed beside other work and could not end before this landing.
22. Trellis cannot set DRIVE on 2.5 V pins, so those outputs keep the default drive, assumed 8 mA in the pin plan.
23. The pin checker keeps its own copy of the interface port list; a change to the interface document has to be mirrored by hand.
24. A short scene's frame needs 96% of its period in the pipeline, so the short scenes leave little room for stalls; the links start at 3.5 ms so that the start-up register writes, slowed by the flash loader's hold on the heads, finish first.
25. In the short scenes a replugged head gets 1.2 ms to retrain before its first packet, less than the interface's 2.0 ms with idle lanes (2.4 ms under full-rate traffic); the full-size scenes use 2.0 ms. Head 2 of the restart scene, absent at power-up, locked 1.2 to 1.3 ms after its clock returned, so the scene brings it back where the packets in that margin belong to a frame whose subframe 0 was never sent; a subframe 0 right at the end of the 1.2 ms could be missed.
26. The MDIO frame start a clock after its load (tried in 11c7354) let a second load restart a frame after an eth_tx reset and was taken back; the PHY reset request is registered a clock ahead again (c6e6384), without that frame-start change.
27. The lane-training jitter test runs on pinned seeds 3 and 4, because seeds 5, 6 and 10 would hide a planted fault; the calibration-table race cases fault only at 100% valid and ready.
28. RTL `$error` assertions do not fail the Icarus unit tests except the clock-crossing FIFO tests, which read them from the log; Verilator runs stop on them.
29. The illumination enable gives every pulse at least 10 clocks (80 ns), so a falling `link_trained`, a cleared TRIG_RUN or a lower ILLUM_LIMIT that arrives in a pulse's first 10 clocks acts at its 10th clock, and the on-time can pass a limit lowered during the pulse by up to 9 clocks (never the limit in force at its start, the ceiling or the budget). A host that clears TRIG_RUN and sets it again within 10 clocks of a pulse start still ends that pulse early. A restart or a TRIG_RUN change in mid-period can start the light late in an open window while that frame is sent unflagged (finding K7).
30. A head restart written 3.5 to 4.8 eth_tx clocks before a mem reset starts is answered done and lost, one written 5.5 to 8.5 clocks before reads 1 in `CONTROL` through the reset without running after it, and the window in which a restart runs after the reset begins about 2.8 clocks before it, not in the two or three clocks before the synchroniser shows the reset as the specification says (review row K9; `tests/test_head_restart.py`, scenario `mem_reset_start`, strict expected failure).
31. In the top-level reset runs the register port lost two requests in a row about 1 ms after an eth_rx reset ended, and answered only once the host repeated them; the reset tests repeat an unanswered request after 20 us. The cause was not investigated; it may be the eye search's start (findings R2 and R5).
32. The first whole frames after the trigger starts get 971 to 973 clocks of light where 1,000 were set, in the top-level reset runs; the check there accepts 500 to 1,000 clocks and the cause was not investigated.
33. The 0.98 ms write-back limit of the SDRAM reader (131,071 mem clocks) is not tested.
34. A row whose row end alone is flagged invalid leaves whole and flagged invalid through the row-end flag queue beside each head's result FIFO (`result_queue`). The pipeline flags both markers of a row alike, so the queue only guards against a stream that does not. Its unit testbench does not fail when the row-end write waits for only one of the two FIFOs or when a row is offered before its flag has crossed; both rules rest on reasoning about one-clock races at a reopen.
35. The specification says that a TRIG_PHASE of P or more leaves an illumination window of one or two clocks, but a unit simulation gave a full window every period; the text or the RTL is wrong and neither was changed.
36. The PHY link loss of the top-level control case comes after the last row, so the stream resuming after a link loss is shown only in the Ethernet testbench (`tests/test_eth.py::test_link_loss_in_mid_frame`). Review row C10 is covered by a document section only, and `flow/unit_use.py` has no test.
37. The specification says that mem treats a row of the wrong shape taken from the receive FIFO as a link loss (review row F2), but the RTL pads a short row and spoils a long one, flags it invalid and keeps the link; no false row reaches SDRAM either way (`tests/test_rx_fifo_jump.py`, `test_wrong_shape_is_a_link_loss` a strict expected failure). The RTL or the specification must change.
38. The full-length record (runs/top_full) gives each head's rate and its worst and mean latency; `tb/top/full_report.py` checked every frame against 22.2 ms, but the per-frame latencies were not committed, and that run's output is gone.
39. Seed 1 of bf59c94 misses mem at 127.3 MHz (of 133.3) in head 2's SDRAM engine, a path from its read-word state through seven LUTs to the request column's clock enable, 6.20 of 7.86 ns routing; seeds 2 to 4 meet it with 1.7 to 3.9 MHz to spare, and sdram_core alone is short of its out-of-context target (runs/pnr_seeds/README.md).
40. CI takes 28.8 minutes, above its twenty-minute aim, with the six longest top-level runs left to `make top-long`. The simulation models were made faster (room_target 1,767 to 945 CPU seconds) and the top-level runs now start side by side, but the restart scene, which now also reads every counter and brings a head up after power-up, takes 27 minutes and the other tests about 23 minutes on their five workers.
