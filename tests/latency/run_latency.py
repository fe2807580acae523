#!/usr/bin/env python3
"""Conflict-free latency from the FIFO read to the hand-off port."""

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
MODELS = ["fakeram_256x64.v", "icg_latch.v"]
THREADS = 2


def main():
    parser = argparse.ArgumentParser(description="Measure the conflict-free latency of pollock_pfe.")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder with the RTL sources")
    parser.add_argument("--out", default=str(ROOT / "build" / "latency"), help="build folder")
    parser.add_argument("--limit", type=int, default=18, help="most pclk cycles allowed")
    parser.add_argument("--seed", type=int, default=1, help="random seed of the payload")
    args = parser.parse_args()

    # Find the tools
    if shutil.which("verilator") is None:
        print("LATENCY FAIL verilator not found")
        return 1

    # Collect the sources from the design description
    design = json.loads((ROOT / "design.json").read_text())
    rtl = pathlib.Path(args.rtl)
    sources = [rtl / pathlib.Path(name).name for name in design["files"]]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        print("LATENCY FAIL missing sources:", " ".join(missing))
        return 1

    # Build the bench
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "-j", str(THREADS),
               "--top-module", "latency_tb", "--Mdir", str(out / "obj"),
               "-Wno-lint", "-Wno-style", "-Wno-INITIALDLY",
               "--x-assign", "unique", "--x-initial", "unique"]
    command += [str(HERE / "latency_tb.sv")] + [str(HERE / name) for name in MODELS]
    command += [str(path) for path in sources]
    print("building latency bench from", rtl)
    built = subprocess.run(command, capture_output=True, text=True)
    (out / "build.log").write_text(built.stdout + built.stderr)
    if built.returncode != 0:
        print(built.stderr[-4000:])
        print("LATENCY FAIL build, see", out / "build.log")
        return 1

    # Run it, echoing progress
    binary = out / "obj" / "Vlatency_tb"
    run_command = [str(binary), f"+limit={args.limit}", f"+verilator+seed+{args.seed}",
                   "+verilator+rand+reset+2"]
    print("running", " ".join(run_command))
    lines = []
    try:
        run = subprocess.Popen(run_command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True, cwd=out)
        for line in run.stdout:
            line = line.rstrip()
            lines.append(line)
            print("  " + line, flush=True)
        run.wait(timeout=120)
    except subprocess.TimeoutExpired:
        run.kill()
        print("LATENCY FAIL simulation timed out")
        return 1
    (out / "run.log").write_text("\n".join(lines) + "\n")

    # Judge the result
    verdicts = [line for line in lines if line.startswith("LATENCY ")]
    errors = [line for line in lines if line.startswith("ERROR")]
    passed = (run.returncode == 0 and len(verdicts) == 1
              and verdicts[0].startswith("LATENCY PASS") and not errors)
    if not passed:
        print(f"LATENCY FAIL {len(errors)} errors, exit code {run.returncode}")
        return 1
    print(verdicts[0])
    return 0


if __name__ == "__main__":
    sys.exit(main())
