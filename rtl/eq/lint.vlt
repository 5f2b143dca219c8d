// ==========================================================================
// lint.vlt  Verilator waivers for the equalizer lint
// ==========================================================================

`verilator_config

// The shared package holds the constants of every unit.
lint_off -rule UNUSEDPARAM -file "*/common/dmt_pkg.sv"

// Only the number field of the estimate tag is compared.
lint_off -rule UNUSEDSIGNAL -file "*/eq/eq_engine.sv" -match "*'est_tag_in'*"

// Pass flags are taken from lane 0, the other lanes carry identical copies.
lint_off -rule UNUSEDSIGNAL -file "*/eq/eq_engine.sv" -match "*'out_*'[5:1]*"

// The table decode looks at bits 15:9 before the address is held.
lint_off -rule UNUSEDSIGNAL -file "*/eq/eq_engine.sv" -match "*'req_addr'[15:10]*"

// Bit 15 of a loading entry is reserved.
lint_off -rule UNUSEDSIGNAL -file "*/eq/eq_lane.sv" -match "*'entry_q2'[15]*"

// The angle is rounded to 2^-18 turn, so its six low bits are dropped after
// the rounding add.
lint_off -rule UNUSEDSIGNAL -file "*/eq/eq_cordic.sv" -match "*'turn'[5:0]*"

// The tap read strobe is watched by the loop-depth check of the testbench.
lint_off -rule UNUSEDSIGNAL -file "*/eq/eq_lane.sv" -match "*'tap_re_en'*"

// The multiplier model is a testbench primitive.
lint_off -file "*tb/prim/*"

// The shift, cascade and sign outputs of the multiplier stay open.
lint_off -rule PINMISSING -file "*/common/dsp_mult.sv"
