# spectests  Model tests written from the specification

## 1 Result

`make test-spectests` runs pytest on `tests/model` against the model
package `dmt`. The expectations come from sections 2, 3.3 to 3.7, 4 and 5
of the specification and from double-precision references in numpy, never
from the model code. The model was called from its signatures and
docstrings, the call in `dmt.lane` and the field names of the records it
returns. The run takes about 5 s, and the target fails if it takes
more than 120 s.

Table 1 gives the last run, on the checkout whose model was last changed
in e1ed68b.

| File                | Sections           | Functions | Cases | Result    |
|---------------------|--------------------|----------:|------:|-----------|
| `test_fft.py`       | 3.3                |         7 |    20 | all pass  |
| `test_split.py`     | 3.4.2              |         7 |     9 | all pass  |
| `test_pilot.py`     | 2.3, 3.5, 4        |        18 |    30 | all pass  |
| `test_equalizer.py` | 2.4, 2.5, 3.6      |        16 |    29 | all pass  |
| `test_framer.py`    | 2.4, 2.6, 3.7, 5.1 |        14 |    33 | all pass  |
| `test_format.py`    | 2.1, 2.2, 2.3, 4   |         4 |     5 | all pass  |
| Total               |                    |        66 |   126 | all pass  |

```
........................................................................ [ 57%]
......................................................                   [100%]
126 passed in 3.93s
```

## 2 Bounds Used

The FFT output is compared with `numpy.fft.fft(a + j b) / 4` within the
bound of section 3.3.6, 0.5 + (17.68 + 3.7e-5 sum |z(n)|) / 4 output LSBs
per component, on uniform 8-bit input, QPSK symbols at 25.6 LSB RMS,
symbols clipped at 70 LSB RMS, single tones at every phase, the same tone
in both symbols, and constant input. Over 40 uniform frames the RMS error
must stay below 0.40 LSB and the mean below 0.10 LSB, which catches a
biased or truncating output that the bound alone would pass. Quadrature
square waves must saturate to exactly 32,767 or -32,768 where the ideal
value lies beyond the range by more than the bound.

The split is compared with separate DFTs of a and b within the FFT bound
plus half an LSB, and bit for bit with floor((s + 1) / 2) and the clamp of
+32,768 on random, full-scale and hand-made frames.

The pilot tolerances follow from section 3.5.4. A pilot phase is within
e = 2 + 2^16 / (2 pi m) LSB of 2^-16 turn for a magnitude m. The intercept
is a mean of the phases and the slope weights them by (i - 7.5) / 340, so
the slope must lie within 1.506 e + 0.55 LSB of 2^-24 turn per tone and
theta0 within 2.51 e + 1.05 LSB of 2^-16 turn. The FIT_MAX test uses fit
errors that are whole multiples of 2^-8 turn with no mean and no slope, so
RSS is exactly 8,192 (fit_ok set) or 8,194 (fit_ok clear). The table
decision is also checked against a floating-point unwrap and fit of both
hypotheses, with a growing fraction of the mark added to table 0 pilots,
leaving out cases within 1,500 units of a threshold.

The rotation of section 3.6.3 must lie within 5.0e-4 |K X| of the ideal
K X exp(-j angle), plus 7.0 LSB for twelve truncations of a quarter LSB
that later stages grow by at most K and 0.71 LSB for the output rounding. The specification bounds only the
angle part, so the truncation allowance is derived here. The tap loop is
checked bit for bit from Table 3.6.2 (W18, Y, the slicer, e, g, delta and
the saturated new tap) with X' taken from the lane CORDIC of the model.

The CRC is checked against a bit-serial CRC-32 (0x04C11DB7, seed all ones,
no reflection, no final inversion), which first reproduces the check value
0x0376E6E7 of the bytes "123456789". The model takes whole words, so the
nine-byte message itself cannot be passed to it.

## 3 Planted Faults

`make plant-spectests` runs the suite once on the model and once for each
of 49 planted faults. A fault is applied in memory by the `--plant` option
of `tests/model/conftest.py`, which replaces a model function or constant
with a faulty one through a pytest monkeypatch, so the model files are
never changed. The target fails unless every plant fails at least one test
and every test function fails under at least one plant that it passes
without. The last run took 48 s with eight jobs.

```
49 plants, 66 tests, 0 failing on the model, 0 problems
```

The runner was itself seen to fail twice. A plant that changes nothing,
added in a copy of `tests/model` under `build/spectests/scratch`, was
reported as caught by no test and the runner exited with 1. Before the
check of the CRC reference was moved into `test_crc_words`, that test
failed under no plant and the runner exited with 1 as well. A fault was
also planted by copying the package to `build/spectests/model_copy` and
setting `TABLE_MARK` to 0xAAAA there, and the suite, pointed at the copy
through PYTHONPATH, failed 25 cases.

Table 2 lists the planted faults that made each test fail. The faults are
described in `tests/model/plants.py`.

| Test                                                   | Planted faults that failed it |
|--------------------------------------------------------|-------------------------------|
| `test_equalizer::test_adapts_normally`                 | eq_levels_mirrored, eq_never_adapts |
| `test_equalizer::test_constellation_every_level`       | demap_binary, eq_levels_mirrored, eq_never_adapts, reference_conjugate |
| `test_equalizer::test_data_tones_with_zero_taps`       | eq_levels_mirrored, eq_never_adapts, eq_threshold_down |
| `test_equalizer::test_flat_channel_converges`          | eq_levels_mirrored, eq_mu_plus_one, eq_never_adapts, reference_conjugate |
| `test_equalizer::test_hold_conditions`                 | eq_ignores_fit, eq_ignores_freeze, eq_ignores_lock, eq_levels_mirrored, eq_never_adapts, eq_training_conjugate, reference_conjugate |
| `test_equalizer::test_hold_on_table_not_ready`         | eq_ignores_ready, eq_levels_mirrored, eq_never_adapts, eq_training_conjugate, reference_conjugate |
| `test_equalizer::test_host_tap_write_and_read`         | eq_ignores_freeze, eq_levels_mirrored, eq_never_adapts, eq_tap_write_as_read |
| `test_equalizer::test_rotate_accuracy`                 | eq_cordic_gain |
| `test_equalizer::test_rotation_angle`                  | eq_angle_negated |
| `test_equalizer::test_rotation_removed_by_estimate`    | eq_angle_negated, eq_levels_mirrored |
| `test_equalizer::test_saturation`                      | eq_error_wraps, eq_ignores_freeze, eq_levels_mirrored, eq_mu_plus_one, eq_never_adapts, eq_tap_write_as_read |
| `test_equalizer::test_slice_axis_levels`               | eq_levels_mirrored, eq_threshold_down |
| `test_equalizer::test_slice_on_thresholds`             | eq_levels_mirrored, eq_threshold_down |
| `test_equalizer::test_tap_update_exact`                | eq_angle_negated, eq_error_wraps, eq_levels_mirrored, eq_mu_plus_one, eq_never_adapts, eq_tap_write_as_read, eq_training_conjugate, reference_conjugate |
| `test_equalizer::test_training_tones_at_power_up`      | eq_levels_mirrored, eq_never_adapts, eq_training_conjugate, reference_conjugate |
| `test_equalizer::test_unused_entries`                  | eq_levels_mirrored, eq_never_adapts, eq_unused_trains |
| `test_fft::test_clipped_dmt`                           | fft_bin_error, fft_conjugate_bins, fft_lost_phase3, fft_scale_one |
| `test_fft::test_dmt_pairs`                             | fft_bin_error, fft_conjugate_bins, fft_lost_phase3, fft_output_low, fft_scale_one |
| `test_fft::test_quadrature_square_waves_saturate`      | fft_bin_error, fft_conjugate_bins, fft_lost_phase3, fft_output_low, fft_output_wraps, fft_scale_one |
| `test_fft::test_same_tone_both_symbols`                | fft_bin_error, fft_conjugate_bins, fft_lost_phase3, fft_scale_one |
| `test_fft::test_single_tones`                          | fft_bin_error, fft_conjugate_bins, fft_lost_phase3, fft_scale_one |
| `test_fft::test_uniform_full_scale`                    | fft_bin_error, fft_conjugate_bins, fft_lost_phase3, fft_output_low, fft_scale_one |
| `test_fft::test_zero_and_constant`                     | fft_bin_error, fft_lost_phase3, fft_output_low |
| `test_format::test_pilot_values`                       | reference_conjugate |
| `test_format::test_reference_sequence`                 | reference_conjugate |
| `test_format::test_tag_fields`                         | tag_slip_swapped |
| `test_format::test_tone_plan`                          | last_pilot_as_data |
| `test_framer::test_crc_words`                          | crc_seed_zero |
| `test_framer::test_data_frame_words`                   | crc_seed_zero, status_epoch_low |
| `test_framer::test_demap_every_level`                  | demap_binary |
| `test_framer::test_demap_random_tones`                 | demap_binary |
| `test_framer::test_demap_skips_unused_entry`           | demap_seven_as_six |
| `test_framer::test_empty_frame`                        | crc_seed_zero, empty_as_data, status_epoch_low |
| `test_framer::test_gray_table_b2_b4`                   | demap_binary |
| `test_framer::test_pack`                               | pack_lsb_first |
| `test_framer::test_pack_first_bit_in_bit31`            | pack_lsb_first |
| `test_framer::test_parse_link_inverts_frames`          | empty_as_data, parse_payload_reversed, status_epoch_low, truncated_short_count, valid_without_sym_lock |
| `test_framer::test_parse_link_rejects_broken_sequence` | parse_lenient |
| `test_framer::test_parse_link_reports_damage`          | parse_ignores_errors |
| `test_framer::test_status_flags`                       | crc_seed_zero, status_epoch_low, valid_without_sym_lock |
| `test_framer::test_truncated_frame`                    | crc_seed_zero, status_epoch_low, truncated_short_count |
| `test_pilot::test_decision_rule`                       | pilot_adapt_unlocked, pilot_fit_ok_stuck, pilot_no_unwrap, pilot_odd_mark, pilot_table_flipped |
| `test_pilot::test_design_snr`                          | pilot_no_unwrap, pilot_odd_mark, pilot_table_flipped |
| `test_pilot::test_estimate_has_no_memory`              | pilot_adapt_unlocked |
| `test_pilot::test_fit_arithmetic`                      | pilot_slope_plus_one, pilot_theta_truncated |
| `test_pilot::test_fit_errors_and_residual`             | pilot_error_negated |
| `test_pilot::test_fit_max_threshold`                   | pilot_adapt_unlocked, pilot_fit_ok_stuck, pilot_no_unwrap, pilot_odd_mark, pilot_table_flipped |
| `test_pilot::test_noise_only_refused`                  | pilot_fit_ok_stuck |
| `test_pilot::test_pilot_phase_accuracy`                | pilot_phase_bias |
| `test_pilot::test_reference_step`                      | pilot_double_step, pilot_error_negated, pilot_no_unwrap |
| `test_pilot::test_references_hold_without_fit`         | pilot_fit_ok_stuck |
| `test_pilot::test_references_hold_without_lock`        | pilot_adapt_unlocked |
| `test_pilot::test_references_learn_bend`               | pilot_error_negated, pilot_no_unwrap, pilot_odd_mark, pilot_slope_plus_one |
| `test_pilot::test_residual_limit`                      | pilot_error_unlimited |
| `test_pilot::test_slope_within_field`                  | pilot_window_used |
| `test_pilot::test_table0_ten_late`                     | pilot_no_unwrap, pilot_odd_mark, pilot_table_flipped |
| `test_pilot::test_timing_sweep`                        | pilot_no_unwrap, pilot_odd_mark, pilot_table_flipped |
| `test_pilot::test_unwrapped_residuals`                 | pilot_no_unwrap, pilot_odd_mark |
| `test_pilot::test_window_field_ignored`                | pilot_adapt_unlocked, pilot_no_unwrap, pilot_odd_mark, pilot_table_flipped, pilot_window_used |
| `test_split::test_extremes_and_clamp`                  | split_floor, split_no_clamp, split_swapped |
| `test_split::test_full_scale_frames_exact`             | split_floor, split_no_clamp, split_swapped |
| `test_split::test_hand_values`                         | split_floor, split_swapped |
| `test_split::test_matches_separate_dfts`               | fft_conjugate_bins, fft_lost_phase3, fft_scale_one, split_swapped |
| `test_split::test_odd_sums_round_half_up`              | split_floor, split_no_clamp |
| `test_split::test_random_frames_exact`                 | split_floor, split_swapped |
| `test_split::test_tone_zero_and_256`                   | split_floor, split_swapped |

## 4 Changes Made During the Runs

Three tests were wrong or weak at first and were changed. Table 3 gives
them with the section that decided each change.

| Test                             | Before                                   | After                                    |
|----------------------------------|------------------------------------------|------------------------------------------|
| window tests of `test_pilot.py`  | written from section 3.5.7 with the window prediction, 15 cases failed once the model dropped it | rewritten to the committed section 3.5.7, which ignores the window field, all pass |
| `test_constellation_every_level` | error below 8 checked in a frozen pass, which passed only because a held tone reports no error | error below a/2 checked in an adapting pass |
| demapper with dec_valid clear    | failed, the model demaps a tone with b > 0 whatever its valid flag | removed, because section 3.7.11 defines the model call from b and the levels alone |

The window change was made to the specification in ae75b28 and e1ed68b
while these tests were written. Against the model as it stood in the
working tree before the commit, the old window tests failed in 15 cases,
which is how the change was noticed.

## 5 Open Questions

The specification leaves the following open, so no expectation was
written for them.

1. Section 3.7.3 drops a lane with dec_valid clear, while section 3.7.11
   builds the payload from b and the level indices. The model ignores the
   valid flag. This is harmless in the chain, because the engine sets it
   exactly for b > 0.
2. Sections 3.7.5 and 3.7.11 do not say whether a frame cut after its last
   payload word (truncate_at equal to the count) sets truncated.
3. The GAP_MIN rule of section 3.5.6 is not tested alone. With a fraction
   of the mark added to the pilots, the floating-point fit gives a gap of
   about 16,100 units at the point where RSS reaches FIT_MAX, so GAP_MIN
   alone decides fit_ok only in a band of about 100 units, which the coarse
   rounding covers. The tie RSS(0) = RSS(1) is not tested either.
4. Section 3.5 does not say what fit_ok is for pilots that are all zero.
5. The error of a tone that does not adapt is not specified (err_valid
   clear). The model reports 0.
6. The `table_ready` argument of `process_symbol` was taken as the 2-bit
   mask of Table 3.6.1, bit t for table t.

## 6 Not Checked

The pair bit order of section 5.1 and frame timing of section 5.2 are not
in the model and are not tested here. Nor are the sync, transmitter,
channel, lane and case generator models, the RTL order of
`fft1024_stream`, the 200-cycle idle pass and the statistical figures of
Table 3.5.4 beyond 2,000 symbols at 10 and 20 dB. The design-SNR test
depends on its fixed seed and allows two refused symbols in 2,000.
`test-spectests` is not part of the `test` or `ci` targets.
