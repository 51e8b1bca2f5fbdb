Design review
=============

The plan was reviewed before design work began, by working concrete cases through it
and recomputing its budgets. Rows 1 to 11 are the faults found in the plan. Rows S1 to
S4 come from a second review of the fixed plan. Rows F1 to F3 were found while the
specification was written. Rows C1 to C11 come from a review of the correction change
(spatial unwrap reference, step check and weight rules) that worked from the
requirements and the specification alone, without the RTL or the model. Rows P1 to P3 were
found by the protocol models of ``make model``. Rows K1 to K12 come from a review of the
control unit, the register bus, the counters and the head restart, and rows R1 to R10 from a
review of the RGMII receive eye search, both from the requirements and the documents alone.
Row R11 was found in the top-level reset runs. Each row gives the failing case, its severity, the fix or
the reason for none, and the test or run that covers it. Where no test or run covers a
row, its last column starts with "None:" and gives the reason.
``test_review_rows_name_their_tests`` in ``tests/test_docs.py`` requires every row to
name a test function, a test file, a make target or a runs/ path that exists, or to give
such a reason.

Two budgets were not checked by the review: the LVDS lane window, which depends on the
DELAYF tap size, and simultaneous switching in the full 3.3 V SDRAM banks. Both are now
worked out in the *Interface timing budgets* and the *Pin and bank plan*, still with an
assumed DELAYF step and assumed inductance and edge figures.

Many rows refer to the top-level testbench, ``tests/test_top.py``. It runs the real top
level in Verilator with four head links on clocks that drift by +150, -200, +60 and
-90 ppm, four SDRAM models with timing checks and the RGMII PHY model, on the short
scenes (8 rows a frame), and compares every UDP payload with the model. The room_target,
fan and unplug scenes match on all four heads (80, 96, and 160/160/128/160 datagrams a
head equal).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - 1
     - A fan whose blades repeat every four frames gives readings A, B, C and D in
       turn. With three modes each reading misses and evicts the next one, so the pixel
       is motion in every frame (37 misses in 37 frames in the review's blade script,
       none with four modes).
     - high
     - Four modes of 25 bits, as in the reference. The last good value is stored as
       depth and amplitude (24 bits) and rotated back into a phasor by the CORDIC.
     - Fan scene with blade periods of three and four frames
       (``tests/cases/scenes/fan.json``). Once the model is full, the fan's pixels must
       be static in at least 95% of frames, checked on the short scene by
       ``test_scores_and_their_failing_inputs`` in ``tests/test_model.py`` and on the
       full scene by ``make model-run``. The top-level testbench matches the model on
       the short fan scene. ``tests/test_motion_unit.py`` runs ``pipe_motion`` alone
       against the pixel model and checks that values repeating every three or four
       frames stay background in at least 95% of frames and that five values miss in
       every frame.
   * - 2
     - An edge reaches a pixel during the 80 MHz subframes, and a target's tap sum
       matches the wall's. Modes without the 80 MHz phase match, and the mixed full
       solve is stored as last good. The review quoted 6.05 m. With the normative
       arithmetic and ideal taps, a wall at 3.2 m in subframes 0 to 3 and a box at
       2.0 m in subframes 4 to 7 give 0.17 m, which fails the same way.
     - medium
     - Each mode holds the 80 MHz phase as well, so both halves of the frame are
       compared.
     - Target scene with edges in each half of the frame and a panel whose tap sum
       matches the wall (``tests/cases/scenes/room_target.json``, panel checked by
       ``test_matched_panel_tap_sum``). The top-level testbench matches the model pixel
       for pixel on the short scene.
   * - 3
     - While lines arrive back to back and the frame is processed, the demand is
       3.21 Gb/s, 75% of raw and above the 2.99 Gb/s at 70%. The plan claimed it fits,
       and its stall budget of 6.6 ms should be 5.0 ms, because frame n + 1 starts at
       its own subframe 7.
     - medium
     - The traffic table has the full-rate column. The controller must reach 80% in
       such lines, the input FIFO is sized for them, and the latency budget carries the
       70% case (last byte 17.0 ms after the last subframe).
     - ``make top-full``: all four heads at 320x240 with lines back to back and the
       1.23 ms gap after each subframe, reporting controller efficiency, FIFO high-water
       marks and the latency of every frame (``tb/top/full_report.py``). On commit
       e7c0ce9 (runs/top_full): 87.7% efficiency in the worst window, SDRAM write FIFO
       high-water 147 to 152 words, worst latency 15.72 ms, 45.0 frames/s out on every
       head. The SDRAM testbench puts
       every refresh on the worst bank conflict (``test_refresh_on_the_worst_bank_conflict``,
       93.6%).
   * - 4
     - After pixel 76,799 no pixel is ready until the next frame's subframe 7, so rows
       238 and 239 wait about 22 ms in the delay line. If the stream stops they never
       leave, and without a border rule the opening joins two frames.
     - medium
     - 642 flush slots at every frame end. Pixels outside the frame count as static.
     - Model case for the border rule, ``test_opening_border_rule`` in
       ``tests/test_model.py``. In the top-level testbench the last frame of each short
       scene, which no frame follows, leaves whole, and the full-length run checks every
       frame's latency against the limit, the last one included (runs/top_full).
   * - 5
     - The delay line must carry the updated model word and both candidate results,
       186 bits for 642 pixels, 11 EBRs a head against 6 for the whole motion unit.
     - medium
     - EBRs re-derived per head (26 with the shadow offset table) and for the image
       (124). Row assembly in 64-pixel chunks.
     - ``make units`` puts every cell of the committed seed's routed netlist in a unit
       (``flow/unit_use.py``), and its use per unit against the estimates is carried into
       the specification, section *Resource budget*, from seed 3 of the place and route
       of 591f5e9. The motion unit takes 17 EBRs a head there, against 16 derived. ``test_unit_use_attributes_every_cell`` in ``tests/test_flow.py`` checks
       the attribution on a small routed design. No test compares the measured EBRs with
       the derived ones.
   * - 6
     - A head is pulled after row 150 of subframe 7. Its pipeline waits for row 150
       forever or, if the next frame lands in the same buffer, releases rows of two
       frames as one.
     - high
     - Rows carry frame number and subframe index. A frame closes on the next frame, a
       gap or a link loss, unfinished rows go out flagged invalid with no model update,
       and a buffer is reused only after release.
     - Unplug scene with the cable pulled at several points of subframe 7 and of other
       subframes (``tests/cases/scenes/unplug.json``), run in the model by
       ``test_unplug_scene_rebuilds_within_ten_frames`` and
       ``test_link_loss_closes_the_frame_and_clears_the_model``, and in the top-level
       testbench, where head 2 is pulled twice and all 128 of its datagrams equal the
       model. A frame opens only on subframe 0 and closes on the next frame, on a
       3.0 ms gap (``itof_head``) or on a link loss. At the end of the scene a host
       script reads every head's counters and expects the model's counts, among them
       ``LINK_LOSSES`` 2, ``FRAMES_NO_START`` 2 and ``ROWS_INVALID`` 21 on head 2.
   * - 7
     - After a pull, 318 results wait in the result FIFO and 16 bits in the packer. The
       next frame's data joins them and every later packet straddles two rows. Only a
       whole-domain reset clears this, which also drops the other heads' rows.
     - high
     - Rows are whole at every unit, and markers travel through every FIFO. A head
       restart (``head_restart``), which a link loss also runs, ends the cut row in
       calibration, closes the open frame once the writer has taken it, and sends that
       frame and the ones before it whole. Before the next frame, which starts a new
       model, it clears the pipeline, the write-back FIFO and the result FIFO with the
       MAC held off the head, each step acknowledged, so at most a partial row is
       dropped. The pipeline takes its rows from the markers.
     - Unplug scene in the top-level testbench. Restart scene
       (``tests/cases/scenes/restart.json``): heads 1 and 3 restarted by register in
       mid-frame and in subframe 7 while the others stream, 112/96/80/96 datagrams equal
       to the model; it runs in ``tests/test_top.py``. Its host script then reads the
       counters of every head against the model (``RESTARTS`` 1, ``FRAMES_NO_START`` 1 and
       ``LINK_LOSSES`` 0 on heads 1 and 3). That the scene fails with the model clear
       after a restart removed was seen once, on a copy of the top-level testbench made
       before the control unit was wired in, and is not repeated by any top-level test.
       ``tests/test_pipe_smoke.py`` cuts a frame
       after its row 3 and checks every later word, which fails on the pipeline as it
       was. ``tests/test_head_restart.py`` runs ``head_restart`` alone against models of
       each acknowledge: restarts by register, a restart during a restart, a link loss, a
       receive-domain reset, a pipeline that never drains (cleared 0.73 ms after the
       request) and proc resets, with each step checked to wait for its acknowledge and
       each check failing on a planted false acknowledge. The 0.98 ms limit of step 6 is
       tested in the SDRAM testbench (``test_write_back_limit`` in ``tests/test_sdram.py``):
       with a pipeline that never writes back, the downstream clear came 131,045 mem
       clocks (0.983 ms) after the frame before had left, and 65,509 with the limit halved,
       which fails the test.
   * - 8
     - eth_tx alone is reset while a result FIFO holds 200 words. Its read pointer
       clears but the write side does not, so 100 words are sent twice and every later
       packet is shifted. A mem reset with command pins at zero issues a load-mode
       command to all four SDRAMs.
     - high
     - Reset bridge on every crossing, both ports not ready until both sides are out of
       reset, and SDRAM command pins reset to deselect.
     - The SDRAM model of the top-level testbench flags any command while its
       controller is in reset, in every run. The proc_reset scene
       (``tests/cases/scenes/proc_reset.json``) resets proc alone in subframe 7 of frame
       4 through the testbench hook in ``itof_head``: the cut frame's rows may be absent,
       every other datagram equals the model and the next frame starts a new model
       (``tests/test_top.py``, under ``make top-long``). That it fails with the SDRAM
       reader's abandon removed was seen once, on the same early testbench copy as row 7,
       and is not repeated by any test.
       ``tests/test_top_resets.py`` resets mem, proc, eth_tx, eth_rx and each receive
       domain alone in mid-traffic at the top level, with a register read arriving in the
       first cycle after each reset ends, and checks the outcome of the specification's
       table. In every run the host sets the triggers and illumination of all heads
       running, and one head's illumination fault is asserted from 19 us before each
       reset until four eth_tx clocks after it ends. The driver models must see no
       enable during a fault, the host's ``ILLUM_CLEAR`` written under the fault must
       leave the latch set, and every head must be lit again once the host clears it. The
       driver check fails when each head's fault input is wired to the next head's
       driver (``test_interlock_check_catches_a_wrong_pin``).
   * - 9
     - A floating LVDS clock chatters, and a runt pulse sets one bit of the rx2 write
       pointer, from 63 to 127. mem takes 64 entries as new samples.
     - high
     - Link monitor per head in mem, with a clock count over fixed windows and the
       packet error count. On a loss, ECLKSYNCB is stopped, rx is held in reset, the
       FIFO read side is forced empty and the frame is closed.
     - The receiver testbench in ``tests/test_rx.py`` drives a stopped clock, a
       chattering clock with runt pulses, a head absent at power-up, a burst of failed
       packets and a restart, and checks each loss and return against the limits of the
       specification, section *Losing and regaining a head*. It also drives a running
       clock with random bytes on the lanes for 3.5 ms, which must cause a retrain
       within 27.3 us and a loss within 2.49 ms. Monitors with a planted fault (a
       stopped or chattering clock taken as in range, failed packets not counted,
       lanes left untrained) and a framer that never retrains on garbage fail it; the
       case one_lane_idle has one lane idle and the other stuck or noisy. At the top
       level the unplug scene and the receive-domain resets of
       ``tests/test_top_resets.py`` check that the other heads are untouched, and the
       link_errors scene sends 300 us of noise on head 3's running lanes, after which
       ``RETRAINS`` must read 1, ``LINK_LOSSES`` 0 and every datagram must equal the
       model.
   * - 10
     - A threshold write lands in proc on cycle 2 or 3 depending on clock phase, so it
       starts at pixel k or k + 1 and the model cannot tell which. A host clear of a
       counter is overwritten by the next snapshot.
     - medium
     - The head settings are captured when a frame opens and travel with it (see S4).
       A counter is cleared in the domain that owns it, with the outcome of a clear
       meeting an increment stated in the interface document.
     - ``test_settings_are_taken_at_subframe_0`` in ``tests/test_model.py`` for the
       model. In the top-level testbench the room scene writes ``MATCH_TH`` on head 0
       during subframe 3 of frame 5, and all four heads match the model.
       ``tests/test_ctrl.py`` (``counter_clears``) clears every counter in the clock of an
       increment and checks the bank against a reference every mem clock; the top-level
       case registers of ``tests/test_top_ctrl.py`` clears counters while the heads
       stream. The restart, link_errors, frame_errors and unplug scenes of
       ``tests/test_top.py`` read every head counter once the links have ended and
       compare it with the count the model predicts from the scene.
   * - 11
     - Bank 2's two clock-capable pairs go to heads 2 and 3, so RGMII RXC would enter
       through general routing, whose delay changes with each placement and is not
       timed. About 1.4 ns of the 4 ns bit is left for it.
     - medium
     - RXC enters on URC_GPLL0T_IN and drives PLL 4, and ``eth_rx_align`` steps the
       phase of eth_rx at run time until the receive cells sample in the middle of the
       eye. eth_rx is held in reset while that PLL is unlocked.
     - RGMII budget in the *Interface timing budgets*, section *RGMII*, checked by
       ``tests/test_io_budget.py``. With the eye search the smallest receive margin is
       +0.04 ns at 45 % and 55 % duty, on assumed PHY requirements for RXC continuity,
       jitter and duty drift. ``tests/test_rgmii_align.py`` runs the search in
       simulation. The routed check of eth_rx uses the LPF's frequency on the PLL's
       output net (row R10).
   * - S1
     - The link monitor stops ECLKSYNCB when it loses a head, and then counts the
       stopped clock. Every later window counts 0, which is out of range, so a lost
       head never comes back. A head absent at power-up is never found.
     - high
     - While the head is lost, ECLKSYNCB, CLKDIVF and the measuring divider are
       released for two windows every 16 windows (491.5 us), with the receive logic
       still in reset. The monitor starts in the lost state.
     - ``tests/test_rx.py`` unplugs and replugs a head and starts with the head absent
       at power-up. It checks that a lost head is probed every 16 windows, that the
       receive domain is released within 24 windows (737 us) of the clock's return and
       that packets are accepted within 2.0 ms. A monitor that probes only once fails
       it. At the top level the unplug scene pulls and replugs head 2 (``make top-long``).
       In the restart scene of ``tests/test_top.py`` head 2 has no clock from power-up
       until subframe 4 of frame 1 (4.6 ms) while the other heads stream. Its 80 datagrams
       from frame 4 on match the model, and the host script reads ``LINK_LOSSES`` 0 and
       ``FRAMES_NO_START`` 1 on that head. With a monitor that probes only once, head 2
       never comes up and the scene fails.
       ``test_head_absent_at_power_up_counts_no_loss`` in ``tests/test_model.py`` checks
       the stimulus and the model's counts for that head.
   * - S2
     - A row-gap timeout of a few row times (four rows are 26 us) fires in the 1.23 ms
       of silence between two subframes that a head sending at the full line rate
       leaves. Every frame is closed after subframe 0 and all 240 rows are sent
       invalid.
     - high
     - ``GAP_TIMEOUT`` is 3.0 ms, longer than the 2.78 ms subframe period. A frame
       closed by it still leaves 20.25 ms after its last packet, inside 22.22 ms.
     - ``test_gap_longer_than_the_timeout_closes_the_frame`` in
       ``tests/test_model.py`` checks both sides of the timeout in the model. The RTL
       timer is 400,000 mem clocks in ``itof_head``; the top-level unplug scene's
       4 ms stall closes a frame by it and matches the model. ``make top-full`` runs all
       four heads with rows at the full line rate and the gap after each subframe
       (runs/top_full).
   * - S3
     - proc alone is reset while the result FIFO's write pointer is at 200. Its Gray
       code (172) clears to 0 in four bits at once, and the eth_tx synchroniser can
       capture any mix of them, for example the code 140, which decodes to 247. eth_tx,
       whose read pointer is at 190, then takes 47 words beyond the 200 that were
       written.
     - high
     - Sequenced reset bridge. Each side's reset reaches the other through a
       synchroniser, both ports close, and each pointer is cleared in its own clock
       only while the other port is known to be closed. The running side is cleared
       only synchronously.
     - ``tb/cdc/cdc_fifo_tb.sv``, run by ``tests/test_rx.py``, resets and flushes each
       side alone in mid-traffic with drifting and stopped clocks. FIFOs with a planted
       fault (no write-side clear, early reopening, no acknowledge, wrong levels) fail
       it. ``tests/test_top_resets.py`` resets each domain alone at the top level (row 8).
   * - S4
     - ``GAIN_A`` and ``MATCH_TH`` are written together during subframe 3 of frame n.
       Calibration takes the gain from frame n + 1, but the pipeline takes the
       threshold at its own frame start, which for frame n comes after the write.
       Frame n is processed with the old gain and the new threshold, which no frame of
       the model has.
     - medium
     - All head settings are captured once when the frame opens, kept with the frame
       buffer, and sent to the pipeline as the settings words after the frame start.
     - The room scene of the top-level testbench writes ``MATCH_TH`` on head 0 during
       subframe 3 of frame 5 and ``BLEND_GAIN`` on head 3 during subframe 5 of frame
       6, and changes head 1's offset table and commits it during subframe 2 of frame
       4. All four heads match the model, which checks the capture rule and the commit
       rule at the top level. The link_errors scene writes ``GAIN_A`` and ``MATCH_TH``
       of head 2 together during subframe 3 of frame 5, and all 64 of its
       datagrams must equal the model, which applies both from frame 6.
       ``test_gain_and_threshold_written_together`` in ``tests/test_model.py`` shows
       that the threshold taken one frame early changes frame 5 of that head, so the
       run tells the two rules apart. The testbench does not check that a write is
       complete before the next subframe 0, as the model assumes.
   * - F1
     - A bit error in the header of one line packet. If it flips a frame number bit in
       row 100 of subframe 2 of frame n, the "next frame" rule closes frame n and all
       240 of its rows are sent invalid. If it flips bit 0 of the frame number in row
       200 of subframe 3, the row is written into the buffer of frame n - 1. It
       arrives 12.4 ms after frame n - 1's subframe 7 started, and that frame's row 200
       is processed at 14.2 ms, with the wrong subframe 3 row and no flag.
     - high
     - Frame decisions and SDRAM writes use accepted packets only. The receiver holds
       one row and hands it on only after its CRC has passed. A failed packet only
       counts.
     - The receiver holds each row in a one-EBR buffer and lets it out only after its
       CRC, header and length have passed. ``tests/test_rx.py`` corrupts the frame,
       subframe and row bytes, the CRC and a sample of single packets, sends headers
       out of range with a good CRC and packets of 900 and 1,000 bytes, and checks that
       no word of a failed packet leaves the receiver, that every other row arrives
       whole and that each failure gives its one event. Copies of the framer that keep
       a failed row or skip the header or length checks fail it. At the top level the
       link_errors scene flips a frame number, a subframe and a row bit of three packets
       of head 0 (``CRC_ERRORS``) and a spare subframe bit with the CRC made right
       (``ROWS_MALFORMED``), and sends on head 1 a 900-byte packet cut by the next
       packet, a 1,000-byte packet (both ``ROWS_MALFORMED``) and a 900-byte packet
       followed by training bytes, whose CRC fails. Every datagram must equal the model
       and every counter its count. The frame model drops a failed packet before
       looking at its header.
   * - F2
     - The fix of row 9 needs one or two monitor windows (30.72 us each) to see a bad
       count, but the pointer bit of row 9 flips at once, so mem can take the 64 false
       entries before the monitor reacts.
     - high
     - mem checks the shape of every row (row start, 320 samples, row end). A row of any
       other shape is padded or spoilt and sent flagged invalid, and the link is kept.
       The receiver has checked every packet's length and CRC on the wire, so only a
       fault inside the image can cause such a row, and the framing recovers at the next
       row start. A link loss would retrain the head and drop frames. A packet whose
       (subframe, row) is not later than the last accepted one is dropped.
     - ``tests/test_rx_fifo_jump.py`` runs one head (``itof_head``) from its pins to the
       SDRAM model. The write pointer of the receive FIFO is moved on by 64 inside a row's
       samples, just after a row start and between rows, and mem's synchronised copy of it
       jumps for one clock between rows, after which the reader runs once round the whole
       FIFO (1,024 false words). Every row marked good in a frame buffer must hold exactly
       the calibrated words of the packet sent for it, no row may be marked twice, and a
       jump may cost at most three rows (it costs 0 or 1). Calibration that keeps a row
       that came long, and frame bookkeeping without the rule that a row must be later
       than the last one, each fail it. For the jump inside a row's samples, the row it
       lands in must be marked bad in SDRAM and sent flagged invalid, with no link loss
       or retrain, and every later row must arrive whole. Calibration that keeps a long
       row fails that too.
   * - F3
     - When the near solve's residual fails, its 80 MHz phase is unwrapped against the
       last good depth, which only bridges changes below half the 80 MHz range
       (0.94 m). A box at 2.0 m in front of a wall at 3.0 m, seen from subframe 6 on,
       comes out at 3.87 m, where the full solve gives 1.52 m.
     - medium
     - A failed pixel is unwrapped against a verified neighbour of its 5x5 window
       (specification, *Spatial unwrap reference*), a tap-sum step check removes chance
       passes of the residual test, two rules give the near phasor the whole blend, and
       a static pixel whose tap sum steps is sent corrected. The last good depth is
       only the last resort. The constants were set on room_target.
     - ``make model-run``: ratio 0.456 on room_target and 0.454 on room_walk, a scene
       written afterwards and not used to set the constants (``runs/model``). The pipe
       and top-level testbenches compare the RTL with the model.
   * - C1
     - A target whose tap sum is within about 15 to 21% of the wall's makes no step,
       and 66% of its late-edge pixels pass the residual test by chance at a wrong
       depth (wall 3.0 m, target 2.66 m, e = 6,017). A failed neighbour on the same
       edge row then takes that wrong depth as its reference, where the last good
       fallback would have been right.
     - high
     - None. The proposed check (a pixel is not verified when only one of its near
       phases matches the last good phase) was measured and makes the correction
       worse, 0.534 on room_target and 0.510 on room_walk, because it rejects surfaces
       that crept by a few centimetres. The case stays in the known issues.
     - ``runs/model/review.md``, variant ``one_phase_check``
   * - C2
     - A box 1.875 m in front of the wall moves off a pixel at subframes 3 to 6. The
       mixed pixel passes the residual test (e = 421), the step check rejects it, and
       its neighbour, still on the box, passes the phase gate, so the pixel reads
       1,125 mm instead of 3,000 mm. About one depth offset in eight is affected.
     - medium
     - None. Skipping the search when the 80 MHz phase matches the last good value
       gave 0.483 and 0.465, worse on both room scenes.
     - ``runs/model/review.md``, variant ``returning_background``
   * - C3
     - A neighbour reference near 7.5 m and a pixel whose 80 MHz depth is near 0 give a
       depth 1.875 m off, because the wrap count runs from 0 to 3 and does not wrap
       round the range.
     - low
     - Recorded in the specification (*Nearest-in-time solve*). Depths within a few
       centimetres of the 7.5 m range are ambiguous to the camera in any case.
     - ``tests/test_spatial_spec.py`` (wrap-count boundaries, 60,000 wrap)
   * - C4
     - After a model clear a static pixel with a tap-sum step and no last good value
       stores its mixed full solve as the last good value.
     - medium
     - None. Storing only without a step leaves a fan pixel, which steps in nearly every
       frame, without a last good value, and the fan's edge ratio goes from 0.891 to
       1.000, with the room scenes unchanged.
     - ``runs/model/review.md``, variant ``store_unstepped_only``
   * - C5
     - A stepped static pixel with no verified neighbour gets the last good fallback,
       which is F3's wrong interval, flagged corrected (a 1-pixel pole at 2.0 m in front
       of a 3.0 m wall reads 3,875 mm).
     - medium
     - None. Keeping the full solve for such pixels gives 0.447 and 0.461 and hurts the
       fan. Flagging them invalid gives 0.400 and 0.382 on the scored pixels, but sends
       13,160 and 11,826 moving-edge pixels and 429,576 fan pixel-frames without a
       depth. It stays a possible setting, listed in the known issues.
     - ``runs/model/review.md``, variants ``stepped_unsure_full`` and
       ``stepped_unsure_invalid``
   * - C6
     - The near-word line buffer had no organisation or EBR count, and a ring of 1,280
       words read at random positions overwrites row r - 2 with row r + 2.
     - medium
     - The organisation and the EBR count are given with the RTL (specification,
       *Opening and delay line*).
     - ``tests/test_pipe_smoke.py``
   * - C7
     - A depth of exactly 60,000 can come out of the near solve (dtn of 15,000 with a
       count of 3).
     - low
     - ``depth_corr`` is reduced below 60,000 in stage 1 and in stage 2. ``near_depth``
       can be 60,000 and is never sent.
     - ``tests/test_spatial_spec.py``
   * - C8
     - An edge that arrives at subframe 7 leaves the new surface in one subframe, so no
       phase is right and the phase gate rejects both neighbours (2.0 m box in front of
       a 3.0 m wall reads 2,620 to 2,674 mm).
     - low
     - None. It is a limit of any correction from subframes 6 and 7, listed in the
       model run record's breakdown by arrival subframe.
     - ``runs/model/README.md``
   * - C9
     - About 10% of unchanged pixels fail the residual test under noise and get the near
       phasor's whole weight, with its larger noise.
     - low
     - None. The weight matters only for pixels sent corrected. Still pixels keep the
       full solve.
     - ``make model-run``, still-pixel error counts
   * - C10
     - The corrected flag no longer implies motion. A host that reads bit 1 as motion
       would stop for fans, whose pixels step in most frames.
     - low
     - The interface document states that bit 0 alone gives motion and what bit 1
       means.
     - None: the fix is the wording of the interface document, section *Result word*,
       which no simulation can show. ``test_word_layouts_match_model`` in
       ``tests/test_docs.py`` checks that the motion flag is bit 0 of that word in the
       model, not what the text says of bit 1.
   * - C11
     - A step in the illumination or in ambient light between subframes (for example
       120 Hz flicker with a ripple above about 10% of a 1,000-count ambient) sets a
       step bit on every lit pixel, so no pixel is verified and no static pixel stores
       its last good value.
     - medium
     - None yet. The scenes have no flicker. A common-mode test of the steps over a row,
       or a register that turns the step check off, are the candidates. Listed in the
       known issues.
     - None: no mitigation is built, so there is nothing to test. No scene has flicker.
   * - P1
     - A row of another frame leaves the open frame open when the new frame does not
       take the other buffer (its first row is not subframe 0, it is dropped, or frame
       n + 2 arrives while n is open), so frame n's last rows wait past 22.2 ms.
     - medium
     - Every open buffer whose frame number differs is closed when a row of another
       frame arrives.
     - ``make model`` (frames model), and the SDRAM testbench cases ``lost_start`` and
       ``held_buffer``, each shown to fail on the old rules. ``lost_start`` also counts
       ``frame_no_start`` (one) and the other cases none.
   * - P2
     - ``close_frame`` that meets a subframe 7 row being written is undone by the
       row's release mark, so the reader waits for a row that never comes and the
       head drops every frame until a mem reset. Holding the close until the row's
       mark deadlocks instead when the head is pulled mid-row, because that row's end
       only comes when the head returns.
     - high
     - The close applies at once, and a mark that arrives for a closed buffer changes
       neither its release nor its row mask.
     - ``make model`` (frames model, with a head lost for good mid-row), and the SDRAM
       testbench cases ``close_in_row``, ``stall_in_row`` and ``head_lost``, each shown
       to fail on the old rules.
   * - P3
     - In ``cdc_fifo`` the write side zeroes its pointer a clock before it drops its
       clear flag, and the read side could reopen on the flag with ``rd_filled`` taken
       from the old pointer, delivering words from before the clear.
     - high
     - The read side also waits for the zero pointer.
     - ``make model`` (FIFO model), ``tests/test_rx.py`` with a synchroniser stand-in
       that delays pointers a clock more than flags, and a planted copy of the old
       condition.
   * - K1
     - With ``TRIG_PERIOD`` 0 the period acts as 125,000 clocks, and an ``ILLUM_LIMIT`` above it restarts the on-time at every period start, so ``illum_en`` stays high (100% duty). A legal 2,000,000-clock period at the ceiling gives 62.5%, and toggling ``TRIG_RUN`` every 10 ms restarts the on-time at any period.
     - high
     - An on-time budget independent of the trigger: it gains 9 a clock off and loses 11 a clock on, capped at 11 times the ceiling, and the enable needs 11 in hand, so the duty stays at most 45% and no stretch exceeds the ceiling. Once the budget has run dry, the enable stays off until the next period start.
     - ``tests/test_ctrl_head_io.py`` scenarios ``duty_zero_period``, ``duty_short_period`` and ``duty_toggle``, which fail on the old RTL (124,900, 80,000 and 124,970 of 125,000 clocks on). Over the second 100 ms they allow 45% plus a twentieth of the budget held at its start.
   * - K2
     - The eth_tx row of *What a reset of one domain does* said only that queued rows are lost and that triggers and illumination stop until the reset ends. An eth_tx reset also powers every head down, resets the PHY for at least 15 ms and returns ``TRIG_RUN``, ``ILLUM_LIMIT`` and ``HEAD_ENABLE`` to their reset values.
     - medium
     - The row now lists the head power-down, the PHY reset, the link losses and what the host must set again.
     - Top-level eth_tx reset alone, ``tests/test_top_resets.py`` (checks the stream, the first access after the reset and the illumination interlock, with the host setting the trigger and illumination again afterwards). A pin monitor in the top-level testbench checks in every run of that file that ``pwr_en``, ``rst_n``, ``trig`` and ``illum_en`` of every head are low 0.5 ns after the eth_tx reset falls and in every clock of it, with ``phy_rst_n`` low and the I2C lines released, and that MDC never rises while ``phy_rst_n`` is low. ``pin_problems`` then times the pins in eth_tx clocks (``TIME_SCALE`` 1,000): after the reset and after the power-up each head is powered 1,250 clocks after the reset ends and its sensor released 2,625 clocks after, ``phy_rst_n`` rises after 1,251 clocks and the first MDC edge comes 625 to 653 clocks after that. The monitor failed on a copy of ``ctrl_head_io`` whose power sequencer takes its reset synchronously, and ``test_pin_check_rejects_bad_records`` shows the timing check failing on bad records.
   * - K3
     - The clock and reset plan drove ``rst_n`` from the mem reset and ``pwr_en`` from ``HEAD_ENABLE``, against the power sequencer of the specification, so a mem reset alone would pulse every sensor reset for 0.3 us.
     - medium
     - One rule in both documents: the power sequencer drives both pins and only the eth_tx reset resets it. ``head_ready`` is listed with its crossing.
     - ``tests/test_ctrl_head_io.py`` scenarios ``power`` and ``eth_reset``. At the top level ``pin_problems`` in ``tests/test_top_resets.py`` allows ``pwr_en``, ``rst_n`` and ``phy_rst_n`` to change only at an eth_tx reset and in the power-up sequence after it, and the I2C lines to fall never, since those runs make no I2C transfer. The mem, proc, receive-domain and eth_rx resets of that file pass, and the check failed on a copy of ``itof_top`` that takes ``rst_n`` low with the mem reset.
   * - K4
     - A calibration load started by op 6 writes a heads gains, offsets and commit while the host may write the same registers, so a host write is silently overwritten, or a host commit activates a table half from the record and half old.
     - medium
     - While the loader owns a head, host writes of its ``GAIN_A``, ``GAIN_B``, ``OFFSET`` and ``CONTROL`` bit 1 are answered busy and change nothing.
     - ``tests/test_ctrl.py`` scenario ``load_hold`` (8 errors on the old ``ctrl_regs``), and the flash testbench check that every loader write happens with its heads bit set.
   * - K5
     - A ``PHY_RESET`` write started the pulse at once, so its reply was dropped with the link, and a host that repeats unanswered requests reset the PHY for ever.
     - medium
     - The write is answered first and the pulse starts 16 us later.
     - ``tests/test_ctrl_global.py`` scenario ``phy_reset`` (the answer leaves before the pulse; fails on the old RTL).
   * - K6
     - The illumination window closes at the next period start, so a head whose phase is late in the period gets less than ``ILLUM_LIMIT``, which no document said.
     - low
     - The specification states the effective limit, min(``ILLUM_LIMIT``, ceiling, period less phase).
     - ``tests/test_ctrl_head_io.py`` scenario ``illum``.
   * - K7
     - After a restart or a ``TRIG_RUN`` change in mid-period the enable can rise late in an open window, so the first exposure is partly dark while its frame is sent unflagged.
     - low
     - Stated as a limitation in *Illumination interlock*. The late stretch can leave the on-time budget short for the next frame. A budget that ran dry used to let the light on again once it was full, late in the same window, which split the light of the following frames (three frames at the 40% duty of the top-level reset runs, 969 to 974 of 1,000 clocks in the mem scenario on 615397d). It now keeps the light off until the next period start, so only the next frame is cut short.
     - ``tests/test_ctrl_head_io.py`` scenario ``illum_late`` (link trained in mid-window), which requires one stretch in each frame and exactly the limit from the second window after the late one. It fails on the old dry rule (9,719 and 9,720 clocks in two stretches). The partly dark first exposure is not tested.
   * - K8
     - A restart flushes a row that the receiver has accepted but not yet copied into its FIFO (4.29 us of every 6.45 us at the full line rate), so that row goes out flagged invalid, where the interface said the frame is sent in full.
     - low
     - The interface now says that the last one or two accepted rows before a restart may be lost.
     - The restart scene of ``tests/test_top.py`` compares with the model, which has the same rule. ``tests/test_restart_verdict.py`` runs one head from its pins to its result FIFO (``itof_head`` with the head link and SDRAM models) and restarts it 2 us after the verdict of row 4 of subframe 7, and in a second run of row 7. Of the rows accepted before the restart at most the last two may be missing in SDRAM (one was, the row being copied), every row marked good must match its packet, the closed frame must leave as eight whole rows flagged invalid exactly where a subframe row is missing, and the next frame must be written and sent whole. Calibration never stalls in these runs, so a second row lost in the receive FIFO is not exercised. The check failed on a copy of ``sdram_frames`` whose close releases no rows.
   * - K9
     - A restart written in the clocks before a mem reset waits out the reset in the command slot and then runs, and ``RESTARTS`` counted a restart whose later steps never ran.
     - low
     - The specification defines the outcome near a reset edge and ``RESTARTS`` counts restarts taken. The command crossing acknowledges a restart only in the mem clock in which ``head_restart`` takes it, so one that has not arrived when a mem reset starts runs after the reset, and ``CONTROL`` bit 0 clears when the head has the restart, not when the handshake ends.
     - ``tests/test_head_restart.py`` writes a restart at every eth_tx clock around each edge of a mem reset of 40 and of 23 mem clocks, at the start edge 39 more times from 4.3 to 7.8 clocks ahead with the reset phase stepped over a mem period, and 48 more times at random clocks and random reset phases, through ``ctrl_head``, ``head_restart`` and ``head_counters``, and checks the outcome, ``CONTROL`` in the reset and ``RESTARTS`` (scenarios ``mem_reset_start`` and ``mem_reset_end``). ``mem_reset_start`` fails on the earlier RTL, where a restart written 3.5 to 5.2 eth_tx clocks before the reset was answered done and lost and one written up to 8.5 clocks before read 1 in ``CONTROL`` through a reset after which it did not run. ``tests/test_rx.py::test_cdc_handshake_take`` checks the delayed acknowledge of the crossing under random resets.
   * - K10
     - The high-water example contradicted the clear rule, the documents gave two snapshot formats and bounds, two eth_tx counters were missing from the list, and a write-1 clear of ``I2C_STATUS`` in the clock of a new NACK had no stated outcome.
     - low
     - One snapshot format (one counter a word, 1.5 us), all five eth_tx counters listed, the example corrected, and a hardware set wins over a same-clock clear.
     - ``tests/test_ctrl.py`` scenarios ``counter_clears`` and ``snapshot_age``. ``tests/test_ctrl_head_io.py`` scenario ``i2c_nack_clear`` writes 2 to ``I2C_STATUS`` in each clock from three before to three after the NACK of an address byte on a head with no sensor. Bit 1 must stay set after the write in the NACK's clock and every earlier one and be clear after a later one. It failed on a copy of ``ctrl_head_io`` in which the clear wins.
   * - K11
     - The calibration load figures ignored the crossing of each ``OFFSET`` write (1.74 ms, not 1.53 ms for four records), and three unanswered requests in a row put a reply outside the 25 us bound.
     - low
     - Figures corrected; the 25 us bound excludes status 3.
     - ``test_calibration_load_time`` in ``tests/test_ctrl_global.py``: ``ctrl_flash_tb`` loads four good records and then four blank ones through a master port that answers as the register file is specified to (5 clocks after the request, an ``OFFSET`` write busy for 16 clocks after the one before it), and with ``+host_busy`` 15 clocks later on every write. The loads took 1.698 ms (about 1.74 ms stated), 1.843 ms with the host busy (2.05 ms bound) and 1.329 ms for the blank records (1.33 ms). The register file itself is not in this testbench, so the figures rest on its stated timing. The check failed when the loader waited four clocks more before each write (1.780 ms).
   * - K12
     - ``trig`` was driven while a heads ``pwr_en`` was low, which can feed the heads rail during its off time.
     - low
     - ``trig`` is held low unless the head is booting or ready.
     - ``tests/test_ctrl_head_io.py`` scenario ``trig_power`` (fails on the old RTL).
   * - R1
     - The eye search always stepped later first, and the start after lock lies just past the late edge, so it crossed 34 to 40 failing phases and lost a frame at each, about 40 s for a host that sends one request a second.
     - medium
     - The hunt steps earlier first and turns after 16 steps, so at most h + 4 frames are lost from a start h phases past the late edge (12 at the budgets latest start).
     - ``tests/test_rgmii_align.py`` at 45% duty and a 2.0 ns clock path with three traffic patterns, and a PLL lock loss at the late-edge probe (the old RTL loses 59 and never realigns).
   * - R2
     - The interface promised a reply within 25 us and named no search, while the port loses requests after every link-up and failed frame.
     - medium
     - *Register access* describes the search, the requests it can lose and the host rules.
     - ``test_requests_at_link_up`` in ``tests/test_eth.py``, in the Ethernet testbench rather than at the top level: eth_rx comes from the PLL 4 model, which the search steps, through 2.0 ns of clock tree, and the PHY's pins are valid only 1.2 ns either side of each RXC edge at 45 % duty. At power-up and after a link loss the host sends sixteen writes and sixteen reads at once and repeats each unanswered one after 30 us. Both link-ups start 8 phases past the eye. Every request is answered with the right data within 60 attempts, and once the port is aligned sixteen reads are answered within 25 us. The PHY model draws its pin changes from the simulator's generator, and the phase seven steps earlier than the start lies 0.03 ns past its window, so it passes some frames and fails others. On the RTL of 843c4b5 the Icarus run loses 11 attempts at each link-up against the bound of 12. The Verilator run of the same bench loses 13 at each, because the hunt fails that phase and the late edge walk then loses one more frame there before two pass. The bound does not allow for such a phase, and the Verilator case is kept as an expected failure. With the hunt walking later first both runs lose 33 to 35 and fail.
   * - R3
     - The budget took RXC as an ideal clock that PLL 4 follows exactly, while RGMII allows cycles of 7.2 to 8.8 ns and stretched cycles.
     - medium
     - RXC continuity and a 50 ps cycle jitter are assumed PHY requirements, marked as such in the budget.
     - ``tests/test_io_budget.py`` (the checker lists the requirements and refuses one given a source). The simulation cannot show it: the PLL model follows every edge.
   * - R4
     - The search measures the duty of the moment; a later duty change of 5% leaves a negative hold margin.
     - low
     - A duty drift after the search of 0.5% is an assumed PHY requirement; the smallest margin is +0.04 ns.
     - ``tests/test_io_budget.py``.
   * - R5
     - Any failed frame restarted the search, and a line error during the edge walk was taken as an eye edge, parking the sample up to 1.5 steps off the middle.
     - low
     - An edge needs two failures at its phase, and an aligned port restarts only on a second failure within 8 frames. Telling sampling failures from other errors needs a new output of ``eth_rx`` and is not done.
     - ``tests/test_rgmii_align.py`` (bad FCS after alignment and during the late-edge walk; the old RTL parks 0.67 ns off the middle).
   * - R6
     - A step did not fit between back-to-back frames, so each edge probe lost two frames in a burst.
     - low
     - Every frame that starts after a step has settled is judged, and PHASESTEP waits while RX_CTL is high.
     - ``tests/test_rgmii_align.py`` with bursts of 16 back-to-back frames (no step inside a frame; the old RTL steps inside frames up to 45 times).
   * - R7
     - A PHY that links at 100 or 10 Mb/s gives RXC at 25 or 2.5 MHz, below PLL 4s range, while BMSR still reports the link up.
     - medium
     - After every PHY reset ``ctrl_mdio`` advertises 1000BASE-T full duplex only and counts the link up only when register 10 shows a gigabit partner. A check of the RXC frequency is not built.
     - ``tests/test_ctrl_global.py`` scenarios ``phy_reset`` and ``gigabit_only``.
   * - R8
     - Four figures of the RGMII section disagreed with its terms (eye in steps, pin spread, cell rows, row 11 of this table).
     - low
     - Derived again from the terms; a data-to-data board rule keeps the spread at 0.05 ns.
     - ``tests/test_io_budget.py``.
   * - R9
     - No register shows the receive frame and error counts or the search state, so a host cannot tell a search from line errors.
     - low
     - ``RX_STATUS`` (aligned, resumed, search step and phase), ``RX_FRAMES`` and ``RX_ERRORS`` in the global block, crossed from eth_rx in one snapshot and read 0 while eth_rx is in reset.
     - ``tests/test_eth.py::test_receive_status`` (copies against eth_rx during and after a search, a bad FCS, an eth_rx reset), ``tests/test_ctrl.py`` scenario ``receive_port``, and reads in the top-level register case and the reset runs.
   * - R10
     - An eye-search step shortens one eth_rx cycle to 7.83 ns, while nextpnr timed eth_rx at 8.0 ns.
     - low
     - The LPF constrains the eth_rx net at 127.7 MHz, checked by the pin checker.
     - ``tests/test_pins.py`` case ``rx_net_frequency``, and the eth_rx figure of every place and route.
   * - R11
     - Found in the top-level reset runs: an eth_rx reset leaves PLL 4 at the parked phase but cleared the search, which walked both edges again and lost two requests at each, the first pair about 1 ms after the reset, where the host's next requests came.
     - medium
     - The search keeps, in three flops without reset, that it has aligned, and takes up the phase it finds after a reset. Its first failed frame starts a hunt. It searches again instead when the static phase lay inside the first eye more than a step from the middle, where a PLL that relocks at its static phase would sample off the middle unnoticed.
     - ``tests/test_rgmii_align.py::test_restart_after_alignment`` (reset and relock in four eye positions, and a planted resume that ignores the rule), and ``tests/test_top_resets.py``, whose host counts any request not answered within 25 us as a failure (the earlier RTL fails it).
