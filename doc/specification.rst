Specification of the four-head iToF image
=========================================

The design
----------

The image takes raw subframes from four camera heads, removes the motion artifacts
pixel by pixel and sends depth, amplitude and flags to the host over one gigabit
Ethernet port. Each head has its own receiver, its own SDRAM channel and its own 90 MHz
pipeline. The heads meet only at the Ethernet MAC and at the register file, and neither
of these ever waits on a head clock, so a head whose cable is pulled stalls nothing.

A head sends eight subframes a frame, four phases (0, 90, 180 and 270 degrees) at each
of two modulation frequencies. We use 100 MHz for subframes 0 to 3 and 80 MHz for
subframes 4 to 7. Alone they are unambiguous over 1.5 m and 1.875 m, and together over
7.5 m. A sample is one pixel of one subframe and holds taps A and B of 12 bits each.

It helps to follow one pixel through the image. Pixel (r, c) of frame n arrives eight
times, once in row r of each subframe. Each time it is calibrated, packed and written to
the head's SDRAM. When row r of subframe 7 is in, the pipeline fetches the eight samples
and the pixel's 128-bit model word, computes the full two-frequency solve, compares the
pixel with the four background modes of its model word and updates them. Two rows and
two pixels later, once the 3x3 opening has cleaned the motion mask around it, the pixel
leaves as a 32-bit result. A static pixel carries the full solve, which also becomes its
stored last good value. A moving pixel carries a blend of the last good value with a
solve from the subframes nearest in time.

.. list-table:: Device
   :header-rows: 1

   * - Resource
     - Part
     - Estimated use
   * - LUTs
     - 83,640
     - 52,800 (63%)
   * - EBRs (18 kbit)
     - 208
     - 124 (60%) in the requirements and re-derived below
   * - 18x18 multipliers
     - 156
     - 104 (67%)
   * - PLLs
     - 4
     - 4
   * - CLKDIVF
     - 2 a side
     - 4
   * - User pins
     - 365
     - 297 (81%)

.. list-table:: Units
   :header-rows: 1

   * - Unit
     - Module
     - Count
     - Clock
     - Contents
   * - LVDS receiver and framing
     - ``head_rx``
     - 4
     - rx0 to rx3, mem
     - IDDRX2F, DELAYF lane training, word alignment, packet check, link monitor,
       sample FIFO
   * - Tap calibration and packing
     - ``tap_cal_pack``
     - 4
     - mem
     - offset tables, tap gains, settings capture, 4:3 packing
   * - SDRAM controller and arbiter
     - ``sdram_head``
     - 4
     - mem
     - command engine, refresh, write and read ports, frame buffer bookkeeping
   * - Motion detector, solve and blend
     - ``pixel_pipe``
     - 4
     - proc
     - phasor sums, CORDIC, divider, unwrap, blend, mode update, opening, delay line
   * - Gigabit MAC and UDP output
     - ``eth_top``
     - 1
     - eth_tx, eth_rx
     - RGMII, CRC, ARP, UDP stream, register port, head row queues
   * - Control and registers
     - ``ctrl_regs``
     - 1
     - eth_tx
     - register file, head I2C, SPI flash, frame triggers, illumination, MDIO

Every format seen at the pins or shared between units (line packet, sample packing,
model word, result word, UDP stream, register map, internal stream words and SDRAM
address map) is defined in the *Interface of the four-head iToF image*. The pixel
arithmetic is defined bit for bit by ``model/itof/pixel.py``. This document explains
the design and derives its sizes.

Rates
-----

At 320x240 pixels and 45 frames/s a head delivers 76,800 x 8 x 45 = 27.65 M samples/s,
which is 3.456 M pixels/s once the eight samples of each pixel are gathered. The frame
period is 22.22 ms and a subframe starts every 2.778 ms.

A line packet is 968 bytes, 484 on each lane, and takes 6.453 us at 600 Mb/s. At the
full line rate a subframe therefore takes 240 x 6.453 us = 1.549 ms, and the link is
silent for the remaining 1.229 ms of the subframe period. A head may also spread its
rows evenly, at 11.57 us a row. Both cases have to work.

Each pipeline takes one pixel every 20 clocks at 90 MHz, which is 4.5 M pixels/s and
30% above the average of 3.456 M. A row takes 320 x 20 / 90 MHz = 71.1 us and a frame
17.07 ms.

The requirements quote several derived figures. We recomputed all of them. They agree,
except that the pin count splits differently. We keep the requirements' total, which is
what the board sees, and record the split here.

.. list-table:: Check of the requirements' figures
   :header-rows: 1

   * - Figure in the requirements
     - Recomputed
     - Result
   * - 27.6 M samples/s a head
     - 320 x 240 x 8 x 45 = 27.65 M
     - agrees
   * - 664 Mb/s a head
     - 27.65 M x 24 bits = 663.6 Mb/s
     - agrees
   * - 110.6 M samples/s for four heads
     - 4 x 27.65 M = 110.6 M
     - agrees
   * - 442 Mb/s out
     - 4 x 3.456 M x 32 bits = 442.4 Mb/s of result words
     - agrees, payload only (469 Mb/s on the wire, see `Output`_)
   * - 2.21 Gb/s SDRAM traffic
     - 0.664 + 0.664 + 0.442 + 0.442 = 2.212 Gb/s
     - agrees
   * - 2.98 Gb/s at 70%
     - 133.33 MHz x 32 bits x 0.7 = 2.987 Gb/s
     - agrees
   * - 39 of 256 Mbit
     - 29.49 + 9.83 = 39.3 Mbit
     - agrees
   * - a sample's 3.3 clocks
     - 90 MHz / 27.65 M = 3.26
     - agrees
   * - 63% of the LUTs
     - 52,800 / 83,640 = 63.1%
     - agrees
   * - 52,800 LUTs, 124 RAMs, 104 multipliers
     - 4 x 11,700 + 6,000, 4 x 26 + 20, 4 x 26
     - agrees
   * - 297 of 365 pins as 24 + 28 + 224 + 15 + 6
     - 24 + 28 + 224 + 15 + 5 + 1 = 297
     - total agrees. The flash has 5 package pins and its clock uses the dedicated
       MCLK pin, so the sixth pin of that group is the 25 MHz oscillator input.

The plan quoted two rounded figures that we correct here. A subframe at the full line
rate takes 1.549 ms once the packet header and CRC are counted, not 1.54 ms. The sample
write rate during such a subframe is 7,680 bits per 6.453 us, which is 1.190 Gb/s and
not 1.2 Gb/s.

Clocks and pins
---------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Logic
   * - rx0 to rx3
     - 150 MHz
     - head clock pair, ECLKSYNCB at 300 MHz, CLKDIVF divide by 2
     - receiver and framing
   * - mem
     - 133.33 MHz
     - PLL from the 25 MHz oscillator
     - link monitors, calibration, packing, SDRAM controllers
   * - mem_ext
     - 133.33 MHz, shifted
     - same PLL
     - SDRAM clock pins
   * - proc
     - 90 MHz
     - PLL from the 25 MHz oscillator
     - pixel pipelines
   * - eth_tx
     - 125 MHz, and a 90 degree copy for TXC
     - PLL from the 25 MHz oscillator
     - MAC transmit, UDP, register file, control
   * - eth_rx
     - 125 MHz
     - PHY RXC on URC_GPLL0T_IN through the fourth PLL
     - MAC receive

The PLL settings, the crossings and the reset sources are given in the *Clock and reset
plan*. No DDRDLLA is used, because a DLL locked to one head's clock would fail with that
head.

LVDS of heads 0 and 1 sits in bank 7 and of heads 2 and 3 in bank 2, each head's clock
on its own PCLK pair in the same bank as its lanes. This leaves banks 3 and 6 for SDRAM,
and each head's memory lies on its own side of the die. Sites and I/O settings are in
the *Pin and bank plan*.

.. list-table:: Banks
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Use
     - Pins used
   * - 7
     - left, upper
     - 2.5 V
     - heads 0 and 1 LVDS and control, oscillator
     - 27 of 48
   * - 6
     - left, lower
     - 3.3 V
     - SDRAM channel 0
     - 56 of 64
   * - 0
     - top, left
     - 3.3 V
     - SDRAM channel 1
     - 56 of 56
   * - 1
     - top, right
     - 3.3 V
     - SDRAM channel 3 except its command pins
     - 48 of 48
   * - 2
     - right, upper
     - 2.5 V
     - heads 2 and 3 LVDS and control, RGMII PHY
     - 41 of 48
   * - 3
     - right, lower
     - 3.3 V
     - SDRAM channel 2, channel 3 command pins
     - 64 of 64
   * - 8
     - bottom, left
     - 3.3 V
     - SPI flash, its clock on the dedicated MCLK pin
     - 5 of 13
   * - 4
     - bottom, right
     - 3.3 V
     - spare
     - 0 of 24

Receiving a head
----------------

The receiver deserialises the two 600 Mb/s lanes with IDDRX2F in the head's 150 MHz
domain. Each lane is centred in its eye with a DELAYF, using the training byte ``0xF0``
that the head sends between packets, and finds its byte boundary from the same byte.
The receiver then looks for the start bytes, reassembles the packet from the two lanes
and checks its CRC. Whole-byte skew between the lanes is taken up by a deskew that is
set from the start bytes of a packet, and that packet is framed at once, not lost.

Training sweeps the 128 taps of both DELAYFs together and judges each tap on a window
of 16 byte slots. A window in which neither lane looks like the training byte is taken
to be part of a packet and is tried again without counting, so the sweep pauses while
packets pass and goes on in the idle gaps. In idle a whole sweep, the centring and the
check of the boundary take 47 us. Under traffic training ends about that much idle time
after the last run of back-to-back packets, which at the full line rate is a subframe
of 240 rows (1.549 ms). The bound under traffic is therefore 1.60 ms. The receiver
testbench releases the receive domain inside a run of 60 back-to-back packets and sees
training end 47 us after the run, with both eyes 66 taps wide.

.. list-table:: Receiver limits
   :header-rows: 1

   * - Quantity
     - Value
   * - training in idle
     - 47 us
   * - training under traffic
     - up to the end of the run of back-to-back packets, plus 47 us, 1.60 ms at the
       full line rate
   * - retrain
     - 8 failed packets in a row, 3 failed searches for the start bytes in a row, or
       2,048 byte slots (27.3 us) while trained with no passed packet and no run of
       four training bytes on both lanes
   * - eye of a lane
     - 66.7 taps of 25 ps in the simulation models, 62 to 67 accepted by the testbench

Accepting a packet
~~~~~~~~~~~~~~~~~~

The rules by which packets open, fill and close frames are part of the interface
document, section *Frames on the head link*. Two of them need a word of explanation.

Every decision about frames is taken on accepted packets only, which are those with
good start bytes and a good CRC. The receiver therefore holds one whole row and hands
it on only after its CRC has been checked. Without this, one bit error in a header would
close a healthy frame, or write a row into the frame buffer that the pipeline is
reading (row F1 of the *Design review*).

The receiver writes each row into a hold buffer of 512 words and moves it into the
receive FIFO only when the packet has passed. The verdict is taken one byte slot after
the CRC, because the byte pair that follows a packet must be training bytes or the next
packet's start bytes. A failed packet leaves nothing in the FIFO, only a one-clock
event in mem.

.. list-table:: Failed packets
   :header-rows: 1

   * - Failure
     - Seen as
     - Event and counter
   * - CRC
     - the CRC over bytes 2 to 967 does not leave zero
     - ``crc_error``, ``CRC_ERRORS``
   * - header
     - subframe byte bits 4:0 not zero, or row above 239, with a good CRC
     - ``row_malformed``, ``ROWS_MALFORMED``
   * - long
     - the byte pair after the CRC is neither training bytes nor start bytes
     - ``row_malformed``, ``ROWS_MALFORMED``
   * - short
     - start bytes after four pairs of training bytes inside the packet
     - ``row_malformed``, ``ROWS_MALFORMED``, and the new packet is framed at once

A long packet is counted as malformed even when its CRC fails. The packets that follow
a long packet are lost until four pairs of training bytes have passed, and the retrain
rule applies meanwhile. A short packet followed
by fewer than four pairs of training bytes is not seen as short: it fails its CRC, and
the next packet, whose start bytes were taken as data, is lost with it. Sample data
that holds the training byte on both lanes for four pairs followed by the start bytes
would cut a good packet short. Both are accepted as they are. A short packet whose next
start bytes come only at or after the end of a whole packet's length is framed over the
training bytes as a whole packet, fails its CRC and counts in ``CRC_ERRORS``, and the
next packet is taken as usual. The link monitor counts CRC failures and malformed
packets alike in its run of failed packets.

The hold buffer costs one EBR a head. The receive FIFO was cut from 1,024 to 512 words
to pay for it, so the receiver still takes two. The hold buffer copies into the FIFO at
one word in two clocks, faster than the one word in three that a packet brings, so the
buffer empties while the FIFO has room. A row is dropped whole and counted in
``overflow`` when the buffer fills. By this derivation, which no test measures, that
takes a reader that has stopped for about 1,000 words (512 in the FIFO and 510 in the buffer), 20 us at the 50 M words/s of
back-to-back packets.

The mem side also checks the shape of every row that it takes from the receive FIFO (a
row start, 320 samples and a row end). Calibration pads a row that ends early, or that
the next row start cuts, with zero samples up to 320, and drops the samples of a row
past the 320th. Either way it marks the row end failed, so the row is never marked
good in its frame buffer and its output row is sent flagged invalid. Samples outside a
row are dropped, and the next row start begins a row afresh. The link is kept up, and
the row counts only in ``ROWS_INVALID``, with every other row sent flagged invalid.

We keep the link because the receiver has already checked the length and CRC of every
packet on the wire, so a row of the wrong shape at the FIFO's output can only come from
a fault inside the image, such as a jump of the FIFO's pointer. Such a fault spoils one
row, and the framing recovers at the next row start. A link loss would retrain the head
and drop frames for it. A packet whose (subframe, row) is not later than the last one
is dropped. Together these stop false words from a corrupted FIFO pointer in the time
before the link monitor has seen the bad clock (row F2 of the *Design review*).

Frames
~~~~~~

A frame is complete when row 239 of subframe 7 has been written. It closes earlier on
the next frame's first packet, on a gap or on a link loss. Every row that then misses
one of its eight subframe rows is processed flagged invalid and leaves its model words
as they were.

The gap timeout has to be longer than the longest silence of a healthy head. At the full
line rate a subframe takes 1.549 ms but subframes start every 2.778 ms, so a healthy
link is silent for 1.229 ms between subframes. The interface does not bound the head's
readout timing more closely than the subframe period, so we take a timeout longer than a
whole subframe period, ``GAP_TIMEOUT`` = 3.0 ms. The margin is 0.22 ms over the period
and 1.77 ms over the full-rate silence. The cost is latency when a head stops sending,
which the `Latency`_ budget shows is still inside the limit.

Only accepted packets count here. A failed packet neither opens, closes nor extends a
frame, and the gap runs from the last accepted packet.

Row r of a frame is ready for the pipeline when row r of subframe 7 has been written,
when a later row of subframe 7 has been accepted, or when the frame closes. A frame
buffer is reused only after the pipeline has released it. A row that arrives for a
buffer that has not been released is dropped and becomes a missing row.

The SDRAM reader sends every frame that opened as exactly ``ROWS`` rows, in order, and
each row carries its frame number and row index in its row start. The pipeline takes
the row, the chunk and the first pixel of a frame from these markers and never from a
count of its own, so a frame cut short upstream (by a reset of mem, for example) cannot
shift the frames after it. A head that sends the wrong number of rows is handled at the
frame buffers:

.. list-table:: Frames of the wrong shape
   :header-rows: 1

   * - Case
     - Result
     - Counted in
   * - fewer rows than ``ROWS`` in a subframe
     - the missing rows go out flagged invalid
     -
   * - a row index of ``ROWS`` or more
     - the packet is dropped, and it neither opens nor closes a frame
     - ``ROWS_MALFORMED``
   * - a row repeated, or sent after a later row of its subframe
     - the packet is dropped (it is not later than the last one), and the row it
       should have been goes out flagged invalid if it never came
     -
   * - subframe 0 lost
     - the frame never opens and is not sent. Its first packet closes the frame before it.
     - ``FRAMES_NO_START``, once a frame number
   * - subframe 0 arrives while its buffer is still held by the pipeline
     - the frame is dropped
     - ``FRAMES_DROPPED``

A frame number that took a buffer is never counted as lost, so the stragglers of a
frame that has just closed are dropped without a count. The no-start count is taken at
the first accepted packet of the frame whichever buffer state it meets.

A row cut by a lost link or a head restart is ended at once, by a failed row end that
the restart puts in front of calibration, so the writer finishes its last words within
a few microseconds and the open frame is closed only after that. The rest of a cut row
can therefore never land in a buffer that another frame has taken. A buffer is freed
only when the pipeline has read its frame and the write-back of its last row is in, and
a frame can only take a buffer through the writer's next row start, which comes after
the cut row has ended. A simulation assertion in ``sdram_frames`` checks that no row ends
in a buffer that another frame holds.

Frame settings
~~~~~~~~~~~~~~

All head settings (``GAIN_A``, ``GAIN_B``, ``MATCH_TH``, ``AMP_MIN``, ``BLEND_GAIN`` and
``CRT_TOL``, the ``head_cfg_t`` of the package) are captured once a frame, in mem, when
the frame opens. The host writes a shadow offset table, and a commit copies it into the
idle bank in 642 mem clocks (4.8 us). The banks swap when the next frame opens after the
copy, so a frame keeps one table throughout. The captured settings are kept with the
frame buffer. Calibration of every row of the frame uses its gains and offsets, and the
same 74 bits travel to the pipeline as the three settings words after the frame start
word. Calibration and pipeline therefore always use one set of values for a frame, even
if the host writes between subframe 0 and subframe 7. Which frame a host write reaches
is stated in the interface document, section *Configuration changes*.

Calibration and packing
-----------------------

Calibration subtracts the column's dark offset from each tap, clamps at zero, applies
the tap gain (unsigned 2.14) and saturates at 4095. A sample with a raw tap at 4095 is
passed on as both taps at 4095, and such a pixel is flagged invalid. Packing puts four
24-bit samples into three 32-bit words, so a row of 320 samples becomes 240 words and
the SDRAM stores exactly 24 bits a sample.

Each sample needs the A and B offsets of its column, and calibration takes up to one
sample a mem clock when a checked row is handed over. The A offsets and the B offsets
therefore sit in two block RAMs that are read together, each holding both banks of 320
entries. The host writes a third block RAM, the shadow table of 640 entries, and a
commit copies it into the idle bank one entry a clock. The unit takes 3 EBRs.

Memory
------

Each head owns a 4-bank 2M x 32 SDR SDRAM at 133.33 MHz, CL3, with 4096 rows of 512
columns in each bank. The address map is in the interface document. It holds two frame
buffers and one model buffer. For example, row 17 of subframe 5 of frame 1001 lies in
buffer 1, bank 1, SDRAM row 256 x (2 x 1 + 1) + 17 = 785, and the model words of pixel
(17, 100) lie in bank 1, SDRAM row 1041, columns 80 to 83.

.. list-table:: SDRAM use a channel
   :header-rows: 1

   * - Buffer
     - Size
     - Mbit
   * - two frame buffers
     - 2 x 8 subframes x 240 rows x 240 words x 32 bits
     - 29.49
   * - model
     - 76,800 pixels x 128 bits
     - 9.83
   * - total
     -
     - 39.3 of 256

Subframe k sits in bank k mod 4, so the eight row reads of one pixel chunk visit banks
0, 1, 2, 3, 0, 1, 2, 3, and each activate hides behind the burst before it. The frame
buffers use only columns 0 to 239 of rows 0 to 1023. That wastes address space, of
which we have plenty, and keeps every subframe row within one SDRAM row.

Traffic
~~~~~~~

.. list-table:: Traffic a head, Gb/s
   :header-rows: 1

   * - Port
     - Average
     - While processing
     - Processing, lines at full rate
   * - subframe write
     - 0.664
     - 0.664
     - 1.190
   * - subframe read
     - 0.664
     - 0.864
     - 0.864
   * - model read
     - 0.442
     - 0.576
     - 0.576
   * - model write
     - 0.442
     - 0.576
     - 0.576
   * - total
     - 2.212
     - 2.680
     - 3.206

While processing, the pipeline takes 4.5 M pixels/s, which is 864 Mb/s of subframe
samples and 576 Mb/s of model words in each direction. The channel gives 4.267 Gb/s raw
and 2.987 Gb/s at 70%. The average and the processing columns fit at 70%. While lines
arrive back to back the demand is 3.206 / 4.267 = 75.1% of raw, so the controller must
reach 80% efficiency (data clocks over busy clocks) during such lines, which leaves
about 5 points of headroom.

If the controller only reached 70%, the write port would still take its 1.190 Gb/s and
leave 1.797 Gb/s for the 2.016 Gb/s that the pipeline needs, so the pipeline would slow
to 89% while lines arrive at the full rate. The `Latency`_ budget carries that case.

Burst plan
~~~~~~~~~~

The command engine takes transfers of one to eight BL8 bursts (up to 64 words) within
one SDRAM row of one bank. It holds two transfers, and while it issues the bursts of
one it precharges and activates the bank of the next in the free command slots, so a
change of bank costs no idle data cycle. A change of row within the same bank costs
tRP + tRCD, 6 clocks. The timing figures are those assumed in ``sdram_engine`` for a
part of the IS42S32800 class: tRCD 3, tRP 3, tRAS 6, tRC 9, tRFC 10, tRRD 2, tWR 2 and
tMRD 2 clocks of 7.5 ns, a refresh every 2,000 clocks, CAS latency 3 with bursts of 8,
and 100 us before the power-up sequence.

.. list-table::
   :header-rows: 1

   * - Port
     - Priority
     - Transfers
   * - subframe write
     - first
     - one row of 240 words as transfers of up to 64 words in one SDRAM row
   * - model write
     - second while its FIFO holds 256 words or more, otherwise last
     - up to 64 words, within one bank's SDRAM row
   * - subframe and model read
     - third
     - per 64-pixel chunk, eight transfers of 48 words (subframes 0 to 7), then 256
       model words in one or two banks
   * - refresh
     - when due
     - one auto refresh every 2,000 clocks (15 us)

The subframe write port goes first, because a lost sample cannot be recovered. The
model write-back moves ahead of the reads when its FIFO is half full, so the pipeline is
not held up by its own write-back.

We estimate the overhead per processed row at the full line rate as follows. A row
moves 4,480 words for the pipeline and, in its 71.1 us, 11 incoming rows of 240 words,
which is 7,120 data clocks of the 9,481 mem clocks. The overhead is about 120 clocks of
row changes in one bank (a model transfer in the bank of the subframe transfer just
before it), about 130 clocks of read to write turnarounds and about 60 clocks of
refresh. That is an efficiency near 96%, well above the 80% target. The full-length
Verilator run must confirm it from the controller's busy and data cycle counts.

The input FIFO holds 512 words. A checked row reaches it as 240 words within about 320
mem clocks, and the write port waits at most one transfer of 64 words, a refresh, its
own activate and a turnaround, about 87 clocks (0.65 us), before it starts. A whole row
plus the 24 words that arrive at the full line rate in that wait fits with room to
spare.

Pixel processing
----------------

The pipeline of a head takes a stream of frames from its SDRAM channel. Each frame
carries its settings, and each row carries its five chunks of 64 pixels, every chunk
holding the 48 packed words of each subframe and then the 64 model words. Processing is
split around the opening.

* Stage 1 computes everything that does not need the cleaned motion bit: the full
  solve, the nearest-in-time solve, the blend and the mode update. It writes the raw
  motion bit into the opening and about 190 bits into the delay line.
* The 3x3 opening cleans the raw mask.
* Stage 2 chooses the output from the cleaned bit, updates the last good value, and
  writes the model word back and the result out.

The pixel schedule
~~~~~~~~~~~~~~~~~~

A pixel is issued every 20 clocks, and every operation of a pixel issues at a fixed
offset from the start of its slot. The issue control is a slot counter and one
registered "pixel ready" flag, which says that the pixel's eight samples and model word
are in the row assembly buffer and that the write-back and result paths have room for
it. If the flag is low at the start of a slot, the slot stays empty. Nothing stalls
inside the pipe, so no arbitration sits in a timing loop and the offsets never move.

We take 20 clocks rather than the 26 that the average rate allows because of the
latency limit, as the `Latency`_ budget shows.

.. list-table:: Operations of one pixel
   :header-rows: 1

   * - Step
     - Operation
     - Inputs
     - Result
     - Hardware
   * - S1
     - tap differences and tap sum
     - 16 calibrated taps
     - d0 to d7, tap sum
     - adders
   * - V1
     - vectoring, 100 MHz full
     - d0 - d2, d1 - d3
     - t1, m1
     - CORDIC
   * - V2
     - vectoring, 80 MHz full
     - d4 - d6, d5 - d7
     - t2, m2
     - CORDIC
   * - C1
     - two-frequency unwrap
     - t1, t2
     - n1, n2
     - x4, x5, 8-entry table
   * - M1
     - depths and their 5:3 blend
     - n1, t1, n2, t2
     - depth_full, amp_full
     - x12,000, x15,000, x5, x3
   * - V3
     - vectoring, 80 MHz near
     - -2 d6, -2 d7
     - tn, mn
     - CORDIC
   * - V4
     - vectoring, 100 MHz near
     - -2 d2, -2 d3
     - t1n
     - CORDIC
   * - C2
     - near unwrap, residual test, fallback
     - t1n, tn, last good depth, ``CRT_TOL``
     - depth_near
     - x15,000, comparators
   * - P1
     - last good phase at 80 MHz
     - last good depth
     - t_lg
     - x71,583
   * - R1
     - rotation of the last good phasor
     - 2 x last good amplitude, t_lg
     - i_lg, q_lg
     - CORDIC
   * - V5
     - vectoring of the error phasor
     - near phasor minus i_lg, q_lg
     - err
     - CORDIC
   * - D1
     - blend weight
     - err x ``BLEND_GAIN``, mn + 2 x last good amplitude + 1
     - weight, 0 to 16
     - multiplier, saturating divider
   * - W1
     - weighted phasor
     - weight, near and last good phasors
     - ib, qb
     - four 5 x 16 multiplies
   * - V6
     - vectoring of the blended phasor
     - ib, qb
     - tb, mb
     - CORDIC
   * - U1
     - unwrap to the near depth
     - tb, depth_near
     - depth_corr, amp_corr
     - x15,000
   * - Q1
     - mode value and four distances
     - tap sum, amp_full, t1, t2, modes
     - x, four distances
     - adders
   * - Q2
     - mode update
     - distances, ``MATCH_TH``, fill
     - modes, fill, raw motion
     - multiplexers

A pixel therefore needs six vectorings, one rotation and one saturating divide. The plan
had counted four arctangents and two rotations, but the normative arithmetic rebuilds
only the 80 MHz last good phasor and also needs the magnitude of the error phasor. Every
vectoring and the rotation also remove the CORDIC gain with one constant multiply
(``INV_GAIN``). One CORDIC a head takes one operation a clock, so the seven operations
of a pixel issue at seven offsets that differ modulo 20, and the CORDIC is busy 35% of
the time. The divider takes one divide a slot.

The longest dependency chain is P1, R1, V5, D1, W1, V6 and U1, which holds three CORDIC
passes and the divide in series. It is longer than one slot, so a pixel's operations
spread over several slots and several pixels are in flight at once. That is allowed
because every operation's offset is fixed and no two operations of the CORDIC or of the
divider share an offset modulo 20. The full solve (V1, V2, C1, M1) needs no result of
the chain and is fitted into the CORDIC offsets that remain. The mode update (Q1, Q2)
runs in the motion unit from the full solve's phases.

The exact cycle table belongs to the solve unit. The table below is copied from the
header of ``phasor_solve``, which stays the authority if the two differ. The CORDIC
runs one iteration a stage and gives its angle 17 clocks and its magnitude 19 clocks
after issue.

.. list-table:: Cycle table of the solve unit
   :header-rows: 1

   * - Offset
     - Modulo 20
     - Step
     - Resource
   * - 0
     - 
     - capture the inputs
     - registers
   * - 1
     - 
     - tap differences, last good products (P1)
     - two multipliers
   * - 1 to 5
     - 
     - subframe tap sums, step bits, 16-tap sum and step threshold
     - LUTs
   * - 2
     - 
     - solve operands, rotation magnitude and angle
     - LUTs
   * - 3
     - 3
     - rotate the last good value (R1)
     - CORDIC
   * - 4
     - 4
     - vector the near 80 MHz phasor (V3)
     - CORDIC
   * - 5
     - 5
     - vector the near 100 MHz phasor (V4)
     - CORDIC
   * - 20
     - 
     - last good phasor and error vector, step bits held
     - LUTs
   * - 21
     - 1
     - vector the error (V5)
     - CORDIC
   * - 22 to 25
     - 
     - near unwrap against last good, near depth (C2)
     - LUTs
   * - 23
     - 
     - blend divisor
     - LUTs
   * - 24
     - 
     - near verified bit (residual and no step from subframe 3 on)
     - LUTs
   * - 26 to 28
     - 
     - stale last good depth, weight forced to 16
     - LUTs
   * - 36
     - 16
     - vector the full 100 MHz phasor (V1)
     - CORDIC
   * - 37
     - 17
     - vector the full 80 MHz phasor (V2)
     - CORDIC
   * - 40
     - 
     - weight numerator
     - multiplier
   * - 41 to 45
     - 
     - five restoring divide steps and the clamp (D1)
     - divider
   * - 46, 47
     - 
     - weighted phasor (W1)
     - two multipliers, LUTs
   * - 48
     - 8
     - vector the blended phasor (V6)
     - CORDIC
   * - 53 to 62
     - 
     - full unwrap, 5:3 depth average, wrap (C1, M1)
     - LUTs
   * - 67 to 69
     - 
     - unwrap the blended depth against the near depth (U1)
     - LUTs
   * - 70
     - 
     - results valid
     - registers

A pixel's results appear 70 clocks, 3.5 slots, after its start, so up to four pixels
are in the solve unit at once. The CORDIC offsets modulo 20 are 1, 3, 4, 5, 8, 16 and
17, all different, and the divider is used from 41 to 45, inside one slot.
``tests/test_solve_unit.py`` runs ``phasor_solve`` alone against the pixel model on
over 200,000 random and 1,000 directed inputs and checks that every result appears 70
clocks after its start.

Two-frequency solve
~~~~~~~~~~~~~~~~~~~

The four phases at one frequency give one phasor, for example (d0 - d2, d1 - d3) at
100 MHz, where dk is tap A minus tap B of subframe k. Its angle is the phase t1 in turns
of the 1.5 m range, and t2 likewise in turns of 1.875 m. A depth D satisfies
D = 1.5 (n1 + t1) = 1.875 (n2 + t2) with whole wrap counts n1 and n2. Because the
frequencies stand 5:4, this gives::

    4 t1 - 5 t2 = 5 n2 - 4 n1 = m

Within 7.5 m, n1 runs from 0 to 4 and n2 from 0 to 3, and the pairs that can occur give
m from -4 to 3. These eight values differ modulo 8, so we round e = 4 t1 - 5 t2 to the
nearest whole turn and look up (n1, n2) in an 8-entry table indexed by m mod 8.

.. list-table:: Wrap counts
   :header-rows: 1

   * - m mod 8
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - n1
     - 0
     - 1
     - 2
     - 3
     - 1
     - 2
     - 3
     - 4
   * - n2
     - 0
     - 1
     - 2
     - 3
     - 0
     - 1
     - 2
     - 3

As an example, a target at 5.0 m gives t1 = 0.333 and t2 = 0.667, so e = 1.333 - 3.333
= -2 and m mod 8 = 6, which the table turns into n1 = 3 and n2 = 2. The two depths are
1.5 x 3.333 and 1.875 x 2.667, both 5.0 m. The multiplies by 4 and 5 are a shift and an
add, the rounding is a shift and the table replaces a division, so this solve needs no
divider. The distance of e from the nearest whole turn is the residual, a measure of how
well the two frequencies agree.

The two depths are then blended 5:3. With equal phase noise at both frequencies the
depth noise scales with the range, and inverse-variance weights are
1/1.5² : 1/1.875² = 0.61 : 0.39, which 5:3 (0.625 : 0.375) approximates with a shift and
an add. Before the blend, depth2 is moved by one 7.5 m range if the two depths lie more
than half a range apart, which happens only near the wrap of the combined range.

Nearest-in-time solve
~~~~~~~~~~~~~~~~~~~~~

Truth for a moving target is taken at the last subframe, so the corrected output uses
the subframes nearest to it, which are 6 and 7 at 80 MHz and 2 and 3 at 100 MHz. With
two phases only, we use that the 0 and 180 degree taps are complementary after
calibration, so the 80 MHz phasor is (-2 d6, -2 d7) and the 100 MHz one (-2 d2, -2 d3).

The two near phases go through the same wrap-count table. The near solve is
verified when two checks pass. The residual must be at most ``CRT_TOL`` (reset value
8192, one eighth of a turn of e), the tap sum must not step at subframe 3 or later, and
neither pair (4, 6) nor (5, 7) may fail to cancel (see `Tap-sum steps`_). A verified pixel is taken to be unchanged between subframes 2
and 7, and its verified depth is the table's n2 times 15,000 plus dtn, where
dtn = (tn x 15,000 + 32,768) >> 16 is the 80 MHz phase tn in depth units. Otherwise the
80 MHz phase is unwrapped against the last good depth, taking the wrap count (0 to 3)
that puts it nearest. The result is ``depth_near``.

Every unwrap in the pipeline uses the same wrap count. For a difference x between a
reference depth and an 80 MHz depth within its interval, ``nearest_wrap(x)`` counts how
many of 7,500, 22,500 and 37,500 x exceeds strictly, so it runs from 0 to 3 and a tie
takes the lower count. The count does not wrap round the 7.5 m range, so a reference of
59,990 and an 80 MHz depth of 10 give 45,010. A depth that comes out at 60,000 or more
is reduced by 60,000 where it becomes ``depth_corr``, which happens only for an 80 MHz
depth of exactly 15,000 with a count of 3. ``near_depth`` is not reduced and can be
60,000, which changes no unwrap. Stage 2 may replace this fallback by
an unwrap against a verified neighbour, as described in `Spatial unwrap reference`_.

Tap-sum steps
~~~~~~~~~~~~~

The sum a + b of a two-tap pixel does not depend on the phase, so a step in it between
two subframes shows that a new surface arrived. With S(k) the calibrated tap sum of
subframe k and T the sum of all 16 taps, bit k of the 8-bit ``steps`` word (k = 1 to 7)
is set when::

    |S(k) - S(k-1)| > 48 + (T >> 6)

Bit 0 is set when one of the four complementary pairs of tap differences, d0 + d2,
d1 + d3, d4 + d6 and d5 + d7, exceeds the same threshold in magnitude. The samples of a
pair are half a period apart, so they cancel on a still surface whatever its tap sum, and
a pair that does not cancel shows a change of surface that the tap sum may miss (a target
whose tap sum is close to the wall's). The pairs (4, 6) and (5, 7) see subframes 4 to 7
only, so like a step at subframe 3 or later they stop the near solve from being verified.
For the median pixel of the room_target scene the threshold is
116 counts. The floor of 48 counts is the 99th percentile of a single step on its still
pixels, and the edge pixels step by a median of 180 to 470 counts (the study recorded
with the model run). A step at subframe 3 or later means that subframes 2 and 3 and
subframes 6 and 7 saw different surfaces, so a residual inside ``CRT_TOL`` is then a
chance agreement (about one in four) and the pixel is not verified. A target whose
reflectivity matches the wall makes no step and is not caught by this check.

Spatial unwrap reference
~~~~~~~~~~~~~~~~~~~~~~~~

An edge that reaches a pixel at subframe 3 or later fails the near checks, and the last
good depth then belongs to the old surface, so the fallback unwrap lands in the wrong
1.875 m interval whenever the two surfaces are more than 0.94 m apart. The pixels
around it that the edge reached earlier usually hold a verified near depth of the new
surface. Stage 2 therefore unwraps a failed pixel against the nearest such neighbour.

Each pixel leaves stage 1 with a near word: the verified bit, ``near_depth`` (the
verified depth, or dtn for a pixel that is not verified) and ``near_phase`` (tn). A
neighbour is usable when it is verified and not invalid. Pixel (r, c) reaches stage 2
when stage 1 has finished (r + 2, c + 2), so its whole 5x5 window is known. For a pixel
that is not verified, the 24 neighbours are tried in this fixed order, nearest first
(Chebyshev distance, then Manhattan distance, then row distance, then row and column
offset)::

    (0,-1) (0,1) (-1,0) (1,0) (-1,-1) (-1,1) (1,-1) (1,1)
    (0,-2) (0,2) (-2,0) (2,0) (-1,-2) (-1,2) (1,-2) (1,2)
    (-2,-1) (-2,1) (2,-1) (2,1) (-2,-2) (-2,2) (2,-2) (2,2)

The first neighbour that is usable and whose ``near_phase`` lies within 4,096 (1/16 turn,
117 mm) of the pixel's own, measured both ways round the circle, is the reference. The
phase gate keeps out most neighbours that the edge has not reached yet, since they are
verified too, with the old surface's depth. With a reference found, the pixel's depth is::

    depth_corr = nearest_wrap(reference - dtn) x 15,000 + dtn,  less 60,000 if >= 60,000

and its amplitude stays as stage 1 computed it. Pixels outside the frame, including the
rows of the previous and next frames and the flush slots, are never usable. Without a
reference, stage 1's fallback against the last good depth stands. The replacement is
exact, without a second blend, because a pixel that is not verified has a blend weight
of 16 (see `Blend`_), so its blended phasor equals the near phasor and stage 1's
``depth_corr`` is its ``depth_near``.

Blend
~~~~~

The last good value is stored as depth and amplitude. Its 80 MHz phase is the depth
times 65536 / 15000, which is the constant multiply by ``DEPTH_TO_T2``, and the CORDIC
rotates a vector of length 2 x amplitude by it. The factor 2 matches the scale of the
near phasor, whose length is about twice the result amplitude.

The weight of the near phasor, in sixteenths, is::

    weight = min(16, err x BLEND_GAIN / (mn + 2 x last good amplitude + 1))

where err is the length of the difference between the near and the last good phasors.
When the two agree, the weight is small and the output stays near the last good value,
which hides the noise of a two-phase solve. When they differ by about a whole amplitude
or more, the weight saturates at 16 and the output is the near solve. With the reset
value of 32, the weight reaches 16 when err equals half the sum of the two lengths. The
blended phasor goes through the CORDIC once more, and its phase is unwrapped to the wrap
count that puts it nearest ``depth_near``.

Two rules set the weight to 16 whatever the quotient. A pixel that is not verified
changed after subframe 2, so the last good phasor shows the old surface. A verified
pixel whose verified depth differs from the last good depth (times 4) by more than
1/64 of the last good depth (times 4, shifted right by 6) has left the old surface,
even where the two 80 MHz phasors look alike, as on a side face whose range creeps by
about 1 cm a subframe.

The quotient saturates at 16, so only five quotient bits are needed. The divide is a
short restoring divider of five steps at fixed offsets, like every other operation.

The following examples were computed with the pixel model (``stage1``) for a pixel
whose model word holds a wall at 3.0 m, in all four modes and as its last good value.
The taps are ideal. Tap A of subframe k is 1,000 + 200 cos(2πD/R - k x 90 degrees),
rounded, and tap B is 1,000 minus the same term, where D is the distance in that
subframe and R is 1.5 m or 1.875 m. ``tests/test_docs.py`` recomputes the table. The
examples show the correction working and its limit.

.. list-table:: Corrected output of a moving pixel
   :header-rows: 1

   * - Scene
     - Full solve, mm
     - Near residual
     - Corrected depth, mm
   * - box at 2.0 m from subframe 2 on
     - 202.875
     - 122
     - 1,999.500
   * - box at 2.5 m from subframe 6 on
     - 4,547.125
     - 21,804
     - 2,500.250
   * - box at 2.0 m from subframe 6 on
     - 1,522.625
     - 21,758
     - 3,874.500

In the first case the near subframes agree and the corrected depth is exact, while the
full solve mixes the wall and the box. In the second the residual fails, and the
fallback unwrap against the wall finds the box, because it moved by less than half the
80 MHz range (0.94 m). In the third the box is 1.0 m in front of the wall, and the
fallback picks the wrong wrap. We record this as row F3 of the *Design review*.

Motion detection and model update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The background model follows the clustering update of "Memory Efficient VLSI
Implementation of Real-Time Motion Detection System Using FPGA Platform" (section 2,
Proposed Motion Detection Algorithm, and section 3.1.6, Initialization-Update-Replace
Module). Its main idea is that the four cluster centroids are kept in age order, newest
first, so no frame number or age counter needs to be stored.

* Initialisation. Over the first four frames after the model is cleared, each frame
  writes the pixel's value into the next free mode, oldest first. Frame 1 writes mode 3
  and frame 4 writes mode 0. A pixel that is invalid for low amplitude or saturation is
  written too, but one in a row flagged invalid is not. No motion is reported while the
  model fills.
* Match. Once the model is full, the pixel's value x is compared with the four modes.
  The mode at minimum distance matches if that distance is at most ``MATCH_TH``. On a
  tie the newer mode wins.
* Update. A matching mode is averaged with x (each field halfway, phases along the
  shorter arc) and moved to the front as the newest mode. The modes that were newer move
  back by one.
* Replace. On a miss the oldest mode is dropped, x becomes the newest mode and the raw
  motion bit is set.

Where we differ from the reference:

* We work per pixel, not on 4x4 blocks, because the motion artifacts we correct sit at
  single-pixel edges.
* The value compared is four fields instead of colour channels: the tap sum, the
  amplitude, the 100 MHz phase and the 80 MHz phase. The distance is the sum of the
  absolute field differences, with the phase differences taken around the circle. The
  80 MHz phase is there because an edge that reaches a pixel during subframes 4 to 7
  leaves the other three fields unchanged.
* The reference counts the initialisation frames globally from power-up. We keep a fill
  count (0 to 4) in each model word, so a cleared model, a reconnection and a missing
  row are handled per pixel. A pixel in a row flagged invalid does not advance its fill.
* A match needs a distance at most ``MATCH_TH``, where the reference needs less than
  its threshold.
* The model word also holds the last good value, which the reference has no need for.

Model word
~~~~~~~~~~

The model word has 128 bits. Each field width follows from the range and noise figures,
and the four modes come from the fan case of the *Design review* (row 1), in which a fan
whose blades repeat every four frames evicts every mode in turn when there are only
three.

.. list-table:: Model word budget
   :header-rows: 1

   * - Field
     - Bits
     - Step
     - Derivation
   * - last good depth
     - 14
     - 0.5 mm
     - 7.5 m needs 15,000 steps, and 2^14 = 16,384 steps cover 8.19 m
   * - last good amplitude
     - 10
     - 4 result units
     - the 12-bit result amplitude divided by 4
   * - fill
     - 3
     - 
     - 0 to 4 modes written since the model was cleared
   * - last good valid
     - 1
     - 
     - 
   * - four modes
     - 100
     - 
     - 25 bits each, what is left of 128
   * - total
     - 128
     - 
     - 

Within a mode the two phases take 12 bits and the tap sum and amplitude share the other
13.

.. list-table:: Mode fields
   :header-rows: 1

   * - Field
     - Bits
     - Step
   * - tap sum
     - 7
     - 512 counts of the 16-tap sum (0 to 65,520), 32 counts a tap
   * - amplitude
     - 6
     - 64 result amplitude units
   * - 100 MHz phase
     - 6
     - 1/64 turn, 5.6 degrees, 23.4 mm
   * - 80 MHz phase
     - 6
     - 1/64 turn, 5.6 degrees, 29.3 mm

The phase width is the tight one. The requirements give no noise figure for the head,
so we use the assumed sensor figures of the scene model (4 electrons a count, 2.5
counts of read noise, a demodulation contrast of 0.65 at 100 MHz). A wall of
reflectivity 0.85 at 4 m then has taps near 303 counts, a tap noise of 9.1 counts and a
100 MHz phasor of length 345. Its phasor components carry 2 x 9.1 = 18.1 counts of
noise, so the phase noise is 18.1 / 345 = 0.052 rad, or 3.0 degrees (12.5 mm).

A step of 5.6 degrees is then 1.9 sigma. The stored mode is an average and moves less
than a single frame, so a static pixel nearly always differs from its mode by at most
one step in each phase. The tap sum and amplitude steps are far above their noise, and
the distance of a static pixel stays well under the ``MATCH_TH`` reset value of 6. A
5-bit phase (47 mm a step) would miss depth changes of 2% of range at up to 2.3 m,
which is exactly the error that the requirements score. A 7-bit phase would put the
noise at about one step, and four modes of 27 bits would not fit in 128 bits. The
sensor figures are assumptions and are to be checked against the first measured head
data.

Opening and delay line
~~~~~~~~~~~~~~~~~~~~~~

The opening is a 3x3 erosion followed by a 3x3 dilation of the raw mask. The cleaned
bit of pixel (r, c) depends on the eroded bits of (r ± 1, c ± 1), and those depend on
the raw bits up to (r + 2, c + 2). The cleaned bit is therefore known 2 rows and 2
pixels after the pixel itself, and the delay line that holds the pixel's stage 1 results
is 2 x 320 + 2 = 642 pixels long.

Pixels outside the frame count as static. Erosion then clears every pixel on the frame
border, and the opening never mixes two frames. Without this rule the top rows of frame
n + 1 would be needed to clean the last rows of frame n.

After the last pixel of a frame no pixel is ready until row 0 of the next frame's
subframe 7 is written, about 20 ms later. So that rows 238 and 239 do not wait for it,
the pipeline runs 642 flush slots after the last pixel of every frame, with static
pixels outside the frame. They take 642 x 20 / 90 MHz = 0.14 ms.

The delay line carries what stage 2 needs for each pixel.

.. list-table:: Delay line word
   :header-rows: 1

   * - Content
     - Bits
   * - depth_full, amp_full
     - 16 + 12
   * - depth_corr, amp_corr
     - 16 + 12
   * - four modes
     - 100
   * - fill
     - 3
   * - last good depth, amplitude and valid
     - 14 + 10 + 1
   * - invalid, rebuilding, row valid
     - 3
   * - verified, any tap-sum step
     - 2
   * - total
     - 189

At 642 words of 189 bits, the line is built from EBRs in their 1,024 x 18 shape, 11 of
them side by side (198 bits). The 512 x 36 shape would need 12, because 642 exceeds 512.

The near words for the spatial reference (verified and not invalid, ``near_depth``,
``near_phase``: 33 bits) are kept apart from the delay line, since stage 2 needs them
for 25 pixels at once. A line buffer holds the four rows above the newest one, 1,280
words in three EBRs of 512 x 36, and a register window of 5 x 5 words slides along with
the centre pixel. Each back-end run shifts in the column that was read ahead during the
previous run, tests the 23 older neighbours (phase gate, usable, frame border) at
clocks 2 to 5, writes the newest word at clock 6, tests it at clock 7 and gives the
reference and the unwrapped depth at clock 9, before stage 2 takes them at clock 10.
It then reads the next column ahead at clocks 7 to 12. Positions are tracked as in the
opening, so words of another frame, of flush slots or from before a reset are never
used. Simulation assertions in ``pipe_core`` check these offsets.

Result word
~~~~~~~~~~~

Each result is 32 bits, and its field widths follow from the range.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Derivation
   * - depth
     - 16
     - 7.5 m at 0.125 mm is 60,000 steps, which fits 16 bits. A coarser step would
       waste bits, and the phase word's own step (0.023 mm at 100 MHz) is finer still.
   * - amplitude
     - 12
     - a quarter of the sum of the two full phasor lengths, saturated at 4095
   * - flags
     - 4
     - motion, corrected, invalid, model rebuilding

Output selection
~~~~~~~~~~~~~~~~

.. list-table:: Stage 2
   :header-rows: 1

   * - Cleaned motion
     - Invalid
     - Last good valid
     - Output
     - Last good value afterwards
   * - 0
     - 0
     - 0
     - full solve
     - the full solve, valid
   * - 0
     - 0
     - 1, no tap-sum step
     - full solve
     - the full solve, valid
   * - 0
     - 0
     - 1, a tap-sum step
     - corrected, flag ``corrected`` set
     - unchanged
   * - 0
     - 1
     - any
     - full solve
     - unchanged
   * - 1
     - 0
     - 1
     - corrected, flag ``corrected`` set
     - unchanged
   * - 1
     - 0
     - 0
     - full solve
     - unchanged
   * - 1
     - 1
     - any
     - full solve
     - unchanged

The third row covers pixels that the opening leaves static although their tap sum steps
inside the frame (any bit of ``steps``), such as a band of motion narrower than three
pixels or an edge that only changes the 80 MHz phase. Their full solve mixes two
surfaces, so they are sent corrected with the motion flag clear, and the mixed full
solve is not stored as the last good value. The modes and the motion flag are not
affected. "Corrected" always means the depth of the nearest-in-time solve, after the
blend and the spatial reference.

A pixel is invalid if its row is flagged invalid, if a sample saturated, or if the full
amplitude is below ``AMP_MIN``. The flag ``model rebuilding`` is set while the pixel's
fill is below 4. In a row flagged invalid the depth and amplitude are computed from
whatever the frame buffer holds, so they carry no information and a testbench compares
only the flags of such a row. The model word of such a pixel is written back unchanged.

Output
------

One UDP datagram carries one row of one head. With the UDP, IP and Ethernet headers,
the FCS, the preamble and the inter-frame gap, a row takes 1,358 byte times, which is
10.86 us on the wire. The four heads send 43,200 rows/s on average, which is 469 Mb/s or
47% of the link. While all four pipelines process at full speed they make 56,250 rows/s,
which is 611 Mb/s.

The MAC sends only whole rows. A head's row queue becomes eligible once all 322 words of
a row (row start, 320 results, row end) are in it, and the MAC serves the eligible heads
round robin. A row waits at most for one row of each of the other three heads, which is
33 us. Register replies go out between rows.

A row leaves flagged invalid when its row start or its row end is flagged, and the row
end reaches the MAC only after the header is on the wire. Each head's result FIFO
therefore has a queue of row-end flags beside it (``result_queue``, eight entries in LUT
RAM). The flag is written in proc in the same clock as its row end, and a row end that
finds either FIFO not ready waits, so both take it or neither does. The flag leaves the
queue when the MAC takes its row end, also when the MAC skips a stray row end in front
of a row start. Both FIFOs take the same proc and eth_tx resets and the same flush from
the head restart, and a row is eligible only once its flag has crossed, so the MAC reads
the flag of the row it starts when it builds the header. A row whose start and end
disagree therefore leaves whole and flagged invalid. A datagram cut on the wire by a
reset or by the restart's clear still ends with ``TX_ER``. The exact ordering rules are in the
interface document, section *Ordering at the MAC*. The register file copies each
request into local flops before it decodes the address, because the MAC's register port
sits on the other side of the middle of the die. It registers each block's answer
before it picks the addressed one, and answers 5 eth_tx clocks after the request.

Latency
-------

The requirements allow one frame period, 22.22 ms, from the last subframe of a frame
to the last byte of its depth on the wire. Row r can be processed as soon as row r of
subframe 7 is written, so processing starts before the last subframe ends.

.. list-table:: Latency from the end of the last subframe, ms
   :header-rows: 1

   * - Step
     - Rows at full rate
     - Rows spread evenly
   * - row 0 of subframe 7 written
     - -1.54
     - -2.77
   * - 76,800 pixels at 20 clocks, 90 MHz
     - 17.07
     - 17.07
   * - 642 flush slots
     - 0.14
     - 0.14
   * - last result leaves the pipeline
     - 15.67
     - 14.44
   * - wait for three other heads' rows at the MAC
     - 0.03
     - 0.03
   * - last row on the wire
     - 0.01
     - 0.01
   * - last byte, no SDRAM stall
     - 15.71
     - 14.48
   * - SDRAM at 70%, pipeline at 89% during full-rate lines
     - 1.33
     - 0
   * - worst case
     - 17.04
     - 14.48
   * - margin to 22.22
     - 5.18
     - 7.74

The stall line counts the time in which lines of subframe 7 and of subframes 0 to 5 of
the next frame arrive at the full rate during processing, 10.8 ms in all, and adds
12% of it.

A second bound comes from throughput. Frame n + 1 can start only at its own subframe 7,
22.22 ms after frame n started, so the stalls of one frame must fit in
22.22 - 17.07 - 0.14 = 5.01 ms. At 70% efficiency they are 12% of the 12.4 ms of
full-rate lines in a frame period, 1.52 ms. At 26 clocks a pixel a frame would take
22.19 ms to process and leave no room at all, which is why we use 20.

When a head stops sending, its frame is closed by the gap timeout. In the worst case the
last accepted packet is the end of subframe 6, no row is ready before the close, and the
whole frame is processed after it, which gives 3.0 + 17.07 + 0.14 + 0.04 = 20.25 ms from
the last packet. The lost head writes nothing, so its channel carries at most 2.68 Gb/s
and nothing stalls. The margin is 1.97 ms. A link loss closes the frame within two
monitor windows (61 us) and is faster.

These figures are computed here. The full-length Verilator run with lines at the full
rate on all four heads must confirm them, and reports the frame latency, the controller
efficiency and the FIFO high-water marks.

Control unit
------------

The control unit runs on eth_tx beside the register file. It drives each head's power,
reset, trigger, illumination enable and I2C pins, the configuration flash and the PHY's
management interface. The host reaches it through the register map, and the register file
passes these accesses to it over an internal bus that ends any access unanswered after
1,024 clocks. Each bus request carries a one-bit tag that the register file toggles from
one request to the next, and the control unit returns the tag of the request with its
answer. An answer that arrives after its timeout therefore carries the previous tag, and
the register file drops it instead of taking it as the answer of the next access.

Head power and reset
~~~~~~~~~~~~~~~~~~~~

Each head has its own ``ctrl_head_io``, which drives the head's ``pwr_en``, ``rst_n``,
``trig``, ``illum_en`` and I2C pins and holds the head registers at offsets 0x040 to
0x05F. It answers every access on the third clock after ``bus_req``. An offset in that
range that is not in the register map, and a write to ``POWER_STATE``, ``ILLUM_STATUS`` or
``I2C_READ``, is answered "no such register". A read of ``SENSOR_RESET``, ``ILLUM_CLEAR``
or ``I2C_COMMAND`` returns 0.

The head is powered and released from reset in steps, driven by its ``HEAD_ENABLE``
bit. ``POWER_STATE`` shows the step.

.. list-table:: Power states
   :header-rows: 1

   * - State
     - ``pwr_en``
     - ``rst_n``
     - Time
     - Next
   * - 0, off
     - 0
     - 0
     - at least 10 ms
     - 1, once ``HEAD_ENABLE`` is set and the time has passed
   * - 1, supply settling
     - 1
     - 0
     - 10 ms
     - 2
   * - 2, in reset
     - 1
     - 0
     - 1 ms
     - 3
   * - 3, booting
     - 1
     - 1
     - 5 ms
     - 4
   * - 4, ready
     - 1
     - 1
     - 
     - 2 on a ``SENSOR_RESET`` write
   * - 5, powering down
     - 1
     - 0
     - 1 ms
     - 0

A state lasts exactly the number of eth_tx clocks of its time (10 ms is 1,250,000
clocks). When the ``HEAD_ENABLE`` bit is cleared in states 1 to 4, ``rst_n`` falls at the
next clock edge and the head goes to state 5, so the sensor is in reset for 1 ms before
its supply is removed. A bit set again during state 5 or the off time waits for them to
end. ``SENSOR_RESET`` written with bit 0 set in state 4 takes ``rst_n`` low for 1 ms and
then lets the sensor boot for 5 ms again. In any other state the write is answered busy
and has no effect. The head counts as ready (``head_ready``) only in state 4.
``head_ready`` crosses to mem inside ``itof_head`` as the head's ``enable``.

These delays are our own figures for a small image sensor board, not a data sheet's.
The head's regulators start softly and come up in sequence within a few milliseconds,
so 10 ms of settling leaves a wide margin. The sensor wants its reset held for a short
time once its supplies and reference clock are stable, and 1 ms covers that. After
reset it loads its settings and locks its PLL before it answers on I2C, which we allow
5 ms. Holding the sensor in reset for 1 ms before the supply falls keeps it from
driving its lines while the supply collapses. The off time of 10 ms lets the head's
rails discharge below the sensor's power-on threshold before they come up again.

An eth_tx reset takes both pins low at once, without the 1 ms of state 5, because their
flops are reset asynchronously. When the reset ends, every head starts in state 0 and
is powered again 10 ms later if its ``HEAD_ENABLE`` bit (reset value 1) asks for it.
The parameter ``TIME_SCALE`` divides the power delays, the shortest trigger period and
``ILLUM_CEILING``. It is 1 in the image and is raised only in testbenches.

Frame triggers
~~~~~~~~~~~~~~

Each head has a period counter that runs in eth_tx clocks from 0 to P - 1, where P is
``TRIG_PERIOD`` or 125,000 (1 ms), whichever is larger. The pulse on ``trig`` starts
when the counter equals ``TRIG_PHASE``, or in the last clock of the period when
``TRIG_PHASE`` is P or more, and it lasts ``TRIG_WIDTH`` clocks, or one clock if
``TRIG_WIDTH`` is 0. A write of ``TRIG_RUN`` that sets bit h gives head h a one-clock
``trig_start``, which restarts its counter at 0. Every head whose bit rises in one write
restarts in the same clock, and since all heads count the same clock they stay in step.
``trig`` first rises ``TRIG_PHASE`` + 2 clocks after the clock of ``trig_start`` (P + 1
clocks when ``TRIG_PHASE`` is P or more), and then once every P clocks. With the reset
values (2,777,778 clocks, phase 0, width 1,250 clocks) a head gets a 10 us pulse every
22.222 ms, which is 45.000 frames/s.

The counter takes ``TRIG_PERIOD``, ``TRIG_PHASE`` and ``TRIG_WIDTH`` at each period
start. A write takes effect from the first period start after its reply, so a period
never mixes old and new values. A ``trig_start`` is a period start, so a write made
before ``TRIG_RUN`` is set applies to the first period.

Clearing a ``TRIG_RUN`` bit lets the current period run to its end with no further
pulse, and the counter then stops. A pulse is never cut short. A pulse that is high
when the bit is cleared or when the counter restarts runs its full width, and a pulse
that starts while it is still high extends it. A host that needs a clean first pulse
after a restart clears the bit and waits one period before setting it again. The
shortest period of 1 ms only guards against a wrong value, such as 0, which would
otherwise fire a pulse every few clocks.

``trig`` is held low unless the head is booting or ready (``POWER_STATE`` 3 or 4),
because a driven input of an unpowered head can feed its supply through the input's
protection diode and keep the rails from discharging in the off time. The gate is taken
from the state of the next clock, so ``trig`` falls at the same clock edge as ``rst_n``.
The period counter keeps running, and a pulse that falls outside states 3 and 4 is lost
in full or in part. ``TRIG_COUNT`` still counts it.

``TRIG_COUNT`` counts every pulse that starts, one clock after its start, also one that
extends a pulse still high, with the usual clear rule. ``ILLUM_STATUS`` bit 6 is set while the counter runs, which includes the
last period after a stop.

Illumination interlock
~~~~~~~~~~~~~~~~~~~~~~

The head's emitter is enabled by ``illum_en``, which is a registered enable ANDed with
the raw ``illum_fault_n`` pin and with a fault cut that the pin sets without a clock. A
fault therefore turns the emitter off within the pin-to-pin delay below, with no clock
involved, and an eth_tx reset turns it off because the enable flop is reset
asynchronously. The enable stays set only while all of the following hold:

* the head is ready (``POWER_STATE`` 4),
* the head's link is trained (``STATUS`` bits 0 and 1, as copied to eth_tx),
* its ``TRIG_RUN`` bit is set and the period counter runs,
* the fault latch is clear and no fault cut is pending,
* the illumination window of the period is open,
* the on-time of the period is below the limit,
* the on-time budget holds at least 11.

The ready condition is taken from the power state of the next clock, so a power-down or
sensor reset drops the enable at the same clock edge as ``rst_n``.

The emitter driver needs an enable pulse of at least 80 ns, which is 10 clocks. A pulse
therefore starts only where it has room for 10 clocks. Besides the conditions above, the
window must have at least 10 more clocks to run, the on-time must be at least 10 below
the limit and the budget must hold at least 110 (10 clocks of 11). A start is also
refused in the clock of ``trig_start``, because that period start closes the window one
clock later, and in the clock after a pulse ends, so the enable is off for at least two
clocks between pulses. Once started, a pulse runs for at least 10 clocks. Within them it
is ended only by a fault, by the head leaving state 4 (a power-down or a sensor reset),
by an eth_tx reset or by the end of the window. A falling ``link_trained``, a cleared
``TRIG_RUN`` or a lower ``ILLUM_LIMIT`` that arrives in those clocks takes effect at the
10th clock. The on-time of that period can then pass a limit lowered during the pulse by
up to 9 clocks, but never the limit in force at its start, the ceiling or the budget.
The only early end that the host can cause is the end of the window, by clearing
``TRIG_RUN`` and setting it again within 10 clocks of a pulse start, since the restart
is a period start. The ``ctrl_head_io`` testbench (scenario ``illum_room``) raises the
limit to leave 9, 10 and 11 clocks of on-time, and then starts a late pulse a clock
nearer the window end in each period.

The window opens one clock after the trigger pulse starts, so ``illum_en`` rises one
clock after ``trig``. It closes one clock after the next period start, where the
on-time, which counts the clocks in which the enable is set, starts again from 0. A
pulse that starts in the last clock of the period starts in the clock of the next period
start and opens no window. The limit is the smaller of ``ILLUM_LIMIT`` and
``ILLUM_CEILING``. The enable is therefore on for at most that many clocks in a period,
in one stretch from the trigger unless a condition above drops out and returns. The head
must place the exposures of a frame in that stretch. ``ILLUM_LIMIT`` applies two clocks
after its write, before the reply and without waiting for a period start, so lowering it
ends an exposure at once (after the pulse's first 10 clocks). Its reset value of 0 keeps
the emitter off until the host sets it.

Because the window closes at the next period start, the on-time a frame actually gets
is the smallest of ``ILLUM_LIMIT``, ``ILLUM_CEILING`` and P - ``TRIG_PHASE`` - 1
clocks, and none where that leaves no room for a 10-clock pulse. For example, with P =
2,777,778, ``ILLUM_LIMIT`` = 1,000,000 and the four heads staggered by a quarter period,
head 3 (``TRIG_PHASE`` 2,083,333) gets 694,444 clocks (5.56 ms) and not the 8 ms
written. A ``TRIG_PHASE`` of P - 1 or more opens no window, so the head is triggered in
the last clock of every period and gets no light. The host must place the phases so
that P - ``TRIG_PHASE`` covers the exposures. The ``ctrl_head_io`` testbench (scenario
``phase_end``, P = 2,000) sees 99 clocks of light in one stretch with ``TRIG_PHASE``
1,900 and none with 1,999, 2,000, 2,001 and 0xFFFFFF, with every pulse in the last
clock of the period.

``ILLUM_CEILING`` is fixed in the RTL at 1,250,000 clocks (10 ms), 45% of the 22.22 ms
frame. The per-period limit alone does not bound the duty cycle, because the on-time
starts again at every period start and every ``trig_start``. With ``TRIG_PERIOD`` 0
(P = 1 ms) and ``ILLUM_LIMIT`` above P the enable would be on in every clock, a legal
period of 2,000,000 clocks would give 62.5%, and setting ``TRIG_RUN`` again every 10 ms
would give nearly 100% at any period. An on-time budget in eth_tx therefore bounds the
duty independently of the trigger. It gains 9 in every clock with the enable off, loses
11 in every clock with it on, is capped at 11 x ``ILLUM_CEILING`` (13,750,000, which fits
in 24 bits), and the enable is set only while it holds 11 or more. A full budget lasts
exactly ``ILLUM_CEILING`` clocks of enable, so no stretch is longer than 10 ms. Once the
budget has run dry, the enable stays off until the next period start, whatever the
budget holds by then. A frame that the budget cuts short is therefore dark for the rest
of its window, and the budget never splits the light of a frame in two. Over any
interval of T clocks the enable is on for at most 0.45 T + 0.55 x ``ILLUM_CEILING``
clocks, so the long-run duty is at most 45%, and it stays below one half over any
interval longer than 110 ms, whatever the host writes. The budget starts empty after an
eth_tx reset and is full 12.2 ms later, long before a head is ready. ``TIME_SCALE``
divides the cap with the ceiling. The figures are ours, chosen for the duty cycle, and
are not taken from an emitter or eye-safety data sheet.

In normal operation the budget never limits. Let L be the on-time of a frame, the
smallest of the three figures above. While L is at most 45% of P, the P - L clocks off
refill what the L clocks on used. At 45 frames/s with the ceiling as the limit, a frame
uses 13,750,000 of the budget and the 1,527,778 clocks off refill 13,750,002. Above 45%
of P the budget cuts every frame short. Each frame is still lit in one stretch from the
clock after ``trig``, and the on-time of successive frames swings about 0.45 P, where 11
clocks on balance 9 off, with the swing shrinking by a factor of 9/11 a period. The
``ctrl_head_io`` testbench runs the three cases above with ``ILLUM_LIMIT`` at 0xFFFFFF
for 200 ms (scaled). Over the second 100 ms it requires an on-time of at most 45% plus
a twentieth of what the budget held at its start, which is exact, because 11 clocks on
cost what 9 clocks off bring and the budget never goes below 0. It also requires no
stretch longer than the ceiling. All three fail on the block without the budget.

One case is left as it is. A condition that drops out in mid-window and returns (for
example ``link_trained`` after a restart, or ``TRIG_RUN`` cleared and set again) lets
the enable on again for the rest of the window, up to the limit. The head may then
expose a frame that is partly unlit, and its rows carry no invalid flag, because the
flag marks only missing or failed subframe rows. Clearing ``TRIG_RUN`` drops the enable
at once (after the pulse's first 10 clocks), while the head goes on with the frame it
was triggered for. The host that needs every frame fully lit discards the frames around
such an event, up to the second window after it.

The budget does limit the frame after such a late stretch, or after one that starts when
the link is trained in mid-window. The late stretch can end shortly before the next
trigger, so the next frame starts with the budget short. That frame is lit from the
clock after ``trig`` until the budget runs dry, and is dark for the rest of its window,
whose clocks off refill the budget. From the second window after the late one, every
frame again gets exactly L clocks in one stretch. The ``ctrl_head_io`` testbench
(scenario ``illum_late``, P = 25,000 and L = 10,000, the 40% duty of the top-level reset
runs) trains the link 14,000 clocks into a window. That frame gets 10,000 clocks, the
next 3,317 and each of the three after it exactly 10,000.

The fault pin is active low, and its pull-down makes a head whose cable is pulled read
as a fault. The pin passes through a two-flop synchroniser. While it reads low, the
fault latch is set, and each time the latch goes from clear to set ``ILLUM_FAULTS``
counts one. A write of ``ILLUM_CLEAR`` with bit 0 set clears the latch if the
synchronised pin is high, and has no effect otherwise. ``ILLUM_STATUS`` bit 0 shows the
enable ANDed with the synchronised pin, and bit 2 is set while the synchronised pin is
low.

The pin also sets the fault cut, a flop with an asynchronous set that holds ``illum_en``
off after the pin has returned. The cut reaches the enable logic through a second
two-flop synchroniser, and it is released only once the enable flop is off, so a fault
shorter than a clock still ends the pulse and leaves no runt behind it. The emitter
comes on again only with a new pulse that meets the start conditions. A fault too short
for the pin's own synchroniser ends the pulse but may be neither latched nor counted.

The latch has no reset. It is set at configuration and an eth_tx reset leaves it as it
is. A reset of eth_tx can come from the PLL losing lock, and if the reset cleared the
latch, a fault that the host has not yet read would be forgotten and the emitter would
come back at the next trigger with nobody having looked at it. Set at configuration,
the interlock starts closed, and the host opens it with ``ILLUM_CLEAR`` once the head is
powered and its fault pin is high. A fault that falls while eth_tx is in reset is
latched but not counted, because ``ILLUM_FAULTS`` is held at 0. Yosys maps the latch to
a flop with ``REGSET=SET`` and nextpnr keeps that setting in the routed netlist (seen in
the out-of-context build of ``ctrl_head_io``). That an ECP5 flop takes its ``REGSET``
value at configuration is how Yosys and nextpnr model the device, and it has not been
checked on hardware.

.. list-table:: Fault pin to ``illum_en`` pin, ns
   :header-rows: 1

   * - Term
     - Value
     - Source
   * - LVCMOS25 input buffer, pad to PADDI
     - 0.88
     - Trellis timing database, speed 8, as in the *Interface timing budgets*
   * - routing and the AND
     - 1.57
     - nextpnr, a probe design with only the fault and enable pins of head 0 (K2, K3)
       and the AND, speed 8
   * - more routing in the whole design
     - 3.50
     - assumed: the AND may be placed beside the control logic, away from the pins, and
       the route is not yet read from the whole design
   * - LVCMOS25 output buffer, PADDO to pad
     - 1.77
     - Trellis timing database, speed 8
   * - ``SLEWRATE=SLOW``
     - 1.00
     - assumed, the figure taken for the SDRAM pins
   * - total
     - 8.72
     - 
   * - bound
     - 10
     - 

When the link drops or mem is reset, ``link_trained`` falls with the next ``STATUS``
snapshot, at most 1 us later, and the enable falls in the clock after that (or at the
10th clock of a pulse that has just started). A head that is powered down or whose
sensor is reset loses ``head_ready`` and its enable at the next clock edge.

Sensor I2C
~~~~~~~~~~

Each head has its own I2C master, in ``ctrl_i2c``. It pulls a line low by setting
``scl_oe`` or ``sda_oe``, and the pull-ups are on the head board. Both lines are read
through a two-flop synchroniser and a filter that takes a new level only after eight
equal samples. A spike shorter than 56 ns never passes, which is more than the 50 ns
that fast mode asks to be suppressed, and every line change is seen 72 to 80 ns
late.

The host writes commands into ``I2C_COMMAND``, which queues up to 16. A command is an
optional start, then an optional byte, then an optional stop.

* Bit 8 makes a start, or a repeated start when the master already holds the bus.
* Bit 11 writes bits 7:0 and reads the slave's acknowledge. Bit 10 reads a byte into the
  read queue and acknowledges it, or does not acknowledge it when bit 12 is set. When
  bits 10 and 11 are both set, the byte is written.
* A byte while the bus is free gets a start first, as if bit 8 were set.
* Bit 9 ends the command with a stop. A stop while the bus is free does nothing.
* A command without a start, a byte or a stop does nothing.

Between commands without a stop, the master holds SCL low and keeps the bus. A read
command waits in the queue until the read queue has room for its byte. A read of
``I2C_READ`` takes one byte from the 16-entry read queue, with bit 8 set if there was
one. ``I2C_STATUS`` bit 0 is set while a command is queued or running. A held bus with
an empty queue is not busy. ``I2C_CONTROL`` bit 0 selects fast mode and applies from
the next timed step, so it is best changed between transfers.

The bit timing below meets the standard and fast mode tables of the I2C-bus
specification and user manual, section 6.1 (Standard-, Fast-, and Fast-mode Plus
devices). The master changes SDA 0.3 us after it pulls SCL low and samples SDA at the
end of the high time. The high time is counted from the moment SCL reads high through
the filter, so the rise time and the filter delay add to it, and the SCL frequency
never exceeds 100 or 400 kHz.

.. list-table:: I2C bit timing, us
   :header-rows: 1

   * - Quantity
     - Standard, minimum
     - Standard, ours
     - Fast, minimum
     - Fast, ours
   * - SCL low, tLOW
     - 4.7
     - 5.2
     - 1.3
     - 1.4
   * - SCL high, tHIGH
     - 4.0
     - 4.8
     - 0.6
     - 1.1
   * - start hold, tHD;STA
     - 4.0
     - 4.8
     - 0.6
     - 1.1
   * - repeated start setup, tSU;STA
     - 4.7
     - 4.8
     - 0.6
     - 1.1
   * - stop setup, tSU;STO
     - 4.0
     - 4.8
     - 0.6
     - 1.1
   * - bus free, tBUF
     - 4.7
     - 5.2
     - 1.3
     - 1.4
   * - data hold, tHD;DAT
     - 0
     - 0.3
     - 0
     - 0.3
   * - data setup, tSU;DAT
     - 0.25
     - 4.9 less the SDA rise time
     - 0.1
     - 1.1 less the SDA rise time

The data hold also stays below the data valid time of 3.45 us and 0.9 us. Standard mode
takes 650 clocks low and 600 high, fast mode 175 and 138, and the data hold is 38
clocks.

After it releases SCL, the master waits for SCL to read high, so a slave may stretch
the clock for as long as it likes. Before a start from a free bus, it waits until both
lines have read high for the bus free time. There is no time limit on either wait. A
slave that holds a line low keeps the master busy until the host resets the sensor
with ``SENSOR_RESET`` or clears ``HEAD_ENABLE``, which aborts the transfer as below.

When the acknowledge of a written byte reads high, the master sets ``I2C_STATUS`` bit 1,
empties the command queue, sends a stop and releases the bus. When SDA reads low at the
end of a high time in which the master released it to send a 1, or just before a
repeated start, the master has lost arbitration. It releases both lines at once, sets
bit 2, empties the command queue and takes the bus as free. A command written in the
clock in which the queue is emptied is kept. The read queue is left as it is in both
cases. There is one master on each head's bus, so the master does not synchronise its
clock with another one, and the arbitration check mainly catches a slave or a short
that holds SDA low.

While the sensor is in reset (``rst_n`` low, in power states 0, 1, 2 and 5), the master
is held in abort. Both lines are released at once, both queues are emptied, so bytes
not yet read are lost, and a command written then is dropped. Bit 3 is set when the
abort finds a command queued or running, a held bus or an unread byte, and when a
command is written during it. A head restart (``CONTROL`` bit 0) does not touch the I2C
master. An eth_tx reset releases the lines and empties the queues without setting a
status bit, because the status is reset too.

Configuration flash
~~~~~~~~~~~~~~~~~~~

The FPGA loads its bitstream from a 128 Mbit SPI NOR flash on the configuration pins of
bank 8, and after configuration ``ctrl_flash`` takes the same flash over as a user. The
flash also holds one calibration record a head, which is read into the head's registers
after every eth_tx reset. The host runs one flash operation at a time through
``FLASH_COMMAND``, with a 256-byte page buffer (``FLASH_BUFFER``) that a read fills and a
page program sends. A page program leaves the buffer as it was. The buffer and the record being loaded share one EBR.

.. list-table:: Flash address map (byte addresses, 3-byte addressing)
   :header-rows: 1

   * - Bytes
     - Content
     - Program and erase
   * - 0x000000 to 0x3FFFFF
     - configuration bitstreams
     - refused
   * - 0x400000 + 0x1000 h
     - calibration record of head h, one 4 KB sector each
     - allowed
   * - 0x404000 up
     - free data
     - allowed

The flash runs in SPI mode 0, one bit wide. ``flash_io[0]`` is MOSI, ``flash_io[1]`` is
MISO, and ``flash_io[2]`` (WP#) and ``flash_io[3]`` (HOLD#) are driven high from
configuration on. SCK is eth_tx divided by 4 (31.25 MHz, 16 ns high and 16 ns low) and
reaches the MCLK pin through USRMCLK, which the top level instantiates with
``USRMCLKTS`` tied to 0. Each frame takes chip select low for the command byte, the
address bytes if any and the data bytes, and leaves it high for at least 16 clocks
(128 ns) before the next frame. Outside a frame SCK is low and chip select high. The
arithmetic of the pin timing is in the *Interface timing budgets*, section
*Configuration flash*.

.. list-table:: Operations (``FLASH_COMMAND`` bits 3:0)
   :header-rows: 1

   * - Op
     - Name
     - Frames on the pins
     - Result
   * - 1
     - read ID
     - 0x9F and 3 bytes in
     - ``FLASH_ID``, first byte in bits 23:16
   * - 2
     - read
     - 0x03, address, n bytes in
     - buffer bytes 0 to n - 1
   * - 3
     - page program
     - 0x06, then 0x02, address, n bytes out, then the status poll
     - flash bytes from buffer bytes 0 to n - 1
   * - 4
     - sector erase
     - 0x06, then 0x20, address, then the status poll
     - the 4 KB sector that holds the address
   * - 5
     - read status
     - 0x05 and 1 byte in
     - ``FLASH_STATUS`` bits 15:8
   * - 6
     - load calibration
     - the status poll, then one record read a head
     - the head registers, ``FLASH_STATUS`` bits 27:16

``FLASH_ADDRESS`` gives the address and ``FLASH_COMMAND`` bits 16:8 give n - 1 for ops 2
and 3, so n is 1 to 256. Byte 4i of the buffer is in bits 31:24 of word i. A read of n
bytes writes buffer words 0 to (n - 1) / 4 and nothing else, and the bytes of the last
word beyond byte n - 1 become 0. The flash wraps a page program at the end of its
256-byte page, so the host keeps the address and n within one page.

A program or erase whose address is below 0x400000 is refused. Nothing is sent on the
pins, ``FLASH_STATUS`` bit 1 is set, and the write of ``FLASH_COMMAND`` is answered done.
The check is on the address alone, which is enough because a page program cannot leave
its page and an erase acts on the sector of its address.

The status poll keeps chip select low after 0x05 and reads status bytes until one has
write-in-progress (bit 0) clear, 256 ns a byte. It gives up after 1 s (125,000,000
clocks), more than twice the longest 4 KB erase of the usual 128 Mbit parts (400 ms,
assumed), sets ``FLASH_STATUS`` bit 2 and ends the operation. Every status byte read also
lands in ``FLASH_STATUS`` bits 15:8. ``FLASH_STATUS`` bit 0 reads 1 until the poll ends.

``ctrl_flash`` answers every access on the third clock after ``bus_req``, because a
buffer word passes two registers behind the EBR. While an operation or the load runs,
every access to a register of the map except a read of ``FLASH_STATUS`` is answered busy,
reads 0 and has no effect. An offset that is not in the register map and a write of
``FLASH_ID`` are answered "no such register" and have no effect, also while an operation
runs. An op code other than 1 to 6 and a byte count above 256 for ops 2 and 3 are answered
"no such register" when no operation runs. A read of ``FLASH_COMMAND`` returns 0. ``FLASH_STATUS`` bits 1 and 2 stay set
until the host writes 1 to them. Bits 19:16, 23:20 and 27:24 are cleared when a load starts.

Calibration records
^^^^^^^^^^^^^^^^^^^

A record is 1,292 bytes at the start of its head's sector. Multi-byte fields are
big-endian except the CRC.

.. list-table:: Calibration record
   :header-rows: 1

   * - Bytes
     - Field
   * - 0 to 3
     - magic 0x43414C31 ("CAL1")
   * - 4, 5
     - ``GAIN_A``
   * - 6, 7
     - ``GAIN_B``
   * - 8 + 2e, 9 + 2e
     - ``OFFSET`` entry e, for e = 0 to 639, bits 11:0 used
   * - 1288 to 1291
     - CRC-32 of bytes 0 to 1287, least significant byte first

The CRC is the Ethernet FCS computation: reflected polynomial 0xEDB88320, initial value
0xFFFFFFFF and a final inversion. For example, a record whose bytes 0 to 1287 give the
CRC 0x1234ABCD stores 0xCD, 0xAB, 0x34, 0x12 in bytes 1288 to 1291.

The load runs once when the eth_tx reset ends and again on op 6. It first runs the
status poll, so that a program or erase cut short by an eth_tx reset can finish. Then,
for each head in turn, it reads the whole record into the upper part of the EBR and
checks the magic and the CRC while the bytes stream in. A head whose record fails
either check gets ``FLASH_STATUS`` bit 20 + h and keeps its registers. A good record
is written through the master port of ``ctrl_regs``, one write at a time, in this order:

.. list-table:: Writes of a good record of head h, base B = 0x1000 (h + 1)
   :header-rows: 1

   * - Writes
     - Address
     - Data
   * - 1
     - B + 0x002 (``GAIN_A``)
     - bytes 4, 5
   * - 1
     - B + 0x003 (``GAIN_B``)
     - bytes 6, 7
   * - 640
     - B + 0x400 + e (``OFFSET``)
     - bytes 8 + 2e, 9 + 2e, all 16 bits
   * - 1
     - B + 0x000 (``CONTROL``)
     - 0x2, the commit

A write answered busy is sent again with the same address and data. Any other answer
moves on to the next write. After the commit is answered, ``FLASH_STATUS`` bit 16 + h is
set. If one write is still answered busy 1 ms (125,000 clocks) after it was first sent,
the load of that head ends there and sets ``FLASH_STATUS`` bit 24 + h (given up) instead.
The writes made before it stay in effect and the offset table is not committed, so a
host that finds the bit set loads again (op 6) or writes the head's values itself.

A record read takes (4 + 1,292) bytes at 32 clocks, 41,472 clocks or 332 us. The
register file serves the master port and the host port in turn. A write through it
takes about 10 clocks when the host is quiet, but each ``OFFSET`` write must wait for
the previous one to cross to mem and is answered busy and sent again until it has, so
an entry takes about 20 clocks and the 643 writes of a good record take about 103 us.
The load of four good records therefore takes about 4 x (332 + 103) us = 1.74 ms, and
four blank or bad ones 1.33 ms. In the worst case every write waits behind a host
access. The longest access of a control unit block is the three clocks of
``ctrl_head_io`` and ``ctrl_flash``, and the longest local access the five clocks of the
register file, so a write waits at most about 15 clocks more and the load ends within
about 4 x (332 + 643 x 35 x 8 ns) = 2.05 ms. A block that never answered would hold
each write for the bus limit of 1,024 clocks, and the bound would then be 22.6 ms, but
no block of the control unit does so.

While the load still has a head's record to write, host writes to that head's
``GAIN_A``, ``GAIN_B``, ``OFFSET`` entries and ``CONTROL`` with bit 1 set are answered
busy and have no effect. ``ctrl_flash`` raises ``calibration_loading`` for all four
heads when a load starts and clears a head's bit once its record has been written,
found bad, or given up after the 1 ms busy limit. The register file takes the bit at
the start of a host access and holds the decision to its answer. Reads, other
registers, other heads and the loader's own writes are served as usual. Nothing else
waits for the load. The stream runs, and frames that open before a head's commit
reaches mem are calibrated with the values the head had, after an eth_tx reset the
reset values (unit gains and a zero offset table). A host write answered done before
the load started is overwritten by a good record. Note that the gains apply from the
next frame that opens after their write, while the offsets wait for the commit, so one
frame can have the new gains with the old offsets.

An eth_tx reset ends any frame at once with chip select high and starts the load again
when it ends. A page program cut off after a whole byte may leave the flash programming
the bytes it has, and an erase cut off after its command goes on inside the flash. The
load's status poll waits for either to finish.

PHY management
~~~~~~~~~~~~~~

``ctrl_mdio`` is a clause 22 MDIO master. It holds the PHY in reset after the eth_tx
reset, polls the link state and passes it to the MAC as ``link_up``, and runs single
register transfers for the host. The MAC sends no rows while ``link_up`` is low.

``phy_rst_n`` is low from the eth_tx reset until 10 ms after it ends, and no transfer
starts in the 5 ms after that, which gives the PHY time to load its straps and start
its clocks. A write of 1 to ``PHY_RESET`` bit 0 is answered at once, and the same 10 ms
pulse and 5 ms wait start 2,000 clocks (16 us) after the answer, or when the transfer
then on the wire ends, at most 42 us after the answer. The wait is longer than a row
on the wire and the reply behind it (10.86 + 0.67 us), so the reply leaves before the
PHY goes down and ``link_up`` falls. A second write during the wait is answered done and
has no effect. From the write to the pulse no transfer or poll starts, and a poll
already running stops after its current frame. The 16 us wait is wire time and is not
divided by ``TIME_SCALE``.

After every PHY reset, once the 5 ms wait has ended, ``ctrl_mdio`` reads the PHY
identifier (registers 2 and 3) and writes three registers of the PHY at the
``MDIO_POLL`` address before any other transfer. MDIO has a pull-up, so with no PHY
fitted, or none at that address, every read gives all ones. An identifier of all ones
or all zeros therefore sets ``PHY_STATUS`` bit 2 (no PHY), and ``link_up`` then stays low
whatever BMSR and register 10 read. The bit holds until the identifier is read again
after the next PHY reset, so a host that changes the poll address writes ``PHY_RESET``
to have the new PHY identified. Register 4
is written with 0x0001, which advertises no 10 or 100 Mb/s mode and no pause, register
9 with 0x0200, which advertises 1000BASE-T full duplex only, and register 0 with
0x1200, which enables and restarts autonegotiation. A 10/100/1000 PHY would otherwise
link at 100 Mb/s to a port that offers no more, and RGMII would then run RXC at 25 MHz,
below the input range of PLL 4. The two reads and three writes take 130 us. Both delays are counted in periods of a 1 ms tick (125,000 clocks), which
restarts with the pulse. ``phy_rst_n`` rises 1,250,001 clock edges after the reset ends
or after the edge that takes it low, so the pulse is never shorter than 10 ms, and the
wait ends exactly 625,000 clocks after ``phy_rst_n`` rises.

A frame is 64 bits at MDC = eth_tx / 50 (2.5 MHz, 400 ns, 200 ns high and 200 ns low),
followed by one MDC period with MDC low in which MDIO is released. A frame therefore
takes 65 periods, 26 us. MDC is low between frames.

.. list-table:: MDIO frame, first bit on the wire first
   :header-rows: 1

   * - Bits
     - Field
     - Read
     - Write
   * - 32
     - preamble
     - ones
     - ones
   * - 2
     - ST
     - 01
     - 01
   * - 2
     - OP
     - 10
     - 01
   * - 5
     - PHYAD
     - ``MDIO_COMMAND`` bits 25:21, or ``MDIO_POLL`` bits 12:8
     - ``MDIO_COMMAND`` bits 25:21
   * - 5
     - REGAD
     - ``MDIO_COMMAND`` bits 20:16, or 1 (BMSR)
     - ``MDIO_COMMAND`` bits 20:16
   * - 2
     - TA
     - released
     - 10
   * - 16
     - data
     - from the PHY, sampled
     - ``MDIO_COMMAND`` bits 15:0

IEEE Std 802.3, clause 22, asks for an MDC period of at least 400 ns with high and low
times of at least 160 ns (the subclause on MDC). The station must give the PHY 10 ns
of setup and 10 ns of hold around the rising MDC edge, and the PHY drives MDIO 0 to
300 ns after the rising edge (subclause 22.3.4, "MDIO timing relationship to MDC"). We count each MDC period from 0 to 49 clocks. MDC
falls at count 0, and MDIO changes at the same clock edge, so it is stable 200 ns before
and 200 ns after each rising edge, at count 25, less the skew of the two pins. The PHY
answers a read bit after the rising edge of the period before. We sample MDIO at count
19, 352 ns after that rising edge and 48 ns before the next one, into a register that
takes the pin every clock. MDC, MDIO and the control unit all sit at bank 2, so the
pins, traces and routes take a few nanoseconds each way. That leaves about 45 ns of
setup after the PHY's 300 ns, and at least 48 ns of hold for a PHY that answers at
once.

The poll reads BMSR (register 1) of the PHY at ``MDIO_POLL`` bits 12:8 every 1 ms, when
``MDIO_POLL`` bit 0 is set and the 5 ms wait has ended. It reads BMSR twice in a row,
because the link status bit (bit 2) latches low, and then register 10 (1000BASE-T
status). ``link_up`` is set when a PHY answered the identifier read, the second BMSR read shows
the link and register 10 bit 11 shows a partner that offers 1000BASE-T full duplex,
which with our advertisement is the only mode the link can resolve to. The three frames take 78 us. We read the
standard register 10 rather than a vendor's speed register, because no PHY is chosen
yet. A PHY that downshifts to 100 Mb/s on a cable with a broken pair still reports a
gigabit partner there, so this check does not catch a downshift. A check of the RXC
frequency in eth_tx, which would, is not part of this design yet. When the first read shows a drop that is over by the second,
``link_up`` stays high and the change count (``PHY_STATUS`` bits 31:16) goes up by 2, so
a short drop shows in the count. Every other change of ``link_up`` counts 1.
``link_up`` is low from the eth_tx reset and falls when a PHY reset starts, which counts
as a change. While the poll is off, ``link_up`` keeps its last value.

A write of ``MDIO_COMMAND`` starts a transfer when no transfer or poll runs and the 5 ms
wait has ended. Otherwise it is answered busy and has no effect, and ``MDIO_DATA`` bit 16
is set for exactly these times. A poll that falls due during a host transfer starts
when the transfer ends, and a host transfer wins when both would start in one clock. The
data of a read are in ``MDIO_DATA`` bits 15:0 once bit 16 has cleared, and only a host read
changes them. Bit 16 is also set during the identifier reads and the advertisement
writes and from a
``PHY_RESET`` write to the end of the wait after it. A write of ``PHY_RESET`` is never
busy, and a write of 0 has no effect. ``ctrl_mdio`` answers every access on the clock after
``bus_req``. A write of ``MDIO_DATA`` or ``PHY_STATUS`` and an offset outside the register
map are answered "no such register", and a read of ``MDIO_COMMAND`` or ``PHY_RESET``
returns 0. A write of ``MDIO_POLL`` is never busy and takes effect from the next frame.
Turning the poll off lets a poll that has started finish.

The testbenches run ``ctrl_flash`` and ``ctrl_mdio`` with ``TIME_SCALE`` above 1, which
divides the 1 s poll limit of the flash and the 1 ms tick of the PHY management. The
1 ms busy limit of the load is not divided.

Losing and regaining a head
---------------------------

A pulled cable leaves the LVDS pair floating inside the receiver's threshold, so the
head clock may stop or chatter with runt pulses. The receive logic cannot watch its own
clock, so a link monitor for each head runs in mem. It counts the edges of a divided
copy of the head clock over fixed windows, and watches the packets.

.. list-table:: Link monitor
   :header-rows: 1

   * - Quantity
     - Value
   * - measuring divider
     - 150 MHz divided by 16, 9.375 MHz, in the head's clock
   * - window
     - 4,096 mem clocks, 30.72 us
   * - expected count
     - 288 rising edges a window
   * - in range
     - 284 to 292
   * - loss
     - one window out of range, 16 line packets in a row failing their CRC or
       malformed, or 80 windows (2.46 ms) in a row with the lanes untrained
   * - stopped clock declared lost
     - within 2 windows, 61.4 us
   * - probe period while lost
     - every 16 windows (491.5 us)
   * - probe
     - release for 2 windows, the first to settle and the second counted
   * - return
     - 8 windows in a row in range, the probe's counted window included

The range of ±4 counts allows for the window quantisation (±1) and for the
oscillators' tolerance, which is below 0.1 count. A clock within 1.0% of its frequency
always passes, and one that is off by more than 1.8% always fails.

A running clock with garbage on the lanes passes the clock count. The receiver
retrains after 2,048 byte slots (27.3 us) without a passed packet or a run of
training bytes, and training then cannot finish. The untrained limit of 80 windows is
longer than the 1.60 ms that training can wait under traffic, so such a head is
declared lost within 2.49 ms of the start of the garbage, and is probed and retrained
like any lost head for as long as the garbage lasts. The receiver testbench sees the retrain
27.4 us and the loss 2,455 us after the start of 3.5 ms of garbage.

When the head is declared lost, the monitor stops ECLKSYNCB, holds CLKDIVF, the
measuring divider and the whole receive domain in reset, forces the read side of the
receive FIFO empty, discards a partial row and closes the open frame. The next frame
of the head is processed with its model cleared. The packet cut by the event may count
once in ``CRC_ERRORS`` or ``ROWS_MALFORMED``, or not at all, depending on what the lanes
carry.

A stopped clock cannot be measured, so while the head is lost the monitor releases
ECLKSYNCB, CLKDIVF and the measuring divider once every probe period, with the receive
logic still in reset. If the probe window counts in range, the clock network stays
released and the monitor waits for the return condition. Otherwise it stops the clock
again. A head that is absent at power-up is found the same way, because the monitor
starts in the lost state. Without the probe a lost head would never come back (row S1 of
the *Design review*).

When the clock has returned, the monitor releases the receive domain, the receiver
retrains its lanes and word boundary and waits for subframe 0 of a new frame. We budget
the time from the clock's return to the first accepted packet as follows.

.. list-table:: Return of a head
   :header-rows: 1

   * - Step
     - Time
   * - rest of a probe that just missed the clock, 14 stopped windows, the next probe
       and 7 more good windows
     - up to 0.74 ms (24 windows)
   * - lane training and word alignment
     - 47 us in idle, up to 1.60 ms under traffic
   * - total for the receiver
     - 0.79 ms in idle, up to 2.34 ms under traffic
   * - wait for subframe 0 of a new frame
     - up to 22.2 ms
   * - four frames that fill the model
     - 88.9 ms
   * - first full frame, and its latency
     - 22.2 + 17.0 ms

The head is back in full about 152 ms, or 6.9 frame periods, after its clock returns,
inside the ten frames that the requirements allow. The receiver's testbench
(``tests/test_rx.py``) checks the release of the receive domain within 24 windows and
the first accepted packet within 2.0 ms of the clock's return, with training bytes on
the lanes. Under traffic the receiver can take up to 2.34 ms, which is more than the
2.0 ms that the interface document states.

Head restart
~~~~~~~~~~~~

A head restart (``CONTROL`` bit 0) clears one head in steps, each acknowledged by the
unit it clears, and a link loss runs the same steps from the third one. It is sequenced
by ``head_restart`` in mem, with a part in proc and one in eth_tx.

.. list-table:: Steps of a head restart
   :header-rows: 1

   * - Step
     - Action
     - Acknowledged by
   * - 1
     - the receiver is disabled (``rx_enable`` low), so the monitor goes to the lost
       state, resets the receive domain and flushes the receive FIFO
     - the monitor shows the head lost
   * - 2
     - wait until the two stages in front of calibration are empty
     - their valid flags and calibration's ready
   * - 3
     - a failed row end is put in front of calibration, which pads the cut row to 320
       samples and ends it. A row end with no row open passes as a no-op.
     - calibration takes the word
   * - 4
     - wait until calibration, its output stage, the SDRAM write FIFO and the writer are
       empty for eight clocks
     - the writer's idle flag
   * - 5
     - the open frame is closed, and the next frame to take a buffer is marked to start
       a new model. ``RESTARTS`` counts a restart here (a link loss is not counted), so
       it counts restarts taken, including one whose steps 6 to 10 still wait for a head
       that does not come back.
     - 
   * - 6
     - when the SDRAM reader reaches that frame, it waits until every row it sent has
       been written back and its FIFO is empty, then asks for the downstream clear
     - the write-back count, or 0.98 ms
   * - 7
     - proc waits until the pipeline is empty, clears it and flushes the write-back
       FIFO
     - the pipeline's idle flag (or 0.73 ms), the FIFO's clear handshake
   * - 8
     - eth_tx waits until the result FIFO holds less than a whole row, holds the MAC off
       the head (``mac_hold``) and waits until no datagram of the head is on the wire
     - ``mac_idle``
   * - 9
     - the result FIFO is flushed and its two stages in eth_tx cleared, then the MAC is
       released
     - the FIFO's clear handshake
   * - 10
     - the mem side of the write-back is emptied, the reader's write-back count is set
       to the rows it sent, and the frame starts with the model cleared
     - 

The receive side (steps 1 to 5) takes a few microseconds and lets the head come back at
once, so a restart costs the same frames as a short pull. Step 1 resets the receive
domain while a passed row may still be moving from the hold buffer into the receive
FIFO (one word in two rx clocks, 4.29 us for a row), and the FIFO may hold a whole
accepted row more while calibration is stalled. Up to two rows accepted last before a
restart or a link loss can therefore be lost, and they go out flagged invalid with the
frame they belonged to.

Frames closed before the restart, and the frame that it closes, are processed and sent
as usual, with missing rows flagged invalid, because the downstream clear waits for
them. In normal operation every FIFO is already empty when steps 7 to 9 reach it, and
the steps only make sure of it. A pipeline or FIFO left with words that belong to no
whole row is cleared by them, and what is dropped is at most a partial row, so the MAC
never sends a row in part. A pipeline that does not drain is cleared after the limits
given, and the write-back it still owed is dropped with the same effect as a proc reset.

The downstream clear also runs before the first frame after every reset and every link
loss, since each of these starts a new model. Nothing of the other heads is touched: the
MAC serves them while one head is held, and the head's FIFOs, flush ports and release
flops are its own.

For example, the host restarts head 1 in the middle of subframe 4 of frame 3. A few
microseconds later the head is lost, frame 3 is closed and its rows go out flagged
invalid, because their subframes 4 to 7 are missing. The head retrains in about 1 ms.
The first frame to open afterwards finds the pipeline idle, so the clear only waits for
the handshakes and for a datagram of the head on the wire, and that frame is processed
with a cleared model. This is the restart scene of the top-level testbench.

A restart written close to a mem reset has one of three outcomes. The restart is written
into the command slot only while eth_tx sees mem out of reset, through a two-flop
synchroniser that shows a mem reset two to three eth_tx clocks after it starts. From the
slot the restart reaches ``head_restart`` 38 to 45.5 ns (4.75 to 5.7 eth_tx clocks)
after the clock in which it was written: one eth_tx clock to the request, up to one mem
clock to the first synchroniser edge, and four mem clocks for the synchroniser, the
capture and the output flop of ``ctrl_head``. The command crossing acknowledges the
restart only in the mem clock in which ``head_restart`` takes it, so a mem reset that
comes first clears what has arrived, and the request still standing delivers the restart
again after the reset.

.. list-table:: Restart written near the start of a mem reset
   :header-rows: 1

   * - Written, relative to the reset start
     - Outcome
     - ``CONTROL`` bit 0 in the reset
     - ``RESTARTS`` after
   * - 5.7 eth_tx clocks or more before
     - taken by ``head_restart`` before the reset, which then clears the head as the
       restart would have
     - 0
     - 0
   * - from 4.75 clocks before until the synchroniser shows the reset
     - waits through the reset and runs once after it
     - 1
     - 1
   * - from then until two or three clocks after the reset ends
     - dropped and answered done
     - 0
     - 0

A restart written 4.75 to 5.7 clocks before the start falls in the first or the second
row, depending on where the mem edges lie. ``CONTROL`` bit 0 follows the restart itself
and not the handshake, so in the first row it reads 0 within a clock of eth_tx seeing
the reset. A mem reset clears every head as a restart does, so all three outcomes leave
the head in the same state. A host that must know whether its restart ran after the
reset reads ``CONTROL`` during the reset or ``RESTARTS`` after it. The head restart
testbench (scenario ``mem_reset_start``) writes a restart at every eth_tx clock from
about 12 clocks before to 5 clocks after the start of resets of 40 and 23 mem clocks.
It then writes 39 restarts from 4.3 to 7.8 clocks before the start, around the boundary
of the first two rows, by stepping the start of the reset over a mem period in 0.6 ns
steps, and 48 more at random clocks with the reset starting at random points between
mem edges. Each outcome and both registers are checked against this table.

Clearing a bit of ``HEAD_ENABLE`` lowers that head's ``pwr_en`` and acts as a link loss.
Setting it again powers the head, which is then found like a head absent at power-up.

Resets
------

Each clock domain has its own reset, asserted asynchronously and released
synchronously. The sources are listed in the *Clock and reset plan*. Each head releases
its own copies of mem, proc and eth_tx, and every unit and every FIFO side takes its
reset through a release flop of its own, so no reset net crosses the die. The SDRAM
command pins reset to deselect (``cs_n`` high) to avoid a load-mode command to all four
SDRAMs while mem is in reset. They do so once the SDRAM engine has closed its banks, as
described below.

No port accepts a transfer while the logic behind it is in reset. A port on a crossing
stays not ready until both of its sides are out of reset and the bridge below has
reopened, and an access made in the first cycle after a reset ends waits for that.

Reset bridges
~~~~~~~~~~~~~

Every crossing has a reset bridge, built into ``cdc_fifo`` and ``cdc_handshake``.
Nothing in a bridge is reset asynchronously. Each side's reset reaches the other side
through a synchroniser, and a reset (or a flush) on either side starts a clear
handshake between the write side and the read side. Each pointer is cleared only in
its own clock, by a synchronous clear, and only while the other port is known to be
closed. The running side therefore closes its port and acknowledges before any pointer
changes, and is never cleared by the other side's asynchronous reset. This is what
stops a pointer that changes in many bits at once from being seen as a false transfer
(row S3 of the *Design review*). Both ports stay not ready until both sides are out of
reset and the handshake has ended. Every unit behind a bridge drops a partial row when
the bridge closes.

.. list-table:: Clear handshake of a FIFO
   :header-rows: 1

   * - Step
     - Write side
     - Read side
   * - 1
     - sees a reset or flush on either side, closes its port and raises its clear
       request
     - sees a reset or flush on either side, closes its port and asks the write side
       for a clear
   * - 2
     - 
     - sees the clear request, clears its pointer and acknowledges
   * - 3
     - sees the acknowledge and clears its pointer
     - 
   * - 4
     - once out of reset, drops its clear request
     - 
   * - 5
     - 
     - sees the request dropped and both sides out of reset, drops its acknowledge and
       opens its port
   * - 6
     - sees the acknowledge dropped and both sides out of reset, opens its port
     - 

If one side's clock has stopped (a lost head), its steps wait until the clock runs
again, and both ports stay closed until then. The other side's port is closed from the
moment it sees the reset, which is what forces the mem side of a lost head's receive
FIFO empty. A port reopens within about 12 clocks of the slower side after the later of
the two sides leaves reset (three synchroniser delays of 3 clocks and the state
changes).

A handshake crossing keeps its request and acknowledge flops out of reset, so an
interrupted transfer always runs to its end and a word is never used twice. The command
crossing of each head's registers acknowledges a command only in the mem clock in which
the head acts on it, two clocks after it arrives. A mem reset in those two clocks clears
the arrived copy, and the command is delivered again after the reset, as one still on
its way would be. This is what keeps a restart near a mem reset from being answered as
done and lost (section *Head restart*).

What a reset of one domain does
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Domain
     - Cleared
     - Effect on the other domains
     - Seen at the ports
   * - rx0 to rx3
     - receiver of that head, lane training, word alignment
     - a reset that the link monitor ordered comes with the head declared lost. Any other
       is seen in mem as the domain going into reset while the link is up, and it starts a
       head restart that ``RESTARTS`` does not count. The receiver is disabled, so the
       monitor declares the head lost (not counted in ``LINK_LOSSES``) and holds the
       domain in reset until the clock is back in range. mem drops the partial row and
       closes the open frame as on a link loss.
     - rows of the open frame that miss a subframe row are sent flagged invalid, and
       the head's next frame is processed with a cleared model. After a reset that the
       monitor did not order, the receiver is back about 0.3 ms after the reset ends
       (one probe and the return windows), and a frame whose subframe 0 comes in that
       time is lost and counted in ``FRAMES_NO_START``.
   * - mem
     - link monitors, calibration, packing, the mem copies of the settings and offset
       tables, SDRAM controllers, ``STATUS`` and the counters of all heads
     - all four receive domains are held in reset. The first frame after the reset
       starts a new model, so the downstream clear of the head restart runs before it
       and clears each pipeline with the frame it had not finished (the mem side of the
       to-pipeline FIFO was cleared with the reset). eth_tx reads ``STATUS`` and
       the counters as 0 and sends the settings and offset tables again when mem
       leaves reset
     - SDRAM command pins deselect within 24 mem clocks, once every bank is closed, and
       after reset the SDRAMs are initialised again (a 100 us wait and a few commands).
       The frames in progress are cut and their remaining rows are not sent. Every head
       retrains, and its next frame is processed with a cleared model. The head pins
       (``pwr_en``, ``rst_n``, ``trig``, ``illum_en``, I2C) are driven from eth_tx and do
       not move, so a head's sensor keeps its settings.
   * - proc
     - the four pipelines, row assembly, opening, delay lines
     - mem sees the pipeline's reset four clocks after the write-back FIFO has closed,
       and abandons: the SDRAM reader stops the frame it is reading once its reads in
       flight are in, empties its read FIFO and frees every buffer it has read from,
       the masks of the rows it had not read are wiped, and the write-back still owed
       is dropped and counted as written back. eth_tx clears the head's result stages
       while it sees the pipeline's reset, since the FIFO behind them is cleared by its
       bridge.
     - the frames in progress are cut, and rows already whole in the result FIFO are
       lost with it. A datagram of a head whose row is on the wire is cut and ends with
       ``TX_ER``. The next frame that the reader starts is processed with a cleared
       model, because the write-back of up to 642 pixels was lost. Closed frames that it
       had not started are processed as usual.
   * - eth_tx
     - MAC transmit, UDP, register file, control
     - the result ports of proc are not ready until the bridges reopen, so the
       pipelines wait at a slot boundary. The results in the FIFOs are lost, and the
       MAC drops the partial row that a reopened FIFO starts with. mem receives the
       reset values of the settings and a cleared offset table, which apply from the
       next frame that opens.
     - the rows that were queued are not sent, and a datagram cut on the wire ends with
       ``TX_ER``. Every register held in eth_tx returns to its reset value. At once
       ``pwr_en``, ``rst_n``, ``trig`` and ``illum_en`` of all four heads fall and the I2C
       lines are released, so every head loses power. Each receiver is disabled as when
       the head's bit of ``HEAD_ENABLE`` is cleared, which is not counted in
       ``LINK_LOSSES``, the open frame is closed and its rows that miss a subframe row
       are sent flagged invalid, and the head's next frame is processed with a cleared
       model. The heads power up again 10 ms after the reset ends, following the reset
       value of ``HEAD_ENABLE`` (0xF, so a head the host had switched off is powered as
       well), and are ready after 26 ms with their sensor settings lost. ``phy_rst_n``
       is low until 10 ms after the reset and no MDIO transfer runs for 5 ms more, so
       ``link_up`` is low for at least 15 ms plus the PHY's autonegotiation, and every
       row and reply in that time is dropped. A flash operation in progress is cut, and
       the calibration load runs once the reset ends. ``TRIG_RUN`` and ``ILLUM_LIMIT``
       return to 0 and the fault latch stays as it was, so triggers and illumination do
       not resume by themselves. Before rows flow again the host sets ``HOST_*``,
       ``HEAD_ENABLE``, ``TRIG_RUN``, ``ILLUM_LIMIT`` and ``ILLUM_CLEAR`` again and sets up
       each sensor over I2C.
   * - eth_rx
     - MAC receive, receive eye search (PLL 4 keeps its phase)
     - eth_tx drops a partial request
     - requests in flight get no reply, and the stream is not affected. A port that
       has aligned since configuration takes up its phase again and answers the next
       requests as usual, unless the phase after lock lay inside the eye of the first
       search more than one step from its middle. Then the eye search runs again and
       loses the 4 requests of its two edges. ``RX_STATUS``, ``RX_FRAMES`` and
       ``RX_ERRORS`` read 0 in the reset and start again from 0. The host repeats the
       requests that get no reply, as under *Register access* in the *Interface of the
       four-head iToF image*

A reset of mem or proc cuts the frames in progress, and their remaining rows are never
sent. A reset of eth_tx loses the rows queued at that moment. A row is never sent in
part or twice, because a datagram cut on the wire ends with ``TX_ER`` and the host
drops it.

A proc reset cuts the datagram on the wire rather than let it finish. The MAC starts a
row only when the whole row is in the result FIFO, but the FIFO's bridge closes the read
port as soon as it sees the write side in reset, since a write pointer from a domain in
reset is not trusted. Finishing the row would take either a bridge that keeps its read
port open through the other side's reset, which gives up that protection, or a buffer
of a whole row (1,288 bytes) in eth_tx that is filled before the preamble starts, which
costs a block RAM and a row of latency on every datagram. A proc reset only follows
a loss of lock of PLL 2, so we accept the lost datagram.

A mem reset can come at any moment, with rows of the SDRAM open, and the power-up wait
that follows it lasts 100 us, which is the part's tRAS max. The SDRAM engine therefore
takes the reset late. It samples the mem reset through two flops, lets the commands
already on their way reach the pins, issues no new transfer and, once tRAS min, write
recovery and tRFC allow, one precharge all. Three clocks later, when that command has
left the I/O registers, the engine takes its own reset and the command pins go to
deselect. The whole close takes at most 24 mem clocks from the start of the reset, and
no port of the channel opens before the power-up sequence after it has finished. The
flops that sequence this are set only by configuration, so at power-up the engine starts
in reset with nothing to close. A reset that ends before the close has finished still
sees the close through, and the engine still takes a reset of its own.

The power-up sequence (100 us wait, precharge all, eight refreshes, mode register) runs
after every mem reset, whatever its source, so the part is always in a known state. When
PLL 1 loses lock the mem clock may stop or run out of its specification. With no clock,
nothing can be issued, and a row stays open for as long as the clock is away, which can
exceed tRAS max. We accept this, because the contents of the frame and model buffers
are lost in a mem reset anyway, and the power-up sequence that follows makes the part
legal again.

The SDRAM testbench (``tests/test_sdram.py``) resets mem three times in mid-traffic with
rows open, for 3, 40 and 14,000 clocks, and its SDRAM model checks the close, the full
power-up sequence after each reset and every timing rule, tRAS max included. The same
case fails on the engine before this rule, with the power-up wait skipped after a mem
reset, and with the reset taken at once.

The
testbench checks each reset alone in mid-traffic, with an access in the first cycle
after it ends, and checks that every UDP payload is either a row that the model
produces or absent around the reset, and that the frames after it match the model.

Resource budget
---------------

The requirements estimate each unit's LUTs, EBRs and multipliers for one instance. The
table below multiplies them out for all instances and sets beside them the figures of the
release run, the routed netlist of seed 3 of the place and route of 591f5e9. They were
made by
``python3 flow/unit_use.py build/pnr/explore-3/routed.json --report build/pnr/explore-3/report.json``,
which is what ``make units`` runs on the committed seed. The derived EBR column comes from
the per-head derivation further below.

.. list-table:: LUTs, EBRs and multipliers a unit
   :header-rows: 1

   * - Unit
     - Count
     - LUTs, estimate
     - LUTs, measured
     - EBRs, estimate
     - EBRs, derived
     - EBRs, measured
     - Multipliers, estimate
     - Multipliers, measured
   * - LVDS receiver and framing
     - 4
     - 3,600
     - 5,680
     - 8
     - 8
     - 8
     - 0
     - 0
   * - Tap calibration and packing
     - 4
     - 6,000
     - 1,973
     - 16
     - 12
     - 12
     - 8
     - 8
   * - SDRAM controller and arbiter
     - 4
     - 8,800
     - 11,001
     - 24
     - 24
     - 16
     - 0
     - 0
   * - Motion detector and model update
     - 4
     - 10,000
     - 21,372
     - 24
     - 64
     - 68
     - 24
     - 0
   * - Phasor solve and blend
     - 4
     - 18,400
     - 17,558
     - 32
     - 8
     - 0
     - 72
     - 28
   * - Gigabit MAC and UDP output
     - 1
     - 3,500
     - 1,666
     - 16
     - 16
     - 1
     - 0
     - 0
   * - Control, I2C, flash, illumination, with the register file
     - 1
     - 2,500
     - 11,404
     - 4
     - 4
     - 5
     - 0
     - 0
   * - Head FIFOs, register stages, counters and restart
     - 4
     - none
     - 7,027
     - none
     -
     - 20
     - none
     - 0
   * - Clocks, resets and constant drivers
     - 1
     - none
     - 6
     - none
     -
     - 0
     - none
     - 0
   * - Total
     -
     - 52,800
     - 77,687
     - 124
     - 136
     - 130
     - 104
     - 36

The image overruns the requirements' LUT estimate. It takes 77,687 LUTs against 52,800,
which is 24,887 LUTs or 47% over, and 93% of the part's 83,640. Most of the overrun is in
the motion units (11,372 over), the control unit with its register file (8,904 over) and
the head FIFOs, register stages and counters, which no estimate includes (7,027). The
receivers and the SDRAM controllers are 2,080 and 2,201 over, while calibration, the solve
and the MAC stay 4,027, 842 and 1,834 under. The EBRs come to 130 against 124 estimated
and 136 derived, and the multipliers to 36 against 104, because the solve needs 7 a head,
not 18, and the motion unit none. No cell is left unattributed.

The derived column books the pipeline input and write-back FIFOs (3 EBRs a head) with the
SDRAM controller and the result FIFO (2) with the solve, while the script puts all five
in the head FIFOs, which take 20. Against the derivation the SDRAM controller takes 4 a
head where its own FIFOs need 3, and the motion unit 17 where 16 are derived. The MAC
takes 1 EBR where 16 were estimated, and the control unit 5 where 4 were.

The script puts every LUT, EBR, multiplier and flop in a unit. A cell goes to the unit of
its source file when the file is used in one unit only, and otherwise to the unit of its
instance name. The carry cells that nextpnr adds and the cells that Yosys named after a
top-level pin carry neither, so each takes the unit of the cells it drives, or failing
that of the cells that drive it. The script fails if a cell is left over, if a design
file is missing from its table of files, or if the units' totals differ from the cell
counts of the netlist and of nextpnr's report. In this run 66,134 cells went by source
file, 60,465 by instance name and 7,913 by their nets.

Note that a LUT from the logic mapper has no source location, and Yosys names it after a
neighbouring net, which may belong to the next unit. Of the LUTs attributed by name,
1,571 mainly drive cells that their source files put in another unit. Most lie between
the control unit and the MAC (542) and between the head FIFOs and the SDRAM controller
(330), the calibration (318), the control unit (135) and the receiver (132). A unit's LUT
figure is therefore good to a few hundred LUTs, and the split between the control unit
and the MAC to about 540. The LUT count is nextpnr's TRELLIS_COMB, which holds logic LUTs, both halves of
every carry cell and the LUT RAM. Of the 77,687, 24,284 are halves of the carry cells
that synthesis made and 7,320 halves of carry cells that nextpnr added when it packed
the chains.

.. list-table:: EBRs of one head, derived
   :header-rows: 1

   * - Buffer
     - Shape
     - EBRs
   * - receive FIFO, rx to mem, and the hold buffer of one row
     - 512 x 36 each
     - 2
   * - offset tables, two banks of 320 x 24 bits and the shadow table
     - 1,024 x 18 each
     - 3
   * - input, write-back and read FIFOs of the SDRAM controller
     - 512 x 36 each
     - 3
   * - pipeline input FIFO, mem to proc
     - 1,024 x 36
     - 2
   * - model write-back FIFO, proc to mem
     - 512 x 36
     - 1
   * - row assembly, one chunk of 640 words
     - 1,024 x 36
     - 2
   * - delay line, 642 x 189 bits
     - 1,024 x 18, 11 wide
     - 11
   * - near-word line, four rows of 320 x 33 bits
     - 512 x 36
     - 3
   * - result FIFO, proc to eth_tx
     - 1,024 x 36
     - 2
   * - total
     - 
     - 29

The row assembly holds one chunk, and the pipeline input FIFO holds the next, which is
double buffering without a second copy. The plan's first estimate was 27 EBRs a head
and about 130 for the image. The derived figure is 29 a head and 136 for the image,
65% of the part, of which the shadow offset table adds one a head and the near-word line
of the spatial reference three. The motion unit takes 16 where the requirements
estimated 6, because the delay line of 11 EBRs and the near-word line sit in it, and the
solve needs fewer than estimated. In the first place and route the motion
unit took 14 a head, because its row assembly used 3 EBRs.

Per-head motion and exposure statistics will later join the register bus and grow the
motion units by under a tenth, about 1,000 LUTs in all. The image is then closed again
on the same pins.
