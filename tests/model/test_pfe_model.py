# Reference model hand-worked cases

import json
import random
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

from pfe_model import (  # noqa: E402
    INGRESS_RESET,
    Beat,
    Table,
    decode_candidate,
    h3_address,
    run_model,
)

# With seed k equal to bit k, the address is the low 18 bits of the n-gram:
# byte i-3 in bits 7:0, byte i-2 in bits 15:8 and byte i-1 bits 1:0 in 17:16.
IDENTITY_SEEDS = [1 << k for k in range(18)]


def ramp(first: int) -> bytes:
    return bytes(range(first, first + 16))


def table_with(*addresses) -> Table:
    table = Table()
    for address in addresses:
        table.set_bit(address)
    return table


def candidate(flow: int, offset: int, hits: int, flags: int) -> int:
    return (flow << 40) | (offset << 24) | (hits << 8) | flags


def test_hash_parity():
    assert h3_address(0x00000000, [0xFFFFFFFF] * 18) == 0
    assert h3_address(0x00000001, [0xFFFFFFFF] * 18) == 0x3FFFF
    assert h3_address(0x00000003, [0xFFFFFFFF] * 18) == 0
    assert h3_address(0x80000000, [0x80000000] + [0] * 17) == 1
    assert h3_address(0x00020103, IDENTITY_SEEDS) == 0x20103
    assert h3_address(0xFFFC0000, IDENTITY_SEEDS) == 0


def test_one_beat_packet():
    # Offset 3 covers bytes 0..3 and offset 5 covers bytes 2..5
    table = table_with(0x20100, 0x00302)
    beats = [Beat(sop=True, eop=True, empty=0, flow=0xABCDEF, data=ramp(0))]
    result = run_model(beats, IDENTITY_SEEDS, table)
    assert result["candidates"] == [0xABCDEF0000002803]
    assert result["counters"] == {
        "BEATS": 1,
        "PACKETS": 1,
        "LOOKUPS": 13,
        "CANDIDATES_WRITTEN": 1,
        "BEATS_DROPPED": 0,
    }
    assert not result["packet_open"]


def test_fifteen_empty_bytes():
    # One valid byte: a start beat has no complete n-gram
    table = Table([(1 << 64) - 1] * 4096)
    beats = [Beat(sop=True, eop=True, empty=15, flow=5, data=ramp(0))]
    result = run_model(beats, IDENTITY_SEEDS, table)
    assert result["candidates"] == []
    assert result["counters"]["BEATS"] == 1
    assert result["counters"]["LOOKUPS"] == 0

    # One valid byte at the end of a longer packet leaves offset 0
    beats = [
        Beat(sop=True, eop=False, empty=0, flow=5, data=ramp(0)),
        Beat(sop=False, eop=True, empty=15, flow=5, data=ramp(16)),
    ]
    result = run_model(beats, IDENTITY_SEEDS, table)
    assert result["counters"]["LOOKUPS"] == 13 + 1
    assert result["candidates"] == [candidate(5, 0, 0xFFF8, 0x1), candidate(5, 16, 0x0001, 0x2)]


def test_empty_ignored_on_middle_beat():
    table = Table([(1 << 64) - 1] * 4096)
    beats = [
        Beat(sop=True, eop=False, empty=9, flow=1, data=ramp(0)),
        Beat(sop=False, eop=False, empty=9, flow=1, data=ramp(16)),
    ]
    result = run_model(beats, IDENTITY_SEEDS, table)
    assert result["candidates"] == [candidate(1, 0, 0xFFF8, 0x1), candidate(1, 16, 0xFFFF, 0)]
    assert result["packet_open"]


def test_ngram_spans_beats():
    # Offset 0 of the second beat is bytes 0x1d 0x1e 0x1f 0x20, offset 2 is 0x1f 0x20 0x21 0x22
    table = table_with(0x31E1D, 0x1201F)
    beats = [
        Beat(sop=True, eop=False, empty=0, flow=0x42, data=ramp(0x10)),
        Beat(sop=False, eop=True, empty=0, flow=0x99, data=ramp(0x20)),
    ]
    result = run_model(beats, IDENTITY_SEEDS, table)
    assert result["candidates"] == [candidate(0x42, 16, 0x0005, 0x2)]
    assert result["counters"]["LOOKUPS"] == 13 + 16


def test_zero_padding_is_one_lookup():
    table = table_with(0)
    zeros = bytes(16)
    beats = [
        Beat(sop=True, eop=False, empty=0, flow=7, data=zeros),
        Beat(sop=False, eop=True, empty=0, flow=7, data=zeros),
    ]
    for seeds in (IDENTITY_SEEDS, [random.Random(3).getrandbits(32) for _ in range(18)]):
        result = run_model(beats, seeds, table)
        assert result["counters"]["LOOKUPS"] == 2
        assert result["candidates"] == [candidate(7, 0, 0xFFF8, 0x1), candidate(7, 16, 0xFFFF, 0x2)]


def test_repeated_ngrams_merge():
    # A 4-byte pattern gives four distinct n-grams in a middle beat
    pattern = bytes([0x11, 0x22, 0x33, 0x44] * 4)
    beats = [
        Beat(sop=True, eop=False, empty=0, flow=1, data=pattern),
        Beat(sop=False, eop=True, empty=0, flow=1, data=pattern),
    ]
    result = run_model(beats, IDENTITY_SEEDS, Table())
    assert result["counters"]["LOOKUPS"] == 4 + 4


def test_loss_closing_candidate():
    # Beat 2 of P meets a full FIFO, beats 3 and 4 are discarded up to Q
    table = table_with(0x20100)
    beats = [
        Beat(sop=True, eop=False, empty=0, flow=0x111, data=ramp(0x40)),
        Beat(sop=False, eop=False, empty=0, flow=0, data=ramp(0x40)),
        Beat(sop=False, eop=False, empty=0, flow=0, data=ramp(0x40), lost=True),
        Beat(sop=False, eop=False, empty=0, flow=0, data=ramp(0x40)),
        Beat(sop=False, eop=True, empty=0, flow=0, data=ramp(0x40)),
        Beat(sop=True, eop=True, empty=0, flow=0x222, data=ramp(0)),
    ]
    result = run_model(beats, IDENTITY_SEEDS, table)
    assert result["candidates"] == [
        candidate(0x111, 32, 0, 0x4),
        candidate(0x222, 0, 0x0008, 0x3),
    ]
    assert result["counters"] == {
        "BEATS": 3,
        "PACKETS": 2,
        "LOOKUPS": 13 + 16 + 13,
        "CANDIDATES_WRITTEN": 2,
        "BEATS_DROPPED": 3,
    }


def test_truncated_closing_candidate():
    # P is cut by lrst_n after two beats, its later beats are discarded uncounted
    beats = [
        Beat(sop=True, eop=False, empty=0, flow=0x333, data=ramp(0)),
        Beat(sop=False, eop=False, empty=0, flow=0, data=ramp(0)),
        Beat(sop=False, eop=False, empty=0, flow=0, data=ramp(0), reset=True),
        Beat(sop=False, eop=True, empty=0, flow=0, data=ramp(0)),
        Beat(sop=True, eop=True, empty=0, flow=0x444, data=ramp(0)),
    ]
    result = run_model(beats, IDENTITY_SEEDS, Table())
    assert result["candidates"] == [candidate(0x333, 32, 0, 0x8)]
    assert result["counters"]["BEATS_DROPPED"] == 0
    assert result["counters"]["BEATS"] == 3

    # A reset with no beat arriving during it acts the same
    beats[2] = INGRESS_RESET
    result = run_model(beats, IDENTITY_SEEDS, Table())
    assert result["candidates"] == [candidate(0x333, 32, 0, 0x8)]


def test_loss_and_truncation_together():
    # After lrst_n the first start meets a full FIFO, so the next start carries both marks
    beats = [
        Beat(sop=True, eop=False, empty=0, flow=0x555, data=ramp(0)),
        Beat(sop=False, eop=False, empty=0, flow=0, data=ramp(0)),
        INGRESS_RESET,
        Beat(sop=True, eop=False, empty=0, flow=0x666, data=ramp(0), lost=True),
        Beat(sop=False, eop=True, empty=0, flow=0, data=ramp(0)),
        Beat(sop=True, eop=True, empty=0, flow=0x777, data=ramp(0)),
    ]
    result = run_model(beats, IDENTITY_SEEDS, Table())
    assert result["candidates"] == [candidate(0x555, 32, 0, 0xC)]
    assert result["counters"]["BEATS_DROPPED"] == 2
    assert result["counters"]["PACKETS"] == 2


def test_loss_between_packets_gives_no_candidate():
    beats = [
        Beat(sop=True, eop=True, empty=0, flow=1, data=ramp(0)),
        Beat(sop=True, eop=True, empty=0, flow=2, data=ramp(0), lost=True),
        Beat(sop=True, eop=True, empty=0, flow=3, data=ramp(0)),
    ]
    result = run_model(beats, IDENTITY_SEEDS, Table())
    assert result["candidates"] == []
    assert result["counters"]["BEATS_DROPPED"] == 1
    assert result["counters"]["PACKETS"] == 2


def test_out_of_protocol_beats():
    table = Table([(1 << 64) - 1] * 4096)
    beats = [
        Beat(sop=False, eop=False, empty=0, flow=9, data=ramp(0)),
        Beat(sop=True, eop=False, empty=0, flow=1, data=ramp(0)),
        Beat(sop=True, eop=True, empty=0, flow=2, data=ramp(0)),
    ]
    result = run_model(beats, IDENTITY_SEEDS, table)
    assert [decode_candidate(word)["flow"] for word in result["candidates"]] == [1, 2]
    assert result["counters"]["BEATS"] == 2


def test_enable_sampled_at_start():
    table = Table([(1 << 64) - 1] * 4096)
    beats = [
        Beat(sop=True, eop=False, empty=0, flow=1, data=ramp(0), enable=False),
        Beat(sop=False, eop=True, empty=0, flow=0, data=ramp(0), enable=True),
        Beat(sop=True, eop=False, empty=0, flow=2, data=ramp(0), enable=True),
        Beat(sop=False, eop=True, empty=0, flow=0, data=ramp(0), enable=False),
    ]
    result = run_model(beats, IDENTITY_SEEDS, table)
    assert result["candidates"] == [candidate(2, 0, 0xFFF8, 0x1), candidate(2, 16, 0xFFFF, 0x2)]
    assert result["counters"]["BEATS"] == 2
    assert result["counters"]["PACKETS"] == 1


def test_byte_offset_wraps():
    table = Table([(1 << 64) - 1] * 4096)
    beats = [Beat(sop=True, eop=False, empty=0, flow=1, data=ramp(0))]
    beats += [Beat(sop=False, eop=False, empty=0, flow=1, data=ramp(0)) for _ in range(4096)]
    result = run_model(beats, IDENTITY_SEEDS, table)
    assert decode_candidate(result["candidates"][4095])["offset"] == 0xFFF0
    assert decode_candidate(result["candidates"][4096])["offset"] == 0


@pytest.mark.parametrize("bad", ["lost", "reset"])
def test_marks_need_a_start_to_travel(bad):
    beats = [
        Beat(sop=True, eop=False, empty=0, flow=1, data=ramp(0)),
        Beat(sop=False, eop=False, empty=0, flow=1, data=ramp(0), **{bad: True}),
    ]
    result = run_model(beats, IDENTITY_SEEDS, Table())
    assert result["candidates"] == []
    assert result["packet_open"]


def test_command_line():
    case = ROOT / "tests" / "cases" / "model_loss_truncation.json"
    completed = subprocess.run(
        [sys.executable, str(ROOT / "model" / "pfe_model.py"), "--beats", str(case)],
        capture_output=True,
        text=True,
        check=True,
    )
    output = json.loads(completed.stdout)
    assert output["candidates"] == [
        "0x0001110020000004",
        "0x0003330010000008",
        "0x0002220000000803",
    ]
    assert output["counters"] == {
        "BEATS": 4,
        "PACKETS": 3,
        "LOOKUPS": 13 + 16 + 13 + 13,
        "CANDIDATES_WRITTEN": 3,
        "BEATS_DROPPED": 2,
    }


def test_command_line_random_seed(tmp_path):
    # Drop the seeds and table so that the run seed supplies them
    case = tmp_path / "random.json"
    original = json.loads((ROOT / "tests" / "cases" / "model_loss_truncation.json").read_text())
    case.write_text(json.dumps({"beats": original["beats"]}))
    runs = []
    for _ in range(2):
        completed = subprocess.run(
            [sys.executable, str(ROOT / "model" / "pfe_model.py"), "--beats", str(case), "--seed", "11"],
            capture_output=True,
            text=True,
            check=True,
        )
        runs.append(json.loads(completed.stdout))
    assert runs[0] == runs[1]
    assert len(runs[0]["hash_seed"]) == 18
    assert runs[0]["counters"]["BEATS_DROPPED"] == 2
