#!/bin/sh
# Synthesis and placement runs of the receiver (rx) or of tap_cal_pack (cal)
# usage: tb/rx/synth.sh OUTDIR SEED rx|cal
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
OUT=$1
SEED=${2:-1}
PART=${3:-rx}
mkdir -p "$OUT"
cd "$OUT"

COMMON="$ROOT/rtl/common/itof_pkg.sv $ROOT/rtl/common/sync_bit.sv $ROOT/rtl/common/reset_sync.sv $ROOT/rtl/common/cdc_fifo.sv $ROOT/rtl/sdram/sdram_ram.sv"
RX="$ROOT/rtl/rx/head_rx_train.sv $ROOT/rtl/rx/head_rx_framer.sv $ROOT/rtl/rx/head_rx_monitor.sv $ROOT/rtl/rx/head_rx_core.sv"
CELLS="$(yosys-config --datdir)/lattice/cells_bb_ecp5.v"

# tap calibration, out of context at a third more than mem's 133.33 MHz
if [ "$PART" = cal ]; then
  yosys -q -l cal_yosys.log -p "read_slang $ROOT/rtl/common/itof_pkg.sv $ROOT/rtl/cal/tap_cal_pack.sv --top tap_cal_pack; synth_ecp5 -top tap_cal_pack -json cal.json; tee -q -o cal_stat.txt stat"
  cat > cal_clocks.py <<PY
ctx.addClock("clk", 177)
PY
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --threads 1 --seed "$SEED" \
    --json cal.json --pre-pack cal_clocks.py -l cal_pnr.log > /dev/null 2>&1 || true
  grep -h "Max frequency" cal_pnr.log
  exit 0
fi

# receiver synthesis
yosys -q -l head_rx_yosys.log -p "read_slang $CELLS $COMMON $RX $ROOT/rtl/rx/head_rx.sv --top head_rx; synth_ecp5 -top head_rx -json head_rx.json; tee -q -o head_rx_stat.txt stat"
yosys -q -l core_yosys.log -p "read_slang $CELLS $COMMON $RX --top head_rx_core; synth_ecp5 -top head_rx_core -json core.json; tee -q -o core_stat.txt stat"

# Out of context, the receive domain is asked for a third more than its
# 150 MHz and mem for a third more than 133.33 MHz.
cat > core_clocks.py <<PY
ctx.addClock("sclk", 200)
ctx.addClock("mem_clk", 178)
PY
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static --threads 1 --seed "$SEED" \
  --json core.json --pre-pack core_clocks.py --report core_report.json -l core_pnr.log > /dev/null 2>&1 || true

# Whole receiver on head 0's pins, to place the DELAYF, IDDRX2F and edge
# clock cells. Its mem-side ports are internal nets of the top level, so
# they are left without pins here.
cat > head_rx_pins.lpf <<LPF
LOCATE COMP "clk_pad" SITE "P6";
IOBUF PORT "clk_pad" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane_pad[0]" SITE "K6";
IOBUF PORT "lane_pad[0]" IO_TYPE=LVDS DIFFRESISTOR=100;
LOCATE COMP "lane_pad[1]" SITE "K5";
IOBUF PORT "lane_pad[1]" IO_TYPE=LVDS DIFFRESISTOR=100;
FREQUENCY PORT "clk_pad" 300 MHZ;
FREQUENCY PORT "mem_clk" 133.33 MHZ;
LPF
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --placer static --threads 1 --seed "$SEED" \
  --json head_rx.json --lpf head_rx_pins.lpf --lpf-allow-unconstrained -l head_rx_pnr.log > /dev/null 2>&1 || true

grep -h "Max frequency" core_pnr.log head_rx_pnr.log
