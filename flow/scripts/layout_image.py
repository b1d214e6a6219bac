# ==============================================================================
# layout_image.py
# PNG of a placed DEF, rendered by KLayout
# ==============================================================================

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Drawn layers: name, frame colour, fill colour, dither pattern
STYLES = [
    ("die", 0x000000, 0xf4f4f4, 0),
    ("soft blockage", 0xe08000, 0xe08000, 5),
    ("hard blockage", 0xc00000, 0xc00000, 9),
    ("macro", 0x505050, 0xa8a8a8, 0),
    ("cell", 0x1f5fbf, 0x1f5fbf, 0),
    ("fixed cell", 0x00a040, 0x00a040, 0),
    ("overflow", 0xff00ff, 0xff00ff, 0),
]


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [(int(x) / units, int(y) / units)
           for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"DIEAREA(.*?);", text, re.S).group(1))]
    components = []
    section = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)END COMPONENTS", text, re.S).group(1)
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if found:
            name, master, status, x, y = found.groups()
            components.append((master, status, int(x) / units, int(y) / units))
    blockages = []
    found = re.search(r"\nBLOCKAGES\s+\d+\s*;(.*?)END BLOCKAGES", text, re.S)
    for entry in (found.group(1).split(";") if found else []):
        if "PLACEMENT" not in entry:
            continue
        soft = "SOFT" in entry or "PARTIAL" in entry
        points = [int(value) / units for value in re.findall(r"-?\d+", entry.split("RECT", 1)[1])]
        blockages.append((soft, points[:4]))
    return die, components, blockages


def overflow_boxes(path):
    with open(path) as handle:
        text = handle.read()
    return [tuple(float(value) for value in found)
            for found in re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)]


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit("usage: layout_image.py DEF PNG [CONGESTION_REPORT]")
    def_file, png_file = sys.argv[1], sys.argv[2]

    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "sky130hd")
    views = os.environ["BOXELDER_VIEWS"]
    sizes = lef_sizes([os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef"),
                       os.path.join(views, "sky130_sram_2kbyte_1rw1r_32x512_8.lef")])
    die, components, blockages = read_def(def_file)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {name: layout.layer(index, 0) for index, (name, _, _, _) in enumerate(STYLES)}

    top.shapes(layers["die"]).insert(db.DPolygon([db.DPoint(x, y) for x, y in die]))
    for soft, (x0, y0, x1, y1) in blockages:
        top.shapes(layers["soft blockage" if soft else "hard blockage"]).insert(db.DBox(x0, y0, x1, y1))
    for master, status, x, y in components:
        if master not in sizes:
            continue
        width, height = sizes[master]
        if width > 100:
            kind = "macro"
        elif status in ("FIXED", "FIRM"):
            kind = "fixed cell"
        else:
            kind = "cell"
        top.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))

    if len(sys.argv) == 4:
        for x0, y0, x1, y1 in overflow_boxes(sys.argv[3]):
            top.shapes(layers["overflow"]).insert(db.DBox(x0, y0, x1, y1))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for name, frame, fill, dither in STYLES:
        properties = lay.LayerPropertiesNode()
        properties.source = f"{STYLES.index((name, frame, fill, dither))}/0@{index + 1}"
        properties.name = name
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = dither
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_file, 1600, 1250)
    print(f"wrote {png_file}")


if __name__ == "__main__":
    main()
