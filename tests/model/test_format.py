# ==========================================================================
# test_format.py  Reference sequence, pilot values and tag fields
# ==========================================================================

import numpy as np
import pytest

from dmt import params
from dmt.params import Tag

import spec_ref


def test_reference_sequence():
    # First outputs of the all-ones PRBS-9 register, stage 9 first
    assert spec_ref.prbs9(12).tolist() == [1, 1, 1, 1, 1, 1, 1, 1, 1, 0, 0, 0]
    assert np.array_equal(np.asarray(params.REF_RE), spec_ref.REF.real)
    assert np.array_equal(np.asarray(params.REF_IM), spec_ref.REF.imag)


@pytest.mark.parametrize("table", [0, 1])
def test_pilot_values(table):
    assert params.PILOT_TONES.tolist() == spec_ref.PILOT_TONES.tolist()
    assert [i for i in range(16) if params.MARK_BITS[i]] == list(spec_ref.MARK_SET)
    re, im = params.pilot_values(table)
    want = spec_ref.pilot_values(table)
    assert np.array_equal(np.asarray(re), want.real)
    assert np.array_equal(np.asarray(im), want.imag)


def test_tone_plan():
    tones = params.data_tones().tolist()
    assert tones == spec_ref.data_tones()
    assert len(tones) == 495
    assert [k for k in range(512) if params.is_pilot(k)] == spec_ref.PILOT_TONES.tolist()


def test_tag_fields():
    tag = Tag(number=0x89ABCDEF, window=0x2A5, epoch=0x9, slip=1, second=1, lock=0)
    value = tag.pack()
    assert value == (0x89ABCDEF << 18) | (0x2A5 << 8) | (0x9 << 4) | (0b01 << 2) | (1 << 1)
    assert Tag.unpack(value) == tag

    early = Tag(number=5, window=3, epoch=0, slip=-1, second=0, lock=1)
    assert (early.pack() >> 2) & 3 == 0b11
    assert Tag.unpack(early.pack()) == early
    assert Tag(slip=0).pack() == 0
