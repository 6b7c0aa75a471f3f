#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# spare_picture.py   Picture of the placement with spare clusters marked
# ----------------------------------------------------------------------------
"""Draws the die, the macros, the standard cells and the spare clusters.

Usage: $PYTHON_EXE spare_picture.py FINAL.def OUT.png

Needs the klayout Python module. The cell outlines come from the DEF's
component places and the kit's LEF sizes; each spare cluster is drawn as a
red square of 3 um round its cells, so that it shows at the picture's scale.
"""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

MACRO_SIZE = {
    "fakeram_256x64":    (16.720, 42.000),
    "fakeram_256x128":   (16.720, 84.000),
    "fakeram7_256x32":   (8.360, 42.000),
    "fakeregfile_64x64": (8.360, 28.000),
}


def cell_sizes():
    sizes = {}
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    for name in ("asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"):
        text = open(os.path.join(lef_dir, name)).read()
        for match in re.finditer(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def main():
    definition, output = sys.argv[1], sys.argv[2]
    text = open(definition).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    sizes = cell_sizes()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(index, 0) for index, name in enumerate(("die", "macro", "cell", "spare"), 1)}
    top.shapes(layers["die"]).insert(db.DBox(*die))

    clusters = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section, re.S):
        name, master, x, y, orient = match.groups()
        x, y = int(x) / units, int(y) / units
        if master in MACRO_SIZE:
            width, height = MACRO_SIZE[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            top.shapes(layers["macro"]).insert(db.DBox(x, y, x + width, y + height))
            continue
        width, height = sizes.get(master, (0.2, 0.27))
        cluster = re.match(r"spare_(\d+)_", name)
        if cluster:
            box = clusters.get(cluster.group(1), db.DBox())
            clusters[cluster.group(1)] = box + db.DBox(x, y, x + width, y + height)
        elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
            top.shapes(layers["cell"]).insert(db.DBox(x, y, x + width, y + height))
    for box in clusters.values():
        center = box.center()
        top.shapes(layers["spare"]).insert(db.DBox(center.x - 1.5, center.y - 1.5, center.x + 1.5, center.y + 1.5))

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    colours = {"die": 0x000000, "macro": 0x8080a0, "cell": 0xb8c8b8, "spare": 0xe00000}
    for name, layer in layers.items():
        properties = lay.LayerProperties()
        properties.source = f"{list(layers).index(name) + 1}/0@{index + 1}"
        properties.fill_color = colours[name]
        properties.frame_color = colours[name]
        properties.dither_pattern = 0 if name in ("spare", "macro") else 1
        if name == "die":
            properties.dither_pattern = 1
            properties.fill_color = 0xffffff
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(output, 1040, 800)
    print(f"spare_picture: {len(clusters)} clusters drawn to {output}")


if __name__ == "__main__":
    main()
