# ==========================================================================
# test_backoff_relock.py  Backoff written in lock, then a one-symbol dropout
# ==========================================================================

import pytest

from dmt import cases, channel, lane
from dmt.params import N_SYM

BACKOFF_LOCKED  = 20
BACKOFF_WRITTEN = 0
WRITE_SYMBOL    = 44
DROPOUT_SYMBOL  = 52
SYMBOLS         = 120


def relock_scenario():
    """Locked at backoff 20 on a wide link, backoff 0 written, one symbol dropped.

    The dropout fails the lock test for two symbols, fewer than the
    flywheel holds, so the lane returns to lock in the same epoch without
    an acquisition and the written backoff never takes effect.
    """
    qpsk = cases.qpsk_table()
    fast = channel.Link(tx_bandwidth=2e9, rx_bandwidth=2e9)
    write_word = (WRITE_SYMBOL * N_SYM + 1500) // 8
    return cases.Scenario(
        "backoff_relock_model", SYMBOLS, link=fast,
        tx_tables=(cases.loading.training_table(), qpsk), tx_steps=[(30, 1, None)],
        host=cases.bring_up(qpsk, start=2, fast=3), tx_pauses=[(DROPOUT_SYMBOL, 1)],
        sync_writes=[(0, lane.SYNC_WINDOW, 4 << 8 | BACKOFF_LOCKED),
                     (write_word, lane.SYNC_WINDOW, 4 << 8 | BACKOFF_WRITTEN)])


@pytest.fixture(scope="module")
def run():
    scenario = relock_scenario()
    stream, result = cases.run(scenario, lane.Lane())
    return scenario, stream, result


def test_relocked_in_the_same_epoch(run):
    _, _, result = run
    tags = [record.tag for record in result.records]
    lost = [i for i, tag in enumerate(tags) if not tag.lock]
    assert lost, "the dropout did not fail a symbol"
    assert len({tag.epoch for tag in tags}) == 1, "the dropout led to an acquisition"
    assert any(tag.lock for tag in tags[lost[-1] + 1:]), "no symbol in lock after the dropout"
    assert {tag.backoff for tag in tags} == {BACKOFF_LOCKED}, "a tag shows the written backoff"


def test_no_bit_error_after_relock(run):
    """Zero bit errors and no valid frame with wrong bits, the relocked symbols included."""
    _, stream, result = run
    count = lane.BitChecker(stream.payload).count(result.frames)
    tags = [record.tag for record in result.records]
    lost = max(i for i, tag in enumerate(tags) if not tag.lock)
    relocked = [item for item in count.per_frame[lost + 1:] if item is not None]
    assert len(relocked) >= 40, f"{len(relocked)} valid frames with payload after the relock"
    assert count.errors == 0 and count.unmatched == 0, \
        f"{count.errors} bit errors, {count.unmatched} valid frames without a transmitted match"
