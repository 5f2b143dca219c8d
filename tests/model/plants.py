# ==========================================================================
# plants.py  Planted model faults for proving the tests
# ==========================================================================

import dataclasses

import numpy as np

from dmt import demap, equalizer, fft, framer, lane, params, pilot, split, sync

import spec_ref


def wrap(patch, owner, name, make):
    patch.setattr(owner, name, make(getattr(owner, name)))


def wrap_static(patch, owner, name, make):
    patch.setattr(owner, name, staticmethod(make(getattr(owner, name))))


def signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def reframe(frame, header=None, status=None):
    """Rewrites the header or status word of a frame and closes it with a new CRC."""
    items = [(int(code), int(word)) for code, word in frame]
    if header is not None:
        items[0] = (items[0][0], header(items[0][1]))
    if status is not None:
        items[-2] = (items[-2][0], status(items[-2][1]))
    words = [word for _, word in items[:-1]]
    items[-1] = (items[-1][0], int(framer.crc32(words)))
    return items


# --------------------------------------------------------------------------
# FFT
# --------------------------------------------------------------------------
def fft_scale_one(patch):
    def make(original):
        def planted(z_re, z_im):
            out_re, out_im = original(z_re, z_im)
            return (np.clip(2 * np.asarray(out_re), -32768, 32767),
                    np.clip(2 * np.asarray(out_im), -32768, 32767))
        return planted
    wrap(patch, fft, "fft1024", make)


def fft_output_low(patch):
    def make(original):
        def planted(z_re, z_im):
            out_re, out_im = original(z_re, z_im)
            return np.asarray(out_re) - 1, np.asarray(out_im) - 1
        return planted
    wrap(patch, fft, "fft1024", make)


def fft_output_wraps(patch):
    def make(original):
        def planted(z_re, z_im):
            out_re, out_im = (np.array(v) for v in original(z_re, z_im))
            ideal = np.fft.fft(np.asarray(z_re) + 1j * np.asarray(z_im)) / 4
            for out, value in ((out_re, ideal.real), (out_im, ideal.imag)):
                over = np.abs(value) > 32767
                out[over] = (np.round(value[over]).astype(np.int64) + 32768) % 65536 - 32768
            return out_re, out_im
        return planted
    wrap(patch, fft, "fft1024", make)


def fft_conjugate_bins(patch):
    def make(original):
        def planted(z_re, z_im):
            out_re, out_im = original(z_re, z_im)
            order = (-np.arange(1024)) % 1024
            return np.asarray(out_re)[order], np.asarray(out_im)[order]
        return planted
    wrap(patch, fft, "fft1024", make)


def fft_lost_phase3(patch):
    def make(original):
        def planted(z_re, z_im):
            z_re = np.array(z_re)
            z_im = np.array(z_im)
            z_re[3::4] = 0
            z_im[3::4] = 0
            return original(z_re, z_im)
        return planted
    wrap(patch, fft, "fft1024", make)


def fft_bin_error(patch):
    def make(original):
        def planted(z_re, z_im):
            out_re, out_im = (np.array(v) for v in original(z_re, z_im))
            out_re[700] = min(out_re[700] + 8, 32767)
            return out_re, out_im
        return planted
    wrap(patch, fft, "fft1024", make)


# --------------------------------------------------------------------------
# Split
# --------------------------------------------------------------------------
def split_sums(z_re, z_im):
    z_re = np.asarray(z_re, dtype=np.int64)
    z_im = np.asarray(z_im, dtype=np.int64)
    k = np.arange(512)
    mirror = (1024 - k) % 1024
    return (z_re[k] + z_re[mirror], z_im[k] - z_im[mirror],
            z_im[k] + z_im[mirror], z_re[mirror] - z_re[k])


def split_floor(patch):
    patch.setattr(split, "split", lambda z_re, z_im: tuple(
        np.minimum(total >> 1, 32767) for total in split_sums(z_re, z_im)))


def split_no_clamp(patch):
    patch.setattr(split, "split", lambda z_re, z_im: tuple(
        ((total + 1) >> 1) - (((total + 1) >> 1) > 32767) * 65536
        for total in split_sums(z_re, z_im)))


def split_swapped(patch):
    def make(original):
        def planted(z_re, z_im):
            xa_re, xa_im, xb_re, xb_im = original(z_re, z_im)
            return xb_re, xb_im, xa_re, xa_im
        return planted
    wrap(patch, split, "split", make)


# --------------------------------------------------------------------------
# Pilot estimate
# --------------------------------------------------------------------------
def pilot_odd_mark(patch):
    patch.setattr(pilot, "MARK", [i % 2 for i in range(16)])


def pilot_phase_bias(patch):
    wrap(patch, pilot, "pilot_phase",
         lambda original: lambda index, re, im: (original(index, re, im) + 5) % 65536)


def pilot_slope_plus_one(patch):
    def make(original):
        def planted(unwrapped):
            sum0, slope, theta0 = original(unwrapped)
            return sum0, slope + 1, theta0
        return planted
    wrap_static(patch, pilot.PilotEstimator, "fit", make)


def pilot_theta_truncated(patch):
    def make(original):
        def planted(unwrapped):
            sum0, slope, _ = original(unwrapped)
            return sum0, slope, ((int(sum0) >> 4) - int(slope)) % 65536
        return planted
    wrap_static(patch, pilot.PilotEstimator, "fit", make)


def pilot_error_unlimited(patch):
    def planted(errors):
        return sum(((int(e) + (1 << 15)) >> 16) ** 2 for e in errors)
    patch.setattr(pilot.PilotEstimator, "residual_sum", staticmethod(planted))


def pilot_error_negated(patch):
    wrap_static(patch, pilot.PilotEstimator, "errors",
                lambda original: lambda u, sum0, slope: [-int(e) for e in original(u, sum0, slope)])


def pilot_no_unwrap(patch):
    def make(original):
        def planted(self, *args):
            return [signed(v, 16) for v in original(self, *args)]
        return planted
    wrap(patch, pilot.PilotEstimator, "unwrapped", make)


def estimate_wrapper(patch, before=None, after=None):
    def make(original):
        def planted(self, tag, p_re, p_im):
            if before is not None:
                tag = before(tag)
            state = list(self.ref)
            est = original(self, tag, p_re, p_im)
            return after(self, tag, est, state) if after is not None else est
        return planted
    wrap(patch, pilot.PilotEstimator, "estimate", make)


def pilot_window_used(patch):
    def make(original):
        def planted(self, tag, p_re, p_im):
            turn = spec_ref.PILOT_TONES * tag.window / 1024
            value = (np.asarray(p_re) + 1j * np.asarray(p_im)) * np.exp(-2j * np.pi * turn)
            est = original(self, tag, np.round(value.real).astype(np.int64),
                           np.round(value.imag).astype(np.int64))
            slope = signed(est.slope + (tag.window << 14), 24)
            if abs(slope) < (1 << 20):
                return dataclasses.replace(est, slope=slope)
            return dataclasses.replace(est, slope=max(-(1 << 20), min((1 << 20) - 1, slope)),
                                       fit_ok=0)
        return planted
    wrap(patch, pilot.PilotEstimator, "estimate", make)


def pilot_fit_ok_stuck(patch):
    estimate_wrapper(patch, after=lambda self, tag, est, state: dataclasses.replace(est, fit_ok=1))


def pilot_table_flipped(patch):
    estimate_wrapper(patch, after=lambda self, tag, est, state:
                     dataclasses.replace(est, table_sel=1 - est.table_sel))


def pilot_adapt_unlocked(patch):
    estimate_wrapper(patch, before=lambda tag: dataclasses.replace(tag, lock=1))


def pilot_double_step(patch):
    def after(self, tag, est, state):
        for i in range(16):
            self.ref[i] = (2 * int(self.ref[i]) - int(state[i])) % (1 << 22)
        return est
    estimate_wrapper(patch, after=after)


# --------------------------------------------------------------------------
# Equalizer
# --------------------------------------------------------------------------
def eq_threshold_down(patch):
    def make(original):
        def planted(y, amplitude, axis_bits):
            y = np.asarray(y)
            amplitude = np.asarray(amplitude)
            on = (y % np.maximum(4 * amplitude, 1) == 0) & (np.abs(y) < 4 * amplitude * 4)
            return original(y - on.astype(y.dtype), amplitude, axis_bits)
        return planted
    wrap(patch, equalizer, "slice_axis", make)


def eq_levels_mirrored(patch):
    def make(original):
        def planted(y, amplitude, axis_bits):
            level, value = original(y, amplitude, axis_bits)
            if axis_bits == 0:
                return level, value
            return (1 << axis_bits) - 1 - np.asarray(level), -np.asarray(value)
        return planted
    wrap(patch, equalizer, "slice_axis", make)


def process_wrapper(patch, before=None, after=None):
    def make(original):
        def planted(self, tag, est, x_re, x_im, tables=None, table_ready=1, mu_shift=8,
                    freeze=0, **kwargs):
            settings = dict(tag=tag, est=est, table_ready=table_ready, mu_shift=mu_shift,
                            freeze=freeze)
            if before is not None:
                before(settings)
            result = original(self, settings["tag"], settings["est"], x_re, x_im, tables,
                              settings["table_ready"], settings["mu_shift"],
                              settings["freeze"], **kwargs)
            return after(result) if after is not None else result
        return planted
    wrap(patch, equalizer.EqualizerEngine, "process_symbol", make)


def eq_ignores_lock(patch):
    process_wrapper(patch, before=lambda s: s.update(tag=dataclasses.replace(s["tag"], lock=1)))


def eq_ignores_fit(patch):
    process_wrapper(patch, before=lambda s: s.update(est=dataclasses.replace(s["est"], fit_ok=1)))


def eq_ignores_freeze(patch):
    process_wrapper(patch, before=lambda s: s.update(freeze=0))


def eq_ignores_ready(patch):
    process_wrapper(patch, before=lambda s: s.update(table_ready=3))


def eq_never_adapts(patch):
    process_wrapper(patch, before=lambda s: s.update(freeze=1))


def eq_mu_plus_one(patch):
    process_wrapper(patch, before=lambda s: s.update(mu_shift=s["mu_shift"] + 1))


def eq_training_conjugate(patch):
    def after(result):
        training = (np.asarray(result.adapt) != 0) & (np.asarray(result.bits) == 0)
        result.err_im = np.where(training, -np.asarray(result.err_im), result.err_im)
        return result
    process_wrapper(patch, after=after)


def eq_error_wraps(patch):
    def after(result):
        for name in ("err_re", "err_im"):
            value = np.asarray(getattr(result, name))
            setattr(result, name, np.where(value == (1 << 17) - 1, -(1 << 17), value))
        return result
    process_wrapper(patch, after=after)


def eq_unused_trains(patch):
    def make(original):
        def planted(self, table, k, entry):
            b, amplitude = (entry >> 12) & 7, entry & 0xFFF
            if b == 7 or amplitude == 0:
                entry = 1
            return original(self, table, k, entry)
        return planted
    wrap(patch, equalizer.EqualizerEngine, "host_table_write", make)


def eq_angle_negated(patch):
    wrap(patch, equalizer, "rotation_angle",
         lambda original: lambda theta0, slope, k: (-original(theta0, slope, k)) % (1 << 24))


def eq_cordic_gain(patch):
    def make(original):
        def planted(x_re, x_im, angle):
            out_re, out_im = original(x_re, x_im, angle)
            return (np.round(np.asarray(out_re) * 1.001).astype(np.int64),
                    np.round(np.asarray(out_im) * 1.001).astype(np.int64))
        return planted
    wrap(patch, equalizer, "rotate", make)


def eq_tap_write_as_read(patch):
    wrap(patch, equalizer.EqualizerEngine, "host_tap_write",
         lambda original: lambda self, k, re, im: self.host_tap_read(k))


# --------------------------------------------------------------------------
# Demapper, packer and framer
# --------------------------------------------------------------------------
def demap_binary(patch):
    def make(original):
        def planted(level, width):
            binary = 0
            for n in range(width):
                binary ^= int(level) >> n
            return original(binary, width)
        return planted
    wrap(patch, demap, "gray_bits", make)


def demap_seven_as_six(patch):
    def make(original):
        def planted(decisions):
            bits = np.where(np.asarray(decisions.bits) == 7, 6, decisions.bits)
            return original(dataclasses.replace(decisions, bits=bits))
        return planted
    wrap(patch, demap, "demap", make)


def pack_lsb_first(patch):
    def make(original):
        def planted(bits):
            return [int(f"{int(w):032b}"[::-1], 2) for w in original(bits)]
        return planted
    wrap(patch, demap, "pack", make)


def crc_seed_zero(patch):
    patch.setattr(framer, "CRC_INIT", 0)


def status_epoch_low(patch):
    wrap(patch, framer, "status_word",
         lambda original: lambda flags, epoch: original(flags, 0) | (epoch & 0xF) << 8)


def truncated_short_count(patch):
    def make(original):
        def planted(*args, truncate_at=None, **kwargs):
            frame = original(*args, truncate_at=truncate_at, **kwargs)
            if truncate_at is None:
                return frame
            return reframe(frame, header=lambda word: (word & ~0xFFFF) | truncate_at)
        return planted
    wrap(patch, framer, "data_frame", make)


def empty_as_data(patch):
    def make(original):
        def planted(*args, **kwargs):
            return reframe(original(*args, **kwargs), header=lambda word: word & ~(3 << 22))
        return planted
    wrap(patch, framer, "empty_frame", make)


def valid_without_sym_lock(patch):
    def make(original):
        def planted(number, epoch, table, table_ready, tag_lock, words, sym_lock=1,
                    adc_clock=1, truncate_at=None):
            frame = original(number, epoch, table, table_ready, tag_lock, words, 1,
                             adc_clock, truncate_at)
            if sym_lock:
                return frame
            return reframe(frame, status=lambda word: word & ~(1 << 21))
        return planted
    wrap(patch, framer, "data_frame", make)


def parse_ignores_errors(patch):
    def make(original):
        def planted(codes, words):
            frames = original(codes, words)
            for frame in frames:
                frame["errors"] = []
            return frames
        return planted
    wrap(patch, framer, "parse_link", make)


def parse_lenient(patch):
    def make(original):
        def planted(codes, words):
            try:
                return original(codes, words)
            except ValueError:
                return []
        return planted
    wrap(patch, framer, "parse_link", make)


def parse_payload_reversed(patch):
    def make(original):
        def planted(codes, words):
            frames = original(codes, words)
            for frame in frames:
                frame["payload"] = list(frame["payload"])[::-1]
            return frames
        return planted
    wrap(patch, framer, "parse_link", make)


# --------------------------------------------------------------------------
# Format
# --------------------------------------------------------------------------
def reference_conjugate(patch):
    patch.setattr(params, "REF_IM", -np.asarray(params.REF_IM))


def last_pilot_as_data(patch):
    patch.setattr(params, "is_pilot", lambda k: 16 <= k <= 480 and (k - 16) % 32 == 0)


def tag_slip_swapped(patch):
    def make(original):
        def planted(self):
            value = original(self)
            return value ^ (0b10 << 2) if self.slip else value
        return planted
    wrap(patch, params.Tag, "pack", make)


# --------------------------------------------------------------------------
# Table of plants
# --------------------------------------------------------------------------
# --------------------------------------------------------------------------
# Symbol sync
# --------------------------------------------------------------------------
def sync_faint_bound_late(patch):
    patch.setattr(sync, "FAINT_LIMIT", sync.FAINT_LIMIT + 1)


def sync_faint_unbounded(patch):
    patch.setattr(sync, "FAINT_LIMIT", 1 << 30)


def sync_backoff_live(patch):
    def make(original):
        def planted(self, pairs):
            self.backoff = self.controls.backoff
            return original(self, pairs)
        return planted
    wrap(patch, sync.SymbolSync, "_decide", make)


# --------------------------------------------------------------------------
# Pilot prediction
# --------------------------------------------------------------------------
def pilot_no_prediction(patch):
    patch.setattr(pilot.PilotEstimator, "prediction", lambda self, tag: 0)


def pilot_backoff_from_register(patch):
    def make(original):
        def planted(self, tag_a, tag_b, a, b):
            register = self.controls.backoff
            return original(self, dataclasses.replace(tag_a, backoff=register),
                            dataclasses.replace(tag_b, backoff=register), a, b)
        return planted
    wrap(patch, lane.Lane, "_pair", make)


PLANTS = {
    "fft_scale_one":          ("output scaled by 2^-1 instead of 2^-2", fft_scale_one),
    "fft_output_low":         ("every output component one LSB low", fft_output_low),
    "fft_output_wraps":       ("output wraps instead of saturating", fft_output_wraps),
    "fft_conjugate_bins":     ("bin k delivered as bin 1024 - k", fft_conjugate_bins),
    "fft_lost_phase3":        ("input phase n mod 4 = 3 lost", fft_lost_phase3),
    "fft_bin_error":          ("bin 700 eight LSB high", fft_bin_error),
    "split_floor":            ("halving rounds down", split_floor),
    "split_no_clamp":         ("+32,768 wraps instead of clamping", split_no_clamp),
    "split_swapped":          ("symbols a and b swapped", split_swapped),
    "pilot_odd_mark":         ("odd pilots as the table mark", pilot_odd_mark),
    "pilot_phase_bias":       ("pilot phase five LSB high", pilot_phase_bias),
    "pilot_slope_plus_one":   ("fitted slope one LSB high", pilot_slope_plus_one),
    "pilot_theta_truncated":  ("theta0 intercept truncated", pilot_theta_truncated),
    "pilot_error_unlimited":  ("coarse fit error not limited to 255", pilot_error_unlimited),
    "pilot_error_negated":    ("fit error of the wrong sign", pilot_error_negated),
    "pilot_no_unwrap":        ("residuals not unwrapped", pilot_no_unwrap),
    "pilot_window_used":      ("window field taken as a phase prediction", pilot_window_used),
    "pilot_fit_ok_stuck":     ("fit_ok always set", pilot_fit_ok_stuck),
    "pilot_table_flipped":    ("table decision inverted", pilot_table_flipped),
    "pilot_adapt_unlocked":   ("references adapt without lock", pilot_adapt_unlocked),
    "pilot_double_step":      ("reference step 2^-5", pilot_double_step),
    "eq_threshold_down":      ("value on a threshold to the lower point", eq_threshold_down),
    "eq_levels_mirrored":     ("level index counted from the top", eq_levels_mirrored),
    "eq_ignores_lock":        ("taps adapt without tag lock", eq_ignores_lock),
    "eq_ignores_fit":         ("taps adapt without fit_ok", eq_ignores_fit),
    "eq_ignores_freeze":      ("freeze ignored", eq_ignores_freeze),
    "eq_ignores_ready":       ("table readiness ignored", eq_ignores_ready),
    "eq_never_adapts":        ("every tap held", eq_never_adapts),
    "eq_mu_plus_one":         ("step size halved", eq_mu_plus_one),
    "eq_training_conjugate":  ("training error from conj R", eq_training_conjugate),
    "eq_error_wraps":         ("error wraps instead of saturating", eq_error_wraps),
    "eq_unused_trains":       ("unused entries read as training", eq_unused_trains),
    "eq_angle_negated":       ("rotation angle negated", eq_angle_negated),
    "eq_cordic_gain":         ("rotation gain 0.1 % high", eq_cordic_gain),
    "eq_tap_write_as_read":   ("host tap write served as a read", eq_tap_write_as_read),
    "demap_binary":           ("binary levels instead of Gray", demap_binary),
    "demap_seven_as_six":     ("b = 7 demapped as 6 bits", demap_seven_as_six),
    "pack_lsb_first":         ("first bit in bit 0", pack_lsb_first),
    "crc_seed_zero":          ("CRC seeded with zero", crc_seed_zero),
    "status_epoch_low":       ("epoch in status bits 11:8", status_epoch_low),
    "truncated_short_count":  ("truncated header holds the words sent", truncated_short_count),
    "empty_as_data":          ("empty frame typed as data", empty_as_data),
    "valid_without_sym_lock": ("valid set with symbol lock low", valid_without_sym_lock),
    "parse_ignores_errors":   ("parser drops its error list", parse_ignores_errors),
    "parse_lenient":          ("parser accepts a broken sequence", parse_lenient),
    "parse_payload_reversed": ("parser reverses the payload", parse_payload_reversed),
    "reference_conjugate":    ("reference sequence conjugated", reference_conjugate),
    "last_pilot_as_data":     ("tone 496 counted as a data tone", last_pilot_as_data),
    "tag_slip_swapped":       ("slip codes 01 and 11 swapped", tag_slip_swapped),
    "sync_faint_bound_late":  ("faint hold ends on the 18th symbol", sync_faint_bound_late),
    "sync_faint_unbounded":   ("faint hold without a bound", sync_faint_unbounded),
    "sync_backoff_live":      ("backoff written in lock moves the window", sync_backoff_live),
    "pilot_no_prediction":    ("residuals against no predicted line", pilot_no_prediction),
    "pilot_backoff_from_register": ("prediction from the register backoff",
                                    pilot_backoff_from_register),
}
