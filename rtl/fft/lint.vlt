// ==========================================================================
// lint.vlt  Verilator waivers for the FFT lint
// ==========================================================================

`verilator_config

// The shared package holds the constants of every unit.
lint_off -rule UNUSEDPARAM -file "*/common/dmt_pkg.sv"

// behavioural primitive models
lint_off -file "*tb/prim/*"

// open shift and sign outputs of the multiplier
lint_off -rule PINMISSING -file "*rtl/common/dsp_mult.sv"

// product bits above the operand widths, sign copies for narrow data
lint_off -rule UNUSEDSIGNAL -file "*rtl/fft/fft_cmult.sv" -match "*mult_*"
