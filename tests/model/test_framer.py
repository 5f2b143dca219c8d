# ==========================================================================
# test_framer.py  Demapper, packer, frame words and CRC
# ==========================================================================

import itertools

import numpy as np
import pytest

from dmt import demap, framer
from dmt.equalizer import SymbolDecisions
from dmt.params import Tag

import spec_ref

HEADER, BODY, STATUS, CRC, IDLE = 0b1111, 0b1010, 0b1001, 0b1000, 0b0000
VALID, TAG_LOCK, SYM_LOCK, ADC_CLOCK, TABLE_READY, TRUNCATED = (1 << n for n in range(23, 17, -1))


def decisions(b, li, lq, valid):
    zeros = np.zeros(512, dtype=np.int64)
    return SymbolDecisions(tag=Tag(number=3, lock=1), table=0, table_ready=1,
                           bits=np.asarray(b), li=np.asarray(li), lq=np.asarray(lq),
                           err_re=zeros, err_im=zeros, valid=np.asarray(valid),
                           adapt=zeros)


def payload_bits(b, li, lq, valid):
    out = []
    for k in range(512):
        if valid[k] and 1 <= b[k] <= 6:
            out += spec_ref.tone_bits(int(b[k]), int(li[k]), int(lq[k]))
    return out


# --------------------------------------------------------------------------
# Demapper, sections 2.4 and 3.7.3
# --------------------------------------------------------------------------
@pytest.mark.parametrize("b", [1, 2, 3, 4, 5, 6])
def test_demap_every_level(b):
    bits_i, bits_q = spec_ref.axis_split(b)
    data = spec_ref.data_tones()
    li = np.zeros(512, dtype=np.int64)
    lq = np.zeros(512, dtype=np.int64)
    for position, k in enumerate(data):
        point = position % (1 << b)
        li[k], lq[k] = point % (1 << bits_i), point // (1 << bits_i)
    width = np.zeros(512, dtype=np.int64)
    width[data] = b
    valid = (width > 0).astype(np.int64)
    got = [int(bit) for bit in demap.demap(decisions(width, li, lq, valid))]
    assert got == payload_bits(width, li, lq, valid)
    assert len(got) == b * len(data)


def test_gray_table_b2_b4():
    # Level l of an axis sends l XOR (l >> 1), most significant bit first
    assert spec_ref.tone_bits(2, 0, 1) == [0, 1]
    assert spec_ref.tone_bits(4, 2, 3) == [1, 1, 1, 0]
    li = np.zeros(512, dtype=np.int64)
    lq = np.zeros(512, dtype=np.int64)
    b = np.zeros(512, dtype=np.int64)
    b[[1, 2, 3]] = (4, 1, 5)
    li[[1, 2, 3]] = (2, 1, 5)
    lq[[1, 2, 3]] = (3, 0, 2)
    got = [int(bit) for bit in demap.demap(decisions(b, li, lq, (b > 0).astype(int)))]
    assert got == [1, 1, 1, 0] + [1] + [1, 1, 1, 1, 1]


def test_demap_random_tones():
    rng = np.random.default_rng(71)
    b = rng.integers(0, 7, 512)
    b[[0] + spec_ref.PILOT_TONES.tolist()] = 0
    bits_i, bits_q = (b + 1) // 2, b // 2
    li = rng.integers(0, 8, 512) % (1 << bits_i)
    lq = rng.integers(0, 4, 512) % (1 << bits_q)
    valid = (b > 0).astype(np.int64)
    got = [int(bit) for bit in demap.demap(decisions(b, li, lq, valid))]
    assert got == payload_bits(b, li, lq, valid)


def test_demap_skips_unused_entry():
    b = np.zeros(512, dtype=np.int64)
    li = np.zeros(512, dtype=np.int64)
    lq = np.zeros(512, dtype=np.int64)
    b[[1, 2]] = (7, 1)
    li[[1, 2]] = (5, 1)
    lq[1] = 2
    got = [int(bit) for bit in demap.demap(decisions(b, li, lq, np.ones(512, dtype=np.int64)))]
    assert got == [1]


# --------------------------------------------------------------------------
# Packer, sections 2.6 and 5.1
# --------------------------------------------------------------------------
@pytest.mark.parametrize("length", [0, 1, 31, 32, 33, 64, 65, 2067, 2970])
def test_pack(length):
    rng = np.random.default_rng(72 + length)
    bits = [int(v) for v in rng.integers(0, 2, length)]
    words = [int(w) for w in demap.pack(np.array(bits, dtype=np.int64))]
    assert words == spec_ref.pack(bits)
    assert len(words) == (length + 31) // 32


def test_pack_first_bit_in_bit31():
    assert [int(w) for w in demap.pack([1])] == [0x80000000]
    assert [int(w) for w in demap.pack([0] * 31 + [1, 1])] == [0x00000001, 0x80000000]


# --------------------------------------------------------------------------
# CRC-32 of section 5.1
# --------------------------------------------------------------------------
def test_crc_words():
    # The bit-serial reference gives the catalogued check value first
    message = b"123456789"
    bits = [(byte >> (7 - n)) & 1 for byte in message for n in range(8)]
    assert spec_ref.crc_bits(bits) == 0x0376E6E7

    assert int(framer.crc32([])) == 0xFFFFFFFF
    assert int(framer.crc32([0x31323334, 0x35363738])) == \
        spec_ref.crc_bits(spec_ref.word_bits([0x31323334, 0x35363738]))
    rng = np.random.default_rng(73)
    for length in (1, 2, 5, 97):
        words = [int(w) for w in rng.integers(0, 1 << 32, length, dtype=np.uint64)]
        assert int(framer.crc32(words)) == spec_ref.crc_bits(spec_ref.word_bits(words))

        crc = 0xFFFFFFFF
        for word in words:
            crc = int(framer.crc32_word(crc, word))
        assert crc == int(framer.crc32(words))


# --------------------------------------------------------------------------
# Frames of Tables 5.1 and 5.2
# --------------------------------------------------------------------------
def header(frame_type, table, count):
    return (0xA5 << 24) | (frame_type << 22) | (table << 21) | count


def status(flags, epoch):
    return (0x5A << 24) | flags | (epoch << 12)


def expected_frame(number, epoch, table, count_words, payload, flags, frame_type=0):
    words = [header(frame_type, table, count_words), number] + list(payload) + [status(flags, epoch)]
    codes = [HEADER] + [BODY] * (1 + len(payload)) + [STATUS]
    crc = spec_ref.crc_bits(spec_ref.word_bits(words))
    return list(zip(codes + [CRC], words + [crc]))


def as_list(frame):
    return [(int(code), int(word)) for code, word in frame]


@pytest.mark.parametrize("count", [0, 1, 2, 93])
def test_data_frame_words(count):
    rng = np.random.default_rng(74 + count)
    payload = [int(w) for w in rng.integers(0, 1 << 32, count, dtype=np.uint64)]
    for table in (0, 1):
        got = as_list(framer.data_frame(0xFFFFFFFE - count, 0xB, table, 1, 1, payload))
        flags = VALID | TAG_LOCK | SYM_LOCK | ADC_CLOCK | TABLE_READY
        assert got == expected_frame(0xFFFFFFFE - count, 0xB, table, count, payload, flags)


def test_status_flags():
    payload = [0x12345678, 0x9ABCDEF0]
    for tag_lock, ready, sym_lock, adc_clock in itertools.product((0, 1), repeat=4):
        got = as_list(framer.data_frame(77, 3, 1, ready, tag_lock, payload,
                                        sym_lock=sym_lock, adc_clock=adc_clock))
        flags = (TAG_LOCK * tag_lock | TABLE_READY * ready | SYM_LOCK * sym_lock
                 | ADC_CLOCK * adc_clock)
        if tag_lock and ready and sym_lock and adc_clock:
            flags |= VALID
        assert got == expected_frame(77, 3, 1, 2, payload, flags)


@pytest.mark.parametrize("sent", [0, 1, 5, 92])
def test_truncated_frame(sent):
    rng = np.random.default_rng(75 + sent)
    payload = [int(w) for w in rng.integers(0, 1 << 32, 93, dtype=np.uint64)]
    got = as_list(framer.data_frame(500, 9, 0, 1, 1, payload, sym_lock=0, truncate_at=sent))

    # The header keeps the full count and only the words sent enter the CRC
    flags = TAG_LOCK | TABLE_READY | ADC_CLOCK | TRUNCATED
    assert got == expected_frame(500, 9, 0, 93, payload[:sent], flags)

    got = as_list(framer.data_frame(500, 9, 0, 1, 1, payload, truncate_at=sent))
    flags = TAG_LOCK | TABLE_READY | SYM_LOCK | ADC_CLOCK | TRUNCATED
    assert got == expected_frame(500, 9, 0, 93, payload[:sent], flags)


def test_empty_frame():
    for sym_lock, adc_clock in itertools.product((0, 1), repeat=2):
        got = as_list(framer.empty_frame(0x1234, 0xF, sym_lock=sym_lock, adc_clock=adc_clock))
        flags = SYM_LOCK * sym_lock | ADC_CLOCK * adc_clock
        assert got == expected_frame(0x1234, 0xF, 0, 0, [], flags, frame_type=1)
    assert as_list(framer.empty_frame(0, 0)) == \
        expected_frame(0, 0, 0, 0, [], SYM_LOCK | ADC_CLOCK, frame_type=1)


# --------------------------------------------------------------------------
# Link parser
# --------------------------------------------------------------------------
def stream(frames, gaps):
    codes, words = [], []
    for frame, gap in zip(frames, gaps):
        codes += [IDLE] * gap
        words += [0] * gap
        for code, word in frame:
            codes.append(code)
            words.append(word)
    return codes, words


def test_parse_link_inverts_frames():
    rng = np.random.default_rng(76)
    sent = []
    frames = []
    for index in range(40):
        count = int(rng.integers(0, 94))
        payload = [int(w) for w in rng.integers(0, 1 << 32, count, dtype=np.uint64)]
        number = int(rng.integers(0, 1 << 32))
        epoch, table, ready, lock, sym_lock, adc_clock = (int(v) for v in rng.integers(0, 2, 6))
        epoch = int(rng.integers(16))
        truncate = int(rng.integers(0, count)) if count and index % 5 == 4 else None
        if index % 7 == 6:
            frames.append(framer.empty_frame(number, epoch, sym_lock=sym_lock, adc_clock=adc_clock))
            sent.append(dict(type=1, table=0, count=0, number=number, epoch=epoch, payload=[],
                             flags=SYM_LOCK * sym_lock | ADC_CLOCK * adc_clock))
            continue
        frames.append(framer.data_frame(number, epoch, table, ready, lock, payload,
                                        sym_lock=sym_lock, adc_clock=adc_clock,
                                        truncate_at=truncate))
        flags = (TAG_LOCK * lock | TABLE_READY * ready | SYM_LOCK * sym_lock
                 | ADC_CLOCK * adc_clock)
        if truncate is not None:
            flags |= TRUNCATED
        elif lock and ready and sym_lock and adc_clock:
            flags |= VALID
        kept = payload if truncate is None else payload[:truncate]
        sent.append(dict(type=0, table=table, count=count, number=number, epoch=epoch,
                         payload=kept, flags=flags))

    gaps = [int(g) for g in rng.integers(0, 3, len(frames))]
    parsed = framer.parse_link(*stream(frames, gaps))
    assert len(parsed) == len(sent)
    for got, want in zip(parsed, sent):
        assert got["errors"] == []
        for field in ("type", "table", "count", "number", "epoch"):
            assert got[field] == want[field], field
        assert [int(w) for w in got["payload"]] == want["payload"]
        assert got["flags"] == want["flags"] >> 16
        assert bool(got["valid"]) == bool(want["flags"] & VALID)
        assert bool(got["truncated"]) == bool(want["flags"] & TRUNCATED)


def test_parse_link_reports_damage():
    frame = as_list(framer.data_frame(5, 1, 0, 1, 1, [1, 2, 3]))
    codes, words = stream([frame], [2])
    words[4] ^= 1 << 7
    parsed = framer.parse_link(codes, words)
    assert len(parsed) == 1 and parsed[0]["errors"]

    codes, words = stream([frame], [0])
    parsed = framer.parse_link(codes[:3] + codes[4:], words[:3] + words[4:])
    assert len(parsed) == 1 and parsed[0]["errors"]


def test_parse_link_rejects_broken_sequence():
    frame = as_list(framer.data_frame(5, 1, 0, 1, 1, [1, 2, 3]))
    codes, words = stream([frame], [0])
    broken = [
        (codes[1:], words[1:]),
        (codes[:3] + [IDLE] + codes[3:], words[:3] + [0] + words[3:]),
        (codes[:5] + codes[6:], words[:5] + words[6:]),
        (codes[:3] + codes, words[:3] + words),
    ]
    for bad_codes, bad_words in broken:
        with pytest.raises(ValueError):
            framer.parse_link(bad_codes, bad_words)
