# Floorplan picture of the routed top: standard cells coloured by unit over the blocks
# openroad -python -no_init -no_splash -exit scripts/floorplan_picture.py [DATABASE [PNG]]

import array
import collections
import os
import re
import subprocess
import sys
import tempfile

import odb

database = sys.argv[1] if len(sys.argv) > 1 else "build/gcr/final/6_final.odb"
picture = sys.argv[2] if len(sys.argv) > 2 else "doc/floorplan.png"

# Classes and colours
units = {
    "u_seg_in": ("#4e79a7", "segment input"),
    "u_setup": ("#f28e2b", "setup"),
    "u_sequencer": ("#e15759", "sequencer"),
    "u_accum": ("#59a14f", "accumulation"),
    "u_bin_buffer": ("#b07aa1", "bin buffer"),
    "u_resolve": ("#d4a900", "resolve"),
    "u_regs": ("#17becf", "registers"),
    "u_passthru": ("#9c4f2c", "pass-through"),
}
neutral = {
    "clock": ("#3b3b3b", "clock tree and u_clocks"),
    "buffer": ("#9a9a9a", "repair and port buffers"),
    "antenna": ("#000000", "antenna diodes"),
    "other": ("#c8c8c8", "logic of no unit"),
    "fill": ("#ececec", "fill"),
}
colours = {name: colour for name, (colour, _) in {**units, **neutral}.items()}
classes = list(colours)

repair_buffer = re.compile(r"(place|hold|fanout|input|output|wire|load_slew|max_cap|rebuffer|split|eco_\w+?_)\d+")

db = odb.dbDatabase.create()
odb.read_db(db, database)
block = db.getChip().getBlock()
die = block.getDieArea()
dbu = block.getDefUnits()

# Classify by name
# The top is flattened by synthesis, so only registers and named cells keep
# their unit's prefix. The logic that ABC created (_12345_) and the tie cells
# take the unit of the registers they feed, found below by connectivity.
kind = {}
macros = []
unnamed_cells = []
for inst in block.getInsts():
    master = inst.getMaster()
    name = inst.getName()
    prefix = name.split(".")[0]
    if master.isBlock():
        macros.append(inst)
    elif master.getType() == "CORE_SPACER" or master.getName().startswith(("sg13g2_fill", "sg13g2_decap")):
        kind[inst] = "fill"
    elif master.getType() == "CORE_ANTENNACELL":
        kind[inst] = "antenna"
    elif name.startswith(("clkbuf_", "clkload", "delaybuf")) or prefix == "u_clocks":
        kind[inst] = "clock"
    elif prefix in units:
        kind[inst] = prefix
    elif repair_buffer.fullmatch(name):
        kind[inst] = "buffer"
    else:
        unnamed_cells.append(inst)

# Units of unnamed logic
# Each round walks from every cell with a unit to the drivers of its data
# inputs, through repair buffers, and an unnamed driver takes the unit that
# most of its loads reached it with. Clock and scan pins are not followed.
skipped_pins = {"CLK", "GATE", "SCD", "SCE"}


def drivers(inst):
    for iterm in inst.getITerms():
        if not iterm.isInputSignal() or iterm.getMTerm().getName() in skipped_pins:
            continue
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        for driver in net.getITerms():
            if driver.isOutputSignal():
                yield driver.getInst()


def loads(inst):
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal():
            continue
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        sinks = [load for load in net.getITerms() if load.isInputSignal()]
        if len(sinks) <= 16:
            for load in sinks:
                yield load.getInst()


unnamed = set(unnamed_cells)
reached = {inst: unit for inst, unit in kind.items() if unit in units}
for neighbours in (drivers, loads):
    frontier = list(reached)
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for inst in frontier:
            for other in neighbours(inst):
                if other in reached:
                    continue
                if other in unnamed or kind.get(other) == "buffer":
                    votes[other][reached[inst]] += 1
        frontier = []
        for inst, count in votes.items():
            reached[inst] = count.most_common(1)[0][0]
            frontier.append(inst)

for inst in unnamed_cells:
    kind[inst] = reached.get(inst, "other")

summary = collections.Counter(kind[inst] for inst in unnamed_cells)
print(f"floorplan_picture: unnamed cells by unit: {dict(summary.most_common())}")

# Canvas
width = 900
margin = 10
scale = (width - 2 * margin) / die.dx()
die_width = width - 2 * margin
die_height = round(die.dy() * scale)
top = 24
legend_rows = 4
height = top + die_height + 24 + legend_rows * 18 + 8


def px(x):
    return margin + (x - die.xMin()) * scale


def py(y):
    return top + (die.yMax() - y) * scale


# Cell area per class and pixel
area = {name: array.array("d", bytes(8 * die_width * die_height)) for name in classes}
for inst, name in kind.items():
    box = inst.getBBox()
    x1, x2 = px(box.xMin()) - margin, px(box.xMax()) - margin
    y1, y2 = py(box.yMax()) - top, py(box.yMin()) - top
    grid = area[name]
    for row in range(max(0, int(y1)), min(die_height, int(y2) + 1)):
        overlap_y = min(y2, row + 1) - max(y1, row)
        if overlap_y <= 0:
            continue
        for column in range(max(0, int(x1)), min(die_width, int(x2) + 1)):
            overlap_x = min(x2, column + 1) - max(x1, column)
            if overlap_x > 0:
                grid[row * die_width + column] += overlap_x * overlap_y


def rgb(colour):
    return bytes(int(colour[i:i + 2], 16) for i in (1, 3, 5))


pixels = bytearray(rgb("#ffffff") * width * height)


def paint(x, y, colour):
    offset = 3 * (y * width + x)
    pixels[offset:offset + 3] = rgb(colour)


# Blocks under the cells
block_fill = {"gcr_tile": "#f7f0df", "RM_IHPSG13_2P_256x32_c2_bm_bist": "#dfe6ef"}
for inst in macros:
    box = inst.getBBox()
    colour = block_fill.get(inst.getMaster().getName(), "#eeeeee")
    for y in range(round(py(box.yMax())), round(py(box.yMin()))):
        for x in range(round(px(box.xMin())), round(px(box.xMax()))):
            paint(x, y, colour)

# A pixel takes the class that covers most of it, fill only where no cell
# covers a tenth of it.
cells = [name for name in classes if name != "fill"]
for row in range(die_height):
    for column in range(die_width):
        index = row * die_width + column
        best = max(cells, key=lambda name: area[name][index])
        if area[best][index] > 0.1:
            paint(margin + column, top + row, colours[best])
        elif area["fill"][index] > 0.5:
            paint(margin + column, top + row, colours["fill"])

# Outlines, labels and legend
drawing = [
    "font DejaVu-Sans",
    "stroke-antialias 0",
    "fill none",
    "stroke #000000",
    "stroke-width 1",
    f"rectangle {margin},{top} {margin + die_width - 1},{top + die_height - 1}",
]
for inst in sorted(macros, key=lambda inst: inst.getName()):
    box = inst.getBBox()
    x1, x2 = round(px(box.xMin())), round(px(box.xMax())) - 1
    y1, y2 = round(py(box.yMax())), round(py(box.yMin())) - 1
    name = inst.getName().replace("\\", "")
    sram = re.search(r"g_buffer\[(\d)\]\.g_row\[(\d)\]", name)
    label = f"SRAM ({sram.group(1)}, {sram.group(2)})" if sram else f"{name} ({inst.getMaster().getName()})"
    drawing += [
        "fill none",
        "stroke #404040",
        f"rectangle {x1},{y1} {x2},{y2}",
        "stroke none",
        "fill #303030",
        "font-size 12",
        "text-anchor middle",
        f"text {(x1 + x2) // 2},{(y1 + y2) // 2 + 4} '{label}'",
        "text-anchor start",
    ]

drawing += [
    "stroke none",
    "fill #000000",
    "font-size 12",
    f"text {margin},{top - 8} 'north: seg_*, s_axil_*, fabric_phase, clk, rst_n, scan_*'",
    f"text {width - margin - 200},{top - 8} 'gcr, {die.dx() / dbu:,.2f} x {die.dy() / dbu:,.2f} um'",
]


# Pin groups on the west, east and south edges
def extent(prefix):
    boxes = [list(bterm.getBPins())[0].getBBox() for bterm in block.getBTerms() if bterm.getName().startswith(prefix)]
    return min(box.xMin() for box in boxes), min(box.yMin() for box in boxes), \
        max(box.xMax() for box in boxes), max(box.yMax() for box in boxes)


west = extent("fb_in_")
east = extent("fb_out_")
south = extent("cov_")
drawing += [
    "fill #000000",
    f"rectangle {margin},{py(west[3]):.0f} {margin + 2},{py(west[1]):.0f}",
    f"rectangle {margin + die_width - 3},{py(east[3]):.0f} {margin + die_width - 1},{py(east[1]):.0f}",
    f"rectangle {px(south[0]):.0f},{top + die_height - 3} {px(south[2]):.0f},{top + die_height - 1}",
    f"text {margin + 6},{py((west[1] + west[3]) / 2) + 4:.0f} 'fb_in_*'",
    "text-anchor end",
    f"text {margin + die_width - 6},{py((east[1] + east[3]) / 2) + 4:.0f} 'fb_out_*'",
    "text-anchor middle",
    f"text {px((south[0] + south[2]) / 2):.0f},{top + die_height + 16} 'south: cov_*'",
    "text-anchor start",
]

entries = list(units.items()) + list(neutral.items())
columns = 4
column_width = (width - 2 * margin) // columns
legend_top = top + die_height + 30
for i, (name, (colour, description)) in enumerate(entries):
    x = margin + (i % columns) * column_width
    y = legend_top + (i // columns) * 18
    label = f"{description} ({name})" if name in units else description
    drawing += [
        f"fill {colour}",
        "stroke #000000" if name in ("fill", "other") else "stroke none",
        f"rectangle {x},{y} {x + 11},{y + 11}",
        "stroke none",
        "fill #000000",
        "font-size 12",
        f"text {x + 17},{y + 10} '{label}'",
    ]

with tempfile.TemporaryDirectory() as scratch:
    raster = os.path.join(scratch, "cells.ppm")
    with open(raster, "wb") as output:
        output.write(f"P6 {width} {height} 255\n".encode())
        output.write(pixels)
    subprocess.run(["magick", raster, "-draw", "\n".join(drawing), "-alpha", "off", "-depth", "8", "-strip", picture], check=True)

print(f"floorplan_picture: {len(kind)} cells and {len(macros)} blocks drawn to {picture}")
