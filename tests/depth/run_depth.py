#!/usr/bin/env python3
"""Line rate against reorder depth."""

import argparse
import csv
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
KIT_RAM = "platforms/asap7/verilog/fakeram_256x64.v"
CLOCK_GATE = ROOT / "tests" / "latency" / "icg_latch.v"
DEPTH_LINE = re.compile(r"(parameter\s+int\s+REORDER_DEPTH\s*=\s*)\d+")
LARGE_SOURCE = 4_000_000
WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
            "-Wno-TIMESCALEMOD", "-Wno-ZERODLY"]


def stream(command, log, prefix, timeout, cwd=ROOT):
    """Run a command, echo and keep its lines, and kill it at the timeout."""
    lines = []
    process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, cwd=cwd)
    timer = threading.Timer(timeout, process.kill)
    timer.start()
    try:
        for line in process.stdout:
            line = line.rstrip()
            lines.append(line)
            if prefix is not None:
                print(prefix + line, flush=True)
        process.wait()
    finally:
        expired = not timer.is_alive()
        timer.cancel()
    log.write_text("\n".join(lines) + "\n")
    return process.returncode, lines, expired


def write_models(folder, flow_home):
    """Write the SRAM and clock gate models, with the kit RAM's OR write corrected."""
    kit_ram = pathlib.Path(flow_home) / KIT_RAM
    if not kit_ram.is_file() or not CLOCK_GATE.is_file():
        return f"models not found ({kit_ram}, {CLOCK_GATE})"
    text = kit_ram.read_text()
    wrong = "mem[addr_in] <= (wd_in) | (mem[addr_in]);"
    if text.count(wrong) != 1:
        return f"write statement not found in {kit_ram}"

    # The kit model ORs each write into the old word, where the macro replaces it
    text = text.replace(wrong, "mem[addr_in] <= (wd_in);")
    models = folder / "models.sv"
    models.write_text(text + "\n" + CLOCK_GATE.read_text())
    return None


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

    # Collect the sources
    problem = write_models(folder, args.flow_home)
    if problem:
        return row, [problem]
    sources = [folder / "models.sv"]
    for name in design["files"]:
        path = folder / "pollock_pfe.sv" if name == "rtl/pollock_pfe.sv" else ROOT / name
        sources.append(path)
    sources += [ROOT / name for name in design["bench"]["files"]]
    sources.append(HERE / "depth_probe.sv")
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        return row, ["missing sources: " + " ".join(missing)]

    # Verilate and compile as the sign-off bench is built
    print(f"depth {depth}: building in {folder}", flush=True)
    started = time.monotonic()
    objects = folder / "obj"
    if objects.exists():
        shutil.rmtree(objects)
    command = ["verilator", "--timing", "--timescale", design["bench"]["timescale"]] + WARNINGS
    command += ["-DFUNCTIONAL", "-DUNIT_DELAY=", "--Mdir", str(objects), "--cc", "--main", "--exe",
                "--prefix", "Vbench", "--top-module", design["bench"]["top"], "-o", "bench",
                "--x-initial", "unique", "--x-assign", "unique",
                "--output-groups", "4", "--output-split-cfuncs", "1000"]
    command += ["-I" + str(ROOT / name) for name in design["bench"]["inc"]]
    command += ["-I" + str(ROOT / "rtl")] + [str(path) for path in sources]
    code, lines, expired = stream(command, folder / "verilate.log", None, args.build_timeout)
    if code != 0 or expired:
        print("\n".join(lines[-20:]))
        return row, [f"verilator exit {code}{', timed out' if expired else ''}, see {folder / 'verilate.log'}"]
    print(f"depth {depth}: verilated, compiling on {args.threads} jobs", flush=True)

    # Move the largest generated files to the unoptimized class, because gcc takes several minutes
    # on them at -O1. The sign-off bench build leaves its longest function unoptimized too.
    classes = objects / "Vbench_classes.mk"
    large = [path.stem for path in objects.glob("Vbench___024root__*.cpp")
             if path.stat().st_size > LARGE_SOURCE and not path.stem.endswith("Slow")]
    if large:
        with open(classes, "a") as handle:
            handle.write(f"\nVM_CLASSES_FAST := $(filter-out {' '.join(large)},$(VM_CLASSES_FAST))\n")
            handle.write(f"VM_CLASSES_SLOW += {' '.join(large)}\n")

    command = ["make", "-s", "-C", str(objects), "-f", "Vbench.mk", "-j", str(args.threads),
               "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]
    code, lines, expired = stream(command, folder / "compile.log", None, args.build_timeout)
    row["build_s"] = f"{time.monotonic() - started:.0f}"
    if code != 0 or expired:
        print("\n".join(lines[-20:]))
        return row, [f"compile exit {code}{', timed out' if expired else ''}, see {folder / 'compile.log'}"]
    print(f"depth {depth}: built in {row['build_s']} s", flush=True)

    # Run the workload with the first clock's period last, as sign-off does
    period = design["clocks"][0]["period_ns"]
    command = [str(objects / "bench"), f"+verilator+seed+{args.seed}",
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
