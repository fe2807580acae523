#!/usr/bin/env python3
# Conflict window queueing study

import argparse
import json
import math
import os
import sys
import time
from collections import deque
from dataclasses import dataclass
from multiprocessing import Pool

import numpy as np

BANKS = 16
LANES = 16
SENTINEL = np.uint32(0xFFFFFFFF)
CLOSING = -2
EMPTY = -1


@dataclass
class Traffic:
    name: str
    beats: int
    banks: bytes
    counts: bytes
    first: list
    totals: bytes
    starts: bytes
    ends: bytes
    lookups: int


def parity_table() -> np.ndarray:
    values = np.arange(1 << 16, dtype=np.uint32)
    table = np.zeros(1 << 16, dtype=np.uint8)
    for bit in range(16):
        table ^= ((values >> bit) & 1).astype(np.uint8)
    return table


def h3_addresses(ngrams: np.ndarray, seeds: list) -> np.ndarray:
    parity = parity_table()
    address = np.zeros(ngrams.shape, dtype=np.uint32)
    for k, seed in enumerate(seeds):
        masked = ngrams & np.uint32(seed)
        bit = parity[masked & np.uint32(0xFFFF)] ^ parity[masked >> np.uint32(16)]
        address |= bit.astype(np.uint32) << np.uint32(k)
    return address


def ngrams_of(data: np.ndarray) -> np.ndarray:
    """Return the 32-bit n-gram of every offset, bytes i-3..i little-endian."""
    stream = np.concatenate([np.zeros(3, dtype=np.uint8), data.reshape(-1)]).astype(np.uint32)
    words = stream[:-3] | (stream[1:-2] << 8) | (stream[2:-1] << 16) | (stream[3:] << 24)
    return words.reshape(data.shape[0], LANES)


def lane_masks(starts: np.ndarray, ends: np.ndarray, empty: np.ndarray) -> np.ndarray:
    lane = np.arange(LANES)[None, :]
    valid = np.where(ends[:, None], lane < (LANES - empty[:, None]), True)
    valid &= ~(starts[:, None] & (lane < 3))
    return valid


def build_traffic(name, data, starts, ends, empty, seeds) -> Traffic:
    # Hash every offset and drop masked lanes
    address = h3_addresses(ngrams_of(data), seeds)
    address = np.where(lane_masks(starts, ends, empty), address, SENTINEL)

    # Keep one lookup per distinct address in a beat
    ordered = np.sort(address, axis=1)
    distinct = np.ones(ordered.shape, dtype=bool)
    distinct[:, 1:] = ordered[:, 1:] != ordered[:, :-1]
    distinct &= ordered != SENTINEL

    # Count lookups per (beat, bank)
    beats = data.shape[0]
    rows = np.nonzero(distinct)[0]
    flat = rows * BANKS + (ordered[distinct] >> np.uint32(14)).astype(np.int64)
    per_bank = np.bincount(flat, minlength=beats * BANKS).reshape(beats, BANKS)
    beat_index, bank_index = np.nonzero(per_bank)
    first = np.zeros(beats + 1, dtype=np.int64)
    np.cumsum(np.bincount(beat_index, minlength=beats), out=first[1:])
    totals = per_bank.sum(axis=1)

    return Traffic(
        name=name,
        beats=beats,
        banks=bank_index.astype(np.uint8).tobytes(),
        counts=per_bank[beat_index, bank_index].astype(np.uint8).tobytes(),
        first=first.tolist(),
        totals=totals.astype(np.uint8).tobytes(),
        starts=starts.astype(np.uint8).tobytes(),
        ends=ends.astype(np.uint8).tobytes(),
        lookups=int(totals.sum()),
    )


def packet_layout(lengths: np.ndarray):
    beats_per_packet = (lengths + 15) // 16
    total = int(beats_per_packet.sum())
    starts = np.zeros(total, dtype=bool)
    ends = np.zeros(total, dtype=bool)
    empty = np.zeros(total, dtype=np.int64)
    first = np.concatenate([[0], np.cumsum(beats_per_packet)[:-1]])
    last = first + beats_per_packet - 1
    starts[first] = True
    ends[last] = True
    empty[last] = beats_per_packet * 16 - lengths
    return starts, ends, empty


def random_traffic(beats, generator, seeds, packets=False) -> Traffic:
    if packets:
        lengths = generator.integers(64, 1519, size=beats // 48 + 16)
        starts, ends, empty = packet_layout(lengths)
        starts, ends, empty = starts[:beats], ends[:beats], empty[:beats]
        name = "random packets"
    else:
        starts = np.zeros(beats, dtype=bool)
        ends = np.zeros(beats, dtype=bool)
        empty = np.zeros(beats, dtype=np.int64)
        name = "random beats"
    data = generator.integers(0, 256, size=(beats, LANES), dtype=np.uint8)
    return build_traffic(name, data, starts, ends, empty, seeds)


def periodic_traffic(pattern: bytes, generator, seeds, padding_packets=40) -> Traffic:
    """Random packets, one 1500-byte packet of a repeating pattern, then random packets."""
    lengths = np.concatenate([
        generator.integers(64, 1519, size=padding_packets),
        [1500],
        generator.integers(64, 1519, size=padding_packets),
    ])
    starts, ends, empty = packet_layout(lengths)
    data = generator.integers(0, 256, size=(starts.size, LANES), dtype=np.uint8)
    first = int(((lengths[:padding_packets] + 15) // 16).sum())
    span = np.frombuffer((pattern * (1504 // len(pattern) + 2))[:1504], dtype=np.uint8)
    data[first:first + 94] = span.reshape(94, LANES)
    return build_traffic(f"pattern {pattern.hex()}", data, starts, ends, empty, seeds)


def simulate(traffic: Traffic, slots: int, loop: int, depth=None, saturate=False, ppm=100.0, phase=0.37):
    """Run the FIFO, beat reader and conflict window cycle by cycle."""
    beats = traffic.beats
    banks, counts, first, totals = traffic.banks, traffic.counts, traffic.first, traffic.totals
    starts, ends = traffic.starts, traffic.ends
    discard_after_loss = any(starts)
    return_delay = loop - 2
    lclk_period = 1.5 * (1.0 - ppm * 1e-6)

    fifo = deque()
    read_seen_edge = deque()
    reads_seen = 0
    writes = 0
    arrived = 0
    edge = 0
    edge_time = phase
    dropped = 0
    discarding = False
    gap = False
    packet_open = False

    outstanding = [0] * slots
    queues = [deque() for _ in range(BANKS)]
    due = [[] for _ in range(8)]
    issued = 0
    retired = 0
    items = 0
    read = EMPTY
    hashed = EMPTY

    writer_view = [0] * 64
    stored = [0] * 64
    visible = [0] * 64

    cycle = 0
    limit = 17 * beats + 1000
    while cycle < limit:
        # Write the beats of the lclk edges in this pclk cycle
        while not saturate and edge_time < cycle + 1:
            while read_seen_edge and read_seen_edge[0] <= edge:
                read_seen_edge.popleft()
                reads_seen += 1
            if arrived < beats:
                beat = arrived
                arrived += 1
                view = writes - reads_seen
                if view >= len(writer_view):
                    writer_view.extend([0] * len(writer_view))
                writer_view[view] += 1
                if discarding and not starts[beat]:
                    dropped += 1
                elif depth is not None and view >= depth:
                    dropped += 1
                    discarding = discard_after_loss
                    gap = gap or discard_after_loss
                else:
                    # Seen by the reader after two pclk edges plus phase
                    fifo.append((beat, cycle + 2, gap and starts[beat]))
                    if starts[beat]:
                        gap = False
                    discarding = False
                    writes += 1
            edge += 1
            edge_time = phase + edge * lclk_period

        # Apply the returns registered last cycle
        bucket = due[cycle & 7]
        if bucket:
            for slot in bucket:
                outstanding[slot] -= 1
            due[cycle & 7] = []
        free = slots - (issued - retired)

        # Each bank grants its oldest slot
        bucket = due[(cycle + return_delay) & 7]
        for queue in queues:
            if queue:
                head = queue[0]
                bucket.append(head[0])
                head[1] -= 1
                if head[1] == 0:
                    queue.popleft()

        # Retire the oldest slot when all its lookups are back
        if retired < issued and outstanding[retired % slots] == 0:
            retired += 1

        # Issue from the hash register in a cycle that starts with a free slot
        hash_ready = hashed == EMPTY or free > 0
        if hashed != EMPTY and free > 0:
            slot = issued % slots
            issued += 1
            if hashed == CLOSING:
                outstanding[slot] = 0
            else:
                outstanding[slot] = totals[hashed]
                for k in range(first[hashed], first[hashed + 1]):
                    queues[banks[k]].append([slot, counts[k]])

        # Read into the read stage while it can pass its beat on
        new = EMPTY
        if read == EMPTY or hash_ready:
            if saturate:
                if arrived < beats:
                    new = arrived
                    arrived += 1
            elif fifo and fifo[0][1] <= cycle:
                beat, _, marked = fifo[0]
                if marked and packet_open:
                    # The closing candidate goes out while the start stays in the FIFO
                    new = CLOSING
                    packet_open = False
                else:
                    fifo.popleft()
                    # Seen by the writer after two lclk edges plus phase
                    read_seen_edge.append(math.floor((cycle + 1 - phase) / lclk_period) + 3)
                    new = beat
        if new >= 0:
            items += 1
            if starts[new]:
                packet_open = True
            if ends[new]:
                packet_open = False
        elif new == CLOSING:
            items += 1

        # Record the occupancy
        if not saturate:
            waiting = len(fifo)
            hidden = 0
            for entry in (fifo[-1], fifo[-2], fifo[-3]) if waiting >= 3 else tuple(fifo)[::-1]:
                if entry[1] > cycle + 1:
                    hidden += 1
            if waiting >= len(stored):
                stored.extend([0] * len(stored))
                visible.extend([0] * len(visible))
            stored[waiting] += 1
            visible[waiting - hidden] += 1

        # Advance the read and hash stages, or hold them
        if hash_ready:
            hashed = read
            read = new
        elif read == EMPTY:
            read = new
        cycle += 1

        done = arrived >= beats and not fifo
        if done and read == EMPTY and hashed == EMPTY and retired == issued:
            break
    else:
        raise RuntimeError(f"{traffic.name} did not drain in {limit} cycles")

    return {
        "cycles": cycle,
        "beats": beats,
        "issued": items,
        "dropped": dropped,
        "writer_view": trim(writer_view),
        "stored": trim(stored),
        "visible": trim(visible),
    }


def trim(histogram: list) -> list:
    last = max((i for i, value in enumerate(histogram) if value), default=0)
    return histogram[:last + 1]


def percentile(histogram: list, fraction: float) -> int:
    total = sum(histogram)
    limit = fraction * total
    running = 0
    for value, count in enumerate(histogram):
        running += count
        if running >= limit:
            return value
    return len(histogram) - 1


# Traffic that the workers inherit at fork
TRAFFIC = {}


def worker(job: dict) -> dict:
    started = time.time()
    traffic = TRAFFIC[job["traffic"]]
    result = simulate(traffic, job["slots"], job["loop"], job.get("depth"), job.get("saturate", False))
    result.update(job)
    result["seconds"] = round(time.time() - started, 1)
    label = f"{job['traffic']}, W={job['width']} L={job['loop']} slots={job['slots']}"
    label += " saturated" if job.get("saturate") else f" depth={job.get('depth') or 'unbounded'}"
    print(f"queueing: {label}: dropped {result['dropped']}, {result['cycles']} cycles, {result['seconds']} s", flush=True)
    return result


def configurations():
    # W, loop length L from issue to reuse, and the slot count
    yield 2, 6, 8
    yield 4, 6, 10
    yield 8, 6, 14
    yield 2, 7, 9

    # A stage added inside the loop without a slot for it
    yield 2, 7, 8


def summarize(results: list) -> dict:
    table = []
    for width, loop, slots in configurations():
        for traffic in ("random beats", "random packets"):
            mine = [r for r in results if r["traffic"] == traffic and r["slots"] == slots and r["loop"] == loop]
            unbounded = next(r for r in mine if not r.get("saturate") and r.get("depth") is None)
            saturated = next(r for r in mine if r.get("saturate"))
            row = {
                "traffic": traffic,
                "width": width,
                "loop": loop,
                "slots": slots,
                "visible_peak": len(unbounded["visible"]) - 1,
                "visible_p99999": percentile(unbounded["visible"], 0.99999),
                "stored_peak": len(unbounded["stored"]) - 1,
                "writer_peak": len(unbounded["writer_view"]) - 1,
                "writer_p99999": percentile(unbounded["writer_view"], 0.99999),
                "pclk_per_beat": round(unbounded["cycles"] / unbounded["beats"], 4),
                "saturated_pclk_per_beat": round(saturated["cycles"] / saturated["beats"], 4),
            }
            for depth in (8, 16, 32):
                run = next(r for r in mine if r.get("depth") == depth)
                row[f"dropped_{depth}"] = run["dropped"]
            table.append(row)
    return {"table": table}


def periodic_study(generator, trials: int, width: int, slots_list, depth: int) -> dict:
    """Lose beats on a 1500-byte packet of a short repeating pattern."""
    results = []
    for pattern in (bytes([0x47, 0x45, 0x54, 0x20]), bytes([0x0D, 0x0A])):
        for slots in slots_list:
            collided = 0
            lost = []
            for _ in range(trials):
                seeds = [int(s) for s in generator.integers(0, 1 << 32, size=18, dtype=np.uint64)]
                traffic = periodic_traffic(pattern, generator, seeds)
                run = simulate(traffic, slots, 6, depth)
                beat = np.frombuffer(pattern * (LANES // len(pattern)), dtype=np.uint8).reshape(1, LANES)
                addresses = set(h3_addresses(ngrams_of(beat), seeds)[0, 3:].tolist())
                clash = len({a >> 14 for a in addresses}) < len(addresses)
                collided += clash
                lost.append((clash, run["dropped"]))
            clashing = [value for clash, value in lost if clash]
            results.append({
                "pattern": pattern.hex(),
                "slots": slots,
                "trials": trials,
                "bank_collisions": collided,
                "trials_with_loss": sum(1 for _, value in lost if value),
                "loss_without_collision": sum(1 for clash, value in lost if value and not clash),
                "lost_min": min(clashing) if clashing else 0,
                "lost_max": max(clashing) if clashing else 0,
                "lost_mean": round(float(np.mean(clashing)), 1) if clashing else 0.0,
            })
            print(f"queueing: periodic {pattern.hex()} slots={slots}: {results[-1]}", flush=True)
    return {"width": width, "depth": depth, "patterns": results}


def rst_table(summary: dict) -> str:
    lines = []
    header = ["Traffic", "W", "L", "Slots", "Visible peak", "Stored peak", "Writer peak",
              "Writer 99.999%", "Lost at 8", "Lost at 16", "Lost at 32", "pclk per beat, saturated"]
    lines.append(" | ".join(header))
    for row in summary["table"]:
        lines.append(" | ".join(str(x) for x in [
            row["traffic"], row["width"], row["loop"], row["slots"], row["visible_peak"], row["stored_peak"],
            row["writer_peak"], row["writer_p99999"], row["dropped_8"], row["dropped_16"], row["dropped_32"],
            row["saturated_pclk_per_beat"]]))
    return "\n".join(lines)


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(description="Conflict window queueing study")
    parser.add_argument("--beats", type=int, default=1_000_000)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--trials", type=int, default=200, help="seed sets for each periodic pattern")
    parser.add_argument("--out", default="build/model/queueing.json")
    args = parser.parse_args(argv)

    # Build the traffic once, before the workers fork
    generator = np.random.default_rng(args.seed)
    seeds = [int(s) for s in generator.integers(0, 1 << 32, size=18, dtype=np.uint64)]
    print(f"queueing: hashing {args.beats} beats of each traffic", flush=True)
    TRAFFIC["random beats"] = random_traffic(args.beats, generator, seeds)
    TRAFFIC["random packets"] = random_traffic(args.beats, generator, seeds, packets=True)
    for traffic in TRAFFIC.values():
        print(f"queueing: {traffic.name}: {traffic.lookups / traffic.beats:.2f} lookups per beat", flush=True)

    jobs = []
    for width, loop, slots in configurations():
        for name in TRAFFIC:
            base = {"traffic": name, "width": width, "loop": loop, "slots": slots}
            jobs.append(dict(base, saturate=True))
            for depth in (None, 8, 16, 32):
                jobs.append(dict(base, depth=depth))

    with Pool(min(args.jobs, 4)) as pool:
        results = pool.map(worker, jobs, chunksize=1)

    summary = summarize(results)
    summary["periodic"] = periodic_study(generator, args.trials, 2, (8, 10), depth=16)
    summary["command"] = " ".join(["python3", "model/queueing.py"] + (argv if argv is not None else sys.argv[1:]))
    summary["seeds"] = seeds

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump({"summary": summary, "runs": results}, handle, indent=1)
    print(rst_table(summary))
    print(f"queueing: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
