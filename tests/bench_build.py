"""Verilator build of the testbench."""

import pathlib
import shutil
import subprocess
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
KIT_RAM = "platforms/asap7/verilog/fakeram_256x64.v"
CLOCK_GATE = ROOT / "tests" / "latency" / "icg_latch.v"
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


def collect_sources(design, folder, flow_home, replaced, extra):
    """List the models, design, bench and extra sources; replaced maps a design file to its copy."""
    problem = write_models(folder, flow_home)
    if problem:
        return None, problem
    sources = [folder / "models.sv"]
    for name in design["files"]:
        sources.append(pathlib.Path(replaced[name]) if name in replaced else ROOT / name)
    sources += [ROOT / name for name in design["bench"]["files"]]
    sources += extra
    missing = [str(path) for path in sources if not path.is_file()]
    if missing:
        return None, "missing sources: " + " ".join(missing)
    return sources, None


def build_bench(label, folder, design, sources, threads, timeout):
    """Verilate and compile the bench in folder/obj as the sign-off bench is built.

    Return the executable, the build time in seconds (None if Verilator failed) and the
    reason the build failed.
    """
    print(f"{label}: building in {folder}", flush=True)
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
    code, lines, expired = stream(command, folder / "verilate.log", None, timeout)
    if code != 0 or expired:
        print("\n".join(lines[-20:]))
        return None, None, f"verilator exit {code}{', timed out' if expired else ''}, see {folder / 'verilate.log'}"
    print(f"{label}: verilated, compiling on {threads} jobs", flush=True)

    # Move the largest generated files to the unoptimized class, because gcc takes several minutes
    # on them at -O1. The sign-off bench build leaves its longest function unoptimized too.
    classes = objects / "Vbench_classes.mk"
    large = [path.stem for path in objects.glob("Vbench___024root__*.cpp")
             if path.stat().st_size > LARGE_SOURCE and not path.stem.endswith("Slow")]
    if large:
        with open(classes, "a") as handle:
            handle.write(f"\nVM_CLASSES_FAST := $(filter-out {' '.join(large)},$(VM_CLASSES_FAST))\n")
            handle.write(f"VM_CLASSES_SLOW += {' '.join(large)}\n")

    command = ["make", "-s", "-C", str(objects), "-f", "Vbench.mk", "-j", str(threads),
               "OPT_FAST=-O1", "OPT_GLOBAL=-O1", "OBJCACHE="]
    code, lines, expired = stream(command, folder / "compile.log", None, timeout)
    seconds = f"{time.monotonic() - started:.0f}"
    if code != 0 or expired:
        print("\n".join(lines[-20:]))
        return None, seconds, f"compile exit {code}{', timed out' if expired else ''}, see {folder / 'compile.log'}"
    print(f"{label}: built in {seconds} s", flush=True)
    return objects / "bench", seconds, None
