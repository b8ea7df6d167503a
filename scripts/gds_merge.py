#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_merge.py    Routed DEF and cell layouts into one GDS
# ----------------------------------------------------------------------------

import argparse
import os
import sys

import klayout.db as kdb

# Metal layers whose pin shapes (datatype 16) also need drawn metal (20), so
# that wires of the level above are taken to reach them.
PIN_LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20


def parse_arguments():
    parser = argparse.ArgumentParser(description="Stream a routed DEF out with the layouts of its cells.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--tech", required=True, help="KLayout technology file (.lyt) with the layer map")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--gds", action="append", required=True, help="cell and macro layouts")
    parser.add_argument("--out", required=True, help="merged GDS")
    return parser.parse_args()


def main():
    arguments = parse_arguments()

    technology = kdb.Technology()
    technology.load(arguments.tech)
    options = technology.load_layout_options

    # Every macro is taken from the layouts, never from its LEF abstract.
    # The LEF paths are given in full, because the technology file would
    # look for them beside the DEF.
    cell_layouts = []
    for path in arguments.gds:
        layout = kdb.Layout()
        layout.read(path)
        cell_layouts.append(layout)
    config = options.lefdef_config
    config.lef_files = [os.path.abspath(path) for path in arguments.lef]
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    config.macro_layouts = cell_layouts

    layout = kdb.Layout()
    layout.read(arguments.def_file, options)
    if len(layout.top_cells()) != 1:
        sys.exit(f"expected one top cell, found {[cell.name for cell in layout.top_cells()]}")
    top = layout.top_cell()

    # A cell that no layout supplied comes out empty
    missing = sorted({layout.cell(instance.cell_index).name
                      for instance in top.each_inst()
                      if layout.cell(instance.cell_index).bbox().empty()})
    if missing:
        sys.exit(f"no layout for {len(missing)} cells: {' '.join(missing[:20])}")

    # Pin shapes
    copied = 0
    for name, number in PIN_LAYERS.items():
        pin_layer = layout.find_layer(number, PIN_DATATYPE)
        if pin_layer is None:
            continue
        drawing_layer = layout.layer(number, DRAWING_DATATYPE)
        shapes = top.shapes(pin_layer)
        top.shapes(drawing_layer).insert(shapes)
        copied += shapes.size()

    # Zero timestamps, so that a rebuild of the same layout gives the same
    # file and the hand-off manifest's checksum holds
    options = kdb.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(arguments.out, options)
    print(f"{arguments.out}: top cell {top.name}, {top.child_instances()} instances, "
          f"{copied} pin shapes copied to datatype {DRAWING_DATATYPE}")


if __name__ == "__main__":
    main()
