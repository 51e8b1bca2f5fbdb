Floorplan
=========

Each head has its own receiver, SDRAM channel and pipeline, and the four meet only at the
MAC and the register file. We therefore give each head one quarter of the die, the
quarter between the bank where its LVDS link enters and the bank that carries its
SDRAM, and put the MAC in the upper half toward the PHY. The flash controller sits beside
its pins in the lower left corner. Everything else is left to the placer.

The floorplan is ``flow/floorplan.py``, which ``flow/pnr.py`` hands to nextpnr with
``--pre-place``. It runs after packing, creates one rectangular region for each owner
and constrains every fabric cell (LUT, flop, LUT RAM, EBR and multiplier) whose
hierarchical name starts with that owner's instance. Coordinates are nextpnr's tiles.
The die is 127 tiles wide and 96 high, x counts from the left and y from the top, so the
left pins sit at x = 0, the right ones at x = 126, the top ones at y = 0 and the bottom
ones at y = 95. The pin sites below are those of the *Pin and bank plan* as nextpnr
placed them.

Regions
-------

.. list-table:: Regions of ``flow/floorplan.py``
   :header-rows: 1

   * - Region
     - x
     - y
     - Holds
     - Pins it serves
   * - ``head1``
     - 0 to 66
     - 0 to 50
     - receiver, calibration, SDRAM channel, pipeline, FIFOs and restart of head 1
     - bank 7 on the left edge (lanes at y = 32, clock at y = 44), SDRAM channel 1 in
       bank 0 on the top edge (x = 4 to 65)
   * - ``head0``
     - 0 to 66
     - 44 to 95
     - the same of head 0
     - bank 7 on the left edge (lanes at y = 38, clock at y = 44), SDRAM channel 0 in
       bank 6 (y = 50 to 92)
   * - ``head3``
     - 60 to 126
     - 0 to 50
     - the same of head 3
     - bank 2 on the right edge (lanes at y = 32, clock at y = 44), SDRAM channel 3 in
       bank 1 on the top edge (x = 69 to 126) and its command pins at the top of bank 3
       (y = 47 to 50)
   * - ``head2``
     - 60 to 126
     - 44 to 95
     - the same of head 2
     - bank 2 on the right edge (lanes at y = 38, clock at y = 44), SDRAM channel 2 in
       bank 3 (y = 53 to 92)
   * - ``eth``
     - 40 to 126
     - 0 to 50
     - MAC, UDP and request handling, and the MAC-side result stage of every head
     - RGMII and MDIO in bank 2 on the right edge (y = 11 to 20 and 35)
   * - ``control.flash``
     - 0 to 50
     - 60 to 95
     - the flash controller
     - the flash pins of bank 8 on the bottom edge (x = 9 to 13) and MCLK through
       USRMCLK in the corner (x = 0, y = 95)

The heads follow from the pin plan. The LVDS links of heads 0 and 1 enter on the left in
bank 7 and those of heads 2 and 3 on the right in bank 2, and each head's memory lies on
its own side, so a head's data crosses only its own quarter on the way from its lanes to
its SDRAM and back to its pipeline. Heads 1 and 3 take the upper quarters because their
SDRAM channels are on the top edge. The regions of two neighbouring heads overlap by 7
tiles (x = 60 to 66 and y = 44 to 50), so the placer keeps some freedom at the seams.
Note that the LVDS pins of heads 0 and 2 sit at y = 38 and 44, at the top edge of their
regions, so their receivers are placed at the seam. On the committed seed the slowest
receive clock is rx0 (158.7 MHz of 150), whose worst path runs through the lane trainer
at y = 47 to 51.

The MAC reads each head's result FIFO through a last register stage whose state depends
on the MAC's ready. With that stage in its head's quarter, two seeds of an earlier
netlist missed eth_tx on the path from the MAC's ready to the stage, so the four stages
(``head{h}.result_path.results_mac_stage``) are constrained to the MAC's region instead.
That region spans the upper half from x = 40 to the right edge and so reaches the seam
at y = 44 to 50, where heads 0 and 2 begin, as well as head 1's quarter and the whole of
head 3's. The PHY pins are on the right edge of the upper half.

The flash budget of the *Interface timing budgets* (section *Configuration flash*)
assumes 0.5 to 4.0 ns of fabric route each way between the flash controller and its
pins, which needs the controller near bank 8. In the release run the controller sits at
x = 38 to 49 and y = 61 to 69 (10th to 90th percentile of its cells), the corner of its
region nearest the register file, and its four routes to the pins are within the
assumption:

.. list-table:: Flash routes, seed 3 of 591f5e9, nextpnr's SDF
   :header-rows: 1

   * - Net
     - Route ns
   * - SCK, flop to USRMCLK
     - 3.37 to 3.90
   * - chip select, flop to pin
     - 2.83 to 3.27
   * - MOSI, flop to pin
     - 2.85 to 3.30
   * - MISO, pin to flop
     - 2.44 to 2.72

Left to the placer
------------------

The register file (``regs``) and the control unit apart from the flash controller have
no region. A region for them beside four heads at 88% of the LUTs stalled nextpnr's
legaliser, and without one the placer puts them where their buses meet, in the middle
of the die between the four quarters and below the MAC. In the release run the register
file lies at x = 31 to 89 and y = 30 to 57 and the control unit at x = 44 to 78 and
y = 45 to 73.

Only the hierarchical name places a cell, because Yosys names some cells after a
top-level net that they drive, such as ``head0_pwr_en``. Those cells belong to whoever
drives the net, in this case the register file, and a rule on the net name once pinned
3,048 register file cells into head 0's quarter. The carry cells that nextpnr adds while
it packs the carry chains (``$nextpnr_CCU2C``) carry no hierarchical name either. Each is
part of a chain whose other cells are constrained, and those we could trace to a head
(3,302 of 7,324 LUTs on seed 3 of fab891d) all lie in that head's region. The few cells of the PLL block and
of the top-level reset bridges are free as well.

The I/O cells, the PLLs, the clock dividers and the clock buffers are not fabric cells.
The LPF fixes the pins and their I/O logic, and nextpnr's packer places the rest. Note
that nothing fixes the PLLs, and in the release run PLL 4 sits in the lower right corner
rather than beside its RXC pin (*Clock and reset plan*, section *PLL sites*).

Use in the release run
----------------------

The table below is generated from the routed netlist of the committed seed 3 of the
release run, the place and route of 591f5e9, by ``scripts/region_use.py``. That script
runs ``flow/floorplan.py`` itself on the netlist's cells, so each cell falls to the
region that the floorplan gave it, and it takes the sites of each rectangle from nextpnr.
The cells constrained are those the floorplan assigned to the region, and the last three
columns count every cell placed inside the rectangle, whoever owns it, against the
sites there. Because the rectangles overlap, a tile at a seam counts for both regions.

.. include:: floorplan_use.inc

Each head's region holds about 14,500 LUTs, 11,650 flops, 31 EBRs and 9 multipliers of
its own, which is 17% of the part's LUTs for each head. With the overlaps, the free cells
and the MAC in the upper half, every rectangle is 91 to 96% full of LUTs. The EBR and
multiplier columns have room, since the heads use 31 of the 208 EBRs and 9 of the 156
multipliers each. The region is a constraint on nextpnr's placer, and it does not hold
it for every cell. Twenty constrained cells, all but one of them LUTs, lie one to
three tiles outside their rectangles. We have not found out why.

On this seed every clock meets its target with hold and the crossings met, as the run's
``summary.json`` shows: rx0 to rx3 at 176.4, 188.7, 190.5 and 207.1 MHz of 150, mem at
145.7 of 133.3, proc at 123.4 of 90, eth_tx at 126.9 of 125 and eth_rx at 146.2 of
127.7, with the worst hold slack +0.269 ns under the clock-tree model. Seeds 2 and 4 meet
as well, while seed 1 misses eth_rx at 127.70 of 127.71 MHz.

Placement of the release run
----------------------------

The picture shows where the cells of seed 3 of 591f5e9 were placed. It was drawn by
``python3 flow/placement.py build/pnr/explore-3/routed.json
runs/pnr_release/placement-591f5e9.png`` from that run's routed netlist. Each tile is a
square in the colour of most of its cells: head 0 dark blue, head 1 light blue, head 2
vermilion, head 3 orange, the MAC pink, the register file green and the control unit
black. Cells of no hierarchy, such as nextpnr's carry cells and the cells named after
top-level nets, are grey and only colour a tile that holds nothing else. Row 0 is at the
top.

.. image:: ../runs/pnr_release/placement-591f5e9.png
   :alt: placement of seed 3 of 591f5e9, by head and block

The four quarters are plain to see, each filled by its head up to the seams. The MAC and
the result stages form the pink patch above the centre, the register file the green band
across the middle, and the control unit the black block below it, with the flash
controller at the left end of that block, inside its region's upper right corner.
