# ==========================================================================
# framer.py  Output link frames, CRC-32 and link parser
# ==========================================================================

CODE_IDLE   = 0b0000
CODE_HEADER = 0b1111
CODE_BODY   = 0b1010
CODE_STATUS = 0b1001
CODE_CRC    = 0b1000

HEADER_SYNC = 0xA5
STATUS_SYNC = 0x5A
TYPE_DATA   = 0
TYPE_EMPTY  = 1

CRC_POLY = 0x04C11DB7
CRC_INIT = 0xFFFFFFFF

FLAG_VALID       = 0x80
FLAG_TAG_LOCK    = 0x40
FLAG_SYM_LOCK    = 0x20
FLAG_ADC_CLOCK   = 0x10
FLAG_TABLE_READY = 0x08
FLAG_TRUNCATED   = 0x04


# --------------------------------------------------------------------------
# CRC-32, MSB first, no reflection, no final inversion
# --------------------------------------------------------------------------
def crc32_word(crc, word):
    for i in range(31, -1, -1):
        feedback = ((crc >> 31) ^ (word >> i)) & 1
        crc = (crc << 1) & 0xFFFFFFFF
        if feedback:
            crc ^= CRC_POLY
    return crc


def crc32(words):
    crc = CRC_INIT
    for word in words:
        crc = crc32_word(crc, word)
    return crc


# --------------------------------------------------------------------------
# Frame words
# --------------------------------------------------------------------------
def header_word(frame_type, table, count):
    return (HEADER_SYNC << 24 | (frame_type & 3) << 22 | (table & 1) << 21
            | (count & 0xFFFF))


def status_word(flags, epoch):
    return STATUS_SYNC << 24 | (flags & 0xFF) << 16 | (epoch & 0xF) << 12


def _close(codes_words):
    crc = crc32([word for _, word in codes_words])
    return codes_words + [(CODE_CRC, crc)]


def data_frame(number, epoch, table, table_ready, tag_lock, words,
               sym_lock=1, adc_clock=1, truncate_at=None):
    """Data frame of one symbol as a list of (code, word).

    truncate_at is the number of payload words sent before a live flag or
    a reset of the tone side ended the frame. The header keeps the full word
    count, and a truncated frame is never valid.
    """
    count = len(words)
    sent = count if truncate_at is None else min(truncate_at, count)
    truncated = sent < count
    valid = tag_lock and table_ready and sym_lock and adc_clock and not truncated
    flags = ((FLAG_VALID if valid else 0) | (FLAG_TAG_LOCK if tag_lock else 0)
             | (FLAG_SYM_LOCK if sym_lock else 0)
             | (FLAG_ADC_CLOCK if adc_clock else 0)
             | (FLAG_TABLE_READY if table_ready else 0)
             | (FLAG_TRUNCATED if truncated else 0))
    frame = [(CODE_HEADER, header_word(TYPE_DATA, table, count)),
             (CODE_BODY, number & 0xFFFFFFFF)]
    frame += [(CODE_BODY, word & 0xFFFFFFFF) for word in words[:sent]]
    frame.append((CODE_STATUS, status_word(flags, epoch)))
    return _close(frame)


def empty_frame(number, epoch, sym_lock=1, adc_clock=1):
    """Empty frame carrying the number and epoch of the last symbol framed."""
    flags = (FLAG_SYM_LOCK if sym_lock else 0) | (FLAG_ADC_CLOCK if adc_clock else 0)
    frame = [(CODE_HEADER, header_word(TYPE_EMPTY, 0, 0)),
             (CODE_BODY, number & 0xFFFFFFFF),
             (CODE_STATUS, status_word(flags, epoch))]
    return _close(frame)


# --------------------------------------------------------------------------
# Link parser
# --------------------------------------------------------------------------
def _frame_dict(start, items):
    header = items[0][1]
    status = items[-2][1]
    flags = (status >> 16) & 0xFF
    frame = {
        "start": start,
        "type": (header >> 22) & 3,
        "table": (header >> 21) & 1,
        "count": header & 0xFFFF,
        "number": items[1][1],
        "payload": [word for _, word in items[2:-2]],
        "flags": flags,
        "valid": bool(flags & FLAG_VALID),
        "tag_lock": bool(flags & FLAG_TAG_LOCK),
        "sym_lock": bool(flags & FLAG_SYM_LOCK),
        "adc_clock": bool(flags & FLAG_ADC_CLOCK),
        "table_ready": bool(flags & FLAG_TABLE_READY),
        "truncated": bool(flags & FLAG_TRUNCATED),
        "epoch": (status >> 12) & 0xF,
        "items": items,
        "errors": [],
    }
    if header >> 24 != HEADER_SYNC or header & 0x001F0000:
        frame["errors"].append("bad header word")
    if status >> 24 != STATUS_SYNC or status & 0x00030FFF:
        frame["errors"].append("bad status word")
    if items[-1][1] != crc32([word for _, word in items[:-1]]):
        frame["errors"].append("crc mismatch")
    sent = len(frame["payload"])
    if sent > frame["count"] or (sent < frame["count"]) != frame["truncated"]:
        frame["errors"].append("payload length does not match count and flags")
    if frame["type"] == TYPE_EMPTY and (frame["count"] or frame["valid"]):
        frame["errors"].append("empty frame with payload or valid flag")
    return frame


def parse_link(codes, words):
    """Frames found on a deserialized link, one (code, word) per cycle.

    Every frame is a dict. A word that breaks the frame sequence raises
    ValueError, so a testbench never passes over a damaged stream.
    """
    frames = []
    items = None
    start = 0
    for cycle, (code, word) in enumerate(zip(codes, words)):
        code &= 0xF
        word &= 0xFFFFFFFF
        if items is None:
            if code == CODE_IDLE:
                if word:
                    raise ValueError(f"cycle {cycle}: idle word {word:08x} not zero")
                continue
            if code != CODE_HEADER:
                raise ValueError(f"cycle {cycle}: code {code:04b} outside a frame")
            items = [(code, word)]
            start = cycle
            continue
        expected = {CODE_BODY, CODE_STATUS} if len(items) >= 2 else {CODE_BODY}
        if items[-1][0] == CODE_STATUS:
            expected = {CODE_CRC}
        if code not in expected:
            raise ValueError(f"cycle {cycle}: code {code:04b} in a frame from {start}")
        items.append((code, word))
        if code == CODE_CRC:
            frames.append(_frame_dict(start, items))
            items = None
    if items is not None:
        frames.append({"start": start, "items": items, "errors": ["frame cut at end"]})
    return frames
