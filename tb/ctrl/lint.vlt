`verilator_config
// shared files
lint_off -rule UNUSEDPARAM -file "*rtl/common/itof_pkg.sv"
lint_off -rule PROCASSINIT -file "*rtl/common/*.sv"

// The mem reset is sampled by a synchroniser in eth_tx, and each handshake gates its
// ready with the reset of its own side.
lint_off -rule SYNCASYNCNET -file "*rtl/ctrl/ctrl_head.sv"

// settings and table entries take only the low bits of a write
lint_off -rule UNUSEDSIGNAL -file "*rtl/ctrl/ctrl_head.sv" -match "*host_wdata*"

// only the command crossing reports its word taken
lint_off -rule PINCONNECTEMPTY -file "*rtl/ctrl/ctrl_head.sv" -match "*src_taken*"
