#!/usr/bin/env python3
"""Pollock-PFE floorplan generator"""

import argparse
import json
import math
import os
import re
import sys

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
M4_PITCH, M4_OFFSET = 0.048, 0.012
M5_PITCH, M5_OFFSET = 0.048, 0.012

# Outline, frozen from the first synthesis (see runs/floorplan.rst)
CORE_MARGIN = 1.08
TARGET_UTILIZATION = 0.48
NOTCH_WIDTH_SHARE = 0.40
NOTCH_HEIGHT_SHARE = 0.35
CORE_HEIGHT = 207.9

# Macro rows
FACE_CHANNEL = 10.26
BACK_GAP = 2.16
MIDDLE_CHANNEL = 20.25
MIN_ROW_BESIDE_MACRO = 14.0
MACRO_HALO = 1.0

# SDFHx1 over DFFHQNx1, in um2
SCAN_FLOP_GROWTH = 0.3645 - 0.2916


def snap(value, pitch, offset=0.0):
    return round((value - offset) / pitch) * pitch + offset


def snap_down(value, pitch):
    return math.floor(value / pitch + 1e-9) * pitch


def snap_up(value, pitch):
    return math.ceil(value / pitch - 1e-9) * pitch


def read_macro_size(lef_path):
    text = open(lef_path).read()
    match = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    return float(match.group(1)), float(match.group(2))


def read_lib_area(lib_path):
    match = re.search(r"area\s*:\s*([\d.]+)", open(lib_path).read())
    return float(match.group(1))


def read_cell_area(stat_path, macro_count, macro_lib_area):
    area = None
    flops = 0
    seen = set()
    for line in open(stat_path):
        match = re.search(r"Chip area for (?:top )?module '\\?pollock_pfe':\s*([\d.]+)", line)
        if match:
            area = float(match.group(1))
        # The statistics list each cell type twice, locally and with submodules
        match = re.match(r"\s*(\d+)\s+[\d.E+-]+\s+(DFFHQNx\d_ASAP7\S*)", line)
        if match and match.group(2) not in seen:
            seen.add(match.group(2))
            flops += int(match.group(1))
    if area is None:
        sys.exit(f"floorplan: no chip area for pollock_pfe in {stat_path}")
    return area - macro_count * macro_lib_area, flops


def derive_height(core_width, logic, macro_area):
    l_share = 1.0 - NOTCH_WIDTH_SHARE * NOTCH_HEIGHT_SHARE
    return (logic + macro_area) / (TARGET_UTILIZATION * l_share * core_width)


def plan(macro_width, macro_height, core_height):
    pair_width = 2 * macro_width + FACE_CHANNEL

    # North leg width holds four table pairs flush with the west edge and the notch
    north_width = 4 * pair_width + 3 * BACK_GAP
    core_width = snap_up(north_width / (1.0 - NOTCH_WIDTH_SHARE), SITE_WIDTH)
    notch_x = snap_down(core_width - NOTCH_WIDTH_SHARE * core_width, SITE_WIDTH)
    notch_x = max(notch_x, snap_up(north_width, SITE_WIDTH))
    core_height = snap_up(core_height, 2 * ROW_HEIGHT)
    notch_y = snap_down(core_height * (1.0 - NOTCH_HEIGHT_SHARE), ROW_HEIGHT)

    slots = []

    # North leg: banks 0 to 7, pins facing each other, address pins south
    top = core_height - macro_height
    for pair in range(4):
        left = pair * (pair_width + BACK_GAP)
        slots.append(("table", 2 * pair, left, top, "R180"))
        slots.append(("table", 2 * pair + 1, left + macro_width + FACE_CHANNEL, top, "MX"))

    # East leg: banks 8 to 15 as a 2 x 2 block of pairs flush with the east and south edges
    block_width = 2 * pair_width + BACK_GAP
    block_height = 2 * macro_height + MIDDLE_CHANNEL
    block_left = core_width - block_width
    above_block = notch_y - block_height
    block_bottom = 0.0
    if above_block < MIN_ROW_BESIDE_MACRO:
        block_bottom = notch_y - block_height
    bank = 8
    for row, (left_orient, right_orient) in enumerate((("MY", "R0"), ("R180", "MX"))):
        y = block_bottom + row * (macro_height + MIDDLE_CHANNEL)
        for column in range(2):
            x = block_left + column * (pair_width + BACK_GAP)
            slots.append(("table", bank, x, y, left_orient))
            slots.append(("table", bank + 1, x + macro_width + FACE_CHANNEL, y, right_orient))
            bank += 2

    # Candidate queue pair at the inner corner of the notch
    queue_left = notch_x - pair_width
    queue_bottom = notch_y - macro_height
    slots.append(("queue", 0, queue_left, queue_bottom, "R180"))
    slots.append(("queue", 1, queue_left + macro_width + FACE_CHANNEL, queue_bottom, "MX"))

    slots = [(kind, index, snap(x, SITE_WIDTH), snap(y, ROW_HEIGHT), orient)
             for kind, index, x, y, orient in slots]

    # Soft blockages keep global placement out of the pin channels
    channels = []
    for kind, index, x, y, orient in slots:
        if orient in ("R180", "MY"):
            channels.append((x + macro_width + MACRO_HALO, y, x + macro_width + FACE_CHANNEL - MACRO_HALO, y + macro_height))
    checks = {
        "north_strip": core_height - macro_height - notch_y,
        "east_top_strip": notch_y - (block_bottom + block_height),
        "east_bottom_strip": block_bottom,
    }
    return {
        "core_width": core_width,
        "core_height": core_height,
        "notch": [notch_x, notch_y, core_width, core_height],
        "slots": slots,
        "channels": channels,
        "block": [block_left, block_bottom, core_width, block_bottom + block_height],
        "queue": [queue_left, queue_bottom, notch_x, notch_y],
        "checks": checks,
    }


def spread(names, start, end, pitch, offset):
    if not names:
        return []
    step = (end - start) / len(names)
    placed = []
    for index, name in enumerate(names):
        placed.append((name, snap(start + step * (index + 0.5), pitch, offset)))
    return placed


def bus(name, width):
    return [f"{name}[{bit}]" for bit in range(width)]


def pin_plan(fp, margin):
    core_width, core_height = fp["core_width"], fp["core_height"]
    notch_x, notch_y = fp["notch"][0] + margin, fp["notch"][1] + margin
    die_width, die_height = core_width + 2 * margin, core_height + 2 * margin
    macro_top = margin + core_height - 42.0
    pins = []

    # West edge below the north-leg banks
    west = ["in_valid", "in_sop", "in_eop"] + bus("in_empty", 4) + bus("in_flow", 24) + bus("in_data", 64)
    west += ["lclk", "lrst_n"] + [f"in_data[{bit}]" for bit in range(64, 128)]
    for name, y in spread(west, margin + 4.0, macro_top - 4.0, M4_PITCH, M4_OFFSET):
        pins.append((name, "west", "M4", 0.0, y))

    # South edge west of the east-leg block, pclk below the inner corner
    block_left = fp["block"][0] + margin
    register = (["reg_req", "reg_we"] + bus("reg_addr", 16) + bus("reg_wdata", 32)
                + ["reg_ack"] + bus("reg_rdata", 32) + ["rclk", "rrst_n"])
    test = ["test_mode", "scan_en", "test_capture_sel", "tclk"]
    scan = [name for bit in range(8) for name in (f"scan_in[{bit}]", f"scan_out[{bit}]")]
    pclk_x = snap(notch_x, M5_PITCH, M5_OFFSET)
    for name, x in spread(register, margin + 8.0, pclk_x - 70.0, M5_PITCH, M5_OFFSET):
        pins.append((name, "south", "M5", x, 0.0))
    for name, x in spread(scan + test, pclk_x - 66.0, pclk_x - 6.0, M5_PITCH, M5_OFFSET):
        pins.append((name, "south", "M5", x, 0.0))
    pins.append(("prst_n", "south", "M5", pclk_x - 2.4, 0.0))
    pins.append(("pclk", "south", "M5", pclk_x, 0.0))

    # Notch edges at the inner corner
    west_notch = bus("ho_data", 32)
    south_notch = [f"ho_data[{bit}]" for bit in range(32, 64)] + ["ho_valid", "ho_credit"]
    for name, y in spread(west_notch, notch_y + 1.0, macro_top - 2.0, M4_PITCH, M4_OFFSET):
        pins.append((name, "notch_west", "M4", notch_x, y))
    for name, x in spread(south_notch, notch_x + 1.0, block_left - 2.0, M5_PITCH, M5_OFFSET):
        pins.append((name, "notch_south", "M5", x, notch_y))
    return pins, die_width, die_height


def tcl_list(values):
    return " ".join(f"{value:.3f}" for value in values)


def write_outputs(fp, pins, die_width, die_height, margin, out):
    os.makedirs(out, exist_ok=True)
    core = [margin, margin, margin + fp["core_width"], margin + fp["core_height"]]
    notch = [fp["notch"][0] + margin, fp["notch"][1] + margin, die_width, die_height]

    with open(os.path.join(out, "floorplan.mk"), "w") as mk:
        mk.write("# Generated by flow/floorplan.py\n")
        mk.write(f"export DIE_AREA  = 0 0 {die_width:.3f} {die_height:.3f}\n")
        mk.write(f"export CORE_AREA = {tcl_list(core)}\n")

    with open(os.path.join(out, "floorplan.tcl"), "w") as tcl:
        tcl.write("# Generated by flow/floorplan.py\n\n")
        tcl.write(f"set pfe_notch {{{tcl_list(notch)}}}\n")
        tcl.write("set pfe_pins {\n")
        for name, side, layer, x, y in pins:
            tcl.write(f"    {{{name}}} {side} {layer} {x:.3f} {y:.3f}\n")
        tcl.write("}\n\n")
        tcl.write(f"source {os.path.join(os.path.dirname(os.path.abspath(__file__)), 'notch_and_pins.tcl')}\n")

    with open(os.path.join(out, "macros.tcl"), "w") as tcl:
        tcl.write("# Generated by flow/floorplan.py\n\n")
        tcl.write("set pfe_macro_slots {\n")
        for kind, index, x, y, orient in fp["slots"]:
            tcl.write(f"    {kind} {index} {x + margin:.3f} {y + margin:.3f} {orient}\n")
        tcl.write("}\n")
        tcl.write("set pfe_channels {\n")
        for box in fp["channels"]:
            tcl.write(f"    {{{tcl_list([value + margin for value in box])}}}\n")
        tcl.write("}\n\n")
        tcl.write(f"source {os.path.join(os.path.dirname(os.path.abspath(__file__)), 'place_macros.tcl')}\n")

    record = {
        "die": [0.0, 0.0, die_width, die_height],
        "core": core,
        "notch": notch,
        "target_utilization": TARGET_UTILIZATION,
        "macros": [{"kind": kind, "index": index, "x": x + margin, "y": y + margin, "orient": orient}
                   for kind, index, x, y, orient in fp["slots"]],
        "pins": {name: side for name, side, layer, x, y in pins},
        "checks": fp["checks"],
    }
    with open(os.path.join(out, "floorplan.json"), "w") as handle:
        json.dump(record, handle, indent=1)


def main():
    parser = argparse.ArgumentParser(description="Write the Pollock-PFE floorplan scripts")
    parser.add_argument("--out", required=True, help="folder for the generated scripts")
    parser.add_argument("--macro-lef", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/fakeram_256x64.lef"))
    parser.add_argument("--synth-stat", help="Yosys statistics, to derive the core height")
    parser.add_argument("--macro-lib", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lib/NLDM/fakeram_256x64.lib"))
    parser.add_argument("--tap-area", type=float, default=200.0,
                        help="tap and end cap area in um2, measured at the first floorplan")
    parser.add_argument("--core-height", type=float, help="override the frozen core height")
    args = parser.parse_args()

    macro_width, macro_height = read_macro_size(args.macro_lef)
    macro_area = 18 * macro_width * macro_height
    core_height = args.core_height or CORE_HEIGHT

    if args.synth_stat:
        cell_area, flops = read_cell_area(args.synth_stat, 18, read_lib_area(args.macro_lib))
        scan_area = flops * SCAN_FLOP_GROWTH
        probe = plan(macro_width, macro_height, 200.0)
        logic = cell_area + scan_area + args.tap_area
        core_height = derive_height(probe["core_width"], logic, macro_area)
        print(f"floorplan: synthesized cells {cell_area:.0f} um2, {flops} flops adding {scan_area:.0f} um2 of scan, "
              f"taps {args.tap_area:.0f} um2, macros {macro_area:.0f} um2")
        print(f"floorplan: core width {probe['core_width']:.3f} um, derived core height {core_height:.3f} um")
    if core_height is None:
        sys.exit("floorplan: no core height frozen yet; give --synth-stat or --core-height")

    fp = plan(macro_width, macro_height, core_height)
    for name, value in fp["checks"].items():
        print(f"floorplan: {name} {value:.2f} um")
        if 0.01 < value < MIN_ROW_BESIDE_MACRO:
            print(f"floorplan: {name} leaves rows under {MIN_ROW_BESIDE_MACRO} um beside a macro")
    pins, die_width, die_height = pin_plan(fp, CORE_MARGIN)
    l_area = fp["core_width"] * fp["core_height"] - (fp["core_width"] - fp["notch"][0]) * (fp["core_height"] - fp["notch"][1])
    print(f"floorplan: die {die_width:.3f} x {die_height:.3f} um, L-shaped core {l_area:.0f} um2, "
          f"notch {fp['core_width'] - fp['notch'][0]:.3f} x {fp['core_height'] - fp['notch'][1]:.3f} um")
    write_outputs(fp, pins, die_width, die_height, CORE_MARGIN, args.out)
    print(f"floorplan: wrote {args.out}")


if __name__ == "__main__":
    main()
