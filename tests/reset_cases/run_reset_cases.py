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

# Test, seed and the note that opens the step behind +reset_cases
CASES = [
    ("resets", 7, "resets: prst_n alone across a table write"),
    ("sweep", 8, "sweep: overlapping lrst_n and prst_n, enabled straight after prst_n"),
]

# Name, test, seed, plusarg and step note of the cases with a plusarg of their own
NAMED_CASES = [
    ("prst_access", "sweep", 8, "+prst_access", "sweep: register accesses raised after prst_n falls"),
]


def run_case(bench, test, seed, step, period, folder, timeout, name=None, plusarg="+reset_cases"):
    """Run one case; return PASS, FAIL or ERROR, its BENCH line and a reason where one is known."""
    name = name or test

    # Seed Verilator's unique X values with 1, as sign-off does for every bench run
    command = [str(bench), "+verilator+seed+1", f"+test={test}", f"+seed={seed}",
               plusarg, f"+period_ns={period}"]
    print(f"{name}: running {' '.join(command)}", flush=True)
    started = time.monotonic()
    code, lines, expired = stream(command, folder / f"{name}.log", f"  [{name}] ", timeout)
    print(f"{name}: finished in {time.monotonic() - started:.1f} s", flush=True)

    # Judge the bench's own verdict
    verdicts = [line.strip() for line in lines if "BENCH PASS" in line or "BENCH FAIL" in line]
    reached = any(line.endswith(step) for line in lines)
    errors = [line for line in lines if "%Error" in line or "Assertion failed" in line]
    if expired:
        return "ERROR", "", f"run timed out after {timeout} s"
    if len(verdicts) != 1:
        return "ERROR", "", f"{len(verdicts)} BENCH lines, run exit {code}"
    verdict = verdicts[0]
    if "BENCH FAIL" in verdict:
        return "FAIL", verdict, None if reached else "failed before the reset step"
    if code != 0 or errors:
        return "ERROR", verdict, f"run exit {code}, {len(errors)} error lines"

    # A pass counts only if the step behind +reset_cases ran
    if not reached:
        return "ERROR", verdict, "the reset step did not run"
    return "PASS", verdict, None


def main():
    parser = argparse.ArgumentParser(description="Run the reset cases that the frozen RTL fails.")
    parser.add_argument("--out", default=str(ROOT / "build" / "reset_cases"), help="build and result folder")
    parser.add_argument("--cases", nargs="+", choices=[case[0] for case in CASES + NAMED_CASES],
                        default=[case[0] for case in CASES + NAMED_CASES], help="cases to run")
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

    # Run each case with the first clock's period last, as sign-off does
    period = design["clocks"][0]["period_ns"]
    rows = []
    for test, seed, step in CASES:
        if test not in args.cases:
            continue
        status, verdict, reason = run_case(bench, test, seed, step, period, out, args.run_timeout)
        summary = " ".join(part for part in (status, verdict, f"({reason})" if reason else "") if part)
        rows.append((test, seed, status, summary))
        print(f"{test}: {summary}", flush=True)
    for name, test, seed, plusarg, step in NAMED_CASES:
        if name not in args.cases:
            continue
        status, verdict, reason = run_case(bench, test, seed, step, period, out, args.run_timeout,
                                           name, plusarg)
        summary = " ".join(part for part in (status, verdict, f"({reason})" if reason else "") if part)
        rows.append((name, seed, status, summary))
        print(f"{name}: {summary}", flush=True)

    # Write the results
    lines = [f"{test} seed {seed}: {summary}" for test, seed, _, summary in rows]
    if replaced:
        lines.append("replaced: " + " ".join(f"{name}={path}" for name, path in replaced.items()))
    result.write_text("\n".join(lines) + "\n")
    print()
    print("\n".join(lines))
    print("results written to", result)

    statuses = [row[2] for row in rows]
    failing = [row[0] for row in rows if row[2] == "FAIL"]
    if "ERROR" in statuses:
        print("RESET CASES ERROR", " ".join(row[0] for row in rows if row[2] == "ERROR"), "could not be judged")
        return 2
    if failing:
        print(f"RESET CASES FAIL {len(failing)} of {len(rows)}: {' '.join(failing)}")
        return 1
    print(f"RESET CASES PASS {len(rows)} of {len(rows)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
