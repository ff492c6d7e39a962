#!/usr/bin/env python3
"""Layout picture of a placed or routed DEF."""

import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

# Units by the first part of their instance names, and their colours
UNITS = [
    ("rx lanes", r"g_lane\[\d+\]\.(u_rx_lane|fifo_write)", 0x2e86de),
    ("lane FIFOs", r"g_lane\[\d+\]\.u_lane_fifo", 0x85c1e9),
    ("input ports", r"g_lane\[\d+\]\.u_in_port", 0x48c9b0),
    ("write crossbar", r"u_write_xbar", 0xe67e22),
    ("banks", r"g_bank", 0xc0392b),
    ("read path", r"u_read_path", 0x8e44ad),
    ("tracker, pages, descriptors", r"u_completion_tracker|u_page_manager|u_desc_store|u_out_scheduler", 0x27ae60),
    ("assemblers, links", r"g_link\[\d+\]", 0xf1c40f),
    ("ring, registers", r"u_ring_node|u_reg_block", 0x7f8c8d),
]
OTHER = 0xd5d8dc
MACRO = 0x34495e


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name = words[1]
                elif words[:1] == ["SIZE"] and name:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layout_image.py DESIGN.def PICTURE.png")
    def_file, picture = sys.argv[1:]
    platform = os.environ["PLATFORM_DIR"]
    lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [f"{platform}/lef/{name}.lef" for name in ("fakeram_256x128", "fakeregfile_64x64")]
    for path in [def_file] + lefs:
        if not os.path.isfile(path):
            sys.exit(f"missing {path}")
    sizes = lef_sizes(lefs)

    # Read the outline and the placed instances
    print(f"reading {def_file}")
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    placed = re.findall(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) \S+", section)
    print(f"{len(placed)} placed instances")

    # Draw each instance on the layer of its unit
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("evb_slice")
    layers = {name: layout.layer(index, 0) for index, (name, _, _) in enumerate(UNITS)}
    other = layout.layer(100, 0)
    macros = layout.layer(101, 0)
    outline = layout.layer(102, 0)
    x0, y0, x1, y1 = die
    for edge in (db.DBox(x0, y0, x1, y0 + 0.5), db.DBox(x0, y1 - 0.5, x1, y1),
                 db.DBox(x0, y0, x0 + 0.5, y1), db.DBox(x1 - 0.5, y0, x1, y1)):
        top.shapes(outline).insert(edge)
    patterns = [(name, re.compile(pattern)) for name, pattern, _ in UNITS]
    for name, master, x, y in placed:
        if master not in sizes or master.startswith(("FILLER", "TAPCELL", "DECAP")):
            continue
        w, h = sizes[master]
        box = db.DBox(int(x) / units, int(y) / units, int(x) / units + w, int(y) / units + h)
        if master.startswith("fake"):
            layer = macros
        else:
            plain = name.replace("\\", "")
            layer = next((layers[unit] for unit, pattern in patterns if pattern.match(plain)), other)
        top.shapes(layer).insert(box)

    # Render the picture
    view = lay.LayoutView()
    view.show_layout(layout, False)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    styles = [(other, OTHER, 0)] + [(layers[name], colour, 0) for name, _, colour in UNITS]
    styles += [(macros, MACRO, 0), (outline, 0x000000, 0)]
    for layer, colour, pattern in styles:
        node = lay.LayerPropertiesNode()
        info = layout.get_info(layer)
        node.source = f"{info.layer}/{info.datatype}@1"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = pattern
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_box(db.DBox(*die).enlarged(2, 2))
    view.save_image_with_options(picture, 1200, 620, 0, 0, 0, db.DBox(), False)
    print(f"wrote {picture}")


if __name__ == "__main__":
    main()
