"""Draws where the revision 3 patch cells stand among the macros of the routed block."""
import re
import sys

import klayout.db as db
import klayout.lay as lay


def main():
    def_path, output = sys.argv[1:3]
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]

    layout = db.Layout()
    layout.dbu = 1.0 / units
    top = layout.create_cell("binnacle_dtu_rev3")
    outline = layout.layer(1, 0)
    macros = layout.layer(2, 0)
    taps = layout.layer(3, 0)
    patch = layout.layer(4, 0)
    top.shapes(outline).insert(db.Box(*die))

    # Macro outlines come from their LEF sizes; the two register-file sizes are found by name.
    sizes = {"fakeregfile_128x64": None, "fakeregfile_64x64": None}
    for lef in sys.argv[3:]:
        lef_text = open(lef).read()
        for name in sizes:
            match = re.search(r"MACRO %s\b.*?SIZE ([\d.]+) BY ([\d.]+)" % name, lef_text, re.S)
            if match:
                sizes[name] = (float(match.group(1)), float(match.group(2)))

    # Each patch cell is drawn 2 um wide, so that it shows at the picture's scale.
    mark = 1.0 * units
    counts = {"macro": 0, "tap": 0, "patch": 0}
    for name, master, x, y in re.findall(r"- (\S+) (\S+) .*?\( (-?\d+) (-?\d+) \)", components):
        x, y = int(x), int(y)
        if master in sizes and sizes[master]:
            width, height = sizes[master]
            top.shapes(macros).insert(db.Box(x, y, x + int(width * units), y + int(height * units)))
            counts["macro"] += 1
        elif name.startswith("eco3_"):
            layer, kind = (taps, "tap") if name.endswith("_tap") else (patch, "patch")
            top.shapes(layer).insert(db.Box(int(x - mark), int(y - mark), int(x + mark), int(y + mark)))
            counts[kind] += 1

    view = lay.LayoutView()
    index = view.create_layout(True)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell = view.cellview(index).layout().top_cell()
    colours = {(1, 0): 0x808080, (2, 0): 0x4060c0, (3, 0): 0x20a020, (4, 0): 0xe03020}
    for (number, datatype), colour in colours.items():
        properties = lay.LayerPropertiesNode()
        properties.source = "%d/%d@%d" % (number, datatype, index + 1)
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if number > 1 else 1
        view.insert_layer(view.end_layers(), properties)
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.max_hier()
    view.zoom_fit()
    view.save_image(output, 1200, 830)
    print("patch_picture: %d macros, %d patch cells, %d taps" % (counts["macro"], counts["patch"], counts["tap"]))


main()
