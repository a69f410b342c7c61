#!/usr/bin/env python3
# Spare groups over a layout

import argparse
import collections
import io
import os
import sys

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
import numpy
from matplotlib.patches import Polygon, Rectangle
from PIL import Image

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_cells import EXCLUDED_MASTERS, GROUP_NAME, CheckError, centre, read_def, read_lef

STANDARD_CELL = "_ASAP7_75t_"
WIDTH_INCHES = 7.5
DPI = 100
COLOURS = 64


def say(text):
    print(f"spare_picture: {text}", flush=True)


# Read the design name ahead of the first section
def design_name(path):
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["DESIGN"] and len(words) > 1:
                    return words[1]
                if words[:1] in (["COMPONENTS"], ["NETS"]):
                    break
    except OSError as error:
        raise CheckError(f"cannot read DEF {path}: {error.strerror}")
    return os.path.splitext(os.path.basename(path))[0]


def plain(name):
    return name.replace("\\", "")


def draw(arguments):
    macros = {}
    for lef in arguments.lef:
        say(f"read {read_lef(lef, macros)} macros from {lef}")
    name = arguments.name or design_name(arguments.def_file)
    design = read_def(arguments.def_file)
    units = design["units"]
    components = design["components"]
    say(f"read {len(components)} components from {arguments.def_file}")

    def size_of(instance):
        master = components[instance]["master"]
        if master not in macros:
            raise CheckError(f"no LEF gives the size of {master} ({plain(instance)})")
        return macros[master]["size"]

    # Sort the placed components into blocks, logic cells and spares
    blocks, logic = [], []
    groups = collections.defaultdict(list)
    spares = 0
    for instance, component in components.items():
        if component["status"] not in ("PLACED", "FIXED"):
            continue
        if instance.startswith("spare_"):
            spares += 1
            match = GROUP_NAME.match(instance)
            if match:
                size_of(instance)
                groups[match.group(1)].append(centre(component, macros, units))
        elif STANDARD_CELL not in component["master"]:
            size_of(instance)
            blocks.append(instance)
        elif not EXCLUDED_MASTERS.match(component["master"]):
            size_of(instance)
            logic.append(centre(component, macros, units))
    say(f"{len(blocks)} blocks, {len(logic)} placed logic cells, {spares} spare cells in {len(groups)} groups")
    if not groups:
        raise CheckError("no spare group (no placed component named spare_g<NN>_*)")

    # Set up the axes at the die's proportions
    x0, y0, x1, y1 = (value / units for value in design["die"])
    width, height = x1 - x0, y1 - y0
    left, right, bottom, top = 0.5, 0.2, 0.55, 0.35
    plot_width = WIDTH_INCHES - left - right
    plot_height = plot_width * height / width
    figure_height = plot_height + bottom + top
    figure = plt.figure(figsize=(WIDTH_INCHES, figure_height), dpi=DPI)
    axes = figure.add_axes([left / WIDTH_INCHES, bottom / figure_height,
                            plot_width / WIDTH_INCHES, plot_height / figure_height])
    axes.set_xlim(x0, x1)
    axes.set_ylim(y0, y1)
    axes.set_aspect("equal")
    axes.tick_params(labelsize=7)
    axes.set_xlabel("um", fontsize=7, labelpad=1, loc="left")

    # Shade the logic cells by density
    if logic:
        points = numpy.array(logic)
        step = max(width, height) / 150
        bins = (max(1, int(width / step)), max(1, int(height / step)))
        counts, edges_x, edges_y = numpy.histogram2d(points[:, 0], points[:, 1], bins=bins,
                                                     range=[[x0, x1], [y0, y1]])
        counts = numpy.ma.masked_equal(counts, 0)
        axes.pcolormesh(edges_x, edges_y, counts.T, cmap="Blues", vmin=0, vmax=counts.max() * 1.6,
                        shading="flat", rasterized=True)

    # Fill the blocks with their names
    for instance in blocks:
        x, y, _ = components[instance]["at"]
        cx, cy = centre(components[instance], macros, units)
        block_width, block_height = 2 * (cx - x / units), 2 * (cy - y / units)
        axes.add_patch(Rectangle((x / units, y / units), block_width, block_height,
                                 facecolor="0.72", edgecolor="0.35", linewidth=0.6))
        axes.text(cx, cy, plain(instance), fontsize=7, color="0.15", ha="center", va="center",
                  rotation=90 if block_height > 2 * block_width else 0, clip_on=True)

    # Mark each group at the mean of its cells' centres
    centres = {}
    for label in sorted(groups, key=int):
        points = groups[label]
        centres[label] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    xs = [x for x, _ in centres.values()]
    ys = [y for _, y in centres.values()]
    axes.plot(xs, ys, linestyle="none", marker="o", markersize=4, color="red", markeredgecolor="darkred",
              markeredgewidth=0.5, label="spare group centre")

    # Turn the labels inwards near the right and top edges
    for label, (x, y) in centres.items():
        at_right = x > x1 - 0.06 * width
        at_top = y > y1 - 0.04 * height
        axes.annotate(f"g{int(label):02d}", (x, y), xytext=(-3 if at_right else 3, -3 if at_top else 3),
                      textcoords="offset points", ha="right" if at_right else "left",
                      va="top" if at_top else "bottom",
                      fontsize=6.5, color="darkred", annotation_clip=False)

    # Show the reach target around the group nearest the die's centre
    if arguments.reach:
        middle = (x0 + width / 2, y0 + height / 2)
        label = min(centres, key=lambda key: abs(centres[key][0] - middle[0]) + abs(centres[key][1] - middle[1]))
        x, y = centres[label]
        reach = arguments.reach
        axes.add_patch(Polygon([(x + reach, y), (x, y + reach), (x - reach, y), (x, y - reach)], closed=True,
                               fill=False, edgecolor="red", linewidth=0.7, linestyle="--",
                               label=f"{reach:g} um Manhattan reach of g{int(label):02d}"))
        say(f"reach of {reach:g} um drawn around g{int(label):02d} at ({x:.1f}, {y:.1f})")

    axes.set_title(f"{name}: {len(groups)} spare groups, {spares} spare cells", fontsize=9)
    figure.legend(loc="lower right", ncol=2, fontsize=7, frameon=False, handlelength=1.5,
                  borderaxespad=0.4)

    # Save with a reduced palette
    buffer = io.BytesIO()
    figure.savefig(buffer, format="png", dpi=DPI)
    plt.close(figure)
    buffer.seek(0)
    image = Image.open(buffer).convert("RGB").quantize(colors=COLOURS)
    try:
        image.save(arguments.png, optimize=True)
    except OSError as error:
        raise CheckError(f"cannot write {arguments.png}: {error.strerror or error}")
    say(f"wrote {arguments.png}, {image.width} x {image.height} px, {os.path.getsize(arguments.png) // 1024} KB")


def main():
    parser = argparse.ArgumentParser(description="Picture of one level's spare groups over its blocks and logic cells")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("png", metavar="PNG")
    parser.add_argument("lef", metavar="LEF", nargs="+", help="LEFs of every cell and block in the DEF")
    parser.add_argument("--reach", type=float, metavar="UM", help="draw this Manhattan reach around one group")
    parser.add_argument("--name", help="level name in the title, by default the DEF's design")
    arguments = parser.parse_args()
    try:
        draw(arguments)
    except CheckError as error:
        say(f"FAIL: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
