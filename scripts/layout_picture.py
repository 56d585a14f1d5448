# Picture of the routed die with the decap in its own colour
#
# Run as: klayout -zz -r scripts/layout_picture.py -rd def_file=DEF -rd lef_dir=DIR -rd output=PNG -rd width=N

import os
import re
import sys

import pya

CLASSES = [
    # name, colour, frame, test on the master
    ("fill", 0x202020, 0x202020, lambda master: master.startswith("sg13g2_fill")),
    ("decap", 0xff8c1a, 0xff8c1a, lambda master: master.startswith("sg13g2_decap")),
    ("sram", 0x9be34a, 0x5a8a2a, lambda master: master.startswith("RM_IHPSG13")),
    ("pad", 0xee8fb8, 0xb0607f, lambda master: master.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler",
                                                                    "bondpad"))),
    ("logic", 0x9a9a9a, 0x9a9a9a, lambda master: True),
]


def read_sizes(folder):
    """Return each macro's width and height in microns from the LEFs in a folder."""
    sizes = {}
    for name in os.listdir(folder):
        if not name.endswith(".lef"):
            continue
        macro = None
        with open(os.path.join(folder, name)) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def main():
    def_file, lef_dir, output = def_file_arg, lef_dir_arg, output_arg
    sizes = read_sizes(lef_dir)
    text = open(def_file).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    # Put each component's box on the layer of its class
    layout = pya.Layout()
    layout.dbu = 1.0 / dbu
    top = layout.create_cell("die")
    layers = {name: layout.layer(index + 1, 0) for index, (name, _, _, _) in enumerate(CLASSES)}
    outline = layout.layer(100, 0)
    top.shapes(outline).insert(pya.Box(*die))
    counts = {name: 0 for name, _, _, _ in CLASSES}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for entry in section.split(";"):
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        master = words[2]
        placed = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
        if not placed or master not in sizes:
            print("picture: FAIL, %s of %s has no place or size" % (words[1], master))
            sys.exit(1)
        width, height = sizes[master]
        if placed.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(placed.group(2)), int(placed.group(3))
        for name, _, _, test in CLASSES:
            if test(master):
                top.shapes(layers[name]).insert(pya.Box(x, y, x + round(width * dbu), y + round(height * dbu)))
                counts[name] += 1
                break
    print("picture: %s" % ", ".join("%d %s" % (counts[name], name) for name, _, _, _ in CLASSES))

    # Draw the classes in their colours on a black ground
    view = pya.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.show_layout(layout, True)
    view.max_hier()
    view.clear_layers()
    properties = pya.LayerPropertiesNode()
    properties.source = "100/0"
    properties.fill_color = 0x000000
    properties.frame_color = 0x808080
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
    for index, (name, colour, frame, _) in enumerate(CLASSES):
        properties = pya.LayerPropertiesNode()
        properties.source = "%d/0" % (index + 1)
        properties.fill_color = colour
        properties.frame_color = frame
        properties.dither_pattern = 0
        properties.width = 0
        view.insert_layer(view.end_layers(), properties)
    view.zoom_fit()
    width = int(width_arg)
    height = round(width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(output, width, height)
    print("picture: wrote %s" % output)


def_file_arg = globals().get("def_file")
lef_dir_arg = globals().get("lef_dir")
output_arg = globals().get("output")
width_arg = globals().get("width", "1000")
if not def_file_arg or not lef_dir_arg or not output_arg:
    print("picture: FAIL, give def_file, lef_dir and output")
    sys.exit(1)
main()
