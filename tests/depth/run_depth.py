#!/usr/bin/env python3
"""Line rate against reorder depth."""

import argparse
import csv
import json
import os
import pathlib
import re
import shutil
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(ROOT / "tests"))

from bench_build import build_bench, collect_sources, stream

DEPTH_LINE = re.compile(r"(parameter\s+int\s+REORDER_DEPTH\s*=\s*)\d+")


def run_depth(depth, args, design, folder):
    """Build and run the workload at one depth; return its row and the reasons it fails."""
    row = {"depth": depth, "pclk_per_beat": "", "dropped_beats": "", "beats": "",
           "build_s": "", "run_s": "", "result": "FAIL"}
    failures = []
    folder.mkdir(parents=True, exist_ok=True)

    # Write a copy of the top with the depth as its default. The testbench instantiates the top
    # without parameters, and Verilator's -G reaches only the simulation top.
    top = ROOT / "rtl" / "pollock_pfe.sv"
    text, count = DEPTH_LINE.subn(lambda match: match.group(1) + str(depth), top.read_text())
    if count != 1:
        return row, [f"{count} REORDER_DEPTH defaults in {top}"]
    (folder / "pollock_pfe.sv").write_text(text)

    # Collect the sources and build
    sources, problem = collect_sources(design, folder, args.flow_home,
                                       {"rtl/pollock_pfe.sv": folder / "pollock_pfe.sv"},
                                       [HERE / "depth_probe.sv"])
    if problem:
        return row, [problem]
    bench, seconds, problem = build_bench(f"depth {depth}", folder, design, sources,
                                          args.threads, args.build_timeout)
    if seconds is not None:
        row["build_s"] = seconds
    if problem:
        return row, [problem]

    # Run the workload with the first clock's period last, as sign-off does
    period = design["clocks"][0]["period_ns"]
    command = [str(bench), f"+verilator+seed+{args.seed}",
               "+test=workload", f"+seed={args.seed}", f"+period_ns={period}"]
    print(f"depth {depth}: running {' '.join(command)}", flush=True)
    started = time.monotonic()
    code, lines, expired = stream(command, folder / "run.log", f"  [{depth}] ", args.run_timeout)
    row["run_s"] = f"{time.monotonic() - started:.1f}"
    if expired:
        failures.append(f"run timed out after {args.run_timeout} s")
    if code != 0:
        failures.append(f"run exit {code}")

    # Judge the bench's own verdict
    if "BENCH PASS" not in lines:
        failures.append("no BENCH PASS line")
    errors = [line for line in lines
              if "BENCH FAIL" in line or "%Error" in line or "Assertion failed" in line]
    if errors:
        failures.append(f"{len(errors)} error lines, first: {errors[0].strip()}")

    # Parse the figures
    patterns = {
        "probe": r"^DEPTH reorder (\d+)$",
        "pclk_per_beat": r"^FIGURE pclk_per_beat ([0-9.]+)$",
        "dropped_beats": r"^FIGURE dropped_beats (\d+)$",
        "beats": r"workload: (\d+) beats queued at line rate$",
    }
    found = {}
    for key, pattern in patterns.items():
        values = [match.group(1) for line in lines for match in [re.search(pattern, line)] if match]
        if len(values) != 1:
            failures.append(f"{len(values)} lines for {key}")
        else:
            found[key] = values[0]
    for key in ("pclk_per_beat", "dropped_beats", "beats"):
        row[key] = found.get(key, "")

    # Check the depth reached the conflict window and the figures meet the bounds
    if "probe" in found and int(found["probe"]) != depth:
        failures.append(f"conflict window built at depth {found['probe']}")
    if "pclk_per_beat" in found and float(found["pclk_per_beat"]) > args.limit:
        failures.append(f"{found['pclk_per_beat']} pclk cycles per beat, over {args.limit}")
    if "dropped_beats" in found and int(found["dropped_beats"]) != 0:
        failures.append(f"{found['dropped_beats']} beats lost")
    if not failures:
        row["result"] = "PASS"
    return row, failures


def main():
    parser = argparse.ArgumentParser(description="Measure line rate of pollock_pfe at several reorder depths.")
    parser.add_argument("--out", default=str(ROOT / "build" / "depth"), help="build and result folder")
    parser.add_argument("--depths", type=int, nargs="+", default=[2, 4, 8], help="REORDER_DEPTH values")
    parser.add_argument("--limit", type=float, default=1.5, help="most pclk cycles per beat")
    parser.add_argument("--seed", type=int, default=1, help="seed of the workload run")
    parser.add_argument("--threads", type=int, default=3, help="compile jobs")
    parser.add_argument("--build-timeout", type=int, default=1200, help="seconds for each build step")
    parser.add_argument("--run-timeout", type=float, default=300, help="seconds for each run")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        help="OpenROAD-flow-scripts folder with the kit RAM model")
    args = parser.parse_args()

    # Check the depths before building anything
    outside = [depth for depth in args.depths if not 2 <= depth <= 8]
    if outside:
        print("DEPTH FAIL depths outside 2 to 8:", " ".join(str(depth) for depth in outside))
        return 1
    for tool in ("verilator", "make"):
        if shutil.which(tool) is None:
            print(f"DEPTH FAIL {tool} not found")
            return 1
    design = json.loads((ROOT / "design.json").read_text())
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Build and run each depth
    rows = []
    failed = False
    for depth in args.depths:
        row, failures = run_depth(depth, args, design, out / f"depth{depth}")
        rows.append(row)
        for failure in failures:
            print(f"depth {depth}: FAIL {failure}", flush=True)
        if failures:
            failed = True
        else:
            print(f"depth {depth}: PASS {row['pclk_per_beat']} pclk cycles per beat, "
                  f"{row['dropped_beats']} beats lost of {row['beats']}", flush=True)

    # Write the table
    fields = ["depth", "pclk_per_beat", "dropped_beats", "beats", "build_s", "run_s", "result"]
    with open(out / "line_rate.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=fields)
        writer.writeheader()
        writer.writerows(rows)
    print()
    print(" ".join(f"{field:>14}" for field in fields))
    for row in rows:
        print(" ".join(f"{str(row[field]):>14}" for field in fields))
    print("table written to", out / "line_rate.csv")

    if failed:
        print(f"DEPTH FAIL limit {args.limit} pclk cycles per beat, no beat lost")
        return 1
    print(f"DEPTH PASS limit {args.limit} pclk cycles per beat, no beat lost")
    return 0


if __name__ == "__main__":
    sys.exit(main())
