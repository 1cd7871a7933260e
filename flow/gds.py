#!/usr/bin/env python3
"""GDS stream-out and layout pictures of simancas_tvf."""

import argparse
import csv
import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

TOP = "simancas_tvf"
KIT_TECH = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech")
KIT_VIEWS = "build/kit"

# Allow empty SRAM placeholders
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")

# GDS layer of TopMetal2
TOP_METAL2 = 134


def views(pattern):
    found = sorted(glob.glob(os.path.join(KIT_VIEWS, pattern)))
    if not found:
        sys.exit(f"gds: nothing matches {KIT_VIEWS}/{pattern}; run 'make kit' first")
    return [os.path.realpath(path) for path in found]


def stream(def_file, gds_file):
    """Read the DEF over the kit's LEF views, replace every cell by its layout and write the GDS."""
    # Read the DEF
    # LEF paths are absolute, because the reader counts relative ones from the DEF's folder and would drop the vias.
    config = db.LEFDEFReaderConfiguration()
    config.map_file = os.path.join(KIT_TECH, "sg13g2.map")
    config.lef_files = views("lef/sg13g2_tech.lef") + views("lef/sg13g2_stdcell.lef") + views("lef/RM_*.lef")
    config.read_lef_with_def = False
    config.dbu = 0.001
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_file, options)
    top = layout.cell(TOP)
    if top is None:
        sys.exit(f"gds: {def_file} has no cell {TOP}")
    print(f"gds: read {def_file}, {top.child_instances()} instances")

    # Clear the LEF abstracts
    masters = set()
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            masters.add(cell.name)
            cell.clear()

    # Merge the cell layouts
    sources = views("gds/sg13g2_stdcell.gds")
    for master in sorted(masters):
        if master.startswith("RM_"):
            sources += views(f"gds/{master}.gds")
    for source in sources:
        layout.read(source)
        print(f"gds: merged {source}")

    # Copy out the design
    result = db.Layout()
    result.dbu = layout.dbu
    result_top = result.create_cell(TOP)
    result_top.copy_tree(top)

    # Check the result
    errors = 0
    for cell in result.each_cell():
        if cell.is_empty() and not EMPTY_ALLOWED.fullmatch(cell.name):
            print(f"gds: error: {cell.name} has no layout")
            errors += 1
        if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
            print(f"gds: error: {cell.name} is placed nowhere")
            errors += 1
    for index in result.layer_indexes():
        info = result.get_info(index)
        if info.layer == TOP_METAL2 and not result_top.begin_shapes_rec(index).at_end():
            print(f"gds: error: shapes on TopMetal2 ({info.layer}/{info.datatype}), which belongs to the chip's grid")
            errors += 1
    if errors:
        sys.exit(f"gds: {errors} errors, {gds_file} not written")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.write_context_info = False
    result.write(gds_file, options)
    print(f"gds: wrote {gds_file}, {sum(1 for _ in result.each_cell())} cells")


def save_view(layout, png_file, width, height, layer_properties=None):
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    if layer_properties:
        view.load_layer_props(layer_properties)
    else:
        view.add_missing_layers()
    view.max_hier_levels = 1
    view.zoom_fit()
    view.save_image(png_file, width, height)
    print(f"gds: wrote {png_file}")
    return index


def picture(gds_file, png_file):
    """Draw the GDS at one level of hierarchy: routing, pins and the outlines of cells and macros."""
    layout = db.Layout()
    layout.read(gds_file)
    box = layout.top_cell().dbbox()
    width = 800
    save_view(layout, png_file, width, round(width * box.height() / box.width()),
              os.path.join(KIT_TECH, "sg13g2.lyp"))


def congestion(csv_file, png_file):
    """Draw the global route's use of capacity, one box a global cell, with the macro outlines."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    bands = [(50, 0x2c7bb6), (70, 0xabd9e9), (85, 0xffffbf), (100, 0xfdae61), (float("inf"), 0xd7191c)]
    layers = [layout.layer(number + 1, 0) for number in range(len(bands))]
    outline = layout.layer(100, 0)
    cells = 0
    with open(csv_file) as table:
        for row in csv.reader(table):
            if len(row) < 5:
                continue
            if row[0] == "macro":
                top.shapes(outline).insert(db.DBox(*map(float, row[1:5])))
                continue
            try:
                x1, y1, x2, y2, value = map(float, row[:5])
            except ValueError:
                continue
            band = next(number for number, (limit, _) in enumerate(bands) if value <= limit)
            top.shapes(layers[band]).insert(db.DBox(x1, y1, x2, y2))
            cells += 1
    if not cells:
        sys.exit(f"gds: {csv_file} holds no global cells")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    for (limit, color), layer in zip(bands, range(len(bands))):
        node = lay.LayerPropertiesNode()
        node.source = f"{layer + 1}/0"
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    node = lay.LayerPropertiesNode()
    node.source = "100/0"
    node.frame_color = 0x000000
    node.width = 2
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)
    view.zoom_fit()
    box = top.dbbox()
    width = 800
    view.save_image(png_file, width, round(width * box.height() / box.width()))
    print(f"gds: wrote {png_file} from {cells} global cells (blue up to 50% of capacity, red over 100%)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("stream", help="DEF to GDS with the layouts of cells and macros")
    command.add_argument("def_file")
    command.add_argument("gds_file")
    command = commands.add_parser("picture", help="GDS to a PNG picture")
    command.add_argument("gds_file")
    command.add_argument("png_file")
    command = commands.add_parser("congestion", help="congestion table of the global route to a PNG picture")
    command.add_argument("csv_file")
    command.add_argument("png_file")
    arguments = parser.parse_args()
    if arguments.command == "stream":
        stream(arguments.def_file, arguments.gds_file)
    elif arguments.command == "picture":
        picture(arguments.gds_file, arguments.png_file)
    else:
        congestion(arguments.csv_file, arguments.png_file)


if __name__ == "__main__":
    main()
