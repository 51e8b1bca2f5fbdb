Interface timing budgets
========================

nextpnr times each clock inside the FPGA and stops at the I/O cells, so a clean report
says nothing about the SDRAM channels, the head links or the RGMII port. Their timing
depends on the memory, the head, the PHY and the board, and it is budgeted here. A
margin is what is left of the available time once every term has been taken off, at
the worse of two process corners. A negative margin means the interface fails.

The margins are computed by ``scripts/io_budget.py``. It takes the terms from
``constraints/io_budget.json`` and reads the settings that place the edges from the
same checkout: the PLL phases of ``itof_clocks``, the read capture settings of
``sdram_head``, ``sdram_engine`` and ``sdram_io``, the DELAYF sweep of
``head_rx_train``, and the slew and drive of the SDRAM pins in the LPF. It prints every
term of every check, and exits with 1 on a negative margin and with 2 when it cannot
read a term or a setting. Every table below marked as generated is its ``--rst`` output
for this checkout, and ``tests/test_io_budget.py`` fails when the two differ.

FPGA cell delays come from the Trellis timing database for speed grade 8, which is
the model nextpnr uses, and ``--trellis`` compares them with the installed copy. The
fast corner takes the smallest of its figures and the slow corner the largest, and
both derate early paths down and late paths up by 5 %. The model has no pin-to-pin
clock tree figures, so the launch and capture clocks are taken to arrive together at
the I/O cells, less the skew terms. The board is not laid out and several device
figures were not at hand, so many terms are assumed. Each of them is marked in the
tables with its reason.

SDRAM
-----

Each channel runs on mem at 133.33 MHz (T = 7.5 ns) with CAS latency 3, and every pin
is registered in its I/O cell. Command, address, masks and write data leave output
registers on mem. ``sd_clk`` leaves an ODDRX1F on mem_ext, which lags mem by the PLL
phase φ, so the SDRAM takes a command on the first mem_ext edge after it leaves. Read
word 0 is driven tAC after the SDRAM edge CAS - 1 cycles after the read and held tOH
past the next one. Each data pin samples it in an IDDRX1F on the falling edge of mem,
``c`` cycles after the command's own edge, where ``c`` is CAS + READ_EXTRA + 1/2, and
the cell hands it to the fabric on the rising edge after that. The checks are::

    command setup = φ + sd_clk out (early) - command out (late) - tIS - u
    command hold  = T - φ + command out (early) - sd_clk out (late) - tIH - u
    read setup    = (c - CAS + 1) T - φ - sd_clk out (late) - tAC - DQ in (late) - setup - u
    read hold     = φ - (c - CAS) T + sd_clk out (early) + tOH + DQ in (early) - hold - u

Here "out" is the register, the output buffer and the trace, "DQ in" is the trace and the
input buffer, and ``u`` is the PLL 1 jitter, the CLKOS offset and the clock skew between
the launching and capturing I/O cells. Write data share the command's registers and
timing. Three turnaround checks make sure that the SDRAM has let go of DQ (tHZ) before
a write drives it, that the FPGA has taken the last read word before its own write data
reach its input cells, and that the FPGA has let go before a read's first word. Nothing
is proposed beyond the design as built, so both columns of the SDRAM margins agree.

.. generated: sdram-terms

.. list-table:: SDRAM terms, ns
   :header-rows: 1
   :widths: 38 14 48

   * - Term
     - Value
     - Source
   * - output register clock to IOLDO (OREG)
     - 1.018
     - Trellis timing database, speed 8, IOLOGIC MODE=OREG
   * - ODDRX1F clock to IOLDO
     - 0.739 to 0.743
     - Trellis timing database, speed 8, IOLOGIC MODE=ODDRX1F
   * - tristate register clock to IOLTO (TSREG)
     - 0.763
     - Trellis timing database, speed 8, IOLOGIC MODE=TSREG
   * - LVCMOS33 output buffer, PADDO to pad
     - 1.819 to 2.193
     - Trellis timing database, speed 8, PIO IOTYPE=LVCMOS33
   * - LVCMOS33 output enable, PADDT to pad
     - 2.113 to 2.542
     - Trellis timing database, speed 8, PIO IOTYPE=LVCMOS33
   * - LVCMOS33 input buffer, pad to PADDI
     - 0.921 to 0.970
     - Trellis timing database, speed 8, PIO IOTYPE=LVCMOS33
   * - input register setup (IREG, DI)
     - 0.317
     - Trellis timing database, speed 8, IOLOGIC MODE=IREG
   * - input register hold (IREG, DI)
     - 0.258
     - Trellis timing database, speed 8, IOLOGIC MODE=IREG
   * - IDDRX1F setup (DI)
     - 0.305
     - Trellis timing database, speed 8, IOLOGIC MODE=IDDRX1F
   * - IDDRX1F hold (DI)
     - 0.197
     - Trellis timing database, speed 8, IOLOGIC MODE=IDDRX1F
   * - extra output delay of SLEWRATE=SLOW on an 8 mA LVCMOS33 pin
     - 0.600 to 1.000
     - assumed: half the ramp difference of the 2.0 ns and 0.7 ns edges that the pin plan's switching estimate takes, with margin, since the timing model has no slew setting
   * - PLL 1 output jitter between launch and capture edges
     - 0.100
     - assumed: a typical figure for an ECP5 PLL output above 100 MHz, the data sheet figure was not at hand
   * - PLL 1 static offset of CLKOS against CLKOP
     - 0.100
     - assumed: the data sheet figure was not at hand
   * - skew of mem and mem_ext at the I/O cells of one bank
     - 0.150
     - assumed: two primary clock nets into one bank, which nextpnr does not report
   * - skew of mem in bank 3 against mem_ext in bank 1 (channel 3)
     - 0.300
     - assumed: primary clock nets into banks on two edges, which nextpnr does not report
   * - SDRAM trace, 20 mm to 50 mm at 6.7 ps/mm
     - 0.130 to 0.340
     - assumed: the board is not laid out (stripline on FR-4)
   * - extra trace of channel 3 command pins from bank 3, up to 40 mm
     - 0.000 to 0.270
     - assumed: the board is not laid out, and rows 47 and 50 of bank 3 lie farther from the memory than bank 1
   * - SDRAM tAC at CL3
     - 5.400
     - IS42S32800-class SDR SDRAM data sheet, -7, AC characteristics
   * - SDRAM tOH at CL3
     - 2.500
     - IS42S32800-class SDR SDRAM data sheet, -7, AC characteristics
   * - SDRAM input setup tIS (tCS, tAS, tDS, tCKS)
     - 1.500
     - IS42S32800-class SDR SDRAM data sheet, -7, AC characteristics
   * - SDRAM input hold tIH (tCH, tAH, tDH, tCKH)
     - 0.800
     - IS42S32800-class SDR SDRAM data sheet, -7, AC characteristics
   * - SDRAM tHZ at CL3
     - 6.000
     - IS42S32800-class SDR SDRAM data sheet, -7, AC characteristics
   * - SDRAM tLZ
     - 0.000
     - IS42S32800-class SDR SDRAM data sheet, -7, AC characteristics
   * - on-chip variation on FPGA cell delays, late paths +5 %, early paths -5 %
     - 5 %
     - assumed: the release's 5 % derate, since the timing model has no on-chip variation

.. end generated: sdram-terms

.. generated: sdram-margins

.. list-table:: SDRAM margins, ns
   :header-rows: 1
   :widths: 44 12 12 32

   * - Check
     - As built
     - Proposed
     - Set by
   * - command and write data setup, all channels
     - +2.55
     - +2.55
     - mem_ext phase
   * - command and write data hold, all channels
     - +0.52
     - +0.52
     - mem_ext phase
   * - read data setup
     - +1.71
     - +1.71
     - mem_ext phase, read capture edge
   * - read data hold
     - +0.45
     - +0.45
     - mem_ext phase, read capture edge
   * - read to write, SDRAM off before the FPGA drives
     - +2.30
     - +2.30
     - T_TURN
   * - read to write, last word taken before the FPGA drives
     - +7.15
     - +7.15
     - T_TURN, read capture edge
   * - write to read, FPGA off before the SDRAM drives
     - +19.95
     - +19.95
     - read_gap
   * - command and write data setup, channel 3 command pins in bank 3
     - +2.13
     - +2.13
     - mem_ext phase
   * - command and write data hold, channel 3 command pins in bank 3
     - +0.37
     - +0.37
     - mem_ext phase

.. end generated: sdram-margins

Read capture
~~~~~~~~~~~~

Before this capture was built, mem_ext lagged by 270 degrees (5.625 ns) and an
IFS1P3IX sampled each word on the rising edge 3 cycles after the command. At the slow
corner word 0 reached the register 2 T + 5.625 + 3.423 + 5.4 + 1.359 + 0.333 = 31.14 ns
after the command edge, but it was sampled at 22.5 ns, a read setup margin of -8.99 ns
(``scripts/io_budget.py --set read_capture=3 --set mem_ext_phase_deg=270``). Every
capture saw the bus before its word arrived and returned the word before it or an
undriven bus. One more cycle at the same phase still misses by 1.49 ns. The read setup
and hold margins add up to only about 2.2 ns at any phase, so the phases that satisfy
both form a narrow window, and it has to overlap the window of the command checks. The
capture edge moves the read window in steps of half a cycle, as the sweep below shows
(``scripts/io_budget.py --sweep``).

.. generated: sdram-sweep

.. list-table:: Read capture edge against mem_ext phase
   :header-rows: 1
   :widths: 22 22 22 34

   * - Capture, mem cycles
     - Best phase, degrees
     - Smallest margin, ns
     - Phases that pass, degrees
   * - 3
     - 18
     - -3.74
     - none
   * - 3.5
     - 108
     - -1.85
     - none
   * - 4
     - 198
     - +0.01
     - 198 to 198
   * - 4.5
     - 297
     - +0.37
     - 279 to 306
   * - 5
     - 351
     - -2.24
     - none

.. end generated: sdram-sweep

We capture on the falling edge 4.5 cycles after the command and run mem_ext at 297
degrees (6.1875 ns), where the smallest margin is largest. Read setup is
33.75 - 15 - 6.1875 - 3.423 - 5.4 - 1.359 - 0.320 - 0.35 = +1.71 ns and read hold
6.1875 - 11.25 + 2.560 + 2.5 + 1.005 - 0.207 - 0.35 = +0.45 ns. The smallest SDRAM
margin is the channel 3 command hold at +0.37 ns.

.. list-table:: Read capture settings
   :header-rows: 1

   * - Setting
     - Before
     - As built
   * - ``READ_EXTRA`` of ``sdram_head``
     - 0
     - 1
   * - ``READ_FALLING`` of ``sdram_head``, read data cell of ``sdram_io``
     - 0, IFS1P3IX on the rising edge and a fabric register
     - 1, IDDRX1F, falling-edge sample Q1
   * - ``CLKOS_CPHASE``, ``CLKOS_FPHASE`` of ``pll_mem``
     - 5, 6 (270 degrees)
     - 6, 1 (297 degrees)

The phase follows from the VCO of 666.7 MHz (1.5 ns). CLKOS lags CLKOP by its
CPHASE + FPHASE / 8 less the CPHASE of CLKOP (2), in VCO periods, so 6, 1 gives
4.125 × 1.5 = 6.1875 ns. This is the arithmetic of the Project Trellis PLL calculator
(``ecppll``) and of the project's EHXPLLL model. The Lattice sysCLOCK PLL usage guide
was not at hand to confirm it.

Yosys and nextpnr-ecp5 offer three ways to sample on the falling edge in the I/O cell.
We placed each on a pin of bank 6 (``tb/sdram/capture_probe.sv``, run by
``tests/test_sdram.py``):

- An IFS1P3IX on ``!clk`` is not usable. The inverter becomes a LUT, so the register
  runs on a derived clock on general routing, and nextpnr reports a hold violation.
- A register on ``negedge clk`` with the ``syn_useioff`` attribute packs into the I/O
  cell with CLKIMUX=INV. nextpnr, however, times its output from the rising edge (the
  path to the next register is reported as posedge to posedge), so the half-cycle path
  into the fabric would go unchecked.
- IDDRX1F samples on both edges and hands the falling-edge sample to the fabric on Q1
  at the next rising edge. The half-cycle transfer stays inside the I/O cell, and the
  path from Q1 onwards is an ordinary full-cycle path that nextpnr times. The cell also
  holds the output and tristate registers of the pin (MODE=IDDRX1_ODDRX1, OUTREG and
  TSREG in FF mode). nextpnr packs this on the left and right banks (IOLOGIC) and on
  the top banks (SIOLOGIC), and ecppack encodes it.

We use IDDRX1F. The engine takes the word straight from Q1 without a fabric register,
so ``READ_DELAY`` = CAS + 3 + READ_EXTRA still counts from the applied command to the
first cycle with a word. The rising-edge capture of the table's first column is kept
behind ``READ_FALLING`` = 0 (IFS1P3IX and one fabric register, the same cycle count),
so the testbench can run it.

The SDRAM model drives read data at tAC, holds them to tOH and puts X on the pins in
between. The SDRAM testbench places the paths of this budget between the FPGA pins and
the model: the clock path, the command and write data path, the output enable path and
the read data path, with the setup and hold of the capture cell. It runs them at the
fast and at the slow corner (cell figures derated in the direction of the corner, board
terms at their ends) but without the jitter, offset and skew terms. With these delays
the capture before the fix returns wrong words at both corners, and the capture as
built returns every word and meets tIS and tIH at the model. The top-level testbench
has no board delays, so its SDRAM models carry the clock and read data paths in tAC
(10.181 ns, slow corner) and tOH (6.065 ns, fast corner).

Sampling on the rising edge 4 cycles after the command passes only at 198 degrees,
with 0.01 ns. With ``SLEWRATE=FAST`` on all SDRAM outputs it passes from 153 to 198
degrees, best +0.50 ns at 171 degrees (``scripts/io_budget.py --sweep --set
sdram_slew=FAST``). We do not take that route, because fast edges exceed the switching
allowance of bank 3 in the *Pin and bank plan*.

Slew, drive and channel 3
~~~~~~~~~~~~~~~~~~~~~~~~~

The script fails unless ``sd{c}_clk`` has ``SLEWRATE=FAST`` and every SDRAM pin has
``DRIVE=8``, because the terms are taken for those settings. ``SLEWRATE=SLOW`` on the
other outputs delays every command, address, mask and data bit by 0.6 ns to 1.0 ns
(assumed), which costs command setup and gives command hold. The read capture at 297
degrees relies on that hold. With fast edges the command hold is -0.08 ns on all
channels and -0.23 ns on channel 3 (``scripts/io_budget.py --set sdram_slew=FAST``).

Channel 3 registers its eight command pins in bank 3 and ``sd3_clk`` in bank 1. Its
command checks take the clock skew between the two banks (0.30 ns instead of 0.15 ns)
and up to 40 mm of extra trace on the bank 3 side. Its read path is in bank 1 like the
other channels.

Head links
----------

Each lane runs at 600 Mb/s (UI = 1.667 ns) next to a 300 MHz forwarded clock, which
the head centres in the eye. The clock drives ECLKSYNCB, and each lane passes a DELAYF
into an IDDRX2F on the edge clock. ``head_rx_train`` sweeps the DELAYF over its 128 steps
and sets each lane to the middle of its longest run of good steps. Training removes the
static skew between each lane and the clock, and with it the static phase of the clock
and the skew of the cable and board, so none of them takes part in the eye. Whole-bit
skew is taken up by the byte boundary and whole-byte skew by the deskew of
``head_rx_framer``. What is left is shared between setup and hold: half of the
unit interval less jitter, intersymbol interference, clock duty distortion and the
receiver window, less one DELAYF step of centring error and the drift after training.
Two more checks make sure that the sweep always spans a whole eye and that the
narrowest eye still passes the trainer's ``EYE_MINIMUM``.

.. generated: head-link-terms

.. list-table:: Head link terms, ns
   :header-rows: 1
   :widths: 38 14 48

   * - Term
     - Value
     - Source
   * - IDDRX2F receive setup at the pins, edge clock
     - 0.320
     - ECP5 and ECP5-5G High-Speed I/O Interface, Receive Centered Interface (GDDRX2_RX.ECLK.Centered)
   * - IDDRX2F receive hold at the pins, edge clock
     - 0.320
     - ECP5 and ECP5-5G High-Speed I/O Interface, Receive Centered Interface (GDDRX2_RX.ECLK.Centered)
   * - head serializer data-to-clock jitter, peak to peak
     - 0.100
     - assumed: the figure the head board must meet, its serializer is not chosen
   * - intersymbol interference and crosstalk on the head cable, peak to peak
     - 0.150
     - assumed: cable up to 0.5 m, not measured
   * - duty distortion of the forwarded clock at IDDRX2F
     - 0.050
     - assumed: head driver and LVDS receiver together, not measured
   * - DELAYF step, 25 ps within 10 %
     - 0.0225 to 0.0275
     - assumed: 25 ps is the step of the project's DELAYF model, the data sheet's step and spread were not at hand
   * - drift of the clock path against the data path after training
     - 0.150
     - assumed: temperature and supply change after training, since the receiver trains once per link-up

.. end generated: head-link-terms

.. generated: head-link-margins

.. list-table:: Head link margins, ns
   :header-rows: 1
   :widths: 44 12 12 32

   * - Check
     - As built
     - Proposed
     - Set by
   * - lane sample setup
     - +0.19
     - +0.19
     - DELAYF training
   * - lane sample hold
     - +0.19
     - +0.19
     - DELAYF training
   * - sweep holds a whole eye
     - +0.16
     - +0.16
     - TAPS
   * - narrowest eye passes EYE_MINIMUM
     - +0.29
     - +0.29
     - EYE_MINIMUM

.. end generated: head-link-margins

The head figures are what the head board has to meet: at most 0.10 ns of data-to-clock
jitter and 0.05 ns of clock duty distortion at the FPGA pins, and a cable with at most
0.15 ns of intersymbol interference and crosstalk. The receiver trains only at link-up,
so the 0.15 ns drift term is a limit on how far the clock and data paths may move apart
with temperature afterwards. A periodic retrain between packets would remove it.

RGMII
-----

Transmit data and TX_CTL leave ODDRX1F cells on eth_tx, and TXC leaves an ODDRX1F on
eth_tx90, 90 degrees (2.0 ns) later. The FPGA therefore supplies the clock delay, and
the PHY's own transmit delay must be off. On receive, the PHY's receive delay must be
on (RGMII-ID), so the data of each half-byte are valid from TsetupT before its own RXC
edge to TholdT after it, 1.2 ns each way. RXC enters on URC_GPLL0T_IN. PLL 4 runs its
VCO at 750 MHz, closes the loop through CLKOP and drives eth_rx from CLKOS, and the five
receive pins are sampled by IDDRX1F cells on eth_rx.

Two things keep a fixed PLL phase from closing this budget. eth_rx reaches the cells
through a DCC and the primary clock tree, which nextpnr times at 0 ns and for which no
figure is at hand, and the falling half-byte is centred on RXC's own falling edge,
which the PLL does not follow. RGMII v2.0 lets that edge fall anywhere from 45 % to
55 % of the period, 0.40 ns either side of the middle. We therefore find the sampling
phase at run time.

Eye search
~~~~~~~~~~

``eth_rx_align`` steps the phase of CLKOS through the dynamic phase inputs of PLL 4
and judges each received frame by the counter of ``eth_rx`` that it lands in. A frame
passes if the good-frame counter moves just after RX_CTL falls. It fails if the error
counter moves or if neither does, which is what happens when the SFD is not recognised.
RX_CTL itself stays high through a frame on both edges, so the search can find frame
boundaries at any phase. A phase passes when two frames in a row pass, and a phase at
an edge fails only when two of its frames fail, so a single line error cannot make an
edge. The search runs in four steps:

1. The hunt steps earlier after every failed frame, from the phase after lock, until a
   phase passes. If none has passed 16 steps earlier, it jumps to one step later than
   its start and steps later from there.
2. From the phase that passed it steps later until a phase fails. The last phase that
   passed is the late edge.
3. It moves to one step earlier than the phase that passed first and steps earlier
   until a phase fails. The first phase after that is the early edge.
4. It moves to the middle of the two edges (rounded earlier) and reports ``aligned``.

The hunt goes earlier first because the fixed-phase column of the table in *Fixed
phases* puts the phase after lock past the late edge. With the feedback on general
routing eth_rx lags RXC by the tree less about 0.4 ns, which for the assumed tree of
0.5 to 2.0 ns puts the sample up to 7 steps past the late edge at 45 % duty.

Every frame that starts while the phase is settled is judged, including the one right
behind the frame that caused the step. A step takes effect only while RX_CTL is low,
because PHASESTEP is held high through a frame and the PLL moves on its falling edge.
The search sees RX_CTL two cycles after the pins, so a frame that starts just as a step
falls may have its first two preamble bytes taken at the old phase. Such a frame is not
judged, because the search waits two cycles after a step before it judges again. A
frame's verdict comes four cycles after RX_CTL falls (three cycles for the counters of
``eth_rx`` and one to register them), and the step follows four cycles later, so both
fit in the 12-byte gap between back-to-back frames.

Once aligned, a failed frame restarts the search only if another failed frame came
within the last eight judged frames. The search cannot tell a line error from a
sampling error, because ``eth_rx`` counts a bad FCS, a frame over 1,522 bytes, RX_ER,
a bad header and a full request queue in the same error counter.

An eth_rx reset clears the search, but not PLL 4, whose phase stays where the search
parked it. Searching again from there walks both edges and loses two frames at each,
which is what the top-level reset run saw as two lost requests in a row about 1 ms
after its eth_rx reset (the host's next requests came then). So the search keeps three
flops without reset, and a port that has aligned since configuration takes up the
phase it finds after a reset, reports ``aligned`` in the first clock and judges frames
as an aligned port does. Its first failed frame counts as the first failure of a hunt
from that phase, so a PLL that came back elsewhere costs no more than a search. A frame
seen to start in the first clock after the reset is not judged then, because it may be
the tail of one cut by the reset.

Whether PLL 4 keeps its dynamic phase through a loss of lock is not known, and our PLL
model returns it to the static phase when it locks again. At a phase outside the eye
the first frame fails and the hunt takes over. At a phase inside the eye the frames
pass, and the port would stay wherever that phase lies in the eye. Until the first
eth_rx reset after configuration the position counts from the static phase, so the
search knows where that phase lay against the eye it found. If it lay inside the eye
more than one step from the middle, the port does not resume but searches again after
a reset, which costs the 4 frames of the edges.

.. list-table:: Eye search settings
   :header-rows: 1

   * - Setting
     - Value
   * - PLL 4 VCO, CLKOS divider
     - 750 MHz, 6
   * - phase step, an eighth of a VCO period
     - 167 ps, 48 steps a period
   * - good frames in a row that make a phase pass (``PASSES``)
     - 2
   * - failed frames that make an edge (``FAILS``)
     - 2
   * - steps the hunt goes earlier before it turns (``TURN``)
     - 16
   * - judged frames within which a second failure restarts the search (``RUN``)
     - 8
   * - PHASEDIR set ahead of PHASESTEP, PHASESTEP high
     - 1 cycle, at least 1 cycle (7.83 ns in a shortened cycle, at least 5 ns each)
   * - wait after a step before a frame is judged
     - 2 cycles
   * - wait for a counter after RX_CTL falls
     - 4 cycles
   * - shortest RX_CTL run taken as a frame
     - 32 cycles

The step and the signals follow the dynamic phase template of the Project Trellis PLL
calculator (``ecppll --dynamic``), which applies a step on the falling edge of
PHASESTEP, lags for PHASEDIR low and selects CLKOS with PHASESEL 0. The Lattice
sysCLOCK usage guide was not at hand to confirm it.

The eye the search finds is the PHY's 2.4 ns less the offset of the falling edge, the
half-period distortion, the cells' setup and hold and the spread of the five pins:

    2.4 - 0.40 - 0.20 - 0.527 - 0.188 = 1.085 ns (6.5 steps) at 45 and 55 % duty

and 1.485 ns (8.9 steps) at 50 %. Each phase inside it costs two good frames, so the
two walks take about 14 to 18 good frames. The frames lost before ``aligned`` are the
failed frames of the hunt and two at each edge. For a start ``h`` phases past the late
edge (the start counted), with ``h`` at most 17, the search loses at most

    h + 4 frames,

which is 12 frames for the latest start of the fixed-phase budget (``h`` = 8) and 4 for
a start inside the eye. A start that the hunt does not reach in 17 phases is found
after the turn, and the search then crosses the rest of the period. It loses at most
48 - 6 + 4 = 46 frames, plus about one frame for every two steps of the jump back when
the frames come back to back, about 55 in all. A search that restarts at the late
edge probe after a loss of PLL 4 lock loses the frame cut by the reset and 5 more, and
one that restarts at the early edge probe turns and loses about 25
(``tests/test_rgmii_align.py``). Only a frame that starts during a move of more than
one step is lost in a burst as well, so the bound holds for bursts of back-to-back
requests, whose frames simply wait their turn as probes.

The register port answers every request taken at a good phase, also during the search.
The rules the host
follows are given in the *Interface* under *Register access*.

The static terms drop out of the receive budget: the clock tree, the PLL reference and
feedback routes, the board skew between clock and data, and the duty cycle at the time
of the search. The search parks the sample in the middle of the eye above, so each side
keeps half of it, less one step of centring error, the PLL 4 jitter, the RXC jitter
that PLL 4 does not follow, and the drift of the clock path and of the RXC duty after
the search. At 45 % duty that is

    1.2 - 0.40 / 2 - 0.20 / 2 - 0.527 / 2 - 0.188 / 2 - 0.10 - 0.05 - 0.167 - 0.15 - 0.04 = +0.04 ns

The spread of 0.188 ns is the input buffers (0.088 ns), the cell clocks (0.05 ns) and
the traces. Because the search takes the data pins against each other and not against
RXC, the board rule is that any two of RXD and RX_CTL match within 7.5 mm (0.05 ns).

Three terms are requirements on the PHY, which is not yet chosen, and are marked as
such in ``constraints/io_budget.json``. ``scripts/io_budget.py`` lists them at the end
of its report. The eye search adds a fourth, on the receive lines, which is not a term
of the budget. Each must be checked against the chosen PHY's data sheet.

.. list-table:: Requirements on the PHY at 1000 Mb/s
   :header-rows: 1

   * - Requirement
     - Limit
     - Why
   * - RXC runs without a break and keeps its phase to the data across frames
     - no stretched or shrunk cycle
     - PLL 4 follows RXC only within its loop bandwidth while the data follow every
       edge. A single 7.2 ns cycle, which RGMII v2.0 allows, moves the data 0.8 ns
       against eth_rx, more than the whole half-window of 0.74 ns at 50 % duty.
   * - RXC cycle-to-cycle jitter
     - 50 ps
     - RGMII v2.0 gives no figure, and this is what the margin can carry.
   * - drift of the RXC duty cycle after link-up
     - 0.5 % (40 ps)
     - the search measures the duty of the moment, and RGMII v2.0 bounds the duty but
       not its stability. A drift from 50 % to 45 % moves the falling half 0.40 ns, more
       than the whole margin at 50 %.
   * - RXD and RX_CTL change only where their value changes
     - no glitch on a line that keeps its level
     - the search takes a line that does not change between sampling windows to stay at
       its level, and it does not align with glitches on such lines.

.. generated: rgmii-terms

.. list-table:: RGMII terms, ns
   :header-rows: 1
   :widths: 38 14 48

   * - Term
     - Value
     - Source
   * - ODDRX1F clock to IOLDO
     - 0.739 to 0.743
     - Trellis timing database, speed 8, IOLOGIC MODE=ODDRX1F
   * - LVCMOS25 output buffer, PADDO to pad
     - 1.736 to 1.766
     - Trellis timing database, speed 8, PIO IOTYPE=LVCMOS25
   * - LVCMOS25 input buffer, pad to PADDI
     - 0.826 to 0.876
     - Trellis timing database, speed 8, PIO IOTYPE=LVCMOS25
   * - IDDRX1F setup (DI)
     - 0.305
     - Trellis timing database, speed 8, IOLOGIC MODE=IDDRX1F
   * - IDDRX1F hold (DI)
     - 0.197
     - Trellis timing database, speed 8, IOLOGIC MODE=IDDRX1F
   * - PLL 3 or PLL 4 output jitter
     - 0.100
     - assumed: a typical figure for an ECP5 PLL output above 100 MHz, the data sheet figure was not at hand
   * - skew of eth_tx and eth_tx90 at the RGMII output cells, with their static offset
     - 0.150
     - assumed: two primary clock nets into bank 2, which nextpnr does not report
   * - half-period distortion of the PLL outputs (eth_tx against eth_tx90, or eth_rx)
     - 0.200
     - assumed: odd output divider of 5, the data sheet figure was not at hand
   * - RXC from PADDI to the PLL 4 reference input, dedicated route
     - 0.250
     - routed design: nextpnr 0.11.1, tb/eth/rgmii_rx_probe.sv on the pins of the LPF, seeds 1 and 2, five dedicated pips at nextpnr's default figure
   * - PLL 4 feedback, CLKOP to CLKFB on general routing
     - 0.586 to 0.696
     - routed design: nextpnr 0.11.1, tb/eth/rgmii_rx_probe.sv on the pins of the LPF, seeds 1 and 2
   * - eth_rx from the PLL 4 output through its DCC and the primary clock tree to the I/O cells of bank 2
     - 0.500 to 2.000
     - assumed: nextpnr times the DCC and the tree at 0 ns and the Trellis database has no figure for them, so the range is a guess wide enough to hold the real figure
   * - RGMII trace mismatch, data against clock, 7.5 mm
     - 0.050
     - assumed: the board is not laid out
   * - RGMII receive trace mismatch between any two of RXD and RX_CTL, 7.5 mm
     - 0.050
     - assumed: the board is not laid out, and the eye search takes the data pins against each other, so the board rule matches the five receive pins among themselves
   * - PLL 4 feedback from its tap on the eth_rx primary clock net to CLKFB, feedback through the tree
     - 0.200
     - routed design: nextpnr 0.11.1, tb/eth/rgmii_rx_probe.sv with FEEDBACK_TAP set on the pins of the LPF, seeds 1 and 2, two pips at nextpnr's default figure
   * - eth_rx from its taps on the primary clock net to the receive cells, feedback through the tree
     - 0.100
     - routed design: nextpnr 0.11.1, tb/eth/rgmii_rx_probe.sv with FEEDBACK_TAP set on the pins of the LPF, seeds 1 and 2, one pip at nextpnr's default figure
   * - skew of the feedback tap (row 5) against the cell taps (rows 11 and 14) of one primary clock net
     - 0.150
     - assumed: nextpnr times the tree at 0 ns and the Trellis database has no figure, taken as for two primary clock nets into one bank
   * - skew of eth_rx between the five receive cells (rows 11 and 14 of the right edge)
     - 0.050
     - assumed: one primary clock net into neighbouring rows of one bank, which nextpnr does not report
   * - drift of the eth_rx clock path against the receive data after the eye search
     - 0.150
     - assumed: temperature and supply change after the search, as for the head links, since the search runs again only after a frame fails
   * - PHY TsetupT on RXD, its internal delay on
     - 1.200
     - RGMII v2.0, timing parameters table
   * - PHY TholdT on RXD, its internal delay on
     - 1.200
     - RGMII v2.0, timing parameters table
   * - PHY TsetupR on TXD at its pins
     - 1.000
     - RGMII v2.0, timing parameters table
   * - PHY TholdR on TXD at its pins
     - 1.000
     - RGMII v2.0, timing parameters table
   * - RXC falling edge off the half period, Duty_G 45 % to 55 % of 8 ns
     - 0.400
     - RGMII v2.0, timing parameters table
   * - RXC cycle-to-cycle jitter above the PLL 4 loop bandwidth, which the data follow and eth_rx does not
     - 0.050
     - assumed: RGMII v2.0 gives no RXC jitter figure, so this is the limit the receive margin can carry
   * - RXC phase step against the receive data, such as a stretched or shrunk cycle, at 1000 Mb/s
     - 0.000
     - assumed: RGMII v2.0 lets RXC be stretched while the PHY changes clock domain, which moves the data against eth_rx by the whole step until PLL 4 pulls in
   * - RXC falling edge drift after the eye search, 0.5 % of 8 ns
     - 0.040
     - assumed: RGMII v2.0 bounds the duty cycle to 45 to 55 % but not its stability, and the search measures the duty of the moment
   * - on-chip variation on FPGA cell delays, late paths +5 %, early paths -5 %
     - 5 %
     - assumed: the release's 5 % derate, since the timing model has no on-chip variation

.. end generated: rgmii-terms

.. generated: rgmii-margins

.. list-table:: RGMII margins, ns
   :header-rows: 1
   :widths: 44 12 12 32

   * - Check
     - As built
     - Proposed
     - Set by
   * - transmit setup at the PHY
     - +0.25
     - +0.25
     - eth_tx90 phase
   * - transmit hold at the PHY
     - +0.25
     - +0.25
     - eth_tx90 phase
   * - receive setup, 45 % RXC duty
     - +0.04
     - +0.04
     - eye search
   * - receive hold, 45 % RXC duty
     - +0.04
     - +0.04
     - eye search
   * - receive setup, 50 % RXC duty
     - +0.24
     - +0.24
     - eye search
   * - receive hold, 50 % RXC duty
     - +0.24
     - +0.24
     - eye search
   * - receive setup, 55 % RXC duty
     - +0.04
     - +0.04
     - eye search
   * - receive hold, 55 % RXC duty
     - +0.04
     - +0.04
     - eye search

.. end generated: rgmii-margins

The smallest receive margin is +0.04 ns at 45 % and 55 % duty. It rests on assumed
figures for the PLL jitter and half-period distortion, the clock skew between the
cells, the drift after the search and the three PHY requirements. The drift limits
apply only while the port runs without a restart, since two failed frames close
together start a new search.

Each earlier step shortens one eth_rx cycle to 7.83 ns (127.7 MHz). The MAC receive
side closes well above that out of context and in the routed runs, but nextpnr derives
eth_rx from the 125 MHz of ``rgmii_rxc`` through PLL 4 and so checks 8.0 ns only. A
constraint on the eth_rx net of 127.7 MHz is needed in the LPF so that the routed check
covers the shortened cycle. Until it is in place, a placement that closes eth_rx
between 125 and 127.7 MHz passes the release's timing check and fails on every
earlier step.

``tb/eth/rgmii_align_tb.sv`` (run by ``tests/test_rgmii_align.py``) checks the search
against a PHY model whose pins are valid exactly 1.2 ns either side of each RXC edge
and change to the next value at a random time in between, so a pin that keeps its
value stays steady, as on a real PHY. The eth_rx clock reaches the cells and eth_rx
through a delay that the search does not know, and the phase after lock lags RXC by
that delay. The testbench sends 150 frames of 64 bytes, back to back unless the table
says otherwise, then 40 more, and reads where the cells sample against RXC at the pins.
It counts the frames lost before ``aligned`` and checks that no step falls after the
second preamble byte of a frame sampled inside the common window.

.. list-table:: Eye search in simulation (Icarus, PLL 4 model with dynamic phase)
   :header-rows: 1

   * - RXC duty
     - Clock delay, ns
     - Case
     - Common window, ns
     - Sample, ns
     - Frames lost before aligned (bound)
     - Frames after the search
   * - 45 %
     - 0.7
     - start inside the eye
     - -1.20 to +0.80
     - -0.30
     - 4 (4)
     - 40 good
   * - 45 %
     - 3.4
     - start 16 phases past the eye
     - -1.20 to +0.80
     - -0.27
     - 20 (20)
     - 40 good
   * - 50 %
     - 2.3
     - start 7 phases past the eye
     - -1.20 to +1.20
     - -0.03
     - 11 (11)
     - 40 good
   * - 55 %
     - 0.7
     - start inside the eye
     - -0.80 to +1.20
     - +0.20
     - 4 (4)
     - 40 good
   * - 55 %
     - 3.4
     - start 14 phases past the eye
     - -0.80 to +1.20
     - +0.23
     - 17 (18)
     - 40 good
   * - 45 %
     - 2.0
     - latest start of the fixed-phase budget, back to back, one frame at a time and
       bursts of 16
     - -1.20 to +0.80
     - -0.33, -0.17, -0.33
     - 12, 12, 12 (12)
     - 40 good
   * - 45 %
     - 2.0
     - PLL 4 loses lock at the late edge probe
     - -1.20 to +0.80
     - -0.33
     - 5 after the loss (6)
     - 40 good
   * - 45 %, 50 %, 55 %
     - 2.0, 0.0, 3.4
     - eth_rx reset once aligned, PLL 4 keeps its phase
     - -1.20 to +0.80, -1.20 to +1.20, -0.80 to +1.20
     - -0.33, 0.00, +0.23
     - 0, 0, 0 after the reset (0), resumed
     - 63 of 64 good, the frame cut by the reset lost
   * - 45 %
     - 0.7
     - eth_rx reset once aligned, start inside the eye 6 steps from the middle
     - -1.20 to +0.80
     - -0.30
     - 4 after the reset (4), searched
     - 59 of 64 good
   * - 45 %, 55 %
     - 2.0, 3.4
     - RXC stops for 1 us once aligned, PLL 4 locks again at its static phase
     - -1.20 to +0.80, -0.80 to +1.20
     - -0.33, +0.07
     - 12, 18 after the reset (12, 18), resumed and hunted
     - 51 and 45 of 64 good
   * - 50 %, 45 %
     - 0.0, 0.7
     - the same, start within a step of the middle and 6 steps from it
     - -1.20 to +1.20, -1.20 to +0.80
     - 0.00, -0.30
     - 0 resumed, 4 searched (0, 4)
     - 63 and 59 of 64 good
   * - 50 %
     - 2.3
     - bad FCS on the 11th frame after the search
     - -1.20 to +1.20
     - -0.03
     - 11 (11)
     - 39 good, the bad one failed, no new search
   * - 45 % and 50 %
     - 0.0
     - bad FCS on the first frame judged at the late edge walk
     - -1.20 to +0.80, -1.20 to +1.20
     - -0.33, 0.00
     - 5, 5 (5)
     - 40 good

Before the search kept its phase through a reset, every eth_rx reset once aligned lost
the 4 frames of the two edges after the frame cut by the reset, in all the cases above
(``tests/test_rgmii_align.py::test_restart_after_alignment`` on the earlier RTL), and a
relock lost the same as now.

The same cases on the search as it stood before the hunt went earlier lose 59 frames
from the latest budget start (31 one frame at a time), step inside frames up to 45
times in a run, fail to align again within 40 frames after a lock loss at the late
probe or after one bad FCS once aligned, and park 0.67 ns off the middle after a bad
FCS at the late edge walk. The test also fails when PHASESTEP does not reach the PLL
(the search never aligns) and when the search parks on the late edge instead of the
middle. The model has no setup, hold or jitter, its RXC is ideal, and its PLL follows
every RXC edge and steps exactly as the template describes, so the testbench shows the
search and not the silicon. It cannot show the PHY requirements above.

Fixed phases
~~~~~~~~~~~~

Before the search, two fixed-phase clockings were worked through on these pins. The
table gives their receive margins beside the search, at the three duty cycles
(``scripts/io_budget.py --set eth_rx_capture=fixed`` or ``=tree``).

.. generated: rgmii-attempts

.. list-table:: RGMII receive margins of the three clockings, ns
   :header-rows: 1
   :widths: 28 24 24 24

   * - Check
     - Fixed phase, feedback on general routing
     - Fixed phase, feedback through the tree
     - Eye search
   * - setup, 45 % RXC duty
     - +0.60
     - +0.56
     - +0.04
   * - hold, 45 % RXC duty
     - -1.60
     - -0.22
     - +0.04
   * - setup, 50 % RXC duty
     - +0.40
     - +0.36
     - +0.24
   * - hold, 50 % RXC duty
     - -1.20
     - +0.18
     - +0.24
   * - setup, 55 % RXC duty
     - -0.00
     - -0.04
     - +0.04
   * - hold, 55 % RXC duty
     - -1.00
     - +0.38
     - +0.04

.. end generated: rgmii-attempts

With the feedback on general routing, as PLL 4 was built before, the PLL lines up
CLKFB with its reference, but the feedback leaves CLKOP over 0.586 to 0.696 ns of
general routing (``scripts/rgmii_routes.py``, seeds 1 and 2) and not through the tree.
eth_rx then lags RXC by the tree less about 0.4 ns, and the hold checks fail for any
tree delay above about 1 ns.

The feedback can instead be taken from the primary clock net of the cells. In the
Trellis database the CLKFB mux of the upper right PLL takes the two right edge clocks
or the CIB input JCLK0, and nextpnr routes a CLKFB that is wired to the output of an
explicit DCCA through the tree itself (``scripts/rgmii_routes.py --feedback-tap``).
On seeds 1 and 2 the feedback leaves the horizontal branch of row 5 through JCLK0
(0.20 ns at nextpnr's default figure), and the cells take the same branch in rows 11
and 14 (0.10 ns). The tree then drops out but for the skew of the two taps, which we
assume to be 0.15 ns. The falling half still carries the duty offset and the PLL's
half-period distortion, and both halves carry the RXC jitter that PLL 4 does not
follow. Setup at 55 % and hold at 45 % add up to -0.04 - 0.22 = -0.26 ns, so no fixed
phase clears both, and the best leaves -0.13 ns on each. This
clocking misses by the 0.40 ns duty offset and the 0.20 ns distortion against a 2.4 ns
window, and closes only for a PHY whose RXC duty stays within about 46 % to 54 %.

Capturing on RXC itself
~~~~~~~~~~~~~~~~~~~~~~~

Sampling each pin on both edges of RXC itself would remove the duty term, because
RGMII times each half-byte against its own RXC edge. We tried three ways to do that
on these pins, and none can be built and shown to close with the installed flow and
the figures at hand.

1. Through PLL 4. A PLL keeps only the rising edges of its reference, so no setting
   of PLL 4 recovers the falling edge.
2. RXC on a global. In the Trellis database the URC_GPLL0T_IN pin (PIO A of row 11,
   column 126) has dedicated routes only to the reference mux of the upper right PLL
   and to its own I/O cell. A primary clock or an edge clock is reached only over
   general routing, into a DCC or a PCLKCIB input of the centre mux, and the edge
   clocks and CLKDIVF of bank 2 serve heads 2 and 3. With ``SCLK`` of the five cells
   on RXC, the probe (``RXC_CAPTURE`` set) routes the pin to the right-hand DCC over
   14 pips of 1.855 to 2.143 ns, and the DCC and tree again count as 0 ns. The sample
   then falls at least 1.9 ns after the edge at the pin, past the 1.2 ns of RGMII-ID
   hold, and the tree delay decides whether it fits.
3. RXC on local routing. A route from the pin through general routing straight into the
   clock input of the receive cells is in the device (the CIB clock inputs beside the
   I/O cells take the V00 and V02 wires). nextpnr 0.11.1 cannot build it. It moves
   every net that clocks an I/O cell onto a global (an I/O cell counts 11 clock loads
   against a threshold of 5, and RXC split by two LUT buffers into nets of three and
   two cells was still promoted), and with ``--no-promote-globals`` it fails to route
   the DCC of eth_rx (``Failed to route arc 0.0 of net 'eth_rx_global', from
   X0/Y0/G_CLKO_RDCC12``).

The eye search makes none of these necessary.

Configuration flash
-------------------

The flash runs in SPI mode 0 at 31.25 MHz, eth_tx divided by 4, so a bit lasts 32 ns.
``ctrl_spi`` launches SCK low and the next MOSI bit on the same eth_tx edge (t = 0),
SCK high 16 ns later, and SCK low again at t = 32 ns. The flash drives each MISO bit
tCLQV after the falling SCK edge at its pin. We sample MISO at t = 32 ns, on the edge
that launches the next falling edge, so the bit has a whole SCK period to go out
through USRMCLK, come back from the flash and cross the fabric. The next bit cannot
arrive before the next falling edge has travelled the same way, which gives the hold.

SCK leaves a fabric register through USRMCLK to the dedicated MCLK pin, and chip select,
MOSI and MISO use ordinary LVCMOS33 pins of bank 8 with ``SLEWRATE=SLOW``. None of the
registers is in an I/O cell, so the fabric route between ``ctrl_flash`` and bank 8
takes part in every check. nextpnr does not time these routes, because the flash pins
are not constrained. We assume 0.5 to 4.0 ns each way, which holds if ``ctrl_flash`` is
placed in the bottom left of the die near bank 8. The checks are::

    SCK out   = clock to Q + route + USRMCLK to MCLK + trace
    data out  = clock to Q + route + output buffer + slow slew + trace
    MISO in   = trace + input buffer + route
    MOSI setup  = 16 + SCK out (early) - data out (late) - tDVCH
    MOSI hold   = 16 + data out (early) - SCK out (late) - tCHDX
    MISO setup  = 32 - SCK out (late) - tCLQV - MISO in (late) - setup
    MISO hold   = SCK out (early) + tCLQX + MISO in (early) - hold

The terms and margins below are worked out by hand and are not produced by
``scripts/io_budget.py``. Cell figures take the 5 % derate of the other budgets.

.. list-table:: Configuration flash terms, ns
   :header-rows: 1
   :widths: 38 14 48

   * - Term
     - Value
     - Source
   * - fabric register clock to Q
     - 0.400
     - nextpnr 0.11.1 timing report of ``ctrl_flash`` out of context, speed 8
   * - fabric register setup and hold
     - 0.000
     - nextpnr 0.11.1 timing report of ``ctrl_flash`` out of context, speed 8
   * - fabric route between ``ctrl_flash`` and the bank 8 pins or USRMCLK, each way
     - 0.500 to 4.000
     - assumed: the unit placed near bank 8, nextpnr does not time the route
   * - USRMCLKI to the MCLK pad, output buffer included
     - 2.000 to 6.000
     - assumed: the Trellis timing database has no USRMCLK figure and the data sheet figure was not at hand
   * - LVCMOS33 output buffer, PADDO to pad
     - 1.819 to 2.193
     - Trellis timing database, speed 8, PIO IOTYPE=LVCMOS33
   * - extra output delay of SLEWRATE=SLOW on an 8 mA LVCMOS33 pin
     - 0.600 to 1.000
     - assumed: as for the SDRAM pins
   * - LVCMOS33 input buffer, pad to PADDI
     - 0.921 to 0.970
     - Trellis timing database, speed 8, PIO IOTYPE=LVCMOS33
   * - flash trace, 20 mm to 50 mm at 6.7 ps/mm
     - 0.130 to 0.340
     - assumed: the board is not laid out
   * - flash tCLQV, clock low to output valid
     - 7.000
     - assumed: typical of 3 V 128 Mbit SPI NOR flash at 30 pF, the chosen part's data sheet was not at hand
   * - flash tCLQX, output hold
     - 0.000
     - assumed: taken as zero, since some parts give no minimum
   * - flash tDVCH and tCHDX, data in setup and hold
     - 2.000, 5.000
     - assumed: typical of 3 V 128 Mbit SPI NOR flash
   * - flash tSLCH and tCHSH, chip select setup and hold to SCK high
     - 5.000, 5.000
     - assumed: typical of 3 V 128 Mbit SPI NOR flash
   * - flash tSHSL, chip select high after a program or erase command
     - 50.000
     - assumed: typical of 3 V 128 Mbit SPI NOR flash
   * - flash fR, highest SCK for the read command 0x03, and tCLH, tCLL at that rate
     - 50 MHz, 9.000
     - assumed: typical of 3 V 128 Mbit SPI NOR flash
   * - duty distortion of SCK through USRMCLK and the MCLK pin
     - 1.000
     - assumed: not in any figure at hand

With these terms, SCK out is 2.89 to 11.26 ns, data out 3.28 to 8.31 ns and MISO in
1.48 to 5.56 ns.

.. list-table:: Configuration flash margins, ns
   :header-rows: 1
   :widths: 44 12 44

   * - Check
     - Margin
     - Arithmetic
   * - MOSI setup at the flash
     - +8.57
     - 16 + 2.89 - 8.31 - 2
   * - MOSI hold at the flash
     - +3.02
     - 16 + 3.28 - 11.26 - 5
   * - MISO setup at the sampling register
     - +8.18
     - 32 - 11.26 - 7 - 5.56 - 0
   * - MISO hold at the sampling register
     - +4.36
     - 2.89 + 0 + 1.48 - 0
   * - chip select setup to the first SCK rise (24 ns after it falls)
     - +13.57
     - 24 + 2.89 - 8.31 - 5
   * - chip select hold after the last SCK rise (32 ns before it rises)
     - +19.02
     - 32 + 3.28 - 11.26 - 5
   * - chip select high time (at least 18 clocks)
     - +88.97
     - 144 + 3.28 - 8.31 - 50
   * - SCK high and low time
     - +6.00
     - 16 - 1 - 9

The smallest margin is the MOSI hold, +3.02 ns, set by the spread of the USRMCLK path.
MISO setup is what the fabric route costs most: the round trip of SCK out and MISO back
may take up to 15.8 ns of route before the sample at 32 ns fails, so ``ctrl_flash``
placed next to bank 2 with about 8 ns each way would fail. The floorplan must keep it
near bank 8, and the routed delays of the four flash nets must be read from the routed
design to replace the assumed route. The terms of the flash are typical figures of the
usual parts and have to be checked against the chosen part's data sheet.

Board rules from the budgets
----------------------------

The budgets take the board as a handful of trace terms. Here we turn those terms into
layout rules and work out the few figures that a layout needs and the budgets do not
give. The rules themselves are listed in the *Pin and bank plan*, section *Board rules*.

SDRAM traces and resistors
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every SDRAM check takes the trace of ``sd{c}_clk`` and the trace of the other pin each at
the end of 0.13 to 0.34 ns that costs it most. Command setup, for example, takes the
clock at 0.13 ns and the command at 0.34 ns, and command hold the other way round. Any
two lengths between 20 and 50 mm therefore pass every check with the margins above, so
a channel needs no matching inside that window, neither between the clock and the
command and address lines nor between the clock and the data. Matching would only add
margin. The eight command pins of channel 3 in bank 3 carry up to 40 mm more, so their
window is 20 to 90 mm (0.13 to 0.61 ns).

The budgets have no term for a series resistor. ``sd{c}_clk`` has fast edges, which the
switching estimate of the pin plan takes as 0.7 ns, and 50 mm of trace (0.34 ns) is
more than a sixth of that edge, so the line rings unless it is terminated at the
source. The same holds for the channel 3 command pins of bank 3 (a 2.0 ns edge over up
to 0.61 ns) and for read data, which the SDRAM drives with its own fast edges. The other
SDRAM outputs have slow edges over at most 0.34 ns and need no resistor. We take 22 ohm
in each of these lines, which with a driver of 25 to 30 ohm (assumed) matches a 50 ohm
trace. A resistor delays the edge at the load by about its resistance times the
load capacitance, 22 ohm × 4 pF, so we charge each resistor 0 to 0.1 ns (assumed). The
table below is worked by hand from the margins above and is not produced by
``scripts/io_budget.py``.

.. list-table:: SDRAM margins with the series resistors, ns
   :header-rows: 1
   :widths: 44 12 12 32

   * - Check
     - Without
     - With
     - Resistor that costs it
   * - command and write data setup, all channels
     - +2.55
     - +2.45
     - ``sd{c}_dq`` at the SDRAM, write data later
   * - command and write data hold, all channels
     - +0.52
     - +0.42
     - ``sd{c}_clk``, clock later
   * - read data setup
     - +1.71
     - +1.51
     - ``sd{c}_clk`` and ``sd{c}_dq``
   * - read data hold
     - +0.45
     - +0.45
     - none, each resistor taken at 0 ns
   * - command setup, channel 3 command pins in bank 3
     - +2.13
     - +2.03
     - the command pin's own
   * - command hold, channel 3 command pins in bank 3
     - +0.37
     - +0.27
     - ``sd3_clk``

The turnaround checks keep more than 2 ns. Every margin stays positive, and the
smallest is the channel 3 command hold at +0.27 ns. The resistor values have to be set
by a board simulation with the IBIS models of the chosen parts once the layout exists,
and this table then worked again.

RGMII traces
~~~~~~~~~~~~

No check takes the length of an RGMII line, because both directions are
source-synchronous. The transmit checks take TXD and TX_CTL against TXC within 7.5 mm
(0.05 ns). The eye search takes out every static skew between RXC and the receive data,
so RXC needs no matching for the margin, but it does set where the search starts. A
difference of 25 mm moves the phase after lock by one PLL 4 step (167 ps), and each
step further past the late edge loses one more frame (the bound ``h + 4`` of *Eye
search*). We therefore keep RXC within the same 7.5 mm as the receive data, which moves
the start by under a third of a step. A series resistor at each driver (22 ohm,
assumed) delays a clock and its data alike and drops out of both directions, but for
the spread of the parts, which we take to lie inside the 0.05 ns mismatch terms
(assumed).

Head link pairs
~~~~~~~~~~~~~~~

Training takes out every static skew between a lane and its clock. The part below one
bit is taken by the DELAYF, whose sweep holds a whole eye at any offset (the check
"sweep holds a whole eye"), whole bits by each lane's own byte boundary, and whole bytes
between the two lanes by the deskew of ``head_rx_framer``, which holds up to three
(``MAX_SKEW``, 40 ns, of which the receiver case ``byte_skew`` runs one). The board
therefore sets no skew limit for training. What the budget does limit is skew that
changes after training, in its drift term of 0.15 ns. The delay of FR-4 changes by a few
per cent over temperature (5 %, assumed), so a mismatch of 25 mm (0.17 ns) between the
three pairs of a head drifts by under 10 ps, under a fifteenth of the term, and leaves
the rest to the cable and the head. Within a pair, skew between the two lines moves the
differential crossing by half the skew, which training takes out as well, and slows the
edge and turns the rest into common mode. We hold it to 0.5 mm (3.4 ps, assumed), about
2 % of the 0.15 ns of interference that the budget allows the cable.

Head I2C pull-ups
~~~~~~~~~~~~~~~~~

Each head's I2C runs at 100 kHz or 400 kHz (``I2C_CONTROL`` bit 0) at 2.5 V, with its
pull-ups on the head board. The I2C-bus specification and user manual, section 7.1
(Pull-up resistor sizing), bounds a pull-up from below by the 3 mA that a device must
sink at 0.4 V and from above by the rise time, 1,000 ns in standard mode and 300 ns in
fast mode::

    Rp(min) = (2.5 V - 0.4 V) / 3 mA = 0.7 kohm
    Rp(max) = tr / (0.8473 Cb)       = 3.5 kohm (fast), 11.8 kohm (standard), Cb = 100 pF

The bus capacitance of 100 pF is assumed for 0.5 m of cable, the head board and the
FPGA pin. A pull-up of 0.7 to 3.5 kohm serves both modes. The master counts the high
time from the moment SCL reads high, so a slower edge only stretches the clock, and
fast-mode data setup (1.1 us less the SDA rise time, specification, section *Sensor
I2C*) holds for rise times up to 1.0 us.

What the budgets leave out
--------------------------

Simultaneous switching is estimated in the *Pin and bank plan* and is not a term here.
The clock skews and the primary clock tree delay are assumed, and the board traces must
come from the layout. The ECP5 data sheet's pin-to-pin figures,
its DELAYF step and its PLL jitter and duty figures were not at hand. The Trellis
figures stand in for the first, and the rest are assumed. The SDRAM figures are those
of the -7 speed grade of the IS42S32800 class, and the chosen part's own data sheet has
to be checked against them.
