"""GDS of the routed design"""

# Run as: klayout -zz -r flow/stream_gds.py -rd def_file=DEF -rd platform_dir=DIR -rd output=GDS -rd die_file=TXT

import os
import re
import sys

import pya

SRAM_MASTERS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist"]

# Signal metals, their no-fill datatype, and the band around clock wires that the metal fill keeps
# clear. Fill at the fill script's 0.8 um from the clock trunks added 61% to some clock nets and
# moved the trees' arrivals by up to 0.19 ns at the slow corner (route-192d).
SIGNAL_METALS = [8, 10, 30, 50, 67]
NOFILL = 23
CLOCK_FILL_BAND = 1.5


def clock_nets(def_path):
    """Names of the nets that the DEF marks USE CLOCK, without escapes"""
    text = open(def_path).read()
    start = text.index("\nNETS ")
    end = text.index("\nEND NETS", start)
    names = set()
    for statement in text[start:end].split(";"):
        if "+ USE CLOCK" in statement:
            match = re.search(r"^\s*-\s+(\S+)", statement, re.M)
            if match:
                names.add(match.group(1).replace("\\", ""))
    return names


def main():
    platform = os.path.abspath(platform_dir)
    def_path = os.path.abspath(def_file)

    # Read the DEF with the platform's layer map, and name every LEF with its full path, because the
    # technology file counts its own paths from the DEF's folder
    technology = pya.Technology()
    technology.load(os.path.join(platform, "sg13g2.lyt"))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.map_file = os.path.join(platform, "sg13g2.map")
    lefs = ["sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef"]
    lefs += [sram + ".lef" for sram in SRAM_MASTERS]
    lefdef.lef_files = [os.path.join(platform, "lef", name) for name in lefs]

    # Leave the cells empty, to be filled from their own layouts, and name each wire's net
    lefdef.macro_resolution_mode = 2
    lefdef.produce_net_names = True
    lefdef.net_property_name = "net"
    layout = pya.Layout()
    layout.read(def_path, options)
    top = layout.top_cell()
    print(f"stream: {top.name} from {def_path}")

    # Mark a band around every clock wire where the metal fill must not go
    clocks = clock_nets(def_path)
    band = int(round(CLOCK_FILL_BAND / layout.dbu))
    marked = 0
    for number in SIGNAL_METALS:
        index = layout.find_layer(number, 0)
        if index is None:
            continue
        region = pya.Region()
        for shape in top.shapes(index).each():
            net = shape.property("net")
            if net is not None and str(net).replace("\\", "") in clocks:
                region.insert(shape.polygon)
        region.merge()
        top.shapes(layout.layer(number, NOFILL)).insert(region.sized(band))
        marked += region.count()
    if not clocks or not marked:
        print("stream: no clock wire found to keep the fill from")
        sys.exit(1)
    print(f"stream: fill kept {CLOCK_FILL_BAND} um from {marked} clock wire shapes of {len(clocks)} clock nets")

    # Fill the cells from the kit's layouts
    layouts = ["sg13g2_stdcell.gds", "sg13g2_io.gds", "bondpad_70x70.gds"]
    layouts += [sram + ".gds" for sram in SRAM_MASTERS]
    for name in layouts:
        layout.read(os.path.join(platform, "gds", name))
        print(f"stream: read {name}")

    # Stop on any placed cell that no layout filled
    empty = []
    for index in top.each_child_cell():
        cell = layout.cell(index)
        if not cell.name.startswith("VIA_") and cell.bbox().empty():
            empty.append(cell.name)
    if empty:
        print(f"stream: no layout for {', '.join(sorted(empty))}")
        sys.exit(1)

    # Keep only the cells under the top
    for cell in list(layout.top_cells()):
        if cell.cell_index() != top.cell_index():
            cell.prune_cell()

    layout.write(output)
    die = open(def_path).read(200000)
    match = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", die)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", die).group(1))
    width = (int(match.group(3)) - int(match.group(1))) / units
    height = (int(match.group(4)) - int(match.group(2))) / units
    with open(die_file, "w") as sizes:
        sizes.write(f"{width} {height}\n")
    print(f"stream: wrote {output}, die {width} by {height} um")


main()
