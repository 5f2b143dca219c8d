// ==========================================================================
// lint.vlt  Verilator waivers for the monitor lint
// ==========================================================================

`verilator_config

// The handshake toggles of the word crossing are set only by configuration.
lint_off -rule PROCASSINIT -file "*/common/cdc_word.sv"

// The shared package holds the constants of every unit.
lint_off -rule UNUSEDPARAM -file "*/common/dmt_pkg.sv"

// Only the lock flag and number of a decision tag are used.
lint_off -rule UNUSEDSIGNAL -file "*/monitor/monitor_prbs.sv" -match "*'tag'[54:50,17:1]*"

// The self-check reads the stream 28 and 31 bits back, so its last 28 bits
// are never used.
lint_off -rule UNUSEDSIGNAL -file "*/monitor/monitor_prbs.sv" -match "*'received'[27:0]*"

// k / 6 is bits 16:10 of 171 k.
lint_off -rule UNUSEDSIGNAL -file "*/monitor/monitor_snr.sv" -match "*'tone_171'*"

// Registers use the low bits of a write, and the SNR window ten address bits.
lint_off -rule UNUSEDSIGNAL -file "*/monitor/monitor.sv" -match "*'bus_wdata'[31:4]*"
lint_off -rule UNUSEDSIGNAL -file "*/monitor/monitor.sv" -match "*'snr_req_addr'[15:10]*"

// The SNR period needs no flag for each load of its word.
lint_off -rule PINMISSING -file "*/monitor/monitor.sv" -match "*'dst_load'*"
