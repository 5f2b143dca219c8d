// ==========================================================================
// lint.vlt  Verilator waivers for the FFT lint
// ==========================================================================

`verilator_config

// The shared package holds the constants of every unit.
lint_off -rule UNUSEDPARAM -file "*/common/dmt_pkg.sv"
