#!/usr/bin/env python3
# Pollock-PFE reference model

import argparse
import json
import random
import sys
from dataclasses import dataclass
from typing import Iterable, Optional

BANKS = 16
ROWS = 256
WORDS = BANKS * ROWS
LANES = 16
SEEDS = 18
COUNTER_MASK = 0xFFFFFFFF

FLAG_START = 0x1
FLAG_END = 0x2
FLAG_LOSS = 0x4
FLAG_TRUNCATED = 0x8

COUNTER_NAMES = ("BEATS", "PACKETS", "LOOKUPS", "CANDIDATES_WRITTEN", "BEATS_DROPPED")


@dataclass
class Beat:
    sop: bool
    eop: bool
    empty: int
    flow: int
    data: bytes
    lost: bool = False
    reset: bool = False
    enable: Optional[bool] = None


class IngressReset:
    """An lrst_n pulse between two beats, with no beat arriving during it."""


INGRESS_RESET = IngressReset()


@dataclass
class Entry:
    beat: Beat
    loss: bool
    truncated: bool


@dataclass
class Packet:
    flow: int
    accepted: bool
    index: int = 0
    previous: bytes = b""


def parity(value: int) -> int:
    return bin(value).count("1") & 1


def h3_address(ngram: int, seeds: list) -> int:
    address = 0
    for k in range(SEEDS):
        address |= parity(ngram & seeds[k]) << k
    return address


def split_address(address: int) -> tuple:
    return address >> 14, (address >> 6) & 0xFF, address & 0x3F


def make_candidate(flow: int, offset: int, hits: int, flags: int) -> int:
    return ((flow & 0xFFFFFF) << 40) | ((offset & 0xFFFF) << 24) | ((hits & 0xFFFF) << 8) | (flags & 0xFF)


def decode_candidate(word: int) -> dict:
    return {
        "flow": (word >> 40) & 0xFFFFFF,
        "offset": (word >> 24) & 0xFFFF,
        "hits": (word >> 8) & 0xFFFF,
        "flags": word & 0xFF,
    }


class Table:
    def __init__(self, words=None):
        self.words = [0] * WORDS
        if words is None:
            return
        items = words.items() if isinstance(words, dict) else enumerate(words)
        for key, value in items:
            if isinstance(key, tuple):
                bank, row = key
                key = bank * ROWS + row
            self.words[int(key)] = int(value) & ((1 << 64) - 1)

    def write(self, address: int, value: int) -> None:
        self.words[(address >> 6) & (WORDS - 1)] = value & ((1 << 64) - 1)

    def set_bit(self, address: int) -> None:
        self.words[address >> 6] |= 1 << (address & 0x3F)

    def bit(self, address: int) -> int:
        return (self.words[address >> 6] >> (address & 0x3F)) & 1


def ingress(beats: Iterable[Beat]):
    """Apply FIFO loss and lrst_n to the arriving beats, as the lclk side does."""
    dropped = 0
    discard_counted = False
    discard_uncounted = False
    mark_loss = False
    mark_truncated = False
    entries = []

    for beat in beats:
        # Beats in reset or in the synchronizer delay after it
        if beat is INGRESS_RESET or beat.reset:
            discard_uncounted = True
            discard_counted = False
            mark_truncated = True
            continue

        # Discard up to the next start
        if (discard_counted or discard_uncounted) and not beat.sop:
            if discard_counted:
                dropped += 1
            continue

        # Lost at a full FIFO
        if beat.lost:
            dropped += 1
            discard_counted = True
            discard_uncounted = False
            mark_loss = True
            continue

        # Written to the FIFO, marks travel on the start
        if beat.sop:
            entries.append(Entry(beat, mark_loss, mark_truncated))
            mark_loss = False
            mark_truncated = False
            discard_counted = False
            discard_uncounted = False
        else:
            entries.append(Entry(beat, False, False))

    return entries, dropped


class PfeModel:
    def __init__(self, seeds: list, table: Table, enable: bool = True):
        if len(seeds) != SEEDS:
            raise ValueError(f"expected {SEEDS} seeds, got {len(seeds)}")
        self.seeds = [int(s) & 0xFFFFFFFF for s in seeds]
        self.table = table
        self.enable = enable
        self.candidates = []
        self.counters = {name: 0 for name in COUNTER_NAMES}
        self.packet = None

    def count(self, name: str, amount: int = 1) -> None:
        self.counters[name] = (self.counters[name] + amount) & COUNTER_MASK

    def emit(self, word: int) -> None:
        self.candidates.append(word)
        self.count("CANDIDATES_WRITTEN")

    def lanes(self, beat: Beat) -> list:
        """Return (lane, address) for every unmasked offset of the beat."""
        valid = LANES - (beat.empty & 0xF) if beat.eop else LANES
        window = self.packet.previous + bytes(beat.data)
        shift = len(self.packet.previous)
        result = []
        for lane in range(LANES):
            if lane >= valid:
                continue
            if beat.sop and lane < 3:
                continue
            first = lane + shift - 3
            ngram = int.from_bytes(window[first:first + 4], "little")
            result.append((lane, h3_address(ngram, self.seeds)))
        return result

    def start(self, entry: Entry) -> None:
        beat = entry.beat

        # Close the open packet
        if self.packet is not None and self.packet.accepted and (entry.loss or entry.truncated):
            flags = (FLAG_LOSS if entry.loss else 0) | (FLAG_TRUNCATED if entry.truncated else 0)
            self.emit(make_candidate(self.packet.flow, 16 * self.packet.index, 0, flags))

        # Sample enable at the start
        accepted = self.enable if beat.enable is None else bool(beat.enable)
        self.packet = Packet(flow=beat.flow & 0xFFFFFF, accepted=accepted)
        if accepted:
            self.count("PACKETS")

    def read(self, entry: Entry) -> None:
        beat = entry.beat
        if beat.sop:
            self.start(entry)
        elif self.packet is None:
            return

        packet = self.packet
        if packet.accepted:
            self.count("BEATS")

            # Look up one address per distinct value
            lanes = self.lanes(beat)
            results = {}
            for _, address in lanes:
                if address not in results:
                    results[address] = self.table.bit(address)
            self.count("LOOKUPS", len(results))

            # Form the candidate
            hits = 0
            for lane, address in lanes:
                hits |= results[address] << lane
            if hits:
                flags = (FLAG_START if beat.sop else 0) | (FLAG_END if beat.eop else 0)
                self.emit(make_candidate(packet.flow, 16 * packet.index, hits, flags))

            packet.index += 1
            packet.previous = bytes(beat.data[13:16])

        if beat.eop:
            self.packet = None

    def run(self, beats: Iterable[Beat]) -> dict:
        entries, dropped = ingress(beats)
        self.count("BEATS_DROPPED", dropped)
        for entry in entries:
            self.read(entry)
        return self.result()

    def result(self) -> dict:
        return {
            "candidates": list(self.candidates),
            "counters": dict(self.counters),
            "packet_open": self.packet is not None,
        }


def run_model(beats, seeds, table=None, enable=True) -> dict:
    if table is None:
        table = Table()
    elif not isinstance(table, Table):
        table = Table(table)
    return PfeModel(seeds, table, enable).run(beats)


def parse_int(value) -> int:
    if isinstance(value, str):
        return int(value, 0)
    return int(value)


def parse_beat(record: dict):
    if record.get("event") == "lrst":
        return INGRESS_RESET
    if "bytes" in record:
        data = bytes.fromhex(record["bytes"])
    elif "data" in record:
        data = parse_int(record["data"]).to_bytes(16, "little")
    else:
        raise ValueError("beat needs 'bytes' (byte 0 first) or 'data' (in_data value)")
    if len(data) != 16:
        raise ValueError(f"beat has {len(data)} bytes, expected 16")
    enable = record.get("enable")
    return Beat(
        sop=bool(record.get("sop", 0)),
        eop=bool(record.get("eop", 0)),
        empty=parse_int(record.get("empty", 0)) & 0xF,
        flow=parse_int(record.get("flow", 0)) & 0xFFFFFF,
        data=data,
        lost=bool(record.get("lost", 0)),
        reset=bool(record.get("reset", 0)),
        enable=None if enable is None else bool(enable),
    )


def random_seeds(generator: random.Random) -> list:
    return [generator.getrandbits(32) for _ in range(SEEDS)]


def random_table(generator: random.Random) -> Table:
    return Table([generator.getrandbits(64) for _ in range(WORDS)])


def load_case(path: str, seed: Optional[int]):
    with open(path) as handle:
        case = json.load(handle)
    generator = random.Random(seed)

    # Seeds and table from the file, else random from the run seed
    if "hash_seed" in case:
        seeds = [parse_int(s) for s in case["hash_seed"]]
    elif seed is not None:
        seeds = random_seeds(generator)
    else:
        raise ValueError("no hash_seed in the file and no --seed given")
    if "table" in case:
        table = Table({parse_int(k): parse_int(v) for k, v in case["table"].items()})
    elif seed is not None:
        table = random_table(generator)
    else:
        table = Table()

    beats = [parse_beat(record) for record in case["beats"]]
    return beats, seeds, table, bool(case.get("enable", True))


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(description="Pollock-PFE reference model")
    parser.add_argument("--beats", required=True, help="JSON file with beats, and optionally hash_seed and table")
    parser.add_argument("--seed", type=int, help="random seed for hash seeds and table missing from the file")
    parser.add_argument("--out", help="write the result here instead of standard output")
    args = parser.parse_args(argv)

    beats, seeds, table, enable = load_case(args.beats, args.seed)
    print(f"pfe_model: {len(beats)} beats from {args.beats}", file=sys.stderr)
    result = PfeModel(seeds, table, enable).run(beats)

    output = {
        "hash_seed": [f"0x{s:08x}" for s in seeds],
        "candidates": [f"0x{word:016x}" for word in result["candidates"]],
        "counters": result["counters"],
        "packet_open": result["packet_open"],
    }
    text = json.dumps(output, indent=2) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    print(f"pfe_model: {len(result['candidates'])} candidates, counters {result['counters']}", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
