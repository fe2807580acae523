#!/usr/bin/env python3
"""Placed layout picture"""

import argparse
import os
import re

import klayout.db as db
import klayout.lay as lay

BIN = 3.0
SHADES = ["#e3f2fd", "#90caf9", "#42a5f5", "#1565c0", "#0d2b5e"]
MACRO_COLOR = "#9e9e9e"
CORE_COLOR = "#263238"
PIN_COLOR = "#d32f2f"


def read_sizes(lefs):
    sizes = {}
    for lef in lefs:
        text = open(lef).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(def_file, sizes):
    text = open(def_file).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    x0, y0, x1, y1 = (float(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups())
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    pattern = r"-\s+\S+\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
    for master, x, y, orient in re.findall(pattern, components):
        width, height = sizes.get(master, (0.0, 0.0))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        left, bottom = float(x) / units, float(y) / units
        cells.append((master, db.DBox(left, bottom, left + width, bottom + height)))
    pins = []
    section = text[text.index("\nPINS"):text.index("END PINS")]
    for x, y in re.findall(r"PLACED\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        pins.append(db.DPoint(float(x) / units, float(y) / units))
    return db.DBox(x0, y0, x1, y1), cells, pins


def main():
    parser = argparse.ArgumentParser(description="Draw cell density, SRAMs and pins of a placed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    print(f"layout_image: reading {args.def_file}")
    die, cells, pins = read_def(args.def_file, read_sizes(args.lef))

    # Bin the standard cells by area
    columns = int(die.width() / BIN) + 1
    rows = int(die.height() / BIN) + 1
    density = [[0.0] * columns for _ in range(rows)]
    macros = []
    for master, box in cells:
        if master.startswith("fakeram"):
            macros.append(box)
            continue
        if master.startswith(("TAPCELL", "FILLER", "DECAP")):
            continue
        column = int((box.center().x - die.left) / BIN)
        row = int((box.center().y - die.bottom) / BIN)
        density[row][column] += box.area()

    # Build the picture as a layout of its own
    picture = db.Layout()
    picture.dbu = 0.001
    cell = picture.create_cell("placed")
    layers = [picture.layer(index + 1, 0) for index in range(len(SHADES))]
    macro_layer = picture.layer(20, 0)
    core_layer = picture.layer(21, 0)
    pin_layer = picture.layer(22, 0)
    edge = 0.6
    for box in (db.DBox(die.left, die.bottom, die.right, die.bottom + edge), db.DBox(die.left, die.top - edge, die.right, die.top),
                db.DBox(die.left, die.bottom, die.left + edge, die.top), db.DBox(die.right - edge, die.bottom, die.right, die.top)):
        cell.shapes(core_layer).insert(box)
    for row in range(rows):
        for column in range(columns):
            share = density[row][column] / (BIN * BIN)
            if share <= 0.02:
                continue
            shade = min(int(share / 0.2), len(SHADES) - 1)
            x = die.left + column * BIN
            y = die.bottom + row * BIN
            cell.shapes(layers[shade]).insert(db.DBox(x, y, x + BIN, y + BIN))
    for box in macros:
        cell.shapes(macro_layer).insert(box)
    for point in pins:
        cell.shapes(pin_layer).insert(db.DBox(point.x - 1.0, point.y - 1.0, point.x + 1.0, point.y + 1.0))

    # Draw it
    scratch = args.out + ".gds"
    picture.write(scratch)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(scratch, True)
    view.max_hier()
    view.add_missing_layers()
    colors = {picture.get_info(layer).layer: color for layer, color in
              [(core_layer, CORE_COLOR)] + list(zip(layers, SHADES)) + [(macro_layer, MACRO_COLOR), (pin_layer, PIN_COLOR)]}
    nodes = view.begin_layers()
    while not nodes.at_end():
        node = nodes.current().dup()
        color = int(colors.get(node.source_layer, "#000000")[1:], 16)
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 0
        view.set_layer_properties(nodes, node)
        nodes.next()
    view.zoom_fit()
    height = int(args.width * die.height() / die.width())
    view.save_image(args.out, args.width, height)
    os.remove(scratch)
    print(f"layout_image: wrote {args.out} ({os.path.getsize(args.out) // 1024} KB)")


if __name__ == "__main__":
    main()
