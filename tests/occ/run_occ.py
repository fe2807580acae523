#!/usr/bin/env python3
"""OCC pulse simulation runner."""

import argparse
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
SOURCES = ["occ.sv", "sync_2ff.sv", "clock_gate.sv", "clock_mux.sv"]
KIT_CELLS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"


def main():
    parser = argparse.ArgumentParser(description="Simulate both OCCs through shift, capture and shift.")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder with the OCC sources")
    parser.add_argument("--out", default=str(ROOT / "build" / "occ"), help="build folder")
    args = parser.parse_args()

    # Find the tools and the kit model of the clock gate cell
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"FAIL: {tool} not found")
            return 1
    flow_home = os.environ.get("FLOW_HOME", "")
    kit_cells = pathlib.Path(flow_home) / KIT_CELLS
    if not flow_home or not kit_cells.is_file():
        print(f"FAIL: kit cell models not found at {kit_cells} (set FLOW_HOME)")
        return 1

    # Compile the bench
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    image = out / "occ_tb.vvp"
    rtl = pathlib.Path(args.rtl)
    command = ["iverilog", "-g2012", "-o", str(image), str(ROOT / "tests" / "occ" / "occ_tb.sv")]
    command += [str(rtl / name) for name in SOURCES] + [str(kit_cells)]
    print("compiling OCC bench from", rtl)
    compiled = subprocess.run(command, capture_output=True, text=True)
    (out / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print(compiled.stderr)
        print("FAIL: compilation, see", out / "compile.log")
        return 1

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
        return 1
    (out / "run.log").write_text("\n".join(lines) + "\n")

    # Judge the result
    errors = [line for line in lines if line.startswith("ERROR")]
    passed = run.returncode == 0 and "OCC PASS" in lines and not errors
    if not passed:
        print(f"FAIL: OCC simulation ({len(errors)} errors, exit code {run.returncode})")
        return 1
    print("PASS: OCC simulation")
    return 0


if __name__ == "__main__":
    sys.exit(main())
