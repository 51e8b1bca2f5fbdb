Clock and reset plan
====================

The image runs in eight clock domains. Four receive domains come from the heads' own
forwarded clocks. Four PLLs make the other four, three of them from the 25 MHz
oscillator and one from the Ethernet PHY's receive clock. Two further PLL outputs,
mem_ext and eth_tx90, clock only output cells. We treat every pair of domains as
unrelated, even where two PLLs share the oscillator, so every signal between domains
goes through a FIFO, a handshake or a synchroniser. The only exceptions are the two
clock controls of each head receiver, described under `Crossings`_.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Loads
   * - rx0 to rx3
     - 150 MHz
     - ``head{h}_clk`` (300 MHz DDR) on a PCLKT pin, ECLKSYNCB at 300 MHz, CLKDIVF
       divide by 2
     - IDDRX2F of the head's lanes, receiver, measuring divider
   * - mem
     - 133.33 MHz
     - PLL 1, CLKOP
     - link monitors, calibration, packing, SDRAM controllers
   * - mem_ext
     - 133.33 MHz, 297 degrees after mem
     - PLL 1, CLKOS
     - ``sd{c}_clk`` output cells only
   * - proc
     - 90 MHz
     - PLL 2, CLKOP
     - pixel pipelines
   * - eth_tx
     - 125 MHz
     - PLL 3, CLKOP
     - MAC transmit, UDP, register file, control
   * - eth_tx90
     - 125 MHz, 90 degrees after eth_tx
     - PLL 3, CLKOS
     - ``rgmii_txc`` output cell only
   * - eth_rx
     - 125 MHz, phase found by the receive eye search
     - PLL 4, CLKOS, from ``rgmii_rxc``
     - MAC receive, receive eye search

Each head clock enters on a PCLKT pin in the same bank as its lanes, so one edge clock
serves all three pairs. Heads 0 and 1 use the two CLKDIVF of the left side and heads 2
and 3 those of the right side. No DDRDLLA is used, because a DLL locked to one head's
clock would fail with that head.

Bank 2's two clock-capable pairs carry the clocks of heads 2 and 3, so ``rgmii_rxc``
enters on the upper right PLL's input pin (URC_GPLL0T_IN). General routing would give
RXC a delay that changes with every placement, so PLL 4 must sit at that PLL's site,
which the release run does not achieve (see *PLL sites* below). PLL 4 closes its loop
through CLKOP and drives eth_rx from CLKOS, whose phase ``eth_rx_align`` moves in steps
of 167 ps until the receive cells sample in the middle of the eye (*Interface timing
budgets*, section *RGMII*). Each step lengthens or shortens one eth_rx cycle by 167 ps,
so the eth_rx logic must meet 7.83 ns, which the receive side of the MAC does with room
(172 MHz out of context, 146.2 MHz in the routed image on seed 3 of 591f5e9). The search
steps only between frames.

.. list-table:: PLLs, as set in ``itof_clocks``, and their sites in the routed image
   :header-rows: 1

   * - PLL
     - Input
     - CLKI_DIV
     - CLKFB_DIV
     - VCO
     - Outputs
     - CPHASE and FPHASE
     - Site on seed 3 of 591f5e9, input route
   * - 1
     - ``clk25`` (C5, ULC_GPLL0T_IN)
     - 3
     - 16
     - 666.7 MHz
     - CLKOP divide by 5 (mem), CLKOS divide by 5, 4.125 VCO periods later (mem_ext)
     - CLKOP 2 and 0, CLKOS 6 and 1
     - lower left (EHXPLL_LL), general routing, 3.73 to 4.23 ns
   * - 2
     - ``clk25``
     - 5
     - 18
     - 630 MHz
     - CLKOP divide by 7 (proc)
     - CLKOP 3 and 0
     - upper left (EHXPLL_UL), dedicated, 0.25 ns
   * - 3
     - ``clk25``
     - 1
     - 5
     - 625 MHz
     - CLKOP divide by 5 (eth_tx), CLKOS divide by 5, 1.25 VCO periods later
       (eth_tx90)
     - CLKOP 2 and 0, CLKOS 3 and 2
     - upper right (EHXPLL_UR), general routing, 5.16 to 5.54 ns
   * - 4
     - ``rgmii_rxc`` (C28, URC_GPLL0T_IN)
     - 1
     - 1
     - 750 MHz
     - CLKOP divide by 6 (feedback only), CLKOS divide by 6 with dynamic phase (eth_rx)
     - CLKOP 5 and 0, CLKOS 5 and 0, CLKOS moved by ``eth_rx_align``
     - lower right (EHXPLL_LR), general routing, 3.72 to 4.22 ns

Every PLL feeds back from its CLKOP, so the output is the input times CLKFB_DIV over
CLKI_DIV, and the VCO is the output times the CLKOP divider. The PLL phase can be set
in steps of one eighth of a VCO period. An output starts CPHASE plus FPHASE/8 VCO
periods into the cycle, and only the difference between CLKOS and CLKOP counts, because
the loop aligns CLKOP with the input. At 666.7 MHz the mem_ext shift of 6.125 less 2 is
4.125 periods or 6.1875 ns, which is 297 degrees of the 7.5 ns mem period. At 625 MHz
the eth_tx90 shift of 3.25 less 2 is 1.25 periods, 2.0 ns or 90 degrees of 8 ns. PLL 4
starts CLKOS in phase with its feedback (PHASESEL 0 selects CLKOS for the dynamic
phase), and the eye search moves it from there. The SDRAM read data are sampled on the
falling edge of mem 4.5 cycles after the command, in the I/O cell's IDDRX1F, as the
*Interface timing budgets* (section *Read capture*) derive. The routed netlist of the
release run carries these settings unchanged in its four EHXPLLL cells.

PLL sites
~~~~~~~~~

Neither ``itof_clocks`` nor the LPF ties a PLL to a site, so nextpnr chooses. As far as
its log and the placements show, it gives a PLL whose input comes from a pin the free
site nearest that pin, one PLL after another, and every seed of fab891d and of 591f5e9
has the sites of the table. PLL 2 came first and took the upper left site, the one whose dedicated input
is C5. PLL 1 and PLL 3 took the lower left and upper right sites, which ``clk25``
reaches through general routing. PLL 4 came last and was left the lower right site, so
RXC runs from C28 down the right edge of the die on general routing, 3.72 to 4.22 ns on
seed 3 of 591f5e9 and up to 4.25 ns on seed 2.

This is the placement-dependent RXC delay that the plan set out to avoid, and it differs
from the *Interface timing budgets*, which take the dedicated route of 0.25 ns into the
upper right PLL. The fixed part of the delay only moves the phase that the eye search
finds, by 21 to 24 steps of 167 ps, but its spread is in no budget and the search starts
from another phase than its figures assume. PLL 4 must be tied to EHXPLL_UR, and the
routed check must fail when it is elsewhere, before the RGMII receive budget holds for
the image. For ``clk25`` the general routing of PLL 1 and PLL 3 only adds its jitter to
the PLL input, and mem_ext keeps its phase to mem because both leave the same PLL.

Crossings
---------

A ``cdc_fifo`` has Gray pointers and a reset bridge. A ``cdc_handshake`` moves one held
word with a four-phase request and acknowledge. Its ``TAKE`` parameter holds the
acknowledge until the destination's user has acted on the word, which the command
crossing of ``ctrl_head`` uses (two mem clocks). A ``sync_bit`` is a two-flop
synchroniser for a level or a slow toggle, and a ``reset_sync`` asserts a reset at once
and releases it on the third clock edge. The reset bridges and their sequence are
described in the specification, section *Reset bridges*.

The table lists every crossing in the RTL, with the form by which the crossing check
below bounds it. The rows of the receiver, ``itof_head``, ``head_restart``,
``result_queue`` and ``ctrl_head`` appear once for each head. The ``sync_bit`` inside
the bridges are not listed. A ``cdc_fifo`` synchronises its two Gray pointers, three bits
of its clear handshake and the reset of each side, and a ``cdc_handshake`` its request,
its acknowledge and the destination's reset.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Kind
     - Width
     - Depth
     - Carries
     - Instance
     - Routed bound
   * - rx_h
     - mem
     - cdc_fifo
     - 36
     - 512
     - rows of samples with their row markers, the row end carrying the CRC result
     - ``head_rx_core.samples``
     - Gray pointer
   * - rx_h
     - mem
     - sync_bit
     - 1
     - 
     - measuring divider, SCLK / 16 (9.375 MHz), for the link monitor
     - ``head_rx_monitor.monitor_sync``
     - synchroniser
   * - rx_h
     - mem
     - sync_bit
     - 1
     - 
     - receive domain out of reset
     - ``head_rx_core.running_sync``
     - synchroniser
   * - rx_h
     - mem
     - sync_bit
     - 1
     - 
     - toggle on every failed packet
     - ``head_rx_core.crc_sync``
     - synchroniser
   * - rx_h
     - mem
     - sync_bit
     - 1
     - 
     - toggle on every accepted packet
     - ``head_rx_core.good_sync``
     - synchroniser
   * - rx_h
     - mem
     - sync_bit
     - 1
     - 
     - toggle on every packet dropped for a full FIFO
     - ``head_rx_core.overflow_sync``
     - synchroniser
   * - rx_h
     - mem
     - sync_bit
     - 1
     - 
     - toggle on every packet with a bad header or of the wrong length
     - ``head_rx_core.malformed_sync``
     - synchroniser
   * - rx_h
     - mem
     - sync_bit
     - 1
     - 
     - toggle on every training run after the first
     - ``head_rx_core.rerun_sync``
     - synchroniser
   * - rx_h
     - mem
     - sync_bit
     - 1
     - 
     - lanes trained (``STATUS`` bit 1 and the link monitor)
     - ``head_rx_core.trained_sync``
     - synchroniser
   * - mem
     - rx_h
     - reset_sync
     - 1
     - 
     - receive domain reset from the link monitor
     - ``head_rx_core.rx_reset``
     - reset release
   * - mem
     - rx_h
     - direct
     - 1
     - 
     - ECLKSYNCB stop, sequenced by the link monitor
     - ``head_rx.edge_sync``
     - none (no timing check on the stop input)
   * - mem
     - rx_h
     - direct
     - 1
     - 
     - asynchronous reset of CLKDIVF, the IDDRX2F and the measuring divider, sequenced
       by the link monitor
     - ``head_rx.divider``, ``head_rx.lane[i].gearbox``, ``head_rx_core.monitor``
     - divider reset
   * - mem
     - proc
     - cdc_fifo
     - 36
     - 1,024
     - pipeline input stream: frame start, settings, rows of chunks, frame end
     - ``itof_head.to_pipe``
     - Gray pointer
   * - proc
     - mem
     - cdc_fifo
     - 36
     - 512
     - model write-back, 1,280 words a row
     - ``itof_head.write_back``
     - Gray pointer
   * - proc
     - eth_tx
     - cdc_fifo
     - 36
     - 1,024
     - result rows, 322 words each
     - ``result_queue.results``
     - Gray pointer
   * - proc
     - eth_tx
     - cdc_fifo
     - 1
     - 8
     - invalid flag of each result row end, written with the row end
     - ``result_queue.end_flags``
     - Gray pointer
   * - proc
     - mem
     - sync_bit
     - 1
     - 
     - model rebuilding, for ``STATUS`` bit 2
     - ``itof_head.rebuilding_sync``
     - synchroniser
   * - mem
     - proc
     - sync_bit
     - 1
     - 
     - restart request to the pipeline side
     - ``head_restart.proc_request_sync``
     - synchroniser
   * - proc
     - mem
     - sync_bit
     - 1
     - 
     - its acknowledge
     - ``head_restart.proc_ack_sync``
     - synchroniser
   * - proc
     - eth_tx
     - sync_bit
     - 1
     - 
     - restart request to the MAC side
     - ``head_restart.eth_request_sync``
     - synchroniser
   * - eth_tx
     - proc
     - sync_bit
     - 1
     - 
     - its acknowledge
     - ``head_restart.eth_ack_sync``
     - synchroniser
   * - proc
     - mem
     - sync_bit
     - 1
     - 
     - proc in reset
     - ``head_restart.proc_reset_sync``
     - synchroniser
   * - proc
     - eth_tx
     - sync_bit
     - 1
     - 
     - proc in reset
     - ``head_restart.proc_reset_eth``
     - synchroniser
   * - eth_tx
     - mem
     - sync_bit
     - 1
     - 
     - the head's bit of ``HEAD_ENABLE``
     - ``itof_head.enable_sync``
     - synchroniser
   * - eth_tx
     - mem
     - cdc_handshake
     - 74
     - 1 word
     - head settings (``head_cfg_t``)
     - ``ctrl_head.settings_crossing``
     - handshake data
   * - eth_tx
     - mem
     - cdc_handshake
     - 36
     - 1 word
     - commands: restart, commit, counter clears, one offset table write
     - ``ctrl_head.command_crossing``
     - handshake data
   * - mem
     - eth_tx
     - cdc_handshake
     - 45
     - 1 word
     - snapshot of ``STATUS``, one mem counter, its index and its cleared flag,
       the counters in turn
     - ``ctrl_head.snapshot_crossing``
     - handshake data
   * - mem
     - eth_tx
     - sync_bit
     - 1
     - 
     - mem in reset
     - ``ctrl_head.mem_reset_sync``
     - synchroniser
   * - PLL 1 to 3 lock
     - mem, proc, eth_tx
     - reset_sync
     - 1
     - 
     - the head's own mem, proc and eth_tx resets
     - ``itof_head.reset_mem``, ``reset_proc``, ``reset_eth_tx``
     - none (the lock output has no clock)
   * - PLL 1 to 3 lock
     - eth_tx
     - reset_sync
     - 1
     - 
     - eth_tx reset of the MAC and the register file
     - ``itof_top.reset_eth_tx``
     - none (the lock output has no clock)
   * - PLL 4 lock
     - eth_rx
     - reset_sync
     - 1
     - 
     - eth_rx reset
     - ``itof_top.reset_eth_rx``
     - none (the lock output has no clock)
   * - eth_rx
     - eth_tx
     - cdc_fifo
     - 36
     - 128
     - register and ARP requests
     - ``eth_core.request_queue``
     - Gray pointer
   * - eth_tx
     - eth_rx
     - cdc_handshake
     - 80
     - 1 word
     - device MAC and IP address, repeated back to back
     - ``eth_core.address_sync``
     - handshake data
   * - eth_rx
     - eth_tx
     - cdc_handshake
     - 78
     - 1 word
     - receive frame and error counts and the eye search state, repeated back to back
     - ``eth_core.counters_sync``
     - handshake data
   * - eth_rx reset
     - eth_tx
     - sync_bit
     - 1
     - 
     - eth_rx in reset, which holds the copies of ``counters_sync`` at 0
     - ``eth_core.rx_reset_sync``
     - synchroniser

Two signals of each head cross without a synchroniser. The link monitor drives the
ECLKSYNCB stop and the reset of CLKDIVF, the IDDRX2F and the measuring divider straight
from mem flops. It asserts both together when it declares the head lost. On a probe it
releases the reset 8 mem clocks before it lets the edge clock run, so the divider and
the gearboxes leave reset while the edge clock is stopped and start in step with it.

The router times each clock alone, so each crossing is bounded by its form. A Gray
pointer changes in one bit at a time, a handshake word is held stable from before its
request until after its capture, and a ``sync_bit`` only carries a level that changes
once in many cycles. The fastest is the measuring divider, which changes every 8 head
clocks, about 7 mem clocks.

Every ``sync_bit`` takes its input straight from a flop of the source domain or from a
pin, because logic in front of the first flop could glitch into it. One input needed a
flop of its own. ``head_ready`` leaves ``ctrl_head_io`` on a flop loaded with the power
state of the next clock, so it still equals ``POWER_STATE`` 4 in every clock. ``tests/test_flow.py``
elaborates the RTL in Yosys and fails if any ``sync_bit`` is fed from anything else.

Crossing check of the routed design
-----------------------------------

After the hold check, ``flow/pnr.py`` runs ``flow/cdc.py`` on the same library, netlist
and SDF. OpenSTA lists every path from one clock to another, up to four for each
endpoint, with its latest and earliest arrival. The script recognises the form of each
endpoint in the routed netlist and compares one figure for each crossing with the bound
of its form. An arrival is taken against the capture clock, which means the launch
clock's insertion plus the data path, less the capture clock's insertion at the endpoint.
Because nextpnr times the global clock network at 0 ns, the figures add the whole primary
clock skew of the device (0.42 ns, see below) wherever two flops of one clock are
compared. The crossings have room enough that we do not use the hold check's tree model
here.

.. list-table:: Forms and bounds of the crossing check
   :header-rows: 1

   * - Form
     - Recognised by
     - Figure
     - Bound
   * - synchroniser
     - a first flop with no enable or reset, whose data pin is driven straight by one flop
       of the source clock and whose output drives only the data pin of a second such flop
     - clock to output of the first flop, route to the second and its setup
     - half a destination period
   * - Gray pointer
     - the synchronisers ``pointer_sync[i]`` of one side of a ``cdc_fifo``, every bit
       present
     - latest arrival of any bit less the earliest of any bit, plus twice the clock skew,
       and each bit's synchroniser as above
     - one source period, and half a destination period
   * - handshake data
     - the ``dst_data`` flops of a ``cdc_handshake``, fed only from its ``held`` flops,
       with its ``request_sync`` a synchroniser
     - latest data arrival plus setup, less the earliest request arrival less its hold
       time, plus twice the clock skew
     - two destination periods
   * - reset release
     - the three flops whose asynchronous reset is the endpoint's net, chained from a flop
       with constant data, the net driven by one source flop straight or through an
       inverter
     - latest release at any of the three plus its recovery time, less the earliest, plus
       the clock skew, and the first two flops as a synchroniser
     - one destination period, and half a destination period
   * - divider reset
     - an asynchronous reset driven straight by the flop that also resets the CLKDIVF of
       the destination clock
     - latest release at any reset it drives, the CLKDIVF's included, plus the clock skew
     - 8 source periods

A synchroniser's settling budget is half the destination period. What is left of the
period after the first flop's clock to output, the route and the second flop's setup is
the time the first flop has to settle, and we ask for at least half a period
(``SYNC_SHARE`` in ``flow/cdc.py``). The MTBF grows exponentially with the settling time,
so the bound scales with each destination clock, and half a period is 3.33 ns even at
150 MHz. For example, a receive-clock synchroniser with 0.40 ns clock to output and
nextpnr's 0 ns setup on DI may take a 2.93 ns route. We bound the time and not the
distance, because nextpnr does not act on ``async_reg``. It places the two flops where
their loads pull them, up to 43 tiles apart on seed 1 of bf59c94 and up to 58 on the
seeds of fab891d (53 on seed 3), and its router takes up to 1.4 ns between two flops of
one tile on bf59c94 and up to 1.01 ns on fab891d.

A Gray pointer reads correctly as long as no bit arrives a full source period after
another, since then at most one bit is in flight at any capture edge. A handshake
destination takes the word on the second edge after the one that first catches the
request, and that edge comes at the earliest one hold time before the request's earliest
arrival. The first flop of a ``reset_sync`` may go metastable when the release meets a
clock edge, while the second and third still hold their zeros. If the release reached the
second flop more than a clock after the first, the second could leave reset with its data
already high and go metastable one flop from the output. The link monitor lets the edge
clock run 8 mem clocks (``START_DELAY`` of ``head_rx_monitor``) after it releases
``clock_reset``, so CLKDIVF, the IDDRX2F and the measuring divider must all leave reset
within that time.

A path between two clocks that fits no form fails the check, as does any figure at or
over its bound, and ``make pnr`` fails with it. The check also fails when OpenSTA warns or
stops, when a listing cannot be read, or when the clock pairs it finds differ from those
of the hold check. It prints one line for each crossing and writes the figures into the
run's ``summary.json`` under ``cdc``.

Some crossings have no path that the timer can see. These are the ECLKSYNCB stop, which
has no timing check in nextpnr's model, the PLL lock into the reset bridges, which has no
clock, the pins taken by synchronisers (the illumination fault and I2C), and the storage
of every ``cdc_fifo``. Neither the EBR nor the LUT RAM has an arc from the write clock to
the read data, so a stored word is covered by the bound of the pointer that announces it.

``tests/test_flow.py`` runs the check on a small routed design with every form
(``tests/cases/cdc``). It fails there with one pointer bit, one handshake data bit, one
flop of a reset bridge or one divided-clock flop made late in the SDF, with a
synchroniser route that leaves less than half a period to settle, with a synchroniser
behind an exclusive OR of two flops, and with a bus taken straight into logic. The
figures of earlier runs of the whole image are in ``runs/pnr_cdc``.

Crossings of the release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table below lists every crossing that the check found in the routed image of the
committed seed 3 of 591f5e9, the release run, and is generated from that run's
``summary.json`` by ``flow/cdc_table.py --rst``. The figure and the bound are those of the
crossing's form in the table of forms above. For a Gray pointer and a reset bridge the
last two figures are the worst synchroniser among its bits or its first two flops against
the settling budget, while a synchroniser's own settling figure is its main figure.

All 268 crossings are in bound and every endpoint has a form. By form they are 204
synchronisers, 42 Gray pointers (one for each side of 21 FIFOs), 14 handshakes, 4 reset
bridges and 4 divider resets. The closest to its bound is the synchroniser
``head2.enable_sync`` at 2.346 of 3.750 ns (63%), and the closest of the other forms use
26% (Gray pointer), 23% (handshake data of ``eth.core.counters_sync``), 17% (reset
release) and 6% (divider reset) of their bounds. Seeds 1, 2 and 4 of the same run are
also in bound everywhere, with the closest synchroniser at 72%, 75% and 67%.

.. include:: crossing_table.inc

Hold timing of the routed design
--------------------------------

nextpnr-ecp5 prints a hold report only when it finds a violation, and it missed a
violation that we planted on a clock routed through the fabric, so its silence proves
nothing. After routing, ``flow/pnr.py`` therefore runs ``flow/hold.py``, which hands
nextpnr's own routed delays to an independent timer, OpenSTA. nextpnr writes the routed
netlist (``--write``) and an SDF file (``--sdf``) with a min:typ:max triple for every
cell arc, every routed connection and every setup and hold check. The script turns the
routed netlist into Verilog through Yosys, writes a Liberty library with the pins,
arcs and checks of each packed cell as the SDF gives them but no values, and defines one
clock for each clock net that nextpnr times, on the net's driver and with nextpnr's
frequency. OpenSTA reads the SDF, propagates the clocks through their routed delays and
reports the worst hold slack of every clock.

The SDF of the ECP5 contains the following.

.. list-table:: Hold figures in nextpnr's SDF
   :header-rows: 1

   * - Cell
     - Arcs
     - Hold checks
   * - TRELLIS_FF
     - CLK to Q, 0.329 to 0.395 ns
     - DI and M up to 0.232 ns, CE up to 0.116 ns and LSR 0 ns, against CLK on its
       own edge, from the speed-grade database
   * - TRELLIS_COMB as LUT RAM
     - read address to F
     - WAD, WD and WRE against WCK, up to 0.278 ns
   * - DP16KD
     - CLKA or CLKB to DO, about 4.1 to 4.3 ns
     - every input against its port's clock, up to 0.197 ns
   * - IOLOGIC and SIOLOGIC
     - CLK to RXDATA, 0.5 ns
     - 0 ns on every input against the rising edge of CLK (fixed figures in
       nextpnr, not from the database)
   * - MULT18X18D
     - A and B to P only
     - none, because nextpnr does not model the multiplier's own registers. The design
       does not use them, and the check stops if a multiplier has a clock connected.
   * - DCCA
     - 0 ns
     -
   * - routing
     - one INTERCONNECT per connection, fabric clock nets included. The global clock
       network is 0 ns to every sink.
     -

A hold path starts at a register's clock, which arrives at its earliest, and takes
the smallest delay of each arc. The capture clock arrives at its latest, and the hold
requirement is raised to the largest value of its triple, because OpenSTA would
otherwise take the smallest. On a clock routed through the fabric the two clock paths
differ by the spread between their own sink delays. Paths within one clock count
wherever they start or end, in a flip-flop, a LUT RAM, an EBR or an I/O cell register.

Skew of the primary clock network
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

nextpnr times the global clock network at 0 ns to every sink, so the hold check adds the
skew of that network from a model of its tree. The ECP5 distributes a primary clock from
the centre mux to each quadrant, where a spine tile in row 22 or 70 drives a tap column.
The tap runs up and down through the quadrant's rows, and in every row a branch runs left
and a branch runs right of it to the tiles. The Trellis database of the LFE5U-85F gives
the quadrants, the six tap columns with the columns of their two branches, and the spines
(``globals.json`` in the database beside ``ecppack``, or under ``TRELLIS_DB``). Two loads
share the tree down to their common node, so their skew comes only from the parts below
it. Two flops of one tile hang on one wire and have none.

The only figure we have is the primary clock skew of the device, 0.42 ns
(``CLOCK_SKEW`` in ``flow/hold.py``), tSKEW_PRI at speed grade 8 in the ECP5 and ECP5-5G
Family Data Sheet, section DC and Switching Characteristics. It is assumed, because it is
taken from our reading of the table and was not checked against the document on the build
machine. It is the spread between the earliest and the latest load of the device, so we
spread it over the tree with a model of our own, which is also an assumption:

- A tile's clock arrives later in proportion to its distance along the tree, counted in
  tiles from the centre (where the four quadrants meet, between columns 67 and 68 and
  rows 46 and 47) to the spine of its tap, along the tap to its row and along the branch
  to its column. The tap is counted between the last column of its left branch and the
  first of its right branch.
- The distances run from 34 tiles (row 70, column 57, beside the tap of column 58) to
  116 tiles (row 46, column 0), and the scale puts these two exactly 0.42 ns apart,
  5.12 ps a tile. Two flops at the two ends of the branch from column 0 to 12 are 61 ps
  apart, for example, and two flops in rows 22 and 46 of one tap 123 ps.
- The skew of a hold path is the capture flop's arrival less the launch flop's, and never
  less than zero. A launch that the model puts later than its capture earns no credit,
  because the order of two loads is the part of the model we trust least.
- Loads at the same distance arrive together, even on different branches. We add no fixed
  part for two branches, because we have no figure for the mismatch of their drivers.

OpenSTA times hold twice in one session. The first pass takes nextpnr's delays as they
are. The second reads a small SDF file on top (``tree.sdf``) in which every connection of
a global clock to its sink is later by the modelled arrival at the sink's tile. The slack
of a path under the model is the smaller of its two slacks, which is exactly the rule that
the skew is never below zero, so the check takes the worst of both passes for every clock
and lists the endpoints below zero in either. A clock left on fabric routing carries its
skew in its routed delays and is the same in both passes.

With the whole 0.42 ns as a clock uncertainty on every path, a flop that feeds its
neighbour directly (+0.359 ns) missed hold by 0.061 ns, and every seed of bf59c94
missed at about 3,800 endpoints, about 3,100 of them between two flops of one tile. Under
the model the worst hold slack of those seeds is +0.263 to +0.309 ns, and no clock's worst
figure is more than 0.09 ns below its figure without skew (``runs/pnr_cdc``). On the
seeds 1 to 4 of 591f5e9, the release run, the worst hold slack under the model is +0.263
to +0.271 ns (+0.269 ns on seed 3), again no clock more than 0.09 ns below its figure
without skew.
``tests/test_flow.py`` moves the registers of a small routed design between tiles to
show that the check fails on a short path from the earliest tile of the device to the
latest, which passes without skew, and that it charges nothing when every register is in
the latest tile or when the launch is later than its capture.

Paths between two clocks are listed by clock pair and then declared asynchronous, so
they are not timed for hold. The clocks are unrelated, so a hold slack between them would
mean nothing, and the crossing check above bounds each of them by its form.
Two kinds of register are left without a clock on purpose. An EBR port that only
writes still has read-data arcs in the SDF from its tied-off clock, and these are
dropped as long as that data drives nothing. The output cells of ``rgmii_txc`` and
``sd{c}_clk`` take constant data on clocks that nextpnr does not time (eth_tx90 and
mem_ext), so they have no path to check. A register of either kind that starts
driving or taking real data makes the check fail.

The check fails, and the place and route with it, when any of the following holds:

- a line of the SDF that it does not understand, or a cell type with no rule;
- a cell of the netlist missing from the SDF, or a routed connection without its delay;
- an arc or check that OpenSTA leaves without SDF delay, apart from the unrouted nets
  between the top-level ports and their pads;
- a connected clock pin of a register without a hold check, or a register clock pin
  that no clock reaches;
- a tile outside the quadrants and taps of the database, a missing database, or a
  register without a placement;
- any warning or error of OpenSTA, or a same-clock path with negative slack in either
  pass.

The figures are nextpnr's timing model of the LFE5U-85F at speed grade 8, not
silicon. The global clock network enters only through the tree model above.
Left out are the edge-clock side of the IDDRX2F gearboxes, which nextpnr does not time,
paths from and to the pins, which the *Interface timing budgets* cover, and the
falling-edge capture of IDDRX1F, which nextpnr times from the rising edge.

Resets
------

Each domain has its own reset, asserted asynchronously and released synchronously on
the third clock edge by ``reset_sync``. The table gives what each reset clears in its
own domain. What it does to the other domains and what is seen at the ports is stated in
the specification, section *What a reset of one domain does*.

.. list-table::
   :header-rows: 1

   * - Domain
     - Asserted by
     - Released
     - Clears
   * - mem
     - configuration, or loss of lock of PLL 1
     - on the third mem edge after PLL 1 is locked, by ``itof_head.reset_mem`` of each
       head
     - link monitors, calibration, packing, the mem copies of the settings and offset
       tables, SDRAM controllers (after closing the open rows, command pins to deselect),
       ``STATUS`` and the counters, and it holds the four receive domains in reset
   * - proc
     - configuration, or loss of lock of PLL 2
     - on the third proc edge after PLL 2 is locked, by ``itof_head.reset_proc`` of each
       head
     - the four pipelines, row assembly, opening and delay lines
   * - eth_tx
     - configuration, or loss of lock of PLL 3
     - on the third eth_tx edge after PLL 3 is locked, by ``itof_head.reset_eth_tx`` of
       each head and ``itof_top.reset_eth_tx`` for the MAC and the register file
     - MAC transmit, UDP, register file and control, with the head power, reset,
       trigger and illumination pins of all four heads taken low
   * - eth_rx
     - configuration, or loss of lock of PLL 4 (RXC absent while the Ethernet link is
       down)
     - on the third eth_rx edge after PLL 4 is locked, by ``itof_top.reset_eth_rx``
     - MAC receive and the receive eye search, while PLL 4 keeps its phase
   * - rx0 to rx3
     - mem reset, the head's link monitor (lost), a head restart, the head's bit of
       ``HEAD_ENABLE`` cleared
     - by the link monitor once the clock has been in range for 8 windows,
       synchronously to the head clock (``head_rx_core.rx_reset``)
     - the receiver of that head, lane training and word alignment

No reset net crosses the die. Each head releases its own copies of mem, proc and
eth_tx, and inside the head every unit (receiver, calibration, SDRAM channel and
pipeline) takes its reset through a release flop of its own, which asserts at once and
releases one clock later. Each side of every ``cdc_fifo`` does the same. The first place
and route (``runs/pnr_first``) was limited in mem and eth_tx by one reset flop that
fanned out across the die, which is why the resets are built this way.

Each of the local PLLs resets its own domain when it loses lock: mem follows the mem PLL,
proc the proc PLL and eth_tx the eth_tx PLL, so a loss of lock resets that domain alone and
the reset bridges do the rest, as the specification states for a reset of one domain.
``tests/test_top_resets.py`` resets mem, proc, eth_tx, eth_rx and each receive domain alone
in mid-traffic at the top level, with a register access in the first cycle after each reset
ends.

Other outputs of reset logic:

* The SDRAM command pins reset to deselect, as the specification requires. The SDRAM
  model of the top-level testbench flags any other command during reset.
* ``head{h}_pwr_en``, ``head{h}_rst_n`` and ``head{h}_trig`` are flops of the head's
  power state machine in ``ctrl_head_io``, on eth_tx. Only the eth_tx reset resets that
  machine, asynchronously, and it takes all three pins low at once. A mem reset does
  not touch them. ``HEAD_ENABLE`` is only a request to the machine, which sequences the
  pins through the power states of the specification.
* ``head_ready`` (``POWER_STATE`` 4) is an eth_tx flop that ``itof_head`` takes as its
  ``enable`` and synchronises into mem.
* ``phy_rst_n`` is driven by the PHY management in eth_tx. It is low from the eth_tx
  reset until 10 ms after it ends, and for 10 ms from 16 us after each ``PHY_RESET``
  write.
* Three flops of ``eth_rx_align`` take no reset and keep their values through an
  eth_rx reset: whether eth_rx has left reset since configuration, whether it has been
  reset since, and whether the port may take up its phase after a reset. Only
  configuration sets their initial values. The second samples the domain's own reset
  through the search's first-clock flop, which the reset clears asynchronously, so it
  may go metastable at the assertion. It only ever falls and is sampled low again at
  the next edge in reset, and nothing reads it in reset.
