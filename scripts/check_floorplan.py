#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py    Placed layout against the floorplan and scan rules
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from utilization import core_box, default_lefs, read_def, read_lef, utilization  # noqa: E402

BUFFERS = re.compile(r"__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
PLAIN_FLOPS = re.compile(r"__e?df\w+_\d+$")
SCAN_FLOPS = re.compile(r"__s\w*df\w+_\d+$")
ORIENTATION = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}
TOLERANCE = 0.001

# ============================================================================
# Settings
# ============================================================================


def read_settings(path):
    """The 'set NAME VALUE' lines of the flow settings, braces as lists."""
    text = "\n".join(line for line in open(path).read().splitlines() if not line.lstrip().startswith("#")) + "\n"
    settings = {}
    position = 0
    for match in re.finditer(r"^set (\w+)\s+", text, re.M):
        if match.start() < position:
            continue
        name = match.group(1)
        position = match.end()
        if text[position] == "{":
            depth = 0
            for end in range(position, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            value = text[position + 1:end].split()
            position = end + 1
        else:
            end = text.index("\n", position)
            value = text[position:end].split(";")[0].strip()
            position = end
        settings[name] = value
    return settings


class Report:
    def __init__(self):
        self.failures = []
        self.passed = 0

    def check(self, condition, rule, detail):
        if condition:
            self.passed += 1
        else:
            self.failures.append("%-12s %s" % (rule, detail))

# ============================================================================
# Connectivity
# ============================================================================


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        for name, net in design["nets"].items():
            for connection in net["connections"]:
                self.net_of[connection] = name

    def direction(self, inst, pin):
        if inst == "PIN":
            # An input port drives its net
            return "OUTPUT" if self.design["pins"][pin]["direction"] == "INPUT" else "INPUT"
        master = self.masters[self.design["components"][inst]["master"]]
        return master["pins"].get(pin, {}).get("direction", "INPUT")

    def master(self, inst):
        return self.design["components"][inst]["master"]

    def driver(self, net):
        for inst, pin in self.design["nets"].get(net, {"connections": []})["connections"]:
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.design["nets"].get(net, {"connections": []})["connections"]
                if inst != "PIN" and self.direction(inst, pin) != "OUTPUT"]

    def output_net(self, inst):
        for pin, info in self.masters[self.master(inst)]["pins"].items():
            if info["direction"] == "OUTPUT" and (inst, pin) in self.net_of:
                return self.net_of[(inst, pin)]
        return None

    def source_port(self, net, through_gates=True):
        """The port behind a net, through buffers, inverters and clock gates."""
        for _ in range(64):
            driver = self.driver(net)
            if driver is None:
                return None
            inst, pin = driver
            if inst == "PIN":
                return pin
            master = self.master(inst)
            if BUFFERS.search(master):
                net = self.net_of.get((inst, "A"))
            elif through_gates and "sdlclkp" in master:
                net = self.net_of.get((inst, "CLK"))
            else:
                return None
        return None

    def downstream(self, net):
        """The net and every net that it reaches through buffers."""
        reached = [net]
        for current in reached:
            for inst, pin in self.loads(current):
                if BUFFERS.search(self.master(inst)):
                    output = self.output_net(inst)
                    if output is not None and output not in reached:
                        reached.append(output)
        return reached

    def scan_successor(self, net):
        """The scan flop whose SCD the net reaches, through repair buffers."""
        for current in self.downstream(net):
            for inst, pin in self.loads(current):
                if pin == "SCD":
                    return inst
        return None

# ============================================================================
# Checks
# ============================================================================


def check_outline(report, design, settings, figures):
    die = design["die"]
    x0, y0, x1, y1 = core_box(design)
    aspect = (x1 - x0) / (y1 - y0)
    target = float(settings["aspect_ratio"])
    report.check(abs(aspect / target - 1.0) <= float(settings["aspect_tolerance"]), "outline",
                 "core aspect %.3f against %.2f" % (aspect, target))
    report.check(abs(y0 - die[1] - float(settings["core_margin_y"])) < TOLERANCE and
                 abs(die[3] - y1 - float(settings["core_margin_y"])) < TOLERANCE,
                 "outline", "core margin along the long edges %.2f and %.2f um" % (y0 - die[1], die[3] - y1))
    for name, low, high in (("die_width", die[0], die[2]), ("die_height", die[1], die[3]),
                            ("core_width", x0, x1), ("core_height", y0, y1)):
        report.check(abs(high - low - float(settings[name])) < TOLERANCE, "outline",
                     "%s %.2f um against the frozen %s um" % (name, high - low, settings[name]))
    high = float(settings["utilization_ceiling"])
    report.check(figures["utilization"] <= high, "utilization",
                 "%.1f%% above %.1f%%" % (100 * figures["utilization"], 100 * high))


def best_offset(netlist, inst, settings):
    """Fewest connected port 0 met4 face pins on reserved tracks, in half nanometres."""
    master = netlist.masters[netlist.master(inst)]
    pitch = 2 * round(float(settings["reserved_pitch"]) * 1000)
    origin = 2 * round(float(settings["reserved_offset"]) * 1000)
    margin = 2 * round(float(settings["pin_track_margin"]) * 1000)
    step = 2 * round(float(settings["manufacturing_grid"]) * 1000)
    centers = []
    for pin, info in master["pins"].items():
        if not re.match(r"^[a-z]+0(\[|$)", pin) or (inst, pin) not in netlist.net_of:
            continue
        for layer, px0, py0, px1, py1 in info["shapes"]:
            if layer == "met4" and py0 == 0:
                centers.append(round((px0 + px1) * 1000))

    def hits(offset):
        count = 0
        for center in centers:
            phase = (offset + center - origin) % pitch
            if min(phase, pitch - phase) < margin:
                count += 1
        return count

    least = min(hits(offset) for offset in range(0, pitch, step))
    return least, hits, len(centers)


def check_macros(report, design, netlist, settings):
    x0, y0, x1, y1 = core_box(design)
    labels = dict(zip(settings["macro_instances"][0::2], settings["macro_instances"][1::2]))
    boxes = {}
    for label, name in labels.items():
        component = design["components"].get(name)
        report.check(component is not None, "macros", "%s (%s) is missing" % (label, name))
        if component is None:
            continue
        master = netlist.masters[component["master"]]
        flipped = component["orient"] in ("E", "W", "FE", "FW")
        width, height = (master["height"], master["width"]) if flipped else (master["width"], master["height"])
        boxes[label] = (component["x"], component["y"], component["x"] + width, component["y"] + height)

        least, hits, count = best_offset(netlist, name, settings)
        on_tracks = hits(2 * round(component["x"] * 1000))
        report.check(on_tracks == least, "offsets",
                     "%s has %d of %d pins on reserved tracks, %d at best" % (label, on_tracks, count, least))
        report.check(component["status"] == "FIXED", "macros", "%s is not fixed" % label)

    rows = [("north", settings["north_west_group"] + settings["north_east_group"], settings["north_orientation"]),
            ("south", settings["south_west_group"] + settings["south_east_group"], settings["south_orientation"]),
            ("band", [settings["band_macro"]], settings["band_orientation"])]
    for row, group, orientation in rows:
        for label in group:
            if label not in boxes:
                continue
            component = design["components"][labels[label]]
            report.check(component["orient"] == ORIENTATION[orientation], "orientation",
                         "%s is %s, not %s" % (label, component["orient"], ORIENTATION[orientation]))
            bx0, by0, bx1, by1 = boxes[label]
            report.check(bx0 >= x0 - TOLERANCE and bx1 <= x1 + TOLERANCE and by0 >= y0 - TOLERANCE and
                         by1 <= y1 + TOLERANCE, "macros", "%s lies outside the core" % label)
            if row == "north":
                report.check(abs(by1 - y1) < TOLERANCE, "macros", "%s top edge is not flush with the core" % label)
            if row == "south":
                report.check(abs(by0 - y0) < TOLERANCE, "macros", "%s bottom edge is not flush with the core" % label)

    spacing = float(settings["macro_spacing"])
    for first in boxes:
        for second in boxes:
            if first >= second:
                continue
            a, b = boxes[first], boxes[second]
            gap_x = max(b[0] - a[2], a[0] - b[2])
            gap_y = max(b[1] - a[3], a[1] - b[3])
            report.check(max(gap_x, gap_y) >= spacing - TOLERANCE, "spacing",
                         "%s and %s stand %.1f um apart" % (first, second, max(gap_x, gap_y)))

    band, column = settings["band_macro"], settings["band_column"]
    if band in boxes and column in boxes:
        report.check(boxes[band][0] >= boxes[column][0] - TOLERANCE and boxes[band][2] <= boxes[column][2] + TOLERANCE,
                     "macros", "%s leaves the x-range of %s" % (band, column))
    return boxes


def check_keepouts(report, design, netlist, settings, boxes):
    halo_x = float(settings["macro_halo_x"])
    halo_y = float(settings["macro_halo_y"])
    zones = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y, label) for label, b in boxes.items()]
    intruders = []
    for name, component in design["components"].items():
        master = netlist.masters[component["master"]]
        if master["class"].startswith("BLOCK") or name.startswith("tie_"):
            continue
        cx = component["x"] + master["width"] / 2
        cy = component["y"] + master["height"] / 2
        for zx0, zy0, zx1, zy1, label in zones:
            if zx0 < cx < zx1 and zy0 < cy < zy1:
                intruders.append("%s in the keep-out of %s" % (name, label))
    report.check(not intruders, "keep-outs", "; ".join(intruders[:5]) + (" and more" if len(intruders) > 5 else ""))

    # Reserved tracks: obstructed across the die, but over macros and stubs
    die = design["die"]
    pitch = float(settings["reserved_pitch"])
    offset = float(settings["reserved_offset"])
    stub = float(settings["stub_length"])
    layer = settings["reserved_layer"]
    obstructions = {}
    for blockage_layer, bx0, by0, bx1, by1 in design["blockages"]:
        if blockage_layer == layer:
            obstructions.setdefault(round((bx0 + bx1) / 2, 3), []).append((by0, by1))
    index = 0
    while offset + index * pitch < die[2]:
        x = round(offset + index * pitch, 3)
        index += 1
        covered = sorted(obstructions.get(x, []))
        open_spans = sorted((b[1] - stub, b[3] + stub) for b in boxes.values() if b[0] <= x <= b[2])
        cursor = die[1]
        for span in sorted(covered + [(s0, s1) for s0, s1 in open_spans]):
            if span[0] > cursor + TOLERANCE:
                break
            cursor = max(cursor, span[1])
        report.check(cursor >= die[3] - TOLERANCE, "tracks", "reserved track at x = %.2f is open at y = %.2f" % (x, cursor))

    touching = []
    clearance = float(settings["reserved_clearance"])
    for shape_layer, width, sx0, sy0, sx1, sy1 in design["supply"]:
        if shape_layer != layer or sx0 != sx1 or width == 0:
            continue
        phase = math.fmod(sx0 - offset, pitch)
        distance = min(phase, pitch - phase)
        if distance - width / 2 < clearance - TOLERANCE:
            touching.append("%.2f" % sx0)
    report.check(not touching, "tracks", "supply straps within %.2f um of reserved tracks at x = %s"
                 % (clearance, ", ".join(touching[:5])))


def check_pins(report, design, settings):
    die = design["die"]
    sides = {"west": ("x", die[0], settings["pin_layer_horizontal"]),
             "east": ("x", die[2], settings["pin_layer_horizontal"]),
             "north": ("y", die[3], settings["pin_layer_vertical"]),
             "south": ("y", die[1], settings["pin_layer_vertical"])}
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        side = next((side for side in sides if any(fnmatch.fnmatchcase(name, p) for p in settings[side + "_pins"])), None)
        report.check(side is not None, "pins", "%s belongs to no edge" % name)
        if side is None:
            continue
        axis, value, layer = sides[side]
        report.check(pin[axis] is not None and abs(pin[axis] - value) < 1.0, "pins",
                     "%s is not on the %s edge" % (name, side))
        report.check(pin["layer"] == layer, "pins", "%s is on %s, not %s" % (name, pin["layer"], layer))


def check_layers(report, design, settings):
    low, high = settings["routing_layers"].split("-")
    allowed = {"met%d" % n for n in range(int(low[-1]), int(high[-1]) + 1)} | {"li1"}
    for name, net in design["nets"].items():
        extra = net["layers"] - allowed
        report.check(not extra, "layers", "%s is routed on %s" % (name, ", ".join(sorted(extra))))
    for name, pin in design["pins"].items():
        if not pin["special"]:
            report.check(pin["layer"] in allowed, "layers", "pin %s is on %s" % (name, pin["layer"]))


def check_chains(report, design, netlist, settings):
    plain = [name for name, c in design["components"].items() if PLAIN_FLOPS.search(c["master"])]
    report.check(not plain, "chains", "%d flops are not scan flops, such as %s" % (len(plain), plain[:1]))

    scan_flops = {name for name, c in design["components"].items() if SCAN_FLOPS.search(c["master"])}
    chained = set()
    chains = dict(zip(settings["scan_chains"][0::2], settings["scan_chains"][1::2]))
    first_stage = settings["synchronizer_first"]
    for index, clock in chains.items():
        net = design["pins"].get("scan_in[%s]" % index, {}).get("net")
        length = 0
        last = None
        while net is not None:
            flop = netlist.scan_successor(net)
            if flop is None:
                break
            report.check(flop not in chained, "chains", "%s is in two chains" % flop)
            chained.add(flop)
            port = netlist.source_port(netlist.net_of.get((flop, "CLK")))
            report.check(port == clock, "chains", "chain %s on %s holds %s of %s" % (index, clock, flop, port))
            length += 1
            last = flop
            net = netlist.net_of.get((flop, "Q"))
            if length > len(scan_flops):
                break
        end_net = design["pins"].get("scan_out[%s]" % index, {}).get("net")
        reaches = net is not None and end_net in netlist.downstream(net)
        report.check(length > 0 and reaches, "chains", "chain %s does not run from scan_in to scan_out" % index)
        report.check(last is None or not fnmatch.fnmatchcase(last, first_stage), "chains",
                     "chain %s ends on the synchronizer stage %s" % (index, last))
    missing = scan_flops - chained
    report.check(not missing, "chains", "%d scan flops are in no chain, such as %s" % (len(missing), sorted(missing)[:1]))

    enables = [flop for flop in scan_flops if netlist.source_port(netlist.net_of.get((flop, "SCE")), False) != "scan_en"]
    report.check(not enables, "chains", "%d scan enables do not come from scan_en, such as %s" % (len(enables), enables[:1]))


def check_padding(report, design, netlist, settings):
    patterns = settings["padded_cells"] + settings["tie_padding_cells"]
    site = float(settings["site_width"])
    rows = {}
    for name, component in design["components"].items():
        master = netlist.masters[component["master"]]
        if master["class"].startswith("BLOCK") or component["status"] == "UNPLACED":
            continue
        rows.setdefault(round(component["y"], 3), []).append(
            (component["x"], component["x"] + master["width"], name,
             any(fnmatch.fnmatchcase(component["master"], p) for p in patterns)))
    # The tie cells of the tie rows abut their row's first tap on purpose, so
    # that their wells share its tap, and keep no padding between the two.
    crowded = []
    for cells in rows.values():
        cells.sort()
        for left, right in zip(cells, cells[1:]):
            if left[2].startswith("tie_") and right[2].startswith("tie_"):
                continue
            if (left[3] or right[3]) and right[0] - left[1] < site - TOLERANCE:
                crowded.append("%s beside %s" % (left[2], right[2]))
    report.check(not crowded, "padding", "%d padded cells touch a neighbour, such as %s" % (len(crowded), crowded[:2]))

# ============================================================================
# Main
# ============================================================================


def main():
    parser = argparse.ArgumentParser(description="Checks a placed DEF against the flow's floorplan and scan settings.")
    parser.add_argument("def_file")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--lef", action="append", help="LEF files in place of the platform's and the SRAM views")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    masters = read_lef(arguments.lef or default_lefs())
    design = read_def(arguments.def_file)
    netlist = Netlist(design, masters)
    figures = utilization(design, masters)
    report = Report()

    check_outline(report, design, settings, figures)
    boxes = check_macros(report, design, netlist, settings)
    check_keepouts(report, design, netlist, settings, boxes)
    check_pins(report, design, settings)
    check_layers(report, design, settings)
    check_chains(report, design, netlist, settings)
    check_padding(report, design, netlist, settings)

    print("Utilization %.1f%%, core %.2f x %.2f um" % (100 * figures["utilization"],
                                                    figures["core_width"], figures["core_height"]))
    for failure in report.failures:
        print("FAIL " + failure)
    print("%d passed, %d failed" % (report.passed, len(report.failures)))
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
