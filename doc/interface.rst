Interface of the four-head iToF image
=====================================

This document defines what is seen at the pins and in the register map. Internal
stream formats that several units share are given at the end, because the testbench
and the model use them too.

Top-level ports
---------------

``h`` is the head (0 to 3) and ``c`` the SDRAM channel (0 to 3). Channel ``c`` belongs
to head ``c``. An LVDS port is named by its true pin, and the complement pin is taken by
the input buffer. Pins and banks are given in the pin and bank plan (``constraints/itof.lpf``).

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Standard
     - Use
   * - ``clk25``
     - in
     - 1
     - LVCMOS25
     - 25 MHz oscillator, on ULC_GPLL0T_IN
   * - ``head{h}_clk``
     - in
     - 1 pair
     - LVDS
     - 300 MHz forwarded DDR clock, on a PCLK pair
   * - ``head{h}_lane[1:0]``
     - in
     - 2 pairs
     - LVDS
     - 600 Mb/s data lanes
   * - ``head{h}_scl``, ``head{h}_sda``
     - inout
     - 2
     - LVCMOS25, open drain
     - head I2C
   * - ``head{h}_trig``
     - out
     - 1
     - LVCMOS25
     - frame trigger
   * - ``head{h}_illum_en``
     - out
     - 1
     - LVCMOS25
     - illumination enable
   * - ``head{h}_illum_fault_n``
     - in
     - 1
     - LVCMOS25
     - illumination fault, low active
   * - ``head{h}_pwr_en``
     - out
     - 1
     - LVCMOS25
     - head power enable
   * - ``head{h}_rst_n``
     - out
     - 1
     - LVCMOS25
     - head reset
   * - ``sd{c}_clk``
     - out
     - 1
     - LVCMOS33
     - SDRAM clock (mem_ext)
   * - ``sd{c}_cke``, ``sd{c}_cs_n``, ``sd{c}_ras_n``, ``sd{c}_cas_n``, ``sd{c}_we_n``
     - out
     - 5
     - LVCMOS33
     - SDRAM command
   * - ``sd{c}_ba[1:0]``, ``sd{c}_a[11:0]``
     - out
     - 14
     - LVCMOS33
     - SDRAM bank and address
   * - ``sd{c}_dq[31:0]``
     - inout
     - 32
     - LVCMOS33
     - SDRAM data
   * - ``sd{c}_dqm[3:0]``
     - out
     - 4
     - LVCMOS33
     - SDRAM byte masks
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd[3:0]``
     - out
     - 6
     - LVCMOS25
     - RGMII transmit
   * - ``rgmii_rxc``
     - in
     - 1
     - LVCMOS25
     - RGMII receive clock, on URC_GPLL0T_IN
   * - ``rgmii_rx_ctl``, ``rgmii_rxd[3:0]``
     - in
     - 5
     - LVCMOS25
     - RGMII receive
   * - ``phy_mdc``, ``phy_mdio``, ``phy_rst_n``
     - out, inout, out
     - 3
     - LVCMOS25
     - PHY management and reset
   * - ``flash_cs_n``, ``flash_io[3:0]``
     - out, inout
     - 5
     - LVCMOS33
     - SPI flash on the configuration pins. Its clock is driven through USRMCLK.

That is 297 package pins (24 LVDS, 28 head control, 224 SDRAM, 15 PHY, 5 flash and
the oscillator), and the flash clock on the dedicated MCLK pin.

Head link
---------

Each head sends a DDR clock at 300 MHz and two data lanes at 600 Mb/s. The byte
stream of a head is split over the lanes: even bytes on lane 0, odd bytes on lane 1,
each byte most significant bit first. Bit 7 of a lane's byte is sent in the bit time
that starts with a rising clock edge.

When no packet is sent, each lane carries the training byte ``0xF0``. Its eight
rotations are all different, so the receiver finds the byte boundary of each lane
from it. A line packet carries one row of one subframe.

.. list-table:: Line packet
   :header-rows: 1

   * - Bytes
     - Field
     - Content
   * - 0, 1
     - start
     - ``0x1B`` (lane 0), ``0xE4`` (lane 1)
   * - 2, 3
     - frame
     - frame number, 16 bits, big-endian, increments by one a frame and wraps
   * - 4
     - subframe
     - bits 7:5 subframe index (0 to 7), bits 4:0 zero
   * - 5
     - row
     - row index (0 to 239)
   * - 6 to 965
     - samples
     - 320 samples of 3 bytes: tap A bits 11:4; tap A bits 3:0 and tap B bits 11:8; tap B bits 7:0
   * - 966, 967
     - CRC
     - CRC-16/CCITT-FALSE (polynomial 0x1021, initial 0xFFFF, no reflection, no final XOR)
       over bytes 2 to 965, big-endian

A packet is 968 bytes, 484 on each lane, which takes 6.45 us. Subframe ``k`` of a
frame uses modulation frequency 100 MHz for ``k`` < 4 and 80 MHz otherwise, and
phase step ``(k mod 4) x 90`` degrees. Rows of one subframe come in order, and a frame
sends subframes 0 to 7 in order.

Frames on the head link
-----------------------

A line packet is accepted when its start bytes are found and its CRC is good. A packet
whose CRC fails is counted in ``CRC_ERRORS`` and by the link monitor, and changes
nothing else. A packet whose row index is 240 or more is dropped, counted in
``ROWS_MALFORMED``, and changes nothing else either. The receiver applies these rules to
every other accepted packet, in this order:

1. If a frame is open and the packet carries a different frame number, the open frame
   is closed.
2. If no frame is open, a subframe 0 packet whose frame number differs from that of the
   last frame opened opens a new frame. Any other packet is dropped.
3. Within the open frame, a packet whose (subframe, row) is not later than that of the
   last accepted packet is dropped.
4. Otherwise its row is calibrated and written to the frame buffer ``frame mod 2``.

A frame is complete when row 239 of subframe 7 has been written. It is closed earlier
by the first of these events:

.. list-table::
   :header-rows: 1

   * - Event
     - Condition
   * - next frame
     - an accepted packet with another frame number (rule 1)
   * - gap
     - no accepted packet for 3.0 ms (``GAP_TIMEOUT``) after the end of the last one
   * - link loss
     - the link monitor declares the head lost, ``CONTROL`` bit 0 is written with 1, or
       the head's bit of ``HEAD_ENABLE`` is cleared

When a frame closes, every row that misses one of its eight subframe rows (never
received, failed, or dropped) is sent flagged invalid. A subframe row that the receiver
passed but that leaves its receive FIFO in the wrong shape, which only a fault inside
the image can cause, counts as failed, and the link stays up. The link monitor's limits
and the derivation of the gap timeout are in the specification, sections *Losing and
regaining a head* and *Frames*.

On a link loss, a restart or a cleared ``HEAD_ENABLE`` bit, the frame is closed once the
packets accepted before the event have been written and a row cut by the event has been
padded and written, a few microseconds after the event reaches mem. A restart therefore
acts on the frames exactly as a link loss does. The frame it closes and the frames closed
before it are sent, except that up to two rows accepted last before the event can be
lost and then go out flagged invalid. If those rows are all that a frame had, the frame
never opens and is not sent.

A frame whose subframe 0 never arrived is counted once in ``FRAMES_NO_START``, at the
first accepted packet of a later subframe with that frame number, and is not sent. A
frame whose subframe 0 arrives while its buffer is still held is counted in
``FRAMES_DROPPED`` and is not sent either. A repeated row, or a row sent after a later
row of its subframe, falls under rule 3.

After a link loss, a head restart or a reset of mem or proc, the next frame that opens
is processed with the model cleared (frame start word, bit 0). After the head clock
returns, no packet is accepted until the receiver has retrained, which takes at most
2.0 ms from the clock's return with idle lanes and at most 2.4 ms while the head sends
lines at the full rate, because training waits out each burst of packets.

Sample and calibration
----------------------

A raw tap is 12 bits. Calibration subtracts the column's dark offset for that tap,
clamps at zero, multiplies by the tap gain (unsigned 2.14), rounds and saturates at
4095::

    cal = min(4095, (max(0, raw - offset[col][tap]) * gain[tap] + 8192) >> 14)

A pixel whose raw taps include 4095 in any subframe is saturated and flagged invalid.

Packing puts four samples into three 32-bit words. A sample is ``{tapA, tapB}`` (tap A
in bits 23:12). Samples ``s0..s3`` of a group give words
``w0 = {s1[7:0], s0}``, ``w1 = {s2[15:0], s1[23:8]}``, ``w2 = {s3, s2[23:16]}``.
A row of 320 samples packs into 240 words.

A sample with either raw tap at 4095 is passed on as ``{12'hFFF, 12'hFFF}``, and a
pixel with such a sample in any subframe is flagged invalid. A sample whose two
calibrated taps both reach 4095 is treated the same way.

Model word
----------

Each pixel has a 128-bit model word in SDRAM, stored as four 32-bit words, least
significant first.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 24:0
     - mode 0 (newest)
   * - 49:25
     - mode 1
   * - 74:50
     - mode 2
   * - 99:75
     - mode 3 (oldest)
   * - 113:100
     - last good depth, 0.5 mm
   * - 123:114
     - last good amplitude, result amplitude / 4
   * - 126:124
     - fill, modes written since the model was cleared (0 to 4)
   * - 127
     - last good valid

.. list-table:: Mode
   :header-rows: 1

   * - Bits
     - Field
   * - 6:0
     - tap sum of all 16 taps, bits 15:9
   * - 12:7
     - amplitude, result amplitude bits 11:6
   * - 18:13
     - 100 MHz phase, bits 15:10 of the phase word
   * - 24:19
     - 80 MHz phase, bits 15:10 of the phase word

Result word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:16
     - depth, 0.125 mm, 0 to 59,999
   * - 15:4
     - amplitude
   * - 3
     - model rebuilding
   * - 2
     - invalid
   * - 1
     - corrected: depth and amplitude come from the nearest-in-time solve, on a motion
       pixel or on a static pixel whose tap sum stepped inside the frame
   * - 0
     - motion

Bit 0 alone says whether a pixel moves, and a host that stops for moving objects uses
it. Bit 1 only says where the depth came from. It is set on motion pixels with a valid
last good value, and on static pixels whose tap sum stepped inside the frame, which
includes most pixels of a running fan (76% of its pixel-frames in the full-size fan
scene of the model run record) while their motion bit stays clear. Bit 1 is never set on
an invalid pixel.

The arithmetic that produces these fields is given exactly by ``model/itof/pixel.py``.

UDP stream
----------

One UDP datagram carries one row of one head. The payload is 1,292 bytes, all fields
big-endian.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
   * - 0, 1
     - magic ``0x4954``
   * - 2
     - version, 1
   * - 3
     - head (0 to 3)
   * - 4, 5
     - frame number
   * - 6, 7
     - row
   * - 8, 9
     - pixel count, 320
   * - 10, 11
     - row flags: bit 0 row invalid (a subframe row missing or failed its CRC)
   * - 12 to 1291
     - 320 result words

The datagram is sent from the device address to the host address and port of the
register map, source port 0x4954.

Rows on the stream
------------------

Every frame that opens is sent as rows 0 to 239, in order. A reset of mem or proc cuts
the frames in progress, whose remaining rows are then never sent, and a reset of eth_tx
loses the rows queued at that moment. A frame that never opened (its subframe 0 was
not received) is not sent. No row is sent twice or in part.

A row is flagged invalid when any of its eight subframe rows is missing or failed. Row
flag bit 0 is then set, every result word has its invalid flag set and its corrected
flag clear, and the depth and amplitude fields are computed from whatever the frame
buffer holds. They carry no information, so a testbench compares only the flags of such
a row. The motion flag of such a row is still exact, because the opening takes it from
valid neighbours. A result row whose row end alone carries the invalid flag is sent
the same way, as a whole datagram without ``TX_ER`` (see `Ordering at the MAC`_).

A datagram whose row is cut while it is on the wire is still sent at full length,
with ``TX_ER`` raised over its FCS so that the host drops it. A testbench counts such a
datagram as absent.

The depth of a frame leaves within one frame period (22.22 ms) of the end of its last
subframe, the specification's latency limit. For a frame closed by the gap timeout the
time is counted from the end of its last accepted packet.

Register access
---------------

The host reads and writes registers with UDP datagrams to port 0x4955. A request
and its reply are 12 bytes.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Request
     - Reply
   * - 0, 1
     - magic ``0x4952``
     - magic ``0x4952``
   * - 2, 3
     - sequence number
     - same
   * - 4
     - 1 read, 2 write
     - request op with bit 7 set
   * - 5
     - zero
     - status: 0 done, 1 no such register, 2 busy, 3 no answer
   * - 6, 7
     - word address
     - same
   * - 8 to 11
     - write data
     - read data, or the value written

A request is taken when its destination MAC is the device's own or the broadcast
address. Replies are sent from port 0x4955 to the source MAC, IP and port of the
request. The device answers ARP requests for its own IP address and no others.

A frame with a bad FCS, shorter than 64 bytes or longer than 1,522 bytes (from the
destination MAC to the FCS) is counted as a receive error and dropped. A request that
was still on the wire when the PHY lost the link gets no reply, and the host must
repeat it once the link is back. While the PHY reports the link down, replies are
dropped like rows (see `Ordering at the MAC`_).

The port finds the sampling phase of its receive pins on the host's own frames. This
eye search runs when eth_rx first leaves reset after configuration, and again when two
frames within eight fail once the port is aligned. While it runs, every frame that
arrives at a failing phase is lost without a reply, and so is each request that arrives
while the phase moves by more than one step. Requests that arrive at a good phase are
performed and answered as usual, also within one burst, so later requests can be
performed while earlier ones were lost. The search and its bound are described in
*Interface timing budgets*, section *RGMII*.

When eth_rx leaves reset again, after an eth_rx reset or a loss of RXC lock (a link-up),
a port that has aligned before takes up the phase of PLL 4 as it finds it and answers
at once. Its first frame decides: if it fails, a hunt starts from that phase as at
power-up. This resume is skipped, and the search runs, when the phase after lock lay
inside the eye of the first search more than one step from its middle, because a PLL
that came back at that phase would then sample off the middle without failing.
``RX_STATUS`` shows which happened. The reply time given under `Requests back to back`_
holds for requests that arrive while the port is aligned, and so from the first request
after a resume.

.. list-table:: Requests lost to the eye search
   :header-rows: 1

   * - When
     - Requests lost
   * - first search after configuration, phase after lock ``h`` phases past the eye
       (``h`` at most 17)
     - at most ``h`` + 4, which is 12 for the latest phase of the fixed-phase budget
   * - first search after configuration, any phase after lock
     - about 55
   * - eth_rx leaves reset again, PLL 4 kept its phase, resumed
     - none
   * - eth_rx leaves reset again, PLL 4 back at the phase after lock ``h`` phases past
       the eye, resumed
     - at most ``h`` + 4
   * - eth_rx leaves reset again, no resume
     - 4
   * - one failed frame while aligned, such as a bad FCS on the line
     - the failed frame only
   * - two failed frames within eight while aligned
     - the failed frames, then 4 when the eye has not moved

The host must follow these rules:

* Repeat every request that gets no reply. After a link-up allow at least 60
  repeats before the device is taken as lost.
* Send a commit (``CONTROL`` bit 1) only after every write it covers has been answered.
  A burst of writes and its commit can otherwise be performed with a write missing.
* After a link-up, send a read and repeat it until it is answered before relying on
  replies to a burst.

Start-up
~~~~~~~~

After configuration, and after every eth_tx reset, the port answers nothing until the
PHY has its link. ``phy_rst_n`` is held low until 10 ms after the eth_tx reset ends, no
MDIO transfer starts for 5 ms more, and the identifier reads and advertisement writes
then take 130 us. The PHY then negotiates its link, in a time that its data sheet gives,
and the next poll sets ``PHY_STATUS`` bit 0 within about 1.1 ms of the PHY showing the
link (one poll period of 1 ms and the poll's 78 us). Until that bit is set the MAC drops
every reply, although a request that arrives at a good phase is performed. The first eye
search can then lose about 55 requests, as the table above gives. The first answer
therefore comes no earlier than 15.1 ms after the eth_tx reset ends plus the time the
PHY takes to link, and in practice soon after the PC's port shows the link. The
calibration load has ended by then (it takes about 2.05 ms at most), and a head whose
``HEAD_ENABLE`` bit is set is ready 26 ms after the reset ends.

Repeated requests
~~~~~~~~~~~~~~~~~

The port keeps no record of the sequence numbers it has served, so a request that is
sent again is performed again. A request that got no reply was performed or not
depending on where it was lost:

* A request lost to the eye search, to an eth_rx reset or to a frame error on the way
  in, and one that arrived while eth_rx or eth_tx was in reset, was not performed.
  Repeating it performs it once.
* A request whose reply was lost on the way out, or dropped while ``PHY_STATUS`` bit 0
  was clear, was performed. Repeating it performs it a second time.

The host cannot tell the two apart, so every write that gets no reply must be safe to
perform twice, or be checked before it is repeated. A write of a value (any RW register
but ``CONTROL``), of ``ILLUM_CLEAR`` and of a commit (``CONTROL`` bit 1 alone) gives the
same result twice, and for ``TRIG_RUN`` this holds because only a rising bit restarts a
period. For the others the host does as follows.

.. list-table::
   :header-rows: 1

   * - Register
     - Performed twice
     - What the host does
   * - ``CONTROL`` bit 0
     - a second restart, which costs the head its open frame again
     - reads ``RESTARTS`` before the write, and repeats the write only if ``RESTARTS``
       has not grown
   * - ``SENSOR_RESET``
     - a second 6 ms sensor reset, if the head is back in state 4
     - reads ``POWER_STATE`` within 6 ms of the first send, and repeats only if its
       bits 2:0 read 4
   * - ``I2C_COMMAND``
     - the command runs twice, so one more byte is written or read. A register address
       byte sent twice turns the next byte into data, which can write a register that
       the transfer does not name.
     - never repeats it. It ends the transfer with a stop (0x200), waits until
       ``I2C_STATUS`` bit 0 is clear, empties ``I2C_READ``, resets the sensor with
       ``SENSOR_RESET`` and sets it up again from the start
   * - ``I2C_READ`` (a read)
     - a byte is lost
     - runs the read transfer again
   * - ``FLASH_COMMAND``
     - the operation runs again, which gives the same result for ops 1, 2, 4, 5 and 6
       and programs the same bytes again for op 3
     - repeats ops 1, 2, 4, 5 and 6 freely. For op 3 it polls ``FLASH_STATUS`` until
       bit 0 is clear, reads the page back, and programs it again only if the page still
       reads erased (all ones).
   * - ``MDIO_COMMAND``
     - the PHY register is read or written again
     - repeats only transfers that give the same result twice
   * - ``PHY_RESET``
     - a second PHY reset and a second loss of the Ethernet link
     - never repeats it. It waits for the link and checks that ``PHY_STATUS`` bits
       31:16 have grown.
   * - a counter
     - events between the two clears are lost
     - nothing

A repeated write answered busy can mean that the first send was performed and is still
running (``SENSOR_RESET``, ``FLASH_COMMAND``, ``MDIO_COMMAND``), so the host checks the
state as above instead of repeating it until it is done.

Register map
------------

Addresses are word addresses. Head ``h`` has its block at ``0x1000 * (h + 1)``.

A register holds the bits 0 to width less one. Bits above its width are ignored on a
write and read as 0, and so are the bits inside it that its content does not name, such
as bit 3 of ``POWER_STATE``. The reset value is what a read returns after a reset of the
register's own domain (see `Register rules`_), and a register of access W reads 0. Two
registers have no reset value as a whole. ``FLASH_BUFFER`` is block RAM, which no reset
clears. ``ILLUM_STATUS`` bit 1 is the fault latch, which is set at configuration and
kept through every reset, and bit 2 follows the fault pin. After an eth_tx reset its
other bits read 0, except bit 3, which reads 1 while ``ILLUM_LIMIT`` is 0.

.. list-table:: Global registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Width
     - Reset
     - Content
   * - 0x0000
     - ID
     - RO
     - 32
     - 0x49544F46
     - "ITOF"
   * - 0x0001
     - VERSION
     - RO
     - 32
     - 0x00010000
     - image version
   * - 0x0002
     - HEAD_ENABLE
     - RW
     - 4
     - 0xF
     - bit h powers head h, see *Head power and reset* in the specification
   * - 0x0003
     - TRIG_RUN
     - RW
     - 4
     - 0
     - bit h runs head h's frame trigger. Heads whose bits rise in one write start in
       the same clock.
   * - 0x0010, 0x0011
     - DEV_MAC_HI, DEV_MAC_LO
     - RW
     - 16, 32
     - 0x0200, 0x00000001
     - device MAC, bits 47:32 and 31:0
   * - 0x0012
     - DEV_IP
     - RW
     - 32
     - 0xC0A80A02
     - device IP
   * - 0x0013, 0x0014
     - HOST_MAC_HI, HOST_MAC_LO
     - RW
     - 16, 32
     - 0xFFFF, 0xFFFFFFFF
     - stream destination MAC, bits 47:32 and 31:0
   * - 0x0015
     - HOST_IP
     - RW
     - 32
     - 0xFFFFFFFF
     - stream destination IP
   * - 0x0016
     - HOST_PORT
     - RW
     - 16
     - 0x4954
     - stream destination UDP port
   * - 0x0020
     - RX_STATUS
     - RO
     - 32
     - 0
     - receive eye search: bit 0 aligned, bit 1 phase taken up after a reset without a
       search, bits 6:4 step (0 hunt, 1 late edge walk, 2 early edge walk, 3 moving to
       the middle, 4 aligned), bits 31:16 phase of PLL 4 in steps of 167 ps from the
       phase at which eth_rx last left reset, two's complement
   * - 0x0021
     - RX_FRAMES
     - RO
     - 32
     - 0
     - frames received with a good FCS and none of the errors below, whatever their
       destination, wrapping
   * - 0x0022
     - RX_ERRORS
     - RO
     - 32
     - 0
     - frames received with a bad FCS, RX_ER, a length outside 64 to 1,522 bytes, a bad
       header or no room in the request queue, wrapping. A header is bad, for a UDP
       frame to the device's MAC (or broadcast) and IP, with a first IPv4 header byte
       other than 0x45, a fragment or a bad header checksum, and for port 0x4955 also
       with a length other than that of a 12-byte request, a bad UDP checksum, or a
       wrong magic, op or byte 5. An ARP request for the device has a bad header when
       one of its fixed fields is wrong. A frame whose SFD was missed counts in
       neither.

.. list-table:: Head registers, offset from the head's block
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Width
     - Reset
     - Content
   * - 0x000
     - CONTROL
     - RW
     - 2
     - 0
     - bit 0 restart (self-clearing), bit 1 commit offset table
   * - 0x001
     - STATUS
     - RO
     - 4
     - 0x4
     - bit 0 link up, bit 1 lanes aligned, bit 2 model rebuilding, bit 3 sample FIFO
       overflow (sticky, see `Status bits that hold`_)
   * - 0x002
     - GAIN_A
     - RW
     - 16
     - 0x4000
     - tap A gain, unsigned 2.14
   * - 0x003
     - GAIN_B
     - RW
     - 16
     - 0x4000
     - tap B gain, unsigned 2.14
   * - 0x004
     - MATCH_TH
     - RW
     - 8
     - 6
     - mode match threshold
   * - 0x005
     - AMP_MIN
     - RW
     - 12
     - 32
     - lowest valid amplitude
   * - 0x006
     - BLEND_GAIN
     - RW
     - 6
     - 32
     - blend weight gain
   * - 0x007
     - CRT_TOL
     - RW
     - 16
     - 8192
     - near solve unwrap tolerance
   * - 0x010
     - FRAMES_IN
     - RO, clear on request
     - 32
     - 0
     - frames received
   * - 0x011
     - CRC_ERRORS
     - RO, clear on request
     - 32
     - 0
     - line packets that failed their CRC
   * - 0x012
     - ROWS_INVALID
     - RO, clear on request
     - 32
     - 0
     - rows sent flagged invalid
   * - 0x013
     - FRAMES_OUT
     - RO, clear on request
     - 32
     - 0
     - frames sent
   * - 0x014
     - FRAMES_DROPPED
     - RO, clear on request
     - 32
     - 0
     - frames not opened because their buffer was still held by the pipeline
   * - 0x015
     - FRAMES_NO_START
     - RO, clear on request
     - 32
     - 0
     - frames whose subframe 0 never arrived, see below
   * - 0x016
     - LINK_LOSSES
     - RO, clear on request
     - 32
     - 0
     - times the link monitor declared the head lost
   * - 0x017
     - RETRAINS
     - RO, clear on request
     - 32
     - 0
     - lane training runs started after the first alignment
   * - 0x018
     - ROWS_MALFORMED
     - RO, clear on request
     - 32
     - 0
     - line packets dropped for a bad header or a wrong length
   * - 0x019
     - SDRAM_STALLS
     - RO, clear on request
     - 32
     - 0
     - mem clocks in which calibration held a word for a full SDRAM write FIFO
   * - 0x01A
     - RX_FIFO_HIGH
     - RO, clear on request
     - 10
     - 0
     - high-water mark of the receive FIFO, in words
   * - 0x01B
     - WRITE_FIFO_HIGH
     - RO, clear on request
     - 10
     - 0
     - high-water mark of the SDRAM write FIFO, in words
   * - 0x01C
     - RESULT_FIFO_HIGH
     - RO, clear on request
     - 11
     - 0
     - high-water mark of the result FIFO, in words
   * - 0x01D
     - RESTARTS
     - RO, clear on request
     - 32
     - 0
     - head restarts taken (counted when the open frame is closed)
   * - 0x040
     - POWER_STATE
     - RO
     - 6
     - 0
     - bits 2:0 state (0 off, 1 supply settling, 2 in reset, 3 booting, 4 ready, 5
       powering down), bit 4 ``pwr_en`` pin, bit 5 ``rst_n`` pin
   * - 0x041
     - SENSOR_RESET
     - W
     - 1
     - 0
     - bit 0 pulses the sensor reset, in state 4 only (busy otherwise)
   * - 0x048
     - TRIG_PERIOD
     - RW
     - 24
     - 2,777,778
     - trigger period in eth_tx clocks (8 ns), acting as at least 125,000
   * - 0x049
     - TRIG_PHASE
     - RW
     - 24
     - 0
     - delay of the trigger pulse after the period start, in clocks, acting as at most
       the period less one. From the period less one on, the pulse opens no illumination
       window and the head gets no light
   * - 0x04A
     - TRIG_WIDTH
     - RW
     - 16
     - 1,250
     - trigger pulse width in clocks, acting as at least 1
   * - 0x04B
     - TRIG_COUNT
     - RO, clear on request
     - 32
     - 0
     - trigger pulses sent
   * - 0x050
     - ILLUM_LIMIT
     - RW
     - 24
     - 0
     - illumination on-time allowed a frame, in clocks. The effective limit is the
       smallest of this value, the specification's ceiling and the period less
       ``TRIG_PHASE`` less one. An on-time budget bounds the duty to 45%, and it cuts
       short the frame after light that started late in its window
   * - 0x051
     - ILLUM_STATUS
     - RO
     - 7
     - none
     - bit 0 ``illum_en`` pin, bit 1 fault latched, bit 2 fault pin, bit 3 limit reached
       this frame (also while ``ILLUM_LIMIT`` is 0), bit 4 head ready, bit 5 link
       trained, bit 6 trigger running
   * - 0x052
     - ILLUM_CLEAR
     - W
     - 1
     - 0
     - bit 0 clears the latched fault while the fault pin is high
   * - 0x053
     - ILLUM_FAULTS
     - RO, clear on request
     - 32
     - 0
     - illumination faults seen
   * - 0x058
     - I2C_CONTROL
     - RW
     - 1
     - 0
     - bit 0 selects 400 kHz, else 100 kHz
   * - 0x059
     - I2C_COMMAND
     - W
     - 13
     - 0
     - queues one command: bit 8 start or repeated start, bit 9 stop after the byte, bit
       10 read a byte, bit 11 write bits 7:0, bit 12 NACK the byte read. Busy when the
       16 commands are queued.
   * - 0x05A
     - I2C_READ
     - RO
     - 9
     - 0
     - takes one read byte: bit 8 valid, bits 7:0 byte (0 while no byte waits)
   * - 0x05B
     - I2C_STATUS
     - RO, write 1 to clear bits 1 to 3
     - 21
     - 0
     - bit 0 busy, bit 1 NACK received, bit 2 arbitration lost, bit 3 aborted by
       power-down or sensor reset, bits 12:8 commands queued, bits 20:16 bytes waiting
       to be read
   * - 0x400 to 0x67F
     - OFFSET
     - RW
     - 12
     - 0
     - dark offset table being written, entry ``2 * col + tap`` (tap 0 is A)

.. list-table:: Control unit registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Width
     - Reset
     - Content
   * - 0x5000
     - FLASH_COMMAND
     - W
     - 17
     - 0
     - bits 3:0 operation (1 read ID, 2 read, 3 page program, 4 sector erase, 5 read
       status register, 6 load the calibration of every head), bits 16:8 byte count less
       one for read and program. Busy while an operation runs.
   * - 0x5001
     - FLASH_ADDRESS
     - RW
     - 24
     - 0
     - byte address
   * - 0x5002
     - FLASH_STATUS
     - RO, write 1 to clear bits 1 and 2
     - 28
     - 0x00000001
     - bit 0 busy, bit 1 refused (program or erase below the data region), bit 2
       timeout, bits 15:8 last flash status register, bits 19:16 head h calibration
       loaded, bits 23:20 head h record invalid, bits 27:24 head h given up (a write
       still busy after 1 ms)
   * - 0x5003
     - FLASH_ID
     - RO
     - 24
     - 0
     - JEDEC ID from the last read ID
   * - 0x5040 to 0x507F
     - FLASH_BUFFER
     - RW
     - 32
     - none
     - 256-byte page buffer, byte 4i in bits 31:24 of word i
   * - 0x5080
     - MDIO_COMMAND
     - W
     - 32
     - 0
     - bit 31 write, bits 25:21 PHY address, bits 20:16 register, bits 15:0 write data.
       Busy while a transfer or poll runs.
   * - 0x5081
     - MDIO_DATA
     - RO
     - 17
     - 0x00010000
     - bits 15:0 data of the last read, bit 16 busy
   * - 0x5082
     - MDIO_POLL
     - RW
     - 13
     - 0x101
     - bit 0 polls the link every 1 ms, bits 12:8 PHY address
   * - 0x5083
     - PHY_STATUS
     - RO
     - 32
     - 0x00000002
     - bit 0 link up, bit 1 PHY in reset, bit 2 no PHY (identifier all ones or all
       zeros), bits 31:16 link changes seen
   * - 0x5084
     - PHY_RESET
     - W
     - 1
     - 0
     - bit 0 pulses ``phy_rst_n``, 16 us after the answer

The control unit's registers of head ``h`` sit at offsets 0x040 to 0x05F of the head's
block and are described with the control unit in the specification. Other addresses of
block 5 are not in the map.

``PHY_STATUS`` bit 2 comes from the PHY identifier, which is read after every PHY reset
(the eth_tx reset and ``PHY_RESET``) from the address in ``MDIO_POLL``. With no PHY
answering, MDIO reads all ones through its pull-up. While the bit is set, bit 0 stays
clear, so the MAC sends no rows and no replies.

The host writes a shadow offset table. The commit bit copies it into the idle bank,
which becomes the active table when the head's next frame opens. Every other head
setting is captured when the frame opens and travels with that frame to the pipeline,
so a frame is calibrated and processed with one set of values. The exact timing is
given in `Configuration changes`_ and `Offset table commit`_.

Register rules
--------------

The host always reads and writes copies kept in the eth_tx domain, so an access never
waits on another clock. Each register belongs to one domain, and a reset of that domain
alone returns it to its reset value.

.. list-table::
   :header-rows: 1

   * - Registers
     - Held in
     - Reset by
   * - ``ID``, ``VERSION``, ``HEAD_ENABLE``, ``DEV_*``, ``HOST_*``
     - eth_tx
     - eth_tx reset
   * - ``CONTROL``, ``GAIN_A``, ``GAIN_B``, ``MATCH_TH``, ``AMP_MIN``, ``BLEND_GAIN``,
       ``CRT_TOL``, ``OFFSET``
     - eth_tx, with copies in mem that are sent again after a mem reset
     - eth_tx reset
   * - ``STATUS``, ``FRAMES_IN``, ``CRC_ERRORS``, ``FRAMES_DROPPED``, ``FRAMES_NO_START``,
       ``LINK_LOSSES``, ``RETRAINS``, ``ROWS_MALFORMED``, ``SDRAM_STALLS``,
       ``RX_FIFO_HIGH``, ``WRITE_FIFO_HIGH``, ``RESTARTS``
     - mem, read through snapshots in eth_tx
     - mem reset, and they read 0 while mem is in reset
   * - ``ROWS_INVALID``, ``FRAMES_OUT``, ``RESULT_FIFO_HIGH``, and in the control unit
       ``TRIG_COUNT`` and ``ILLUM_FAULTS``
     - eth_tx
     - eth_tx reset
   * - ``RX_STATUS``, ``RX_FRAMES``, ``RX_ERRORS``
     - eth_rx, read through snapshots in eth_tx
     - eth_rx reset, and they read 0 from the time eth_tx sees eth_rx in reset until a
       snapshot taken after it has arrived
   * - the other registers of the control unit (offsets 0x040 to 0x05F of each head
       block, and block 5)
     - eth_tx
     - eth_tx reset, except ``FLASH_BUFFER`` and the fault latch (``ILLUM_STATUS`` bit 1)

.. list-table:: Reply status
   :header-rows: 1

   * - Status
     - When
     - Effect
   * - 0, done
     - otherwise
     - the read or write is performed
   * - 1, no such register
     - the address is not in the map, the request writes a register whose access is RO
       alone, or a ``FLASH_COMMAND`` write carries an op code other than 1 to 6, or a
       byte count above 256 for ops 2 and 3, while no flash operation runs
     - none, a read returns 0
   * - 2, busy
     - a write to ``CONTROL``, ``OFFSET`` or a counter meets an earlier command of the
       same head still on its way to mem, a counter clear meets an earlier clear of
       that counter not yet confirmed (a clear is confirmed when a snapshot of that
       counter carrying its cleared flag reaches eth_tx, at most about 1.5 us after the
       clear), the eth_tx copy of ``OFFSET`` is being
       cleared after an eth_tx reset, or a write to ``GAIN_A``, ``GAIN_B``, ``OFFSET`` or
       ``CONTROL`` with bit 1 set meets the calibration load of that head, an
       access to the flash controller other than a read of ``FLASH_STATUS`` meets a
       flash operation or the load, ``SENSOR_RESET`` is written with bit 0 set outside
       ``POWER_STATE`` 4, ``I2C_COMMAND`` is written with 16 commands queued while the
       sensor is out of reset, or ``MDIO_COMMAND`` is written while a transfer or a
       poll runs or a PHY reset and the wait after it have not ended
     - none, a read returns 0 and the host may repeat the request
   * - 3, no answer
     - the control unit did not answer within 1,024 eth_tx clocks (8.2 us)
     - unknown, a read returns 0

The reply to a write carries the value written, whatever its status. A host that waits
for each reply before its next request sees busy from the head registers only in about
the first 0.1 ms after a reset of mem or eth_tx, while the offset table is sent to mem
again, during a calibration load, and when it clears one mem counter twice within about
2 us. The control unit answers busy for the reasons in the table.

``CONTROL`` bit 0 requests a restart of the head and bit 1 an offset table commit when
written with 1. Each bit reads 1 until the head has taken its request, at most 1 us
later while mem runs. Writing 0 has no effect, and a restart written while mem is in
reset is dropped. A restart still on its way when a mem reset starts reads 1 through
the reset and runs after it. The specification gives the window in clocks (section
*Head restart*). The other bits read 0.

A counter of 32 bits wraps, and a high-water mark stops at the depth of its FIFO. A
write of any value to a counter or a mark clears it.
``RX_FRAMES`` and ``RX_ERRORS`` are read-only and restart from 0 only at an eth_rx reset.

``STATUS`` bit 0 is set while the link monitor has the head's clock in range. Bit 1 is
set while both lanes are trained and aligned. Bit 2 is set from a model clear until the
pipeline has finished a frame in which no pixel carried the model rebuilding flag.
``STATUS`` and one mem counter cross to eth_tx together in one 45-bit snapshot (``STATUS``,
the counter's index, its cleared flag and its value), and the 11 mem counters take their
turn in the order of their offsets. A snapshot is a four-phase handshake with two-flop
synchronisers each way and takes at most about 0.13 us, so ``STATUS`` is refreshed at
least every 0.13 us and each mem counter at least every 11 x 0.13 = 1.5 us, inside the
2 us stated below. The register testbench measures reads at most 0.94 us old.

``RX_STATUS``, ``RX_FRAMES`` and ``RX_ERRORS`` cross from eth_rx together in one snapshot
of the same kind, taken again as soon as the last one has arrived, so a read returns
values no more than about 0.2 us old, all three from one moment. For example, a host
that reads ``RX_STATUS`` as 0x00000041 sees a port aligned by a search, parked at the
phase at which eth_rx left reset, and one that reads 0x00000043 a port that took up its
phase again after an eth_rx reset. A growing ``RX_ERRORS`` with bit 0 set points at the
line, because the search loses frames only while bit 0 is clear or just before it
clears.

A read of ``OFFSET`` returns the value last written to that entry. A read of a head
setting returns the value last written, which the pipeline uses from the next frame
that opens.

Status bits that hold
~~~~~~~~~~~~~~~~~~~~~

The bits below hold an event until something clears it. No read clears any of them.

.. list-table::
   :header-rows: 1

   * - Bit
     - Set by
     - Cleared by
   * - ``STATUS`` bit 3
     - a row that the receiver dropped whole because the hold buffer in front of the
       receive FIFO had no room for it
     - a head restart, the head leaving ``POWER_STATE`` 4 (its ``HEAD_ENABLE`` bit
       cleared, ``SENSOR_RESET`` or an eth_tx reset), a reset of the receive domain that
       the link monitor did not order, and a mem reset. A link loss alone leaves the bit
       set, and the host cannot write it.
   * - ``ILLUM_STATUS`` bit 1
     - configuration, and the fault pin reading low
     - a write of ``ILLUM_CLEAR`` with bit 0 set while the pin reads high. No reset
       clears it.
   * - ``ILLUM_STATUS`` bit 3
     - the on-time of the frame reaching the smaller of ``ILLUM_LIMIT`` and the
       specification's ceiling
     - the next period start, unless ``ILLUM_LIMIT`` is 0
   * - ``I2C_STATUS`` bits 1 to 3
     - a NACK, a lost arbitration, an abort by power-down or sensor reset
     - a write with the bit set, and an eth_tx reset
   * - ``FLASH_STATUS`` bits 1 and 2
     - a refused program or erase, a status poll that gave up
     - a write with the bit set, and an eth_tx reset
   * - ``FLASH_STATUS`` bits 16 to 27
     - the end of each head's part of a calibration load
     - the start of the next load (after an eth_tx reset or on op 6)
   * - ``PHY_STATUS`` bit 2
     - a PHY identifier of all ones or all zeros
     - an eth_tx reset, and the identifier read that follows every PHY reset (the
       eth_tx reset and ``PHY_RESET``)

A row dropped this way is missing from its frame, so the frame goes out with that row
flagged invalid and ``ROWS_INVALID`` counts it.

Ordering
--------

This section gives the outcome wherever two requests can meet on one address or
resource, or says that their order is free.

Requests back to back
~~~~~~~~~~~~~~~~~~~~~

The register port performs requests one at a time, in the order in which they arrive
at ``rgmii_rxd``, and replies in the same order. A request is complete before the next
one starts, so a read that follows a write to the same address returns the written
value. The port takes requests back to back at the full line rate, and the host may
have up to 16 requests without a reply. A request with a bad FCS, another destination
IP or UDP port, a wrong magic or an op other than 1 or 2 is dropped without a reply.
With no more than 16 requests outstanding, a reply leaves within 25 us of the last byte
of its request, unless a request ahead of it ends with status 3. Each such request holds
the port for 8.2 us, so the bound is then 16 x 8.2 us plus one row on the wire (10.86 us),
141 us. A request that arrives while eth_rx or eth_tx is in reset is lost and
gets no reply.

Host write against hardware update
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hardware changes ``STATUS``, the counters and the two bits of ``CONTROL``, which it
clears when their request reaches mem. The calibration load also writes ``GAIN_A``,
``GAIN_B``, every ``OFFSET`` entry and ``CONTROL`` bit 1 of each head with a good record
(see `Host write against calibration load`_). The host cannot write ``STATUS`` or the
``RX_*`` registers.

A sticky status bit that the hardware sets in the same clock as a host write of 1 clears
it stays set, so no event is lost. This holds for ``I2C_STATUS`` bits 1 to 3 and
``FLASH_STATUS`` bits 1 and 2. For example, a NACK that arrives in the clock of a write
of 2 to ``I2C_STATUS`` leaves bit 1 set.

A ``CONTROL`` write of 1 that meets an earlier command still in the eth_tx command slot
is answered busy. Once the earlier command has left the slot, a new one is accepted.
Two restarts therefore give two restarts (the second finds the head already lost and
only starts its probing again), and two commits before one frame opens give one swap.

Host write against calibration load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The calibration load runs after every eth_tx reset and on ``FLASH_COMMAND`` op 6, and
writes each head's record in turn. From its start until a head's record has been
written, found bad or given up, host writes to that head's ``GAIN_A``, ``GAIN_B``,
``OFFSET`` entries and ``CONTROL`` with bit 1 set are answered busy and have no effect, so
the host cannot commit a table that is half from the record. Reads and all other
registers are served as usual. A write answered done before the load started is
overwritten by a good record. The host that wants its own values after a load waits
until ``FLASH_STATUS`` bit 0 is clear, or repeats the writes answered busy. A ``CONTROL``
write with both bits set is answered busy as a whole, so it does not restart the head
either.

A head whose load was given up, because one of its writes was still answered busy
1 ms after it was first sent, reads ``FLASH_STATUS`` bit 24 + h once the load has moved
on. Its writes before that one are in effect and its offset table is not committed.
The bit, like bits 16 + h and 20 + h, clears when the next load starts.

Counter clear against increment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A counter kept in mem is cleared in one mem clock, when the clear request arrives
there. An event in that same clock is counted after the clear, so the counter then
reads 1. No event is lost or counted twice. The reply to the clear leaves at once, and
the eth_tx copy reads 0 until a snapshot taken after the clear arrives, so a read after
the reply never includes events from before the clear. A read returns the count at
some moment no more than 2 us before the read.

The five counters kept in eth_tx (``ROWS_INVALID``, ``FRAMES_OUT`` and
``RESULT_FIFO_HIGH`` in the register file, ``TRIG_COUNT`` and ``ILLUM_FAULTS`` in the
control unit) are cleared in the clock in which the write is performed, with
the same rule for an event in that clock, and are never busy. A read returns their
value of the clock before it is performed.

A high-water mark is cleared to the level of the clock of its clear, and from then on
holds the largest level seen. For example, with the receive FIFO at 300 words before
the clear, 12 at the clear and 40 a little later, ``RX_FIFO_HIGH`` reads 0 until the
first snapshot taken after the clear arrives (at most about 1.5 us), then 12 or more,
and 40 once a snapshot taken after that level has arrived. The 0 in the first reads is
the cleared copy and not a level the mark had.

.. list-table:: What each counter counts
   :header-rows: 1

   * - Counter
     - Counted in
     - Event or level
   * - ``FRAMES_IN``
     - mem
     - a frame opens
   * - ``CRC_ERRORS``
     - mem
     - a line packet whose start bytes were found fails its CRC
   * - ``ROWS_INVALID``
     - eth_tx, at the MAC
     - a row datagram with row flag bit 0 set is sent whole
   * - ``FRAMES_OUT``
     - eth_tx, at the MAC
     - the datagram of a frame's last row is sent whole
   * - ``FRAMES_DROPPED``
     - mem
     - a frame is not opened because its buffer is still held by the pipeline
   * - ``FRAMES_NO_START``
     - mem
     - a frame whose subframe 0 row 0 never arrived, counted once at the first
       accepted packet of a later subframe of a frame number that never opened, unless
       the frame was counted in ``FRAMES_DROPPED``
   * - ``LINK_LOSSES``
     - mem
     - the link monitor declares the head lost. A restart and ``HEAD_ENABLE`` low are
       not counted.
   * - ``RETRAINS``
     - mem
     - a lane training run starts after the first alignment since the receive domain
       left reset
   * - ``ROWS_MALFORMED``
     - mem
     - a packet with accepted start bytes is dropped for a bad header or a wrong
       length (a CRC failure is not counted here)
   * - ``SDRAM_STALLS``
     - mem
     - a mem clock in which calibration has a word for the SDRAM write FIFO and the
       FIFO is full
   * - ``RX_FIFO_HIGH``
     - mem
     - high-water mark of the receive FIFO, in words, mem side
   * - ``WRITE_FIFO_HIGH``
     - mem
     - high-water mark of the SDRAM write FIFO, in words
   * - ``RESULT_FIFO_HIGH``
     - eth_tx
     - high-water mark of the result FIFO, in words, eth_tx side, staged words included
   * - ``RESTARTS``
     - mem
     - a head restart has completed

Configuration changes
~~~~~~~~~~~~~~~~~~~~~

A write to ``GAIN_A``, ``GAIN_B``, ``MATCH_TH``, ``AMP_MIN``, ``BLEND_GAIN`` or
``CRT_TOL`` is performed in eth_tx before its reply starts. The whole set then crosses
to mem as one word, which takes at most 0.2 us (about 25 mem clocks, including a
crossing already in progress). The set is captured in mem when a frame opens, at most
1 us after the end of the frame's first accepted subframe 0 packet. A write never
applies to part of a frame.

Take ``Tq`` as the time at which the last byte of the write request is at
``rgmii_rxd``, ``Tr`` as the time at which the last byte of its reply is at
``rgmii_txd``, and ``Ts`` as the time at which the first accepted subframe 0 packet of
a frame starts at ``head{h}_lane``.

.. list-table::
   :header-rows: 1

   * - Start of the frame
     - Values used for the frame
   * - ``Ts`` at or after ``Tr``
     - new
   * - ``Ts`` more than 8 us before ``Tq``
     - old
   * - ``Ts`` between the two
     - either, the whole set old or new

A write that arrives during the subframe 0 packet may therefore apply to that frame or
the next. The model assumes that a write applies to the frames whose first subframe 0
packet starts at or after ``Tq``, so for a write during the packet it assumes the next
frame. A testbench that compares with the model keeps every ``Ts`` out of the window
from ``Tq`` - 8 us to ``Tr``. A write made while mem is in reset is kept in eth_tx and
crosses when mem leaves reset.

The trigger registers follow the head's trigger period instead. ``TRIG_PERIOD``,
``TRIG_PHASE`` and ``TRIG_WIDTH`` are taken at each period start, so a write applies
from the first period that starts after its reply, and no period mixes old and new
values. A ``TRIG_RUN`` write that sets a head's bit restarts that head's period at
once, and one that clears it lets the current period run to its end with no further
pulse. A pulse is never cut short by either.

Offset table commit
~~~~~~~~~~~~~~~~~~~

Writes to ``OFFSET`` change the shadow table at any time. A commit request
(``CONTROL`` bit 1) copies the shadow table into the idle bank, one entry a mem clock
(642 clocks, 4.8 us), and the banks swap when the next frame opens after the copy has
finished, with the timing of `Configuration changes`_ in which ``Tq`` and ``Tr`` are
those of the commit write extended by the copy. A frame in progress keeps the table it
opened with. ``OFFSET`` writes that reach mem during the copy may or may not be part of
the new table, and later ones belong to the next commit.

The table that becomes active equals the shadow table as it stood when the copy ran,
so the host can change a few entries and commit again. A commit request during a copy
starts the copy again. A head restart
keeps the tables and a pending commit. After a mem reset the whole table is sent to
mem again and committed, and after an eth_tx reset the table is cleared to 0 and
committed.

Ordering at the MAC
~~~~~~~~~~~~~~~~~~~

The MAC sends whole rows only. A head's row becomes eligible when all its 322 stream
words are in the head's queue, and the MAC serves the eligible heads round robin. The
order of rows between heads is free. Rows of one head leave in order of frame and row.

A register or ARP reply waits for the datagram on the wire to end and is then sent
ahead of every waiting row. A reply never splits a row and never changes the order of
rows.

While ``PHY_STATUS`` bit 0 (the MDIO poll's link bit) is clear, the MAC still takes
each whole row from its head's queue at the line rate, but drops it instead of sending
it, so a link loss stalls no pipeline. The decision is taken as each datagram starts. A
datagram that started before the link went down is finished, and one that started while
it was down stays dropped even if the link comes back during it. A dropped row counts
neither in ``ROWS_INVALID`` nor in ``FRAMES_OUT``, and the stream resumes with the next
whole row once the bit is set again.

A row is sent flagged invalid when its row start or its row end is flagged. The row end
is read after the header has gone out, so a small queue beside each head's result FIFO
carries the flag of every row end, and a row becomes eligible only once its flag is in
that queue as well. For a row sent flagged invalid the MAC sets the invalid flag and
clears the corrected flag of every result word, which leaves a row that the pipeline
already flagged unchanged. ``ROWS_INVALID`` counts every such row. A head restart holds
the head at the MAC: a datagram of that head already on the wire is finished whole, and
no further row of the head starts until the hold is released.

A write to ``HOST_*`` applies from the next datagram that starts after the write. A
datagram already on the wire is not changed. The reply to a write of ``DEV_MAC_HI``,
``DEV_MAC_LO`` or ``DEV_IP`` may be sent from the old or the new address.

Host sequences
--------------

A host brings the camera up and keeps it running with the sequences below. Each step
names the registers, the waits and the status bits to check. A write answered busy is
sent again until it is done, unless the step says otherwise, and a request without a
reply is handled as `Repeated requests`_ describes. ``host/itof_host.py`` follows these
sequences, and the *Host guide of the four-head iToF camera* shows them at work.

Power-up
~~~~~~~~

After configuration the image comes out of the eth_tx reset on its own. It loads the
calibration of every head from the flash, powers every head (``HEAD_ENABLE`` resets to
0xF) and brings the PHY up. The host takes over once the camera answers.

1. Wait until the PC's port shows the Ethernet link. The camera answers nothing before
   then (see `Start-up`_).
2. Read ``ID`` and repeat the read until it is answered, with at least 60 repeats. It
   must read 0x49544F46. Send no write before this read is answered, because until
   then a write can be performed while its reply is dropped.
3. Read ``PHY_STATUS``. Bit 0 is set, since no reply could leave otherwise, and bit 2
   must be clear. ``RX_STATUS`` bit 0 shows the receive eye search aligned.
4. Write ``HOST_MAC_HI``, ``HOST_MAC_LO``, ``HOST_IP`` and ``HOST_PORT`` with the PC's
   addresses and port. Rows go to the broadcast addresses until then. A new ``DEV_IP``
   or device MAC is written here as well, and its reply may come from the old or the new
   address.
5. Write ``HEAD_ENABLE`` with a bit set for each head to run. Poll ``POWER_STATE`` of
   each of these heads until it reads 0x34 (state 4, with the ``pwr_en`` and ``rst_n``
   pins high). A head is ready 26 ms after the eth_tx reset ends, and 16 ms after its bit
   is set once it has been off for 10 ms. A head whose bit is cleared is off 1 ms later.
6. Poll ``FLASH_STATUS`` until bit 0 is clear. The load ends within about 2.05 ms of
   the eth_tx reset, so it has normally ended before the first answer. Each head then has
   exactly one of three bits set:

   * bit 16 + h: its record was loaded and committed, and nothing more is needed.
   * bit 20 + h: its record is invalid, and the head keeps unit gains and a zero offset
     table. Write ``GAIN_A``, ``GAIN_B`` and the 640 ``OFFSET`` entries, wait until every
     write is answered, write ``CONTROL`` with 0x2 and poll ``CONTROL`` until bit 1 reads
     0 (at most 1 us). A good record can also be written to the flash, as in
     `Calibration write-back`_.
   * bit 24 + h: the load of the head was given up. The writes before the one that
     stayed busy are in effect, and the offset table is not committed. Write
     ``FLASH_COMMAND`` with 6 to load every head again and repeat this step, or write
     the head's values as for an invalid record.

7. Poll ``STATUS`` of each head until bits 0 and 1 are both set. The receiver needs at
   most 2.0 ms after the head's clock starts (2.4 ms while the head sends lines), and the
   head starts its clock at a time of its own after it leaves reset.
8. Set each sensor up as in `Sensor set-up`_.
9. Clear the counters of each head with a write of 0 to each.
10. Set the trigger and the illumination and start the heads as in
    `Trigger and illumination`_.
11. Check after a few frame periods that ``FRAMES_IN``, ``FRAMES_OUT`` and ``TRIG_COUNT``
    of each head grow together by one a period, and that ``CRC_ERRORS`` and
    ``ROWS_INVALID`` stay at 0.

Calibration write-back
~~~~~~~~~~~~~~~~~~~~~~

Each head's calibration record sits at the start of its own 4 KB sector at byte address
0x400000 + 0x1000 h, in the layout given in the specification under *Calibration
records*. The host erases the sector, programs the record in pages and reads it back.
One flash operation runs at a time, and while it runs every flash register but a read of
``FLASH_STATUS`` answers busy.

1. Build the 1,292-byte record. To save the values that a head holds now, read its
   ``GAIN_A``, ``GAIN_B`` and all 640 ``OFFSET`` entries. An ``OFFSET`` read returns the
   entry last written, which is the active table only if a commit followed the last
   write.
2. Poll ``FLASH_STATUS`` until bit 0 is clear. If bit 1 or 2 is set from an earlier
   operation, write 0x6 to ``FLASH_STATUS`` to clear both.
3. Write ``FLASH_ADDRESS`` with the sector address and ``FLASH_COMMAND`` with 0x4
   (sector erase). Poll ``FLASH_STATUS`` until bit 0 is clear, which takes the flash's
   erase time and at most 1 s. Bits 1 (refused) and 2 (timeout) must be clear.
4. For each of the six pages (five of 256 bytes and one of 12), write the page into
   ``FLASH_BUFFER``, byte 4i into bits 31:24 of word i. Then write ``FLASH_ADDRESS``
   with the sector address plus 256 times the page number and ``FLASH_COMMAND`` with
   0x3 + 256 (n - 1) for a page of n bytes (0xFF03 for a whole page, 0xB03 for the
   last). Poll ``FLASH_STATUS`` until bit 0 is clear, with bits 1 and 2 clear.
5. Read each page back with ``FLASH_ADDRESS``, ``FLASH_COMMAND`` 0x2 + 256 (n - 1) and
   the poll, then ``FLASH_BUFFER`` words 0 to (n - 1) / 4. If a byte differs, start
   again from step 3.
6. To use the record at once, write ``FLASH_COMMAND`` with 0x6 and poll
   ``FLASH_STATUS`` until bit 0 is clear. Bit 16 + h must be set. The load writes every
   head that has a good record, so a head whose values the host wrote itself takes
   those of its record again.

Trigger and illumination
~~~~~~~~~~~~~~~~~~~~~~~~

Each head's trigger runs in periods of P clocks (8 ns), where P is the larger of
``TRIG_PERIOD`` and 125,000. The trigger pulse starts ``TRIG_PHASE`` clocks into the
period, and the emitter may be on from the clock after it until the next period start,
in one stretch of at most L clocks. L is the smallest of ``ILLUM_LIMIT``, the
specification's ceiling of 1,250,000 clocks (10 ms) and P - ``TRIG_PHASE`` - 1, and a
head gets no light when L is below 10. For example, with P = 2,777,778, an
``ILLUM_LIMIT`` of 1,000,000 and ``TRIG_PHASE`` 2,083,333, L is 694,444 clocks.

1. For each head write ``TRIG_PERIOD`` (2,777,778 for 45 frames/s), ``TRIG_PHASE`` and
   ``TRIG_WIDTH`` (the pulse width that the head wants, 1,250 clocks by default). Heads
   that must not expose at the same time are given phases apart, such as h P / 4. A
   phase must stay below P - 1 and leave P - ``TRIG_PHASE`` - 1 clocks for the
   exposures. Values written before the start apply to the first period, and later ones
   from the first period start after their reply.
2. Write ``ILLUM_LIMIT`` with the on-time that a frame may have. It acts two clocks
   after the write, and its reset value of 0 keeps the emitter off. Keep L at most 45% of
   P, so that the on-time budget never cuts a frame short. At 45 frames/s that is the
   ceiling itself.
3. Read ``ILLUM_STATUS`` of each head. Bit 2 (fault pin low) must be clear, because the
   head reports a fault or is not connected otherwise. If bit 1 (fault latched) is set,
   as it is after configuration, write ``ILLUM_CLEAR`` with 1 and read ``ILLUM_STATUS``
   again. Bit 1 must now be clear.
4. Write ``TRIG_RUN`` once, with the bit of every head to start. Heads whose bits rise
   in one write start in the same clock and stay in step. The first pulse of a head
   comes ``TRIG_PHASE`` clocks and a few more after the write, as the specification
   counts under *Frame triggers*.
5. Check each head. ``ILLUM_STATUS`` bits 4 (ready), 5 (link trained) and 6 (trigger
   running) must be set, and ``TRIG_COUNT`` grows by one a period. Bit 0 shows the
   emitter at the moment of the read. Bit 3 reads 1 from the moment the frame's on-time
   reaches the smaller of ``ILLUM_LIMIT`` and the ceiling until the next period start.
   A frame whose light was ended earlier, by the end of the window, by the budget or by
   a fault, leaves bit 3 clear. No register shows the budget itself. ``ILLUM_FAULTS``
   counts the faults.

Clearing a head's ``TRIG_RUN`` bit lets the current period run to its end without a
further pulse and turns the emitter off at once (after the first 10 clocks of a pulse).
Setting the bit again restarts the period at once, so a host that needs a clean first
pulse clears the bit, waits one period and then sets it. The emitter is on only while
the head is ready and its link is trained. It goes off during a restart, a link loss or
a sensor reset, and the frames around such an event can be partly unlit without a flag.

Sensor set-up
~~~~~~~~~~~~~

The sensor's registers, the width of its register addresses and its 7-bit I2C address
belong to the head, and the image fixes none of them. The host puts the address in bits
7:1 of the first byte of every transfer, with the read bit in bit 0, as the head's
documents give it. The table shows the ``I2C_COMMAND`` words for a sensor with 16-bit
register addresses, for the address A, the register R and the value V.

.. list-table:: I2C_COMMAND words of one register access
   :header-rows: 1

   * - Transfer
     - Words, one write each, in order
   * - write V to R
     - 0x900 + 2A, 0x800 + R[15:8], 0x800 + R[7:0], 0xA00 + V
   * - read R
     - 0x900 + 2A, 0x800 + R[15:8], 0x800 + R[7:0], 0x901 + 2A, 0x1600

For A = 0x36, for example, a write starts with 0x96C and a read turns the bus round with
0x96D.

1. Poll ``POWER_STATE`` until bits 2:0 read 4. In states 0, 1, 2 and 5 the sensor is
   in reset and the master drops every command, and in state 3 the sensor is still
   booting.
2. Write ``I2C_CONTROL`` with 1 for 400 kHz or 0 for 100 kHz. Read ``I2C_STATUS`` and,
   if any of bits 1 to 3 is set, write 0xE to it.
3. Write the words of one transfer to ``I2C_COMMAND``, each after the reply to the one
   before, so that they stay in order. A word answered busy (16 queued) is sent again.
4. Poll ``I2C_STATUS`` until bit 0 is clear. A byte takes a little over 90 us at
   100 kHz and 22.5 us at 400 kHz. Bits 1 to 3 must be clear. Bit 1 means that no
   device answered at A or that it refused a byte. The master has then sent a stop and
   dropped the rest of the transfer. Bit 3 means that the sensor went into reset during
   the transfer. Clear the bit with a write of its value and run the transfer again.
5. After a read transfer, ``I2C_STATUS`` bits 20:16 give the bytes waiting. Read
   ``I2C_READ`` once for each. Bit 8 must be set, and bits 7:0 hold the byte. Read every
   register back after it is written.

The master has no time limit. A slave that holds SCL or SDA low keeps bit 0 set until
the host writes ``SENSOR_RESET`` with 1 or clears the head's ``HEAD_ENABLE`` bit, which
aborts the transfer and sets bit 3. A sensor reset takes the head to state 2 for 1 ms
and lets it boot for 5 ms. The sensor loses its settings, and the head counts as
disconnected for that time, so its link retrains and its emitter is off. The sensor is
set up again once ``POWER_STATE`` bits 2:0 read 4.

Restarting a head
~~~~~~~~~~~~~~~~~

1. Read ``RESTARTS``.
2. Write ``CONTROL`` with 0x1. A busy answer means that an earlier command of the head
   is still in its slot, and the write is sent again. During a calibration load, a
   write with bits 0 and 1 both set is answered busy as a whole.
3. Poll ``CONTROL`` until bit 0 reads 0, at most 1 us later while mem runs.
4. Read ``RESTARTS``. It has grown by one, unless the restart met a mem reset, which
   clears the head in the same way (see the specification under *Head restart*).
5. Poll ``STATUS`` until bits 0 and 1 are set again, within 2.4 ms. Bit 2 stays set
   until the model has been rebuilt, about five frames later.

The frame that the restart closes goes out with its missing rows flagged invalid, and
up to two rows accepted just before the restart can be among them. The head keeps its
settings, its offset tables and a pending commit, its trigger, its I2C master and its
sensor settings. Its emitter is off while the link retrains.

After a head link loss
~~~~~~~~~~~~~~~~~~~~~~

A lost head shows ``STATUS`` bits 0 and 1 clear and ``LINK_LOSSES`` one higher. The rows
of its open frame go out flagged invalid. A pulled cable also leaves the fault pin low,
so ``ILLUM_STATUS`` bits 1 and 2 are set and ``ILLUM_FAULTS`` counts one. The other heads
are not touched.

1. Nothing needs to be written for the link. The link monitor probes a lost head every
   491.5 us and retrains it when its clock returns.
2. Poll ``STATUS`` until bits 0 and 1 are set, within 2.0 ms of the head's clock
   returning (2.4 ms while it sends lines).
3. The image keeps the head powered through a link loss (``POWER_STATE`` 4). Whether the
   head board kept its own supply, and with it the sensor's settings, is not known to
   the image. Read back a sensor register that the set-up wrote, and set the sensor up
   again if it differs.
4. Read ``ILLUM_STATUS``. With bit 2 clear, write ``ILLUM_CLEAR`` with 1 and check that
   ``ILLUM_STATUS`` bit 1 now reads 0.
5. The trigger ran on throughout. ``STATUS`` bit 2 clears once the model has been
   rebuilt, about five frames later.

A head whose link does not come back once its cable is in place is powered down and up:
write ``HEAD_ENABLE`` without its bit and then with it, poll ``POWER_STATE`` until it
reads 0x34 (at most 27 ms), and go on from step 2 with a full sensor set-up.

After an eth_rx reset
~~~~~~~~~~~~~~~~~~~~~

An eth_rx reset shows only as requests without a reply, and as ``RX_FRAMES`` and
``RX_ERRORS`` reading less than before, because they restart from 0. The stream runs on.

1. Repeat every request that gets no reply. A reply leaves within 25 us of the last
   byte of its request, or within 141 us when requests ahead of it end with status 3,
   so the host may repeat a request once that time and its own delays have passed.
   ``host/itof_host.py`` waits 5 ms. Allow at least 60 repeats.
2. Expect the losses of `Register access`_. When the port takes up its phase and PLL 4
   kept it, no request is lost and ``RX_STATUS`` reads 0x00000043 afterwards. When PLL 4
   came back h phases past the eye, at most h + 4 are lost. When the port searches
   again, 4 are lost and ``RX_STATUS`` bit 1 reads 0 afterwards. A request lost this way
   was not performed, so repeating it performs it once.
3. Before relying on replies to a burst, read ``ID`` until it is answered.
4. Nothing else changes. ``HOST_IP`` and the other registers read what the host wrote,
   and reset values there point to an eth_tx reset instead.

After a PHY link loss
~~~~~~~~~~~~~~~~~~~~~

The PC's port loses its link, and neither replies nor rows arrive. While ``PHY_STATUS``
bit 0 is clear the MAC drops every row, so no head stalls, and the frames of that time
are lost. eth_rx is held in reset while RXC is absent and leaves it as after an eth_rx
reset.

1. Wait until the PC's port shows the link again.
2. Read ``ID`` and repeat the read until it is answered, with at least 60 repeats.
   Send no write before, because ``PHY_STATUS`` bit 0 follows the PHY by up to about
   1.1 ms and a request performed in that time has its reply dropped.
3. Read ``PHY_STATUS``. Bit 0 is set, and bits 31:16 have grown by at least 2.
4. Check that ``HOST_IP`` and ``TRIG_RUN`` read what the host wrote. A PHY link loss
   resets no register, and the heads, triggers and emitters ran on throughout.
5. The stream resumes with the next whole row. A write sent just before the loss that
   got no reply may have been performed, as `Repeated requests`_ describes.

After other resets
~~~~~~~~~~~~~~~~~~

An eth_tx reset returns every register to its reset value, powers every head down and
up and resets the PHY. The host sees it as ``HOST_IP`` reading 0xFFFFFFFF and
``TRIG_RUN`` reading 0 once the camera answers again, and runs the power-up from step 1.
A mem reset reads as the mem counters at 0 and ``STATUS`` bit 2 set. Every head retrains and
starts a new model, and the settings and offset tables are sent to mem again without the
host. A proc reset cuts the frames in progress. Neither needs a write from the host.

Internal streams
----------------

Between units a stream word is 36 bits, ``{tag[3:0], data[31:0]}``. Every FIFO
carries these markers, so a head restart can be resynchronised at any row boundary.
On the stream from SDRAM the row start and the row end of a row carry the same invalid
flag, and each row start its row index. The pipeline flags a result row invalid when
either marker of its input row does, in the result row start, every result word and the
row end, and it places every row by its row start, not by a count of its own.

.. list-table::
   :header-rows: 1

   * - Tag
     - Meaning
     - Data
   * - 0x0
     - payload
     - sample (bits 23:0), packed word, model word part or result
   * - 0x1
     - row start
     - bits 31:16 frame, bits 15:13 subframe (7 for processed rows), bits 12:5 row, bit 0 row invalid
   * - 0x2
     - row end
     - bit 0 CRC error or row invalid
   * - 0x3
     - frame end
     - bits 31:16 frame
   * - 0x4
     - frame start
     - bits 31:16 frame, bit 0 model cleared (the frame is processed as if every model word were zero)
   * - 0x5
     - settings
     - three words after a frame start: ``head_cfg_t`` bits 31:0, 63:32, 73:64

The stream from SDRAM to a pipeline carries, for each frame, a frame start, the three
settings words, then for each row a row start, five chunks of 64 pixels and a row end,
and a frame end after the last row. A chunk holds the 48 packed words of each subframe
in subframe order, then the 64 model words of its pixels, four words a pixel. The
model write-back stream carries a row start, 1,280 model words in pixel order and a row
end for each row. The result stream carries a row start, 320 result words and a row end.

SDRAM address map
-----------------

Each channel is a 4-bank 2M x 32 SDR SDRAM with 4096 rows of 512 columns, CL3. Row
``r`` of subframe ``k`` of frame buffer ``b`` occupies bank ``k mod 4``, SDRAM row
``256 * (2 * b + k / 4) + r``, columns 0 to 239. The model of image row ``r``, pixels
``80 * q`` to ``80 * q + 79``, occupies bank ``q``, SDRAM row ``1024 + r``, columns 0 to 319,
four words a pixel. Frame buffer ``b`` holds the frames with ``frame mod 2 = b``.
