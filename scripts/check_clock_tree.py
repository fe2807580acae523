#!/usr/bin/env python3
"""Clock skew and insertion delay of Pollock-PFE"""

import argparse
import csv
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
ARRIVALS_TCL = os.path.join(ROOT, "scripts", "clock_tree_arrivals.tcl")
CLOCKS = ["lclk", "pclk"]
SRAM_COUNT = 18
COLUMNS = ["mode", "corner", "clock", "sinks", "min_ps", "max_ps", "skew_ps", "insertion_ps",
           "derated_min_ps", "derated_max_ps", "derated_skew_ps", "verdict"]


def cannot_run(message):
    # Exit 2 so that a pending target never hides a check that did not run
    print(message, file=sys.stderr)
    sys.exit(2)


def find_openroad():
    for candidate in (shutil.which("openroad"), "/opt/orfs/tools/install/OpenROAD/bin/openroad"):
        if candidate and os.access(candidate, os.X_OK):
            return candidate
    cannot_run("check_clock_tree: openroad not found, so the check cannot run")


def run_session(openroad, threads, env, log_path):
    started = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run([openroad, "-no_init", "-no_splash", "-exit", "-threads", str(threads), ARRIVALS_TCL],
                                env=env, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    return result.returncode, time.time() - started


def read_session(path):
    session = {"checks": {}, "unparsed": [], "unclocked": [], "groups": {}, "parasitics": None, "segments": []}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        if kind == "# parasitics":
            session["parasitics"] = fields[1]
        elif kind == "check":
            session["checks"][fields[1]] = int(fields[2])
        elif kind == "unparsed":
            session["unparsed"].append(fields[1])
        elif kind == "unclocked":
            session["unclocked"].append(fields[1])
        elif kind == "segment" and len(fields) == 7:
            session["segments"].append(fields[1:])
        elif kind == "sinks" and fields[3] == "0":
            session["groups"][(fields[1], fields[2])] = None
        elif kind == "sinks" and len(fields) == 11:
            count, low, high, late_low, late_high, early_low = fields[3:9]
            session["groups"][(fields[1], fields[2])] = {
                "sinks": int(count), "min": float(low), "max": float(high),
                "late_min": float(late_low), "late_max": float(late_high), "early_min": float(early_low),
                "earliest": fields[9], "latest": fields[10]}
        else:
            raise ValueError(f"unparsed line in {path}: {line.strip()}")
    return session


def combine(groups):
    present = [group for group in groups if group]
    if not present:
        return None
    return {
        "sinks": sum(group["sinks"] for group in present),
        "min": min(group["min"] for group in present),
        "max": max(group["max"] for group in present),
        "late_min": min(group["late_min"] for group in present),
        "late_max": max(group["late_max"] for group in present),
        "early_min": min(group["early_min"] for group in present),
    }


def main():
    parser = argparse.ArgumentParser(description="Measure clock skew and insertion delay per mode and corner")
    parser.add_argument("--odb", required=True, help="database with the built clock tree")
    parser.add_argument("--out", required=True, help="folder for the table and the session logs")
    parser.add_argument("--modes", nargs="+", default=["func", "capture"])
    parser.add_argument("--corners", nargs="+", default=["SS", "TT", "FF"])
    parser.add_argument("--spef-dir", help="folder with CORNER.spef for each corner")
    parser.add_argument("--extract", action="store_true", help="extract the database with OpenRCX when no SPEF is given")
    parser.add_argument("--skew-limit", type=float, default=80.0, help="ps")
    parser.add_argument("--insertion-limit", type=float, default=350.0, help="ps")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    openroad = find_openroad()
    odb_path = os.path.abspath(args.odb)
    os.makedirs(args.out, exist_ok=True)
    failures = []
    broken = []
    if not os.path.exists(odb_path):
        cannot_run(f"check_clock_tree: {odb_path} is missing, so the check cannot run")
    print(f"check_clock_tree: database {odb_path}")

    # Choose the parasitics of each corner
    spef = {}
    if args.spef_dir:
        for corner in args.corners:
            path = os.path.abspath(os.path.join(args.spef_dir, f"{corner}.spef"))
            if not os.path.exists(path):
                failures.append(f"{path} is missing")
            elif os.path.getmtime(path) < os.path.getmtime(odb_path):
                failures.append(f"{path} is older than the database")
            else:
                spef[corner] = path
        if failures:
            for failure in failures:
                print(f"FAIL: {failure}")
            sys.exit(2)
    elif args.extract:
        path = os.path.abspath(os.path.join(args.out, "rcx.spef"))
        env = dict(os.environ, PFE_ROOT=ROOT, PFE_CLOCK_ODB=odb_path, PFE_CLOCK_EXTRACT=path,
                   PFE_CLOCK_MODE="func", PFE_CLOCK_CORNER="TT", PFE_CLOCK_OUT=os.devnull)
        if os.path.exists(path):
            os.remove(path)
        print("check_clock_tree: extracting parasitics with OpenRCX")
        code, seconds = run_session(openroad, args.threads, env, os.path.join(args.out, "extract.log"))
        print(f"check_clock_tree: extraction took {seconds:.0f} s")
        if code != 0 or not os.path.exists(path):
            cannot_run(f"check_clock_tree: extraction failed, see {args.out}/extract.log")
        spef = {corner: path for corner in args.corners}

    # Measure each mode and corner in its own session
    rows = []
    details = []
    stages = []
    timings = []
    for mode in args.modes:
        for corner in args.corners:
            label = f"{mode} {corner}"
            table = os.path.join(args.out, f"{mode}_{corner}.tsv")
            if os.path.exists(table):
                os.remove(table)
            env = dict(os.environ, PFE_ROOT=ROOT, PFE_CLOCK_ODB=odb_path, PFE_CLOCK_MODE=mode,
                       PFE_CLOCK_CORNER=corner, PFE_CLOCK_OUT=os.path.abspath(table))
            env.pop("PFE_CLOCK_SPEF", None)
            env.pop("PFE_CLOCK_EXTRACT", None)
            if corner in spef:
                env["PFE_CLOCK_SPEF"] = spef[corner]
            print(f"check_clock_tree: {label} running")
            code, seconds = run_session(openroad, args.threads, env, os.path.join(args.out, f"{mode}_{corner}.log"))
            timings.append((mode, corner, seconds))
            if code != 0 or not os.path.exists(table):
                failures.append(f"{label}: session failed (exit {code}), see {mode}_{corner}.log")
                broken.append(label)
                print(f"FAIL: {failures[-1]}")
                continue
            try:
                session = read_session(table)
            except ValueError as error:
                failures.append(f"{label}: {error}")
                print(f"FAIL: {failures[-1]}")
                continue
            print(f"check_clock_tree: {label} done in {seconds:.0f} s on {session['parasitics']}")

            # Check the session's own counts
            checks = session["checks"]
            problems = []
            for clock in CLOCKS:
                if checks.get(f"occ_gate_{clock}") != 1:
                    problems.append(f"the {clock} OCC gate passes no {clock} edge")
            if checks.get("sram_pins") != SRAM_COUNT or checks.get("sram_pins_on_pclk") != SRAM_COUNT:
                problems.append(f"{checks.get('sram_pins_on_pclk')} of {checks.get('sram_pins')} SRAM clock pins on pclk, "
                                f"against {SRAM_COUNT}")
            if checks.get("unclocked", 1):
                problems.append(f"{checks.get('unclocked')} sinks without a clock, first {session['unclocked'][:4]}")
            if checks.get("tclk_on_functional_sinks", 1):
                problems.append(f"tclk reaches {checks.get('tclk_on_functional_sinks')} lclk or pclk sinks")
            if checks.get("unannotated_drivers", 1):
                problems.append(f"{checks.get('unannotated_drivers')} drivers without parasitics in the SPEF")
            if session["unparsed"]:
                problems.append(f"{len(session['unparsed'])} unparsed arrival tags, first {session['unparsed'][0]}")
            for problem in problems:
                failures.append(f"{label}: {problem}")
                print(f"FAIL: {failures[-1]}")

            # Keep the stage arrivals of func
            if mode == "func":
                previous = {}
                for clock, which, kind, name, master, arrival in session["segments"]:
                    value = float(arrival)
                    step = value - previous.get((clock, which), 0.0)
                    previous[(clock, which)] = value
                    stages.append(f"{corner:3s} {clock:5s} {which:8s} {kind:16s} {value:8.1f} {step:7.1f}   {name} ({master})")

            # Judge each clock over all its sinks
            for clock in CLOCKS:
                tree = session["groups"].get((clock, "tree"))
                occ = session["groups"].get((clock, "occ"))
                total = combine([tree, occ])
                if total is None:
                    failures.append(f"{label}: {clock} has no sinks")
                    print(f"FAIL: {failures[-1]}")
                    rows.append({"mode": mode, "corner": corner, "clock": clock, "sinks": 0, "verdict": "FAIL"})
                    continue
                skew = total["max"] - total["min"]
                insertion = total["max"]
                verdict = "pass" if skew <= args.skew_limit and insertion <= args.insertion_limit and not problems else "FAIL"
                if skew > args.skew_limit:
                    failures.append(f"{label}: {clock} skew {skew:.1f} ps over {args.skew_limit:g} ps")
                if insertion > args.insertion_limit:
                    failures.append(f"{label}: {clock} insertion {insertion:.1f} ps over {args.insertion_limit:g} ps")
                rows.append({
                    "mode": mode, "corner": corner, "clock": clock, "sinks": total["sinks"],
                    "min_ps": f"{total['min']:.1f}", "max_ps": f"{total['max']:.1f}",
                    "skew_ps": f"{skew:.1f}", "insertion_ps": f"{insertion:.1f}",
                    "derated_min_ps": f"{total['early_min']:.1f}", "derated_max_ps": f"{total['late_max']:.1f}",
                    "derated_skew_ps": f"{total['late_max'] - total['late_min']:.1f}", "verdict": verdict})
                for group, figures in (("tree", tree), ("occ", occ)):
                    if figures:
                        details.append(f"{mode:8s} {corner:3s} {clock:5s} {group:5s} {figures['sinks']:6d} "
                                       f"{figures['min']:8.1f} {figures['max']:8.1f} {figures['max'] - figures['min']:8.1f}"
                                       f"   earliest {figures['earliest']}, latest {figures['latest']}")

    # Write the table
    with open(os.path.join(args.out, "clock_tree.csv"), "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=COLUMNS, restval="")
        writer.writeheader()
        writer.writerows(rows)

    parasitics = "SPEF " + ", ".join(sorted(set(spef.values()))) if spef else "placement estimates"
    lines = [f"Database: {odb_path}", f"Parasitics: {parasitics}",
             f"Limits: skew {args.skew_limit:g} ps, insertion {args.insertion_limit:g} ps, judged on plain arrivals "
             "(no derate, no uncertainty) over every flop and SRAM clock pin of the clock", "",
             f"{'mode':8s} {'corner':6s} {'clock':5s} {'sinks':>6s} {'min':>8s} {'max':>8s} {'skew':>8s} {'insert':>8s}"
             f" {'d_min':>8s} {'d_max':>8s} {'d_skew':>8s}  verdict"]
    for row in rows:
        lines.append(f"{row['mode']:8s} {row['corner']:6s} {row['clock']:5s} {row['sinks']:6d} "
                     + " ".join(f"{row.get(column, ''):>8s}" for column in COLUMNS[4:11]) + f"  {row['verdict']}")
    lines += ["", "Arrivals by group (plain, ps): tree behind the OCC, occ for the OCC's own flops on the raw clock"]
    lines += details
    lines += ["", "Stages from the clock pin to the latest and earliest sink of the tree in func (plain, ps): arrival, step"]
    lines += stages
    lines += ["", "Session times"]
    lines += [f"{mode:8s} {corner:3s} {seconds:6.0f} s" for mode, corner, seconds in timings]
    lines += ["", f"{len(failures)} failures"] + [f"FAIL: {failure}" for failure in failures]
    report = "\n".join(lines) + "\n"
    with open(os.path.join(args.out, "clock_tree.txt"), "w") as handle:
        handle.write(report)
    print(report, end="")
    sys.exit(2 if broken else 1 if failures else 0)


if __name__ == "__main__":
    main()
