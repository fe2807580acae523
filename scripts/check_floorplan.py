#!/usr/bin/env python3
"""Floorplan and scan targets of Pollock-PFE"""

import argparse
import json
import os
import re
import shutil
import sys

try:
    import odb
except ImportError:
    openroad = shutil.which("openroad")
    if openroad is None:
        print("check_floorplan: openroad not found, so the check cannot run", file=sys.stderr)
        sys.exit(2)
    os.execv(openroad, [openroad, "-exit", "-no_init", "-no_splash", "-python", *sys.argv])

UTILIZATION_TOLERANCE = 0.015
GRID_INSET = 0.1
CHAIN_COUNT = 8
CHAIN_BALANCE = 0.10
TOP_SIGNAL_LAYER = "M7"
NORTH_ORIENTS = {"R180", "MX"}
PIN_SIDES = [
    (r"^(in_.*|lclk|lrst_n)$", "west"),
    (r"^ho_.*$", "notch"),
    (r"^(reg_.*|pclk|prst_n|rclk|rrst_n|tclk|test_mode|scan_en|test_capture_sel|scan_in.*|scan_out.*)$", "south"),
]

failures = []
passes = 0


def check(condition, message):
    global passes
    if condition:
        passes += 1
        print(f"pass: {message}")
    else:
        failures.append(message)
        print(f"FAIL: {message}")


def load(path):
    if not os.path.exists(path):
        print(f"check_floorplan: {path} is missing, so the check cannot run", file=sys.stderr)
        sys.exit(2)
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def overlaps(box, x0, y0, x1, y1):
    return box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0


def l_core_area(block, notch):
    core = block.getCoreArea()
    x0, y0, x1, y1 = notch
    width = min(core.xMax(), x1) - max(core.xMin(), x0)
    height = min(core.yMax(), y1) - max(core.yMin(), y0)
    notch_area = max(width, 0) * max(height, 0)
    return microns(block, microns(block, core.dx() * core.dy() - notch_area))


def check_utilization(block, notch, target):
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
            continue
        area += master.getWidth() * master.getHeight()
    used = microns(block, microns(block, area))
    share = used / l_core_area(block, notch)
    check(abs(share - target) <= UTILIZATION_TOLERANCE,
          f"utilization {share:.3f} over the L-shaped core against {target:.2f} +/- {UTILIZATION_TOLERANCE}")


def check_notch(block, notch):
    x0, y0, x1, y1 = notch
    rows = [row.getName() for row in block.getRows() if overlaps(row.getBBox(), x0, y0, x1, y1)]
    check(not rows, f"no rows in the notch ({len(rows)} found)")

    dbu = block.getDbUnitsPerMicron()
    cells = [inst.getName() for inst in block.getInsts()
             if inst.isPlaced() and overlaps(inst.getBBox(), x0, y0, x1, y1)]
    check(not cells, f"no cells in the notch ({len(cells)} found, first {cells[:3]})")
    hard = [blockage for blockage in block.getBlockages()
            if not blockage.isSoft() and blockage.getBBox().xMin() <= x0 and blockage.getBBox().yMin() <= y0
            and blockage.getBBox().xMax() >= x1 and blockage.getBBox().yMax() >= y1]
    check(bool(hard), "a hard placement blockage covers the notch")
    covered = set()
    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        # The flow insets them by 0.1 um to keep the rails along the notch
        if box.xMin() <= x0 + 200 and box.yMin() <= y0 + 200 and box.xMax() >= x1 and box.yMax() >= y1:
            covered.add(box.getTechLayer().getName())
    layers = [layer.getName() for layer in block.getTech().getLayers() if layer.getType() == "ROUTING"]
    missing = [name for name in layers if name not in covered]
    check(not missing, f"routing obstructions over the notch on every layer (missing {missing})")
    # The rails along the notch edges may reach the flow's 0.1 um inset
    inset = round(GRID_INSET * dbu)
    supply = 0
    for net in block.getNets():
        for swire in net.getSWires():
            for wire in swire.getWires():
                if overlaps(wire, x0 + inset, y0 + inset, x1, y1):
                    supply += 1
    check(supply == 0, f"no power grid in the notch ({supply} shapes found)")
    signal = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        box = wire.getBBox()
        if box is not None and overlaps(box, x0, y0, x1, y1):
            signal += 1
    check(signal == 0, f"no signal wires in the notch ({signal} nets found)")


def pin_side(block, box, notch):
    die = block.getDieArea()
    x0, y0, x1, y1 = notch
    if box.xMin() <= die.xMin():
        return "west"
    if box.yMin() <= die.yMin():
        return "south"
    on_west_notch = abs(box.xMax() - x0) <= 2 and y0 <= box.yMin() <= y1
    on_south_notch = abs(box.yMax() - y0) <= 2 and x0 <= box.xMin() <= x1
    if on_west_notch or on_south_notch:
        return "notch"
    return "elsewhere"


def check_pins(block, notch):
    wrong = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        expected = next((side for pattern, side in PIN_SIDES if re.match(pattern, name)), None)
        pins = bterm.getBPins()
        if not pins:
            wrong.append(f"{name} unplaced")
            continue
        box = pins[0].getBBox()
        side = pin_side(block, box, notch)
        if side != expected:
            wrong.append(f"{name} on {side}, not {expected}")
    check(not wrong, f"every pin on its edge ({len(wrong)} wrong, first {wrong[:4]})")


def check_macros(block, plan):
    dbu = block.getDbUnitsPerMicron()
    table = {}
    queue = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() != "fakeram_256x64":
            continue
        index = int(re.search(r"\[(\d+)\\?\]", inst.getName()).group(1))
        if "conflict_window" in inst.getName():
            table[index] = inst
        elif "candidate_output" in inst.getName():
            queue[index] = inst
    check(len(table) == 16 and len(queue) == 2, f"16 table banks and 2 queue SRAMs ({len(table)}, {len(queue)})")
    misplaced = []
    for slot in plan["macros"]:
        banks = table if slot["kind"] == "table" else queue
        inst = banks.get(slot["index"])
        if inst is None:
            misplaced.append(f"{slot['kind']} {slot['index']} missing")
            continue
        x, y = inst.getLocation()
        orient = inst.getOrient()
        if orient != slot["orient"] or abs(x / dbu - slot["x"]) > 0.2 or abs(y / dbu - slot["y"]) > 0.2:
            misplaced.append(f"{inst.getName()} at {x / dbu:.2f} {y / dbu:.2f} {orient}")
    check(not misplaced, f"SRAMs in their slots and orientations ({misplaced[:3]})")
    north = [table[index].getOrient() for index in range(8) if index in table]
    check(all(orient in NORTH_ORIENTS for orient in north),
          f"north-leg banks face their address pins south ({sorted(set(north))})")
    core_top = block.getCoreArea().yMax()
    flush = [table[index].getName() for index in range(8)
             if index in table and abs(table[index].getBBox().yMax() - core_top) > 0.5 * dbu]
    check(not flush, f"north-leg banks stand along the north edge ({flush[:2]})")
    narrow = []
    for first in range(0, 16, 2):
        left, right = table.get(first), table.get(first + 1)
        if left is None or right is None:
            continue
        channel = microns(block, right.getBBox().xMin() - left.getBBox().xMax())
        if channel < 10.0:
            narrow.append(f"banks {first} and {first + 1}: {channel:.1f} um")
    check(not narrow, f"pin channels of at least 10 um between pair faces ({narrow})")


def check_layers(config, block):
    text = open(config).read()
    match = re.search(r"^export MAX_ROUTING_LAYER\s*\??=\s*(\S+)", text, re.M)
    check(match is not None and match.group(1) == TOP_SIGNAL_LAYER,
          f"MAX_ROUTING_LAYER is {TOP_SIGNAL_LAYER} ({match.group(1) if match else 'unset'})")
    high = []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getRoutingLevel() > 7:
                    high.append(bterm.getName())
    check(not high, f"signal pins on M1 to M7 ({high[:3]})")
    supply_pins = [bterm.getName() for bterm in block.getBTerms()
                   if bterm.getSigType() in ("POWER", "GROUND")
                   and any(box.getTechLayer().getName() in ("M8", "M9")
                           for pin in bterm.getBPins() for box in pin.getBoxes())]
    check(sorted(supply_pins) == ["VDD", "VSS"], f"VDD and VSS pins on M8 or M9 ({supply_pins})")


def check_chains(block, chains_path):
    if not os.path.exists(chains_path):
        check(False, f"chain order {chains_path} exists")
        return
    chains = {}
    for line in open(chains_path):
        if line.startswith("#") or not line.strip():
            continue
        chain, position, name, master = line.split()
        chains.setdefault(int(chain), []).append((name, master))
    check(len(chains) == CHAIN_COUNT, f"{CHAIN_COUNT} chains ({len(chains)})")
    flops = {chain: [name for name, master in items if master.startswith("SDF")] for chain, items in chains.items()}
    total = sum(len(names) for names in flops.values())
    share = total / CHAIN_COUNT
    worst = max(abs(len(names) - share) / share for names in flops.values()) if flops else 1.0
    check(worst <= CHAIN_BALANCE,
          f"chains balanced to an eighth of {total} flops within {CHAIN_BALANCE:.0%} (worst {worst:.1%})")
    scanned = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF"))
    check(scanned == total, f"every scan flop is in a chain ({total} of {scanned})")
    mixed = []
    for chain, items in chains.items():
        roots = []
        for name, master in items:
            if master.startswith("DLL"):
                roots.append("lockup")
                continue
            inst = block.findInst(name)
            if inst is None:
                mixed.append(f"{name} missing")
                continue
            roots.append(clock_root(inst.findITerm("CLK").getNet()))
        changes = [index for index in range(1, len(roots))
                   if roots[index] != roots[index - 1] and "lockup" not in (roots[index], roots[index - 1])]
        if changes:
            mixed.append(f"chain {chain} changes tree without a lockup latch at {changes[:2]}")
    check(not mixed, f"each chain stays in one tree or crosses through a lockup latch ({mixed[:2]})")
    endings = []
    for chain, items in chains.items():
        name = items[-1][0]
        if "/" not in name:
            continue
        group = name.rsplit("/", 1)[0] + "/"
        members = [inst.getName() for inst in block.getInsts()
                   if inst.getName().startswith(group) and inst.getMaster().getName().startswith("SDF")]
        tail = [item for item, master in items[-len(members):]]
        if len(members) > 1 and sorted(tail) != sorted(members):
            endings.append(name)
    check(not endings, f"no chain ends on a synchronizer stage other than the last ({endings[:2]})")


def clock_root(net):
    for depth in range(32):
        if net is None:
            return "undriven"
        if net.getName() in ("pclk_core", "lclk_core", "rclk_core"):
            return net.getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return "port"
        inst = driver.getInst()
        master = inst.getMaster().getName()
        pin = "CLK" if master.startswith("ICG") else "A"
        if not re.match(r"^(ICG|BUF|INV|CKINV|HB)", master):
            return f"cell:{inst.getName()}"
        net = inst.findITerm(pin).getNet()
    return "deep"


def main():
    parser = argparse.ArgumentParser(description="Hold the placed design to the floorplan and scan targets")
    parser.add_argument("--plan", required=True, help="floorplan.json from flow/floorplan.py")
    parser.add_argument("--floorplan", required=True, help="database after the floorplan")
    parser.add_argument("--placed", required=True, help="database after placement")
    parser.add_argument("--chains", required=True, help="chain order from the stitch")
    parser.add_argument("--config", required=True, help="ORFS configuration of the flow")
    args = parser.parse_args()

    if not os.path.exists(args.plan):
        print(f"check_floorplan: {args.plan} is missing, so the check cannot run", file=sys.stderr)
        sys.exit(2)
    plan = json.load(open(args.plan))

    print(f"check_floorplan: floorplan {args.floorplan}")
    block = load(args.floorplan)
    dbu = block.getDbUnitsPerMicron()
    notch = [round(value * dbu) for value in plan["notch"]]
    check_utilization(block, notch, plan["target_utilization"])

    print(f"check_floorplan: placed design {args.placed}")
    block = load(args.placed)
    check_notch(block, notch)
    check_pins(block, notch)
    check_macros(block, plan)
    check_layers(args.config, block)
    check_chains(block, args.chains)

    print(f"{passes} passed, {len(failures)} failed")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
