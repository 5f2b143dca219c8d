// ==========================================================================
// capture_lint.vlt  Verilator waivers for the capture lint
// ==========================================================================

`verilator_config

// The delay line is a transport delay set at run time.
lint_off -rule ZERODLY -file "*tb/prim/delayf.v"

// IDDRX2F resets asynchronously while the fabric resets synchronously.
lint_off -rule SYNCASYNCNET -file "*rtl/capture/adc_capture.sv"

// CFLAG is not used by the delay control.
lint_off -rule PINCONNECTEMPTY -file "*rtl/capture/adc_capture.sv"
