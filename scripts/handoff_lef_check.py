#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_lef_check.py    LEF abstract against the DEF and GDS
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as kdb

LAYERS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
DRAWING, PIN, LABEL = 20, 16, 5
OBSTRUCTED = ["li1", "met1", "met2", "met3", "met4"]

# Reserved tracks of the specification, in nm: every fourth met4 track from
# the die's west edge, and the band that a chip wire of minimum width and
# spacing needs on it
RESERVED_LAYER = "met4"
TRACK_OFFSET = 460
TRACK_PITCH = 3680
TRACK_WIDTH = 300
TRACK_SPACING = 300


def parse_arguments():
    parser = argparse.ArgumentParser(description="Check a block's LEF abstract against its DEF and GDS.")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tracks", required=True, help="reserved track notes")
    parser.add_argument("--top", default="demod")
    return parser.parse_args()


def to_dbu(value):
    return int(round(float(value) * 1000))


# ============================================================================
# Readers
# ============================================================================

def read_lef(path):
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_obstructions = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "SIZE":
                size = (to_dbu(words[1]), to_dbu(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "shapes": set()}
            elif words[0] == "DIRECTION" and pin:
                pins[pin]["direction"] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "OBS":
                in_obstructions = True
            elif words[0] == "END" and len(words) == 1 and in_obstructions:
                in_obstructions = False
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(to_dbu(value) for value in words[1:5])
                if in_obstructions:
                    obstructions.setdefault(layer, []).append(box)
                elif pin:
                    pins[pin]["shapes"].add((layer,) + box)
    return size, pins, obstructions


PLACED = re.compile(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
LAYER_RECT = re.compile(r"\+\s*LAYER\s+(\w+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def_pins(path):
    die = None
    pins = {}
    text = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(numbers[:4])
            elif line.startswith("PINS"):
                text = []
                for line in handle:
                    if line.startswith("END PINS"):
                        break
                    text.append(line)
                break
    for entry in " ".join(text).split(";"):
        match = re.match(r"\s*-\s+(\S+)", entry)
        if not match:
            continue
        name = match.group(1)
        direction = re.search(r"DIRECTION\s+(\w+)", entry).group(1)
        shapes = set()
        # Each PORT has its shapes and then its placement
        for port in re.split(r"\+\s*PORT", entry)[1:] or [entry]:
            placed = PLACED.search(port)
            if not placed:
                sys.exit(f"FAIL DEF pin {name} has no placement")
            x, y, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
            if orientation != "N":
                sys.exit(f"FAIL DEF pin {name} is placed {orientation}, only N is read")
            for layer, x0, y0, x1, y1 in LAYER_RECT.findall(port):
                shapes.add((layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
        pins[name] = {"direction": direction, "shapes": shapes}
    return die, pins


def read_tracks(path):
    rows = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            first, last = int(words[0]), int(words[1])
            spans = [] if words[4] == "none" else [tuple(to_dbu(value) for value in span.split("-")) for span in words[4:]]
            rows.append((first, last, to_dbu(words[2]), spans))
    return rows


# ============================================================================
# Checks
# ============================================================================

def main():
    arguments = parse_arguments()
    failures = []

    size, lef_pins, obstructions = read_lef(arguments.lef)
    die, def_pins = read_def_pins(arguments.def_file)
    if size is None or die is None:
        sys.exit("FAIL no SIZE in the LEF or no DIEAREA in the DEF")
    if die[:2] != (0, 0):
        sys.exit(f"FAIL the DEF's die starts at {die[:2]}, not at the origin")

    # Size and pins against the DEF
    if size != (die[2], die[3]):
        failures.append(f"LEF size {size} differs from the DEF die {die[2:]}")
    if set(lef_pins) != set(def_pins):
        only_lef = sorted(set(lef_pins) - set(def_pins))
        only_def = sorted(set(def_pins) - set(lef_pins))
        failures.append(f"pin names differ: only in LEF {only_lef[:10]}, only in DEF {only_def[:10]}")
    for name in sorted(set(lef_pins) & set(def_pins)):
        if lef_pins[name]["direction"] != def_pins[name]["direction"]:
            failures.append(f"pin {name}: direction {lef_pins[name]['direction']} in LEF, {def_pins[name]['direction']} in DEF")
        if lef_pins[name]["shapes"] != def_pins[name]["shapes"]:
            failures.append(f"pin {name}: shapes {sorted(lef_pins[name]['shapes'])[:2]} in LEF, "
                            f"{sorted(def_pins[name]['shapes'])[:2]} in DEF")

    # GDS
    layout = kdb.Layout()
    layout.read(arguments.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        sys.exit(f"FAIL GDS top cells {tops}, expected {arguments.top}")
    top = layout.top_cell()
    store = kdb.DeepShapeStore()
    store.threads = 4

    # Pin shapes of the block are those of the top cell alone; metal is
    # taken through the whole hierarchy.
    def gds_region(layer_name, datatype, deep=False):
        index = layout.find_layer(LAYERS[layer_name], datatype)
        if index is None:
            return kdb.Region()
        if deep:
            return kdb.Region(top.begin_shapes_rec(index), store)
        return kdb.Region(top.shapes(index))

    # Pin shapes and labels against the LEF
    for layer_name in LAYERS:
        lef_boxes = sorted((shape[1:] for pin in lef_pins.values() for shape in pin["shapes"] if shape[0] == layer_name))
        gds_boxes = sorted({(box.left, box.bottom, box.right, box.top)
                            for box in (polygon.bbox() for polygon in gds_region(layer_name, PIN).each())})
        if sorted(set(lef_boxes)) != gds_boxes:
            failures.append(f"{layer_name}: {len(set(lef_boxes))} LEF pin shapes, {len(gds_boxes)} GDS pin shapes on datatype {PIN}, not the same")

    labels = {}
    for layer_name, number in LAYERS.items():
        index = layout.find_layer(number, LABEL)
        if index is None:
            continue
        for shape in top.shapes(index).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((layer_name, shape.text_pos.x, shape.text_pos.y))
    for name, pin in sorted(lef_pins.items()):
        found = labels.get(name, [])
        if not found:
            failures.append(f"pin {name}: no label in the GDS")
            continue
        for layer_name, x, y in found:
            if not any(shape[0] == layer_name and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]
                       for shape in pin["shapes"]):
                failures.append(f"pin {name}: GDS label on {layer_name} at ({x} {y}) lies on no LEF shape of the pin")
    for name in sorted(set(labels) - set(lef_pins)):
        failures.append(f"GDS label {name} names no LEF pin")

    # Obstructions over all block metal. Only the holes that the obstructions
    # and pins leave in the die are searched for metal, which is far quicker
    # than subtracting them from all of it.
    die_box = kdb.Box(0, 0, die[2], die[3])
    for layer_name in OBSTRUCTED:
        covered = kdb.Region([kdb.Box(*box) for box in obstructions.get(layer_name, [])])
        for pin in lef_pins.values():
            for shape in pin["shapes"]:
                if shape[0] == layer_name:
                    covered.insert(kdb.Box(*shape[1:]))
        holes = kdb.Region(die_box) - covered
        metal = gds_region(layer_name, DRAWING, deep=True)
        bare = (metal & holes).merged()
        index = layout.find_layer(LAYERS[layer_name], DRAWING)
        extent = top.bbox_per_layer(index) if index is not None else kdb.Box()
        if not extent.empty() and not extent.inside(die_box):
            failures.append(f"{layer_name}: block metal reaches outside the die, {extent}")
        if not bare.is_empty():
            boxes = [box.to_s() for box in list(bare.each())[:3]]
            failures.append(f"{layer_name}: block metal outside the obstructions and pins, {bare.count()} pieces, e.g. {boxes}")
        print(f"{layer_name:5s} {len(obstructions.get(layer_name, [])):6d} obstructions, {holes.count():6d} holes, "
              f"uncovered metal: {bare.count()} pieces")

    # Reserved tracks listed as clear, against the GDS
    half_band = TRACK_WIDTH // 2 + TRACK_SPACING
    bands = kdb.Region()
    track_count = 0
    for first, last, x_first, spans in read_tracks(arguments.tracks):
        if x_first != TRACK_OFFSET + first * TRACK_PITCH:
            failures.append(f"reserved track {first} listed at x {x_first / 1000}, not on the track grid")
        for track in range(first, last + 1):
            track_count += 1
            center = TRACK_OFFSET + track * TRACK_PITCH
            for y0, y1 in spans:
                bands.insert(kdb.Box(center - half_band, y0, center + half_band, y1))
    if not track_count:
        failures.append("no reserved tracks in the notes")
    metal4 = gds_region(RESERVED_LAYER, DRAWING, deep=True)
    intruders = metal4 & bands
    if not intruders.is_empty():
        boxes = [box.to_s() for box in list(intruders.each())[:3]]
        failures.append(f"reserved tracks: {intruders.count()} block shapes inside clear spans, e.g. {boxes}")
    obstructions4 = kdb.Region([kdb.Box(*box) for box in obstructions.get(RESERVED_LAYER, [])])
    closed = obstructions4 & bands
    if not closed.is_empty():
        failures.append(f"reserved tracks: LEF obstructions close {closed.count()} pieces of the clear spans")
    print(f"reserved tracks listed {track_count}, clear band area {bands.area() / 1e6:.0f} um2, block shapes inside {intruders.count()}")

    for failure in failures[:40]:
        print(f"FAIL {failure}")
    if failures:
        sys.exit(f"FAIL LEF check: {len(failures)} faults")
    print(f"PASS LEF check: {len(lef_pins)} pins equal in LEF, DEF and GDS; obstructions cover all block metal on "
          f"{', '.join(OBSTRUCTED)}; {track_count} reserved tracks clear where listed")


if __name__ == "__main__":
    main()
