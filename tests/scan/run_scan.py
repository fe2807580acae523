#!/usr/bin/env python3
"""Scan shift check of pollock_pfe."""

import argparse
import json
import os
import pathlib
import random
import re
import shutil
import subprocess
import sys
import time

import cell_models

ROOT = pathlib.Path(__file__).resolve().parents[2]
HERE = pathlib.Path(__file__).resolve().parent
MODEL_FILES = [ROOT / "tests" / "xcheck" / "fakeram_256x64.v",
               ROOT / "tests" / "latency" / "icg_latch.v"]
CONSTANT_PORTS = {"test_mode": 1, "scan_en": 1}

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w$\[\]]+)\s*=\s*(\\\S+\s|[\w$\[\]']+)\s*;", re.M)


def clean(name):
    return name.strip().lstrip("\\")


def fail(message):
    print(f"SCAN FAIL {message}")
    return 1


class Netlist:
    def __init__(self, text):
        self.text = text
        self.cells = {}
        self.driver = {}
        self.assigned = {}
        self.spans = {}
        for match in INSTANCE.finditer(text):
            master, name = match.group(1), clean(match.group(2))
            if master in ("module", "assign"):
                continue
            pins = {pin: clean(net) for pin, net in CONNECTION.findall(match.group(3))}
            self.cells[name] = (master, pins)
            self.spans[name] = match.span(3)
        for match in ASSIGN.finditer(text):
            self.assigned[clean(match.group(1))] = clean(match.group(2))

    def index_drivers(self, library):
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            outputs = library[master].outputs if master in library else {}
            for pin in outputs:
                if pins.get(pin):
                    self.driver[pins[pin]] = (name, pin)

    def rewire(self, name, pin, net):
        """Return the netlist text with one pin moved to another net."""
        start, end = self.spans[name]
        body = self.text[start:end]
        escaped = f"\\{net} " if re.search(r"[^\w]", net) else net
        body, count = re.subn(rf"\.{pin}\s*\((?:\\\S+\s|[^()\\])*?\)", f".{pin}({escaped})", body)
        if count != 1:
            raise ValueError(f"pin {pin} of {name} not found")
        return self.text[:start] + body + self.text[end:]


class Tracer:
    """Follow a scan link back through buffers and enabled gates."""

    def __init__(self, netlist, library, elements):
        self.netlist = netlist
        self.library = library
        self.elements = elements
        self.constants = {}

    def constant(self, net, depth=0):
        if net in ("1'b0", "1'b1"):
            return int(net[-1])
        if net in CONSTANT_PORTS:
            return CONSTANT_PORTS[net]
        if net in self.constants:
            return self.constants[net]
        value = None
        if net in self.netlist.assigned and depth < 64:
            value = self.constant(self.netlist.assigned[net], depth + 1)
        elif net in self.netlist.driver and depth < 64:
            name, pin = self.netlist.driver[net]
            master, pins = self.netlist.cells[name]
            cell = self.library[master]
            if not cell.is_sequential():
                inputs = {}
                for input_pin in cell.inputs:
                    inputs[input_pin] = self.constant(pins.get(input_pin, ""), depth + 1)
                if all(bit is not None for bit in inputs.values()):
                    value = cell_models.Expression(cell.outputs[pin]).evaluate(inputs)
        self.constants[net] = value
        return value

    def back(self, net):
        """Return the scan element or port feeding net and the inversions."""
        inversions = 0
        path = []
        for _ in range(256):
            if net in self.netlist.assigned:
                net = self.netlist.assigned[net]
                continue
            if net not in self.netlist.driver:
                return ("port", net), inversions, path
            name, pin = self.netlist.driver[net]
            if name in self.elements:
                return ("element", name), inversions, path
            master, pins = self.netlist.cells[name]
            cell = self.library[master]
            if cell.is_sequential():
                return ("cell", name), inversions, path
            expression = cell_models.Expression(cell.outputs[pin])
            fixed = {}
            live = []
            for input_pin in cell.inputs:
                value = self.constant(pins.get(input_pin, ""))
                if value is None:
                    live.append(input_pin)
                else:
                    fixed[input_pin] = value
            if len(live) != 1:
                return ("logic", name), inversions, path
            low = expression.evaluate({**fixed, live[0]: 0})
            high = expression.evaluate({**fixed, live[0]: 1})
            if low == high:
                return ("blocked", name), inversions, path
            inversions += low
            path.append(master)
            net = pins[live[0]]
        return ("deep", net), inversions, path


def clock_root(netlist, library, net):
    """Follow a clock net back through buffers, inverters and clock gates."""
    inversions = 0
    for _ in range(256):
        if net in netlist.assigned:
            net = netlist.assigned[net]
            continue
        if net not in netlist.driver:
            return net, inversions
        name, pin = netlist.driver[net]
        master, pins = netlist.cells[name]
        cell = library[master]
        if cell.clock_gate:
            net = pins.get("CLK", "")
        elif not cell.is_sequential() and len(cell.inputs) == 1:
            inversions += cell_models.Expression(cell.outputs[pin]).evaluate({cell.inputs[0]: 0})
            net = pins.get(cell.inputs[0], "")
        else:
            return net, inversions
    return net, inversions


def clock_monitor(nets):
    """Write a module that samples each clock net in both tclk phases."""
    lines = ["// Generated by tests/scan/run_scan.py from the netlist", "",
             "module scan_clock_monitor;", "",
             f"    int low_faults [{len(nets)}];", f"    int high_faults [{len(nets)}];", "    int report;", ""]
    for event, index, value in (("clock_low", "low", 0), ("clock_high", "high", 1)):
        lines.append(f"    always @(scan_tb.{event}) begin")
        for number, (net, inverted) in enumerate(nets):
            expect = value ^ inverted
            lines.append(f"        if (scan_tb.dut.\\{net}  !== 1'b{expect}) {index}_faults[{number}]++;")
        lines.append("    end")
        lines.append("")
    lines += ["    always @(scan_tb.shift_done) begin",
              "        report = $fopen(\"clock_faults.txt\", \"w\");",
              f"        for (int net = 0; net < {len(nets)}; net++) begin",
              "            $fwrite(report, \"%0d %0d %0d\\n\", net, low_faults[net], high_faults[net]);",
              "        end",
              "        $fclose(report);",
              "    end", "", "endmodule", ""]
    return "\n".join(lines)


def element_behaviour(cell):
    """Return the scan input pin, the output pin and whether the element inverts."""
    scan_pin = "SI" if "SI" in cell.inputs else "D"
    if cell.flop:
        state, inverse, _, next_state = cell.flop
    elif cell.latch:
        state, inverse, _, next_state = cell.latch
    else:
        raise ValueError(f"{cell.name} is neither a flop nor a latch")
    output_pin = next(iter(cell.outputs))
    seen = set()
    for data in (0, 1):
        for bit in (0, 1):
            values = {name: 1 for name in cell.inputs}
            values.update({"D": data, scan_pin: bit})
            stored = cell_models.Expression(next_state).evaluate(values)
            values.update({state: stored, inverse: 1 - stored})
            seen.add((bit, cell_models.Expression(cell.outputs[output_pin]).evaluate(values)))
    if seen == {(0, 0), (1, 1)}:
        return scan_pin, output_pin, 0
    if seen == {(0, 1), (1, 0)}:
        return scan_pin, output_pin, 1
    raise ValueError(f"{cell.name} does not pass its scan input in shift")


def read_chains(path):
    chains = {}
    for line in pathlib.Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        chain, position, name, master = line.split()
        chains.setdefault(int(chain), []).append((int(position), clean(name.replace("\\", "")), master))
    for chain in chains:
        chains[chain].sort()
        positions = [position for position, _, _ in chains[chain]]
        if positions != list(range(len(positions))):
            raise ValueError(f"chain {chain} positions are not 0 to {len(positions) - 1}")
    return chains


def measure(sent, seen, expected):
    """Find the shift count and polarity at which seen repeats sent."""
    cycles = len(sent)
    sent_bits = int("".join(str(bit) for bit in reversed(sent)), 2)
    known = int("".join("1" if bit in "01" else "0" for bit in reversed(seen)), 2)
    seen_bits = int("".join("1" if bit == "1" else "0" for bit in reversed(seen)), 2)
    full = (1 << cycles) - 1
    best = None
    for lag in range(cycles - 32):
        window = full ^ ((1 << lag) - 1)
        compared = known & window
        shifted = (sent_bits << lag) & full
        for polarity in (0, 1):
            expect = shifted ^ (full if polarity else 0)
            errors = bin((expect ^ seen_bits) & compared).count("1")
            score = (errors, lag != expected)
            if bin(compared).count("1") >= 32 and (best is None or score < best[0]):
                best = (score, lag, polarity, errors)
    if best is None:
        return None, None, None
    return best[1], best[2], best[3]


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a placed or routed database.")
    parser.add_argument("--odb", required=True, help="placed or routed OpenROAD database")
    parser.add_argument("--chains", required=True, help="chain order written by the scan stitch")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--seed", type=int, default=20260101, help="pattern seed")
    parser.add_argument("--margin", type=int, default=256, help="shift cycles beyond the longest chain")
    parser.add_argument("--break", dest="break_at", metavar="CHAIN:INDEX",
                        help="connect the scan input of one element to the scan input of the one before it")
    parser.add_argument("--timeout", type=int, default=900, help="simulation time-out in seconds")
    args = parser.parse_args()
    started = time.monotonic()

    # Check the inputs and the tools
    for tool in ("openroad", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            return fail(f"{tool} not found")
    platform = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
    for path in [pathlib.Path(args.odb), pathlib.Path(args.chains), platform] + MODEL_FILES:
        if not path.exists():
            return fail(f"missing {path}")
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    for stale in ("netlist.v", "masters.txt", "cells.v", "clock_monitor.sv", "pattern.hex", "scan_out.txt",
                  "clock_faults.txt", "scan.vvp", "results.json"):
        (out / stale).unlink(missing_ok=True)

    # Read the chain order
    try:
        chains = read_chains(args.chains)
    except (ValueError, OSError) as error:
        return fail(f"bad chain file {args.chains}: {error}")
    if sorted(chains) != list(range(8)):
        return fail(f"chain file holds chains {sorted(chains)}, not 0 to 7")
    print(f"scan: {sum(len(chain) for chain in chains.values())} elements in {len(chains)} chains from {args.chains}")

    # Write the netlist from the database
    print(f"scan: writing netlist from {args.odb}")
    environment = dict(os.environ, SCAN_ODB=str(pathlib.Path(args.odb).resolve()),
                       SCAN_NETLIST=str(out / "netlist.v"), SCAN_MASTERS=str(out / "masters.txt"))
    written = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", str(HERE / "write_netlist.tcl")],
                             capture_output=True, text=True, env=environment, cwd=out)
    (out / "write_netlist.log").write_text(written.stdout + written.stderr)
    if written.returncode != 0 or not (out / "netlist.v").is_file():
        print(written.stdout[-3000:] + written.stderr[-3000:])
        return fail("netlist write, see " + str(out / "write_netlist.log"))
    for line in written.stdout.splitlines():
        if line.startswith("scan:"):
            print(line)

    # Build cell models from Liberty, except the ones given as files
    given = set()
    for path in MODEL_FILES:
        given.update(re.findall(r"(?m)^\s*module\s+(\w+)", path.read_text()))
    masters = (out / "masters.txt").read_text().split()
    generated = [master for master in masters if master not in given]
    print(f"scan: {len(generated)} cell models from Liberty, {len(masters) - len(generated)} from model files")
    try:
        library = cell_models.read_cells(platform, generated)
        models = [cell_models.verilog_model(library[master]) for master in generated]
    except cell_models.LibertyError as error:
        return fail(f"cell models: {error}")
    header = "// Generated by tests/scan/cell_models.py from the ASAP7 Liberty files\n\n"
    (out / "cells.v").write_text(header + "\n".join(models))

    # Describe the model-file cells for the link tracer
    for master in given & set(masters):
        if master.startswith("ICG"):
            cell = cell_models.Cell(master)
            cell.inputs = ["CLK", "ENA", "SE"]
            cell.outputs = {"GCLK": "CLK * IQ"}
            cell.clock_gate = True
        else:
            cell = cell_models.Cell(master)
            cell.macro = True
        library[master] = cell

    # Parse the netlist
    print("scan: reading netlist")
    netlist = Netlist((out / "netlist.v").read_text())
    netlist.index_drivers(library)
    print(f"scan: {len(netlist.cells)} cells read")
    element_names = {name for chain in chains.values() for _, name, _ in chain}
    missing = sorted(element_names - set(netlist.cells))
    if missing:
        return fail(f"{len(missing)} chain elements not in the netlist, such as {missing[0]}")
    behaviour = {}
    for name in element_names:
        master = netlist.cells[name][0]
        if master not in behaviour:
            try:
                behaviour[master] = element_behaviour(library[master])
            except ValueError as error:
                return fail(str(error))

    # Break one link on request
    if args.break_at:
        match = re.fullmatch(r"(\d+):(\d+)", args.break_at)
        if not match or int(match.group(1)) not in chains or not 1 <= int(match.group(2)) < len(chains[int(match.group(1))]):
            return fail(f"bad --break {args.break_at}")
        chain, index = int(match.group(1)), int(match.group(2))
        victim = chains[chain][index][1]
        bypassed = chains[chain][index - 1][1]
        scan_pin = behaviour[netlist.cells[bypassed][0]][0]
        source = netlist.cells[bypassed][1][scan_pin]
        print(f"scan: breaking chain {chain} at {index}, {victim} now takes the scan input of {bypassed}")
        netlist = Netlist(netlist.rewire(victim, behaviour[netlist.cells[victim][0]][0], source))
        netlist.index_drivers(library)
        (out / "netlist.v").write_text(netlist.text)

    # Trace each chain through the netlist
    tracer = Tracer(netlist, library, element_names)
    expected = {}
    link_faults = {}
    for chain, elements in sorted(chains.items()):
        flops = 0
        latches = 0
        inversions = 0
        link_inverters = 0
        faults = []
        previous = ("port", f"scan_in[{chain}]")
        for position, name, _ in elements:
            master, pins = netlist.cells[name]
            scan_pin, output_pin, inverts = behaviour[master]
            found, inverted, _ = tracer.back(pins.get(scan_pin, ""))
            if found != previous:
                faults.append(f"position {position} ({name}) is fed by {found[0]} {found[1]}, not {previous[1]}")
            inversions += inverted + inverts
            link_inverters += inverted
            if library[master].flop:
                flops += 1
            else:
                latches += 1
            previous = ("element", name)
        found, inverted, _ = tracer.back(f"scan_out[{chain}]")
        if found != previous:
            faults.append(f"scan_out[{chain}] is fed by {found[0]} {found[1]}, not {previous[1]}")
        inversions += inverted
        link_inverters += inverted
        clock_nets = sorted({pins.get("CLK", "") for _, name, _ in elements
                             for pins in [netlist.cells[name][1]]})
        roots = sorted({clock_root(netlist, library, net)[0] for net in clock_nets})
        print(f"scan: chain {chain} has {len(clock_nets)} clock nets from {' '.join(roots)}")
        expected[chain] = {"clock_nets": clock_nets, "roots": roots,
                           "flops": flops, "latches": latches, "inversions": inversions,
                           "link_inverters": link_inverters, "last": elements[-1][1]}
        link_faults[chain] = faults
        print(f"scan: chain {chain} traced, {flops} flops, {latches} lockup latches, "
              f"{link_inverters} inverters on links, {len(faults)} link faults")
        for fault in faults[:3]:
            print(f"scan:   {fault}")

    # Write the clock monitor
    monitored = sorted({net for item in expected.values() for net in item["clock_nets"]})
    if "" in monitored:
        return fail("a chain element has no clock connection")
    (out / "clock_monitor.sv").write_text(
        clock_monitor([(net, clock_root(netlist, library, net)[1]) for net in monitored]))
    print(f"scan: monitoring {len(monitored)} clock nets")

    # Write the pattern
    cycles = max(item["flops"] for item in expected.values()) + args.margin
    print(f"scan: pattern seed {args.seed}, {cycles} shift cycles")
    generator = random.Random(args.seed)
    pattern = [generator.getrandbits(8) for _ in range(cycles)]
    (out / "pattern.hex").write_text("".join(f"{word:02x}\n" for word in pattern))

    # Compile the testbench
    print("scan: compiling with Icarus")
    compile_start = time.monotonic()
    compiled = subprocess.run(["iverilog", "-g2012", "-s", "scan_tb", "-s", "scan_clock_monitor",
                               "-o", str(out / "scan.vvp"), str(HERE / "scan_tb.sv"),
                               str(out / "clock_monitor.sv"), str(out / "cells.v")]
                              + [str(path) for path in MODEL_FILES] + [str(out / "netlist.v")],
                              capture_output=True, text=True)
    (out / "compile.log").write_text(compiled.stdout + compiled.stderr)
    if compiled.returncode != 0:
        print(compiled.stderr[-3000:])
        return fail("compilation, see " + str(out / "compile.log"))
    print(f"scan: compiled in {time.monotonic() - compile_start:.0f} s")

    # Shift, echoing progress
    run_start = time.monotonic()
    lines = []
    run = subprocess.Popen(["vvp", "-n", str(out / "scan.vvp"), f"+pattern={out / 'pattern.hex'}",
                            f"+result={out / 'scan_out.txt'}", f"+cycles={cycles}"],
                           stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=out)
    try:
        for line in run.stdout:
            line = line.rstrip()
            lines.append(line)
            print("  " + line, flush=True)
            if time.monotonic() - run_start > args.timeout:
                raise subprocess.TimeoutExpired(run.args, args.timeout)
        run.wait(timeout=60)
    except subprocess.TimeoutExpired:
        run.kill()
        run.wait()
        return fail(f"simulation timed out after {args.timeout} s")
    (out / "run.log").write_text("\n".join(lines) + "\n")
    print(f"scan: simulated in {time.monotonic() - run_start:.0f} s")
    if run.returncode != 0 or "SCAN DONE" not in lines or any(line.startswith("SCAN ERROR") for line in lines):
        return fail(f"simulation ended with code {run.returncode}, see {out / 'run.log'}")
    strobes = (out / "scan_out.txt").read_text().split()
    if len(strobes) != cycles or any(len(word) != 8 for word in strobes):
        return fail(f"{len(strobes)} strobes recorded for {cycles} cycles")

    # Count the clock nets that left the tclk waveform
    faulty_nets = set()
    for line in (out / "clock_faults.txt").read_text().splitlines():
        number, low, high = (int(field) for field in line.split())
        if low or high:
            faulty_nets.add(monitored[number])
    if len((out / "clock_faults.txt").read_text().splitlines()) != len(monitored):
        return fail("clock monitor report is incomplete")
    for net in sorted(faulty_nets)[:5]:
        print(f"scan: clock net {net} does not follow tclk")

    # Compare each scan_out with its scan_in
    results = []
    for chain in sorted(chains):
        item = expected[chain]
        sent = [(word >> chain) & 1 for word in pattern]
        seen = [word[7 - chain].lower() for word in strobes]
        unknown_after_flush = sum(1 for bit in seen[item["flops"]:] if bit not in "01")
        lag, polarity, errors = measure(sent, seen, item["flops"])
        clock_faults = sum(1 for net in item["clock_nets"] if net in faulty_nets)
        passed = (lag == item["flops"] and errors == 0 and polarity == item["inversions"] % 2
                  and unknown_after_flush == 0 and not link_faults[chain] and clock_faults == 0)
        results.append({"chain": chain, "flops": item["flops"], "latches": item["latches"],
                        "link_inverters": item["link_inverters"], "inversions": item["inversions"],
                        "expected_latency": item["flops"], "measured_latency": lag,
                        "expected_polarity": "inverted" if item["inversions"] % 2 else "true",
                        "measured_polarity": None if polarity is None else ("inverted" if polarity else "true"),
                        "mismatches": errors, "unknown_after_flush": unknown_after_flush,
                        "link_faults": len(link_faults[chain]), "clock_nets": len(item["clock_nets"]),
                        "clock_faults": clock_faults, "clock_roots": item["roots"], "last": item["last"],
                        "result": "pass" if passed else "fail"})

    # Report
    print()
    print(f"{'chain':>5} {'flops':>6} {'lockup':>6} {'expected':>8} {'measured':>8} {'polarity':>9} "
          f"{'seen':>9} {'errors':>6} {'X':>4} {'links':>5} {'clocks':>6}  result")
    for row in results:
        measured = "-" if row["measured_latency"] is None else row["measured_latency"]
        print(f"{row['chain']:>5} {row['flops']:>6} {row['latches']:>6} {row['expected_latency']:>8} "
              f"{measured:>8} {row['expected_polarity']:>9} {str(row['measured_polarity']):>9} "
              f"{str(row['mismatches']):>6} {row['unknown_after_flush']:>4} {row['link_faults']:>5} {row['clock_faults']:>6}  {row['result']}")
    summary = {"odb": str(pathlib.Path(args.odb).resolve()), "chains": str(pathlib.Path(args.chains).resolve()),
               "seed": args.seed, "cycles": cycles, "break": args.break_at,
               "seconds": round(time.monotonic() - started), "results": results}
    (out / "results.json").write_text(json.dumps(summary, indent=2) + "\n")
    failed = [row["chain"] for row in results if row["result"] != "pass"]
    print(f"scan: {summary['seconds']} s in all")
    if failed:
        return fail(f"chains {' '.join(str(chain) for chain in failed)}")
    print("SCAN PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
