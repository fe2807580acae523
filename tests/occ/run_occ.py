#!/usr/bin/env python3
"""OCC pulse simulation runner."""

import argparse
import collections
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

import netlist_models

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
SOURCES = ["occ.sv", "sync_2ff.sv", "clock_gate.sv", "clock_mux.sv"]
KIT_CELLS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
CUT_INPUTS = {"tclk", "test_mode", "scan_en", "test_capture_sel"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$", re.M)
CAPTURE = re.compile(r"capture \d+ on (\w+): lclk OCC (\d+) pulses, pclk OCC (\d+) pulses")


def rtl_sources(rtl, flow_home):
    """Return the RTL sources and the kit model of the clock gate cell."""
    kit_cells = pathlib.Path(flow_home) / KIT_CELLS
    if not flow_home or not kit_cells.is_file():
        print(f"FAIL: kit cell models not found at {kit_cells} (set FLOW_HOME)")
        return None
    return [str(rtl / name) for name in SOURCES] + [str(kit_cells)]


def netlist_sources(netlist, flow_home, out):
    """Cut both OCCs out of the netlist and model their cells from Liberty."""
    platform = pathlib.Path(flow_home) / "platforms" / "asap7"
    if not netlist.is_file():
        print(f"FAIL: netlist {netlist} not found")
        return None
    if not flow_home or not (platform / "lib" / "NLDM").is_dir():
        print(f"FAIL: ASAP7 Liberty files not found under {platform} (set FLOW_HOME)")
        return None

    # Cut the OCCs
    print("cutting both OCCs from", netlist, flush=True)
    start = time.time()
    environment = dict(os.environ, OCC_NETLIST=str(netlist), OCC_OUT=str(out))
    for clock in ("lclk", "pclk"):
        (out / f"{clock}_occ_cut.v").unlink(missing_ok=True)
    try:
        cut = subprocess.run(["yosys", "-q", "-l", str(out / "cut.log"), "-c", str(HERE / "cut_occ.tcl")],
                             env=environment, capture_output=True, text=True, timeout=900)
    except subprocess.TimeoutExpired:
        print("FAIL: netlist cut timed out")
        return None
    if cut.returncode != 0:
        print(cut.stdout + cut.stderr)
        print("FAIL: netlist cut, see", out / "cut.log")
        return None
    print(f"cut in {time.time() - start:.0f} s")

    # Check each cut's ports and list its cells
    masters = set()
    files = []
    for clock in ("lclk", "pclk"):
        path = out / f"{clock}_occ_cut.v"
        if not path.is_file():
            print(f"FAIL: {path} not written")
            return None
        text = path.read_text()
        inputs = set(re.findall(r"(?m)^\s*input\s+(\S+);", text))
        outputs = set(re.findall(r"(?m)^\s*output\s+(\S+);", text))
        if inputs != CUT_INPUTS | {clock} or outputs != {f"{clock}_core"}:
            print(f"FAIL: {clock} OCC cut has inputs {sorted(inputs)} and outputs {sorted(outputs)}")
            return None
        cells = [(master, name.lstrip("\\")) for master, name in INSTANCE.findall(text) if master != "module"]
        prefixed = sum(1 for _, name in cells if name.startswith(f"u_{clock}_occ."))
        gates = [name for master, name in cells if master.startswith("ICG")]
        if len(gates) != 1 or not gates[0].startswith(f"u_{clock}_occ."):
            print(f"FAIL: {clock} OCC cut has clock gates {gates}")
            return None
        counts = collections.Counter(master for master, _ in cells)
        print(f"{clock} OCC: {len(cells)} cells, {prefixed} named u_{clock}_occ., clock gate {gates[0]}")
        for master, count in sorted(counts.items()):
            print(f"  {count:3d} {master}")
        masters.update(counts)
        files.append(str(path))

    # Model the cells
    models = out / "cell_models.v"
    try:
        notes = netlist_models.write_models(platform, masters, models)
    except (netlist_models.LibertyError, OSError) as error:
        print(f"FAIL: cell models: {error}")
        return None
    print(f"{len(masters)} cell models written to {models}")
    for note in notes:
        print(" ", note)
    return files + [str(models)]


def simulate(sources, defines, out):
    """Compile and run the bench, and return its output lines and exit code."""
    image = out / "occ_tb.vvp"
    command = ["iverilog", "-g2012", "-o", str(image)] + [f"-D{name}" for name in defines]
    command += [str(HERE / "occ_tb.sv")] + sources
    print("compiling OCC bench", flush=True)
    compiled = subprocess.run(command, capture_output=True, text=True)
    (out / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print(compiled.stderr)
        print("FAIL: compilation, see", out / "compile.log")
        return None

    # Run it, echoing progress
    print("running", image)
    lines = []
    try:
        run = subprocess.Popen(["vvp", "-n", str(image)], stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
        for line in run.stdout:
            line = line.rstrip()
            lines.append(line)
            print("  " + line, flush=True)
        run.wait(timeout=120)
    except subprocess.TimeoutExpired:
        run.kill()
        print("FAIL: simulation timed out")
        return None
    (out / "run.log").write_text("\n".join(lines) + "\n")
    return lines, run.returncode


def main():
    parser = argparse.ArgumentParser(description="Simulate both OCCs through shift, capture and shift.")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder with the OCC sources")
    parser.add_argument("--netlist", help="routed netlist to cut the OCCs from, in place of the RTL")
    parser.add_argument("--out", default=str(ROOT / "build" / "occ"), help="build folder")
    args = parser.parse_args()
    start = time.time()

    # Find the tools
    tools = ["iverilog", "vvp"] + (["yosys"] if args.netlist else [])
    for tool in tools:
        if shutil.which(tool) is None:
            print(f"FAIL: {tool} not found")
            return 2
    flow_home = os.environ.get("FLOW_HOME", "")
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # Collect the design and its cell models
    if args.netlist:
        sources = netlist_sources(pathlib.Path(args.netlist).resolve(), flow_home, out)
        defines = ["NETLIST"]
    else:
        print("OCC bench on the RTL in", args.rtl)
        sources = rtl_sources(pathlib.Path(args.rtl), flow_home)
        defines = []
    if sources is None:
        return 2

    result = simulate(sources, defines, out)
    if result is None:
        return 2

    # Judge the result
    lines, code = result
    errors = [line for line in lines if line.startswith("ERROR")]
    if code != 0 or "OCC PASS" not in lines or errors:
        print(f"FAIL: OCC simulation ({len(errors)} errors, exit code {code})")
        return 1

    # List the pulses per capture for each select
    pulses = collections.defaultdict(set)
    reports = [line for line in lines if line.startswith("capture ")]
    for line in reports:
        match = CAPTURE.fullmatch(line)
        if not match:
            print(f"FAIL: unparsed line {line!r}")
            return 2
        pulses[match.group(1)].add((int(match.group(2)), int(match.group(3))))
    if sorted(pulses) != ["lclk", "pclk"]:
        print(f"FAIL: captures reported on {sorted(pulses)}")
        return 2
    for select, counts in sorted(pulses.items()):
        print(f"captures on {select}: (lclk OCC, pclk OCC) pulses {sorted(counts)}")
    print(f"PASS: OCC simulation{' of the netlist' if args.netlist else ''} in {time.time() - start:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
