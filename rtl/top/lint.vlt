// ==========================================================================
// lint.vlt  Verilator waivers for the top-level lint
// ==========================================================================

`verilator_config

// Primitive models and the units have their own lint targets.
lint_off -file "*tb/prim/*"
lint_off -rule ZERODLY -file "*tb/prim/*"
lint_off -rule MULTIDRIVEN -file "*tb/prim/*"
lint_off -file "*rtl/capture/*"
lint_off -file "*rtl/sync/*"
lint_off -file "*rtl/fft/*"
lint_off -file "*rtl/split/*"
lint_off -file "*rtl/pilot/*"
lint_off -file "*rtl/eq/*"
lint_off -file "*rtl/link/*"

// IO_REGISTERS only sets a synthesis attribute.
lint_off -rule UNUSEDPARAM -file "*rtl/host/qspi_slave.sv" -match "*IO_REGISTERS*"

// open shift and sign outputs of the multiplier
lint_off -rule PINMISSING -file "*rtl/common/dsp_mult.sv"

// The event toggle is set only by configuration, on purpose.
lint_off -rule PROCASSINIT -file "*rtl/host/cdc_pulse.sv"
lint_off -rule PROCASSINIT -file "*rtl/common/cdc_word.sv"

// The SNR period needs no flag for each load of its word.
lint_off -rule PINMISSING -file "*rtl/monitor/monitor.sv" -match "*'dst_load'*"
