#!/usr/bin/env python3
"""Four-state reset check of pollock_pfe."""

import argparse
import json
import os
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
KIT_CELLS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
KIT_LIBERTY = ["platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib",
               "platforms/asap7/lib/NLDM/fakeram_256x64.lib"]


def main():
    parser = argparse.ArgumentParser(description="Check the control outputs for unknowns after each reset.")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder with the RTL sources")
    parser.add_argument("--out", default=str(ROOT / "build" / "xcheck"), help="build folder")
    args = parser.parse_args()

    # Find the tools, the kit model of the clock gate cell and the Liberty
    # files that give yosys the ports of the cell and the macro
    for tool in ("yosys", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            print(f"XCHECK FAIL {tool} not found")
            return 1
    flow_home = pathlib.Path(os.environ.get("FLOW_HOME", "/nonexistent"))
    kit_cells = flow_home / KIT_CELLS
    kit_liberty = [flow_home / name for name in KIT_LIBERTY]
    for path in [kit_cells] + kit_liberty:
        if not path.is_file():
            print(f"XCHECK FAIL kit file not found at {path} (set FLOW_HOME)")
            return 1

    # Collect the sources from the design description
    design = json.loads((ROOT / "design.json").read_text())
    rtl = pathlib.Path(args.rtl)
    sources = [rtl / pathlib.Path(name).name for name in design["files"]]
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        print("XCHECK FAIL missing sources:", " ".join(missing))
        return 1

    # Elaborate the RTL into plain Verilog. Icarus rejects the RTL's
    # variable indices into packed arrays, so yosys elaborates it and proc
    # keeps every flop as an always block without an initial value.
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    elaborated = out / "pollock_pfe_elaborated.v"
    script = "; ".join([
        "read_liberty -lib " + " ".join(str(path) for path in kit_liberty),
        "read_slang --top pollock_pfe " + " ".join(str(path) for path in sources),
        "hierarchy -top pollock_pfe",
        "proc",
        "opt_clean",
        f"write_verilog -noattr {elaborated}",
    ])
    print("elaborating", rtl)
    if elaborated.exists():
        elaborated.unlink()
    converted = subprocess.run(["yosys", "-q", "-l", str(out / "elaborate.log"), "-p", script],
                               capture_output=True, text=True)
    if converted.returncode != 0 or not elaborated.is_file():
        print(converted.stdout[-4000:] + converted.stderr[-4000:])
        print("XCHECK FAIL elaboration, see", out / "elaborate.log")
        return 1

    # Compile the bench
    image = out / "xcheck_tb.vvp"
    if image.exists():
        image.unlink()
    command = ["iverilog", "-g2012", "-s", "xcheck_tb", "-o", str(image),
               str(HERE / "xcheck_tb.sv"), str(HERE / "fakeram_256x64.v"), str(kit_cells),
               str(elaborated)]
    print("compiling four-state bench")
    compiled = subprocess.run(command, capture_output=True, text=True)
    (out / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print(compiled.stderr[-4000:])
        print("XCHECK FAIL compilation, see", out / "compile.log")
        return 1

    # Run it, echoing progress
    print("running", image)
    lines = []
    try:
        run = subprocess.Popen(["vvp", "-n", str(image)], stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, cwd=out)
        for line in run.stdout:
            line = line.rstrip()
            lines.append(line)
            print("  " + line, flush=True)
        run.wait(timeout=120)
    except subprocess.TimeoutExpired:
        run.kill()
        print("XCHECK FAIL simulation timed out")
        return 1
    (out / "run.log").write_text("\n".join(lines) + "\n")

    # Judge the result
    verdicts = [line for line in lines if line.startswith("XCHECK ")]
    errors = [line for line in lines if line.startswith("ERROR")]
    passed = (run.returncode == 0 and verdicts == ["XCHECK PASS"] and not errors)
    if not passed:
        print(f"XCHECK FAIL {len(errors)} errors, exit code {run.returncode}")
        return 1
    print("XCHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
