// ==========================================================================
// sync_lint.vlt  Lint waivers for the sync unit with its multiplier model
// ==========================================================================

`verilator_config

// behavioural primitive models
lint_off -file "*tb/prim/*"

// open shift and cascade pins of the hand-placed multiplier
lint_off -rule PINMISSING -file "*rtl/common/dsp_mult.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/sync/sync_square.sv" -match "*product*"
