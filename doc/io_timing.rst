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
on (RGMII-ID), so RXC arrives in the middle of the data with TsetupT and TholdT of at
least 1.2 ns. RXC enters on URC_GPLL0T_IN and PLL 4 runs eth_rx from CLKOP with CLKOP
feedback. The five receive pins are sampled by IDDRX1F cells on eth_rx.

PLL 4 lines up its feedback input with its reference input, so the phase of eth_rx at
the I/O cells depends on what lies on each path. We read both from the routed design.
``scripts/rgmii_routes.py`` places the receive cells, PLL 4 and the handover to eth_rx
(``tb/eth/rgmii_rx_probe.sv``) on the pins of the LPF and sums the minimum and maximum
pip delays of every routed clock arc, and ``tests/test_io_budget.py`` compares them with
the terms. On seeds 1 and 2 RXC reaches the
PLL reference input over five dedicated pips (0.25 ns at nextpnr's default figure),
and the feedback runs from CLKOP to CLKFB over general routing (0.586 to 0.696 ns),
not through the clock tree. eth_rx itself leaves through a DCC at the top centre and
the primary tree, which nextpnr times at 0 ns and for which the Trellis database has
no figure. eth_rx therefore lags RXC at the pin by the tree less about 0.4 ns, and the
tree is the one term of the receive budget that no figure at hand bounds. The budget
takes 0.5 to 2.0 ns for it, marked as assumed.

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
   * - receive setup, rising edge
     - +0.65
     - +0.65
     - eth_rx phase, clock tree, PHY choice
   * - receive hold, rising edge
     - -0.95
     - -0.95
     - eth_rx phase, clock tree, PHY choice
   * - receive setup, falling edge
     - +0.05
     - +0.05
     - eth_rx phase, clock tree, PHY choice
   * - receive hold, falling edge
     - -1.55
     - -1.55
     - eth_rx phase, clock tree, PHY choice

.. end generated: rgmii-margins

Both receive hold checks fail with that range. The rising half closes if the tree
delay is at most 1.05 ns, and the PLL phase could then be set to centre it once the
figure is known. The falling half has 0.004 ns left over its whole window, because PHY
data of that half is centred on RXC's own falling edge and PLL 4 rebuilds eth_rx at
its own duty cycle. A RXC duty of 45 % to 55 %, which RGMII v2.0 allows, moves the true
edge 0.40 ns from the eth_rx edge, and the assumed 0.20 ns half-period distortion of the
PLL output adds to it. No phase of PLL 4 helps, because the error falls on setup or hold
depending on the PHY. The table gives the receive margins at three duty cycles, for the
budget before the routed figures (an assumed 0.30 ns alignment) and as it stands, where
the duty term is taken with its sign instead of on both checks.

.. list-table:: RGMII receive margins against RXC duty, ns
   :header-rows: 1

   * - Check
     - Before, 45 %
     - Before, 50 %
     - Before, 55 %
     - Now, 45 %
     - Now, 50 %
     - Now, 55 %
   * - setup, rising edge
     - +0.34
     - +0.34
     - +0.34
     - +0.65
     - +0.65
     - +0.65
   * - hold, rising edge
     - +0.46
     - +0.46
     - +0.46
     - -0.95
     - -0.95
     - -0.95
   * - setup, falling edge
     - +0.54
     - +0.14
     - -0.26
     - +0.85
     - +0.45
     - +0.05
   * - hold, falling edge
     - -0.14
     - +0.26
     - +0.66
     - -1.55
     - -1.15
     - -0.75

Capturing on RXC itself
~~~~~~~~~~~~~~~~~~~~~~~

Sampling each pin on both edges of RXC itself would remove the duty term, because
RGMII times each half-byte against its own RXC edge. We tried three ways to do that
on these pins, and none can be built and shown to close with the installed flow and
the figures at hand.

1. Through PLL 4, as built. A PLL keeps only the rising edges of its reference, so no
   setting of PLL 4 recovers the falling edge.
2. RXC on a global. In the Trellis database the URC_GPLL0T_IN pin (PIO A of row 11,
   column 126) has dedicated routes only to the reference mux of the upper right PLL
   and to its own I/O cell. A primary clock or an edge clock is reached only over
   general routing, into a DCC or a PCLKCIB input of the centre mux, and the edge
   clocks and CLKDIVF of bank 2 serve heads 2 and 3. With ``SCLK`` of the five cells
   on RXC, the probe (``RXC_CAPTURE`` set) routes the pin to the right-hand DCC over
   14 pips of 1.855 to 2.143 ns, and the DCC and tree again count as 0 ns. The sample
   then falls at least 1.9 ns after the edge at the pin, past the 1.2 ns of RGMII-ID
   hold. With the PHY's receive delay off, the data of an edge is valid from 0.5 ns
   after it to 0.5 ns before the next one, and the sample would fit only if the tree
   took at most about 0.6 ns. DELAYG on the data could move the window, but only by a
   known amount, so either way the tree delay decides and no figure at hand gives it.
3. RXC on local routing. A route from the pin through general routing straight into the
   clock input of the receive cells is in the device (the CIB clock inputs beside the
   I/O cells take the V00 and V02 wires), and with the PHY's receive delay off it would
   sample about 1 to 2 ns after each edge, where the data of that edge is valid.
   nextpnr 0.11.1 cannot build it. It moves every net that clocks an I/O cell onto a
   global (an I/O cell counts 11 clock loads against a threshold of 5, and in our run
   RXC split by two LUT buffers into nets of three and two cells was still promoted), and with
   ``--no-promote-globals`` it fails to route the DCC of eth_rx (``Failed to route arc
   0.0 of net 'eth_rx_global', from X0/Y0/G_CLKO_RDCC12``).

The receive side therefore stays as built. It closes only with a PHY whose RXC duty
error and the real tree delay fit the table above, and the tree delay has to come from
the ECP5 data sheet or a measurement on the board. The release gate stays open.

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

What the budgets leave out
--------------------------

Simultaneous switching is estimated in the *Pin and bank plan* and is not a term here.
The clock skews and the primary clock tree delay are assumed, and the board traces must
come from the layout. The ECP5 data sheet's pin-to-pin figures,
its DELAYF step and its PLL jitter and duty figures were not at hand. The Trellis
figures stand in for the first, and the rest are assumed. The SDRAM figures are those
of the -7 speed grade of the IS42S32800 class, and the chosen part's own data sheet has
to be checked against them.
