# Floorplan: each head between its LVDS bank and its SDRAM bank, the MAC in the upper
# half toward the PHY. The register file and the control unit are left to the placer,
# because a region for them beside four heads at 88% of the LUTs stalled the legaliser.
# Run by nextpnr --pre-place.
# The die is 127 tiles wide and 96 high, row 0 at the top; the regions overlap
# by a few tiles so that the placer keeps some freedom at the seams.
REGIONS = {
    'head1': (0, 0, 66, 50),      # upper left, LVDS bank 7, SDRAM bank 0
    'head0': (0, 44, 66, 95),     # lower left, LVDS bank 7, SDRAM bank 6
    'head3': (60, 0, 126, 50),    # upper right, LVDS bank 2, SDRAM banks 1 and 3
    'head2': (60, 44, 126, 95),   # lower right, LVDS bank 2, SDRAM bank 3
    'eth': (40, 0, 126, 50),
    'control.flash': (0, 60, 50, 95),   # beside bank 8, the flash pins and the MCLK pin
}
FABRIC = ('TRELLIS_COMB', 'TRELLIS_FF', 'TRELLIS_RAMW', 'DP16KD', 'MULT18X18D', 'ALU54B')

for owner, (x0, y0, x1, y1) in REGIONS.items():
    ctx.createRectangularRegion(owner, x0, y0, x1, y1)

# A head's last result stage is read by the MAC, whose ready decides its state, so it
# goes to the MAC's region rather than the head's.
MAC_SIDE = ('.results_mac_stage.',)

placed = dict.fromkeys(REGIONS, 0)
for name, cell in ctx.cells:
    if cell.type not in FABRIC:
        continue
    if name.startswith('head') and any(part in name for part in MAC_SIDE):
        ctx.constrainCellToRegion(name, 'eth')
        placed['eth'] += 1
        continue
    for owner in REGIONS:
        # Only the hierarchy counts. Yosys names some cells after top-level nets such
        # as head0_pwr_en, and those belong to whoever drives the net.
        if name.startswith(owner + '.'):
            ctx.constrainCellToRegion(name, owner)
            placed[owner] += 1
            break

print('floorplan: ' + ', '.join(f'{owner} {count}' for owner, count in placed.items()))
