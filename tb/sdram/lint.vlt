`verilator_config
// Waivers of the SDRAM lint run, each for a known and intended case
lint_off -rule UNUSEDPARAM -file "*rtl/common/itof_pkg.sv"
lint_off -rule PINCONNECTEMPTY -file "*rtl/sdram/sdram_core.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/sdram/sdram_head.sv" -match "*'frames_dropped'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/sdram/sdram_row_writer.sv" -match "*'head_data'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/sdram/sdram_frames.sv" -match "*'mask_word'*"
lint_off -rule PINCONNECTEMPTY -file "*rtl/sdram/sdram_io.sv" -match "*'Q0'*"
// IDDRX1F shares the I/O cell's LSR with the output registers, which make it synchronous
lint_off -rule SYNCASYNCNET -file "*rtl/sdram/sdram_io.sv" -match "*'sdram_head.io.reset'*"
// The engine samples the mem reset to close its banks first, and its sequencer reads the
// engine reset that it drives
lint_off -rule SYNCASYNCNET -file "*rtl/sdram/sdram_head.sv" -match "*'rst_n'*"
lint_off -rule SYNCASYNCNET -file "*rtl/sdram/sdram_engine.sv" -match "*'sdram_head.core.engine.engine_rst_n'*"
