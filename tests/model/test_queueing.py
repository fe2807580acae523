# Queueing model checks

import random
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import queueing  # noqa: E402
from pfe_model import h3_address  # noqa: E402


def spread_traffic(beats: int, per_bank: int = 1, banks=range(16)) -> queueing.Traffic:
    """Every beat puts per_bank lookups on each listed bank."""
    banks = list(banks)
    return queueing.Traffic(
        name="spread",
        beats=beats,
        banks=bytes(banks) * beats,
        counts=bytes([per_bank] * len(banks)) * beats,
        first=list(range(0, len(banks) * beats + 1, len(banks))),
        totals=bytes([per_bank * len(banks)]) * beats,
        starts=bytes(beats),
        ends=bytes(beats),
        lookups=per_bank * len(banks) * beats,
    )


def test_vector_hash_matches_reference():
    generator = random.Random(5)
    seeds = [generator.getrandbits(32) for _ in range(18)]
    ngrams = np.array([generator.getrandbits(32) for _ in range(256)], dtype=np.uint32)
    vector = queueing.h3_addresses(ngrams, seeds)
    assert [int(a) for a in vector] == [h3_address(int(g), seeds) for g in ngrams]


def test_ngrams_span_beats():
    data = np.arange(32, dtype=np.uint8).reshape(2, 16)
    ngrams = queueing.ngrams_of(data)
    assert int(ngrams[0, 3]) == 0x03020100
    assert int(ngrams[1, 0]) == 0x100F0E0D


def test_masks_and_merging():
    # A start beat of zeros and an end beat with 4 empty bytes of a ramp
    data = np.zeros((2, 16), dtype=np.uint8)
    data[1] = np.arange(16, dtype=np.uint8) + 1
    starts = np.array([True, False])
    ends = np.array([False, True])
    empty = np.array([0, 4])
    traffic = queueing.build_traffic("mask", data, starts, ends, empty, [1 << k for k in range(18)])
    assert traffic.totals[0] == 1
    assert traffic.totals[1] == 12


@pytest.mark.parametrize("slots, expected", [(4, 1.5), (5, 1.2), (6, 1.0), (9, 1.0)])
def test_conflict_free_slot_loop(slots, expected):
    # A slot comes back 6 cycles after its issue, and held beats wait outside the loop
    result = queueing.simulate(spread_traffic(6000), slots, 6, saturate=True)
    assert result["cycles"] / result["beats"] == pytest.approx(expected, rel=2e-3)


def test_single_bank_serves_one_a_cycle():
    result = queueing.simulate(spread_traffic(500, per_bank=16, banks=[3]), 12, 6, saturate=True)
    assert result["cycles"] / result["beats"] == pytest.approx(16.0, rel=1e-2)


def test_longer_loop_needs_a_slot_more():
    result = queueing.simulate(spread_traffic(6000), 6, 7, saturate=True)
    assert result["cycles"] / result["beats"] == pytest.approx(7 / 6, rel=2e-3)


def test_line_rate_without_conflicts():
    result = queueing.simulate(spread_traffic(30000), 5, 6, depth=8)
    assert result["dropped"] == 0
    assert result["cycles"] / result["beats"] == pytest.approx(1.5, rel=1e-3)


def test_too_few_slots_lose_beats():
    result = queueing.simulate(spread_traffic(30000), 3, 6, depth=16)
    assert result["dropped"] > 1000


def test_loss_discards_to_next_start():
    # Two lookups a beat on one bank overload it, and each loss empties the rest of its packet
    beats = 400
    traffic = spread_traffic(beats, per_bank=2, banks=[0])
    starts = bytearray(beats)
    for index in range(0, beats, 100):
        starts[index] = 1
    traffic.starts = bytes(starts)
    result = queueing.simulate(traffic, 10, 6, depth=16)
    assert result["dropped"] > 0
    assert result["issued"] + result["dropped"] - 3 <= beats <= result["issued"] + result["dropped"]


def test_percentile():
    histogram = [0, 90, 9, 1]
    assert queueing.percentile(histogram, 0.5) == 1
    assert queueing.percentile(histogram, 0.99) == 2
    assert queueing.percentile(histogram, 0.99999) == 3
