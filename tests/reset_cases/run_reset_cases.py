#!/usr/bin/env python3
"""Reset cases of the testbench."""

import argparse
import json
import os
import pathlib
import shutil
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "tests"))

from bench_build import build_bench, collect_sources, stream

# Name, test, seed, the note that opens the case's step and the note that opens the step after it
CASES = [
    ("table_write", "resets", 7, "resets: prst_n alone across a table write", "test resets done"),
    ("prst_access", "sweep", 8, "sweep: register accesses raised after prst_n falls",
     "sweep: lrst_n across a beat crossing"),
    ("early_enable", "sweep", 8, "sweep: overlapping lrst_n and prst_n, enabled straight after prst_n",
     "sweep: lrst_n again 0 to 12 lclk cycles after a joint reset"),
    ("lrst_again", "sweep", 8, "sweep: lrst_n again 0 to 12 lclk cycles after a joint reset", "test sweep done"),
]


def note_index(lines, note):
    """Index of the first bench note that begins with note, or None."""
    for index, line in enumerate(lines):
        if line.startswith("[") and "] " in line and line.split("] ", 1)[1].startswith(note):
            return index
    return None


def run_test(bench, test, seed, period, folder, timeout):
    """Run one bench test; return its lines, the index of its BENCH line and a reason it can't be judged."""
    name = f"{test}_seed{seed}"

    # Seed Verilator's unique X values with 1, as sign-off does for every bench run
    command = [str(bench), "+verilator+seed+1", f"+test={test}", f"+seed={seed}", f"+period_ns={period}"]
    print(f"{name}: running {' '.join(command)}", flush=True)
    started = time.monotonic()
    code, lines, expired = stream(command, folder / f"{name}.log", f"  [{name}] ", timeout)
    print(f"{name}: finished in {time.monotonic() - started:.1f} s", flush=True)

    # Find the bench's own verdict
    verdicts = [index for index, line in enumerate(lines) if "BENCH PASS" in line or "BENCH FAIL" in line]
    errors = [line for line in lines if "%Error" in line or "Assertion failed" in line]
    if expired:
        return lines, None, f"run timed out after {timeout} s"
    if len(verdicts) != 1:
        return lines, None, f"{len(verdicts)} BENCH lines, run exit {code}"
    if "BENCH PASS" in lines[verdicts[0]] and (code != 0 or errors):
        return lines, None, f"run exit {code}, {len(errors)} error lines"
    return lines, verdicts[0], None


def judge_case(lines, verdict, problem, opening, closing):
    """Return PASS, FAIL or ERROR for the step between two notes, its BENCH line and a reason."""
    if verdict is None:
        return "ERROR", "", problem
    text = lines[verdict].strip()
    start = note_index(lines, opening)
    end = note_index(lines, closing)

    # A step passes once the note after it is printed, and fails if the bench stopped inside it
    if start is not None and end is not None and start < end < verdict:
        return "PASS", "step done", None
    if "BENCH FAIL" in text:
        if start is None:
            return "ERROR", text, "the run failed before the step"
        return "FAIL", text, None
    return "ERROR", text, "the step did not run"


def main():
    parser = argparse.ArgumentParser(description="Run the reset cases of the testbench.")
    parser.add_argument("--out", default=str(ROOT / "build" / "reset_cases"), help="build and result folder")
    parser.add_argument("--cases", nargs="+", choices=[case[0] for case in CASES],
                        default=[case[0] for case in CASES], help="cases to run")
    parser.add_argument("--replace", action="append", default=[], metavar="FILE",
                        help="use FILE in place of the design file with the same name")
    parser.add_argument("--threads", type=int, default=3, help="compile jobs")
    parser.add_argument("--build-timeout", type=int, default=1200, help="seconds for each build step")
    parser.add_argument("--run-timeout", type=float, default=600, help="seconds for each run")
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                        help="OpenROAD-flow-scripts folder with the kit RAM model")
    args = parser.parse_args()
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    result = out / "reset_cases.txt"
    result.unlink(missing_ok=True)

    # Check the tools and the replaced files
    for tool in ("verilator", "make"):
        if shutil.which(tool) is None:
            print(f"RESET CASES ERROR {tool} not found")
            return 2
    design = json.loads((ROOT / "design.json").read_text())
    replaced = {}
    for path in args.replace:
        path = pathlib.Path(path).resolve()
        names = [name for name in design["files"] if pathlib.Path(name).name == path.name]
        if len(names) != 1 or not path.is_file():
            print(f"RESET CASES ERROR {path} replaces no design file")
            return 2
        replaced[names[0]] = path
        print(f"using {path} for {names[0]}", flush=True)

    # Build the bench at the default reorder depth
    sources, problem = collect_sources(design, out, args.flow_home, replaced, [])
    if problem:
        print(f"RESET CASES ERROR {problem}")
        return 2
    bench, _, problem = build_bench("reset cases", out, design, sources, args.threads, args.build_timeout)
    if problem:
        print(f"RESET CASES ERROR {problem}")
        return 2

    # Run each test once with the first clock's period last, as sign-off does, and judge its cases
    period = design["clocks"][0]["period_ns"]
    chosen = [case for case in CASES if case[0] in args.cases]
    runs = {}
    rows = []
    for name, test, seed, opening, closing in chosen:
        if (test, seed) not in runs:
            runs[(test, seed)] = run_test(bench, test, seed, period, out, args.run_timeout)
        status, verdict, reason = judge_case(*runs[(test, seed)], opening, closing)
        summary = " ".join(part for part in (status, verdict, f"({reason})" if reason else "") if part)
        rows.append((name, test, seed, status, summary))
        print(f"{name}: {summary}", flush=True)

    # Write the results
    lines = [f"{name} (test {test}, seed {seed}): {summary}" for name, test, seed, _, summary in rows]
    if replaced:
        lines.append("replaced: " + " ".join(f"{name}={path}" for name, path in replaced.items()))
    result.write_text("\n".join(lines) + "\n")
    print()
    print("\n".join(lines))
    print("results written to", result)

    statuses = [row[3] for row in rows]
    failing = [row[0] for row in rows if row[3] == "FAIL"]
    if "ERROR" in statuses:
        print("RESET CASES ERROR", " ".join(row[0] for row in rows if row[3] == "ERROR"), "could not be judged")
        return 2
    if failing:
        print(f"RESET CASES FAIL {len(failing)} of {len(rows)}: {' '.join(failing)}")
        return 1
    print(f"RESET CASES PASS {len(rows)} of {len(rows)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
