#!/usr/bin/env python3
"""Threshold-voltage mix of Pollock-PFE"""

import argparse
import collections
import glob
import gzip
import os
import re
import shutil
import sys

LIB_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
PHYSICAL_PREFIXES = ("TAPCELL", "FILLER", "DECAP")
TIE_PREFIXES = ("TIEHI", "TIELO")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def needs_openroad(path):
    return path.endswith(".odb")


if __name__ == "__main__" and any(needs_openroad(arg) for arg in sys.argv[1:]):
    try:
        import odb
    except ImportError:
        openroad = shutil.which("openroad")
        if openroad is None:
            print("check_cells: openroad not found, so the check cannot run", file=sys.stderr)
            sys.exit(2)
        os.execv(openroad, [openroad, "-exit", "-no_init", "-no_splash", "-python", *sys.argv])


def base_name(master):
    return re.sub(r"_(R|L|SL)$", "", master)


def read_buffers(lib_dir):
    """Base names of single-input cells whose output copies the input."""
    files = sorted(glob.glob(os.path.join(lib_dir, "asap7sc7p5t_*_RVT_TT_nldm_2*.lib*")))
    if not files:
        print(f"check_cells: no RVT TT Liberty in {lib_dir}, so the check cannot run", file=sys.stderr)
        sys.exit(2)
    buffers = set()
    known = set()
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        pins = {}
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    if cell:
                        known.add(base_name(cell))
                        if is_buffer(pins):
                            buffers.add(base_name(cell))
                    cell, pin, pins = match.group(1), None, {}
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    pins[pin] = {}
                    continue
                match = re.match(r"\s*(direction|function)\s*:\s*\"?([^\";]+)\"?\s*;", line)
                if match and pin:
                    pins[pin][match.group(1)] = match.group(2).strip()
        if cell:
            known.add(base_name(cell))
            if is_buffer(pins):
                buffers.add(base_name(cell))
    return buffers, known


def is_buffer(pins):
    inputs = [name for name, pin in pins.items() if pin.get("direction") == "input"]
    outputs = [pin for pin in pins.values() if pin.get("direction") == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return False
    function = outputs[0].get("function", "").replace("(", "").replace(")", "").replace(" ", "")
    return function == inputs[0]


def masters_from_odb(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    masters = collections.Counter()
    macros = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock():
            macros[master.getName()] += 1
        else:
            masters[master.getName()] += 1
    return masters, macros


def masters_from_netlist(path):
    masters = collections.Counter()
    macros = collections.Counter()
    text = open(path).read()
    for match in re.finditer(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", text, re.M):
        master = match.group(1)
        if master in KEYWORDS:
            continue
        if master.startswith("fakeram"):
            macros[master] += 1
        else:
            masters[master] += 1
    return masters, macros


def flavour(master):
    match = re.search(r"_ASAP7_75t_(R|L|SL)$", master)
    return FLAVOURS[match.group(1)] if match else None


def share(counts, total):
    return counts["SLVT"] / total if total else 0.0


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a database or netlist by threshold voltage")
    parser.add_argument("--limit", type=float, default=32.0, help="largest SLVT share in percent")
    parser.add_argument("--lib-dir", default=LIB_DIR)
    parser.add_argument("--out", help="file for the counts")
    parser.add_argument("design", help="final database (.odb) or netlist (.v)")
    args = parser.parse_args()

    if not os.path.exists(args.design):
        print(f"check_cells: {args.design} is missing, so the check cannot run", file=sys.stderr)
        sys.exit(2)
    print(f"check_cells: reading {args.design}")
    masters, macros = masters_from_odb(args.design) if needs_openroad(args.design) else masters_from_netlist(args.design)
    if not masters:
        print(f"check_cells: no cells found in {args.design}", file=sys.stderr)
        sys.exit(2)
    print(f"check_cells: reading buffer functions from {args.lib_dir}")
    buffers, known = read_buffers(args.lib_dir)

    # Sort the instances
    physical = collections.Counter()
    standard = collections.Counter()
    logic = collections.Counter()
    unknown = collections.Counter()
    repeaters = 0
    for master, count in masters.items():
        if master.startswith(PHYSICAL_PREFIXES):
            physical[flavour(master) or "other"] += count
            continue
        vt = flavour(master)
        if vt is None or base_name(master) not in known:
            unknown[master] += count
            continue
        standard[vt] += count
        if master.startswith(TIE_PREFIXES) or base_name(master) in buffers:
            repeaters += count
            continue
        logic[vt] += count

    standard_total = sum(standard.values())
    logic_total = sum(logic.values())
    lines = [
        f"design {os.path.abspath(args.design)}",
        f"{'group':16s} {'cells':>8s} {'LVT':>8s} {'RVT':>8s} {'SLVT':>8s} {'SLVT %':>8s}",
    ]
    for name, counts, total in (("standard cells", standard, standard_total), ("logic cells", logic, logic_total)):
        lines.append(f"{name:16s} {total:8d} {counts['LVT']:8d} {counts['RVT']:8d} {counts['SLVT']:8d} "
                     f"{100 * share(counts, total):8.2f}")
    lines.append(f"excluded: {sum(physical.values())} taps, fillers and decaps; "
                 f"{sum(macros.values())} macros ({', '.join(sorted(macros))}); "
                 f"{repeaters} buffers and ties from the logic cells")
    print("\n".join(lines))
    if args.out:
        with open(args.out, "w") as handle:
            handle.write("\n".join(lines) + "\n")

    failures = []
    if unknown:
        failures.append(f"{sum(unknown.values())} cells of unknown flavour or without Liberty, first {sorted(unknown)[:4]}")
    logic_share = 100 * share(logic, logic_total)
    if logic_share > args.limit:
        failures.append(f"SLVT is {logic_share:.2f}% of logic cells, over {args.limit:g}%")
    for failure in failures:
        print(f"FAIL: {failure}")
    if not failures:
        print(f"pass: SLVT is {logic_share:.2f}% of logic cells, within {args.limit:g}%")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
