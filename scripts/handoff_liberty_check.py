#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_liberty_check.py    Liberty model against timing of the block
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys

# Largest difference of a port slack between model and block, in ns
TOLERANCE_NS = 0.020

PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([\w$]+)\s*;", re.M)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Compare the port timing of a Liberty model with that of the routed block.")
    parser.add_argument("--liberty", required=True, help="model of one mode and corner")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--sdc", required=True, help="view SDC of the mode")
    parser.add_argument("--netlist", required=True, help="final netlist, for the port list")
    parser.add_argument("--work", required=True)
    parser.add_argument("--block-slacks", help="port slacks of the block already timed for this mode and corner")
    return parser.parse_args()


def write_wrapper(netlist, path):
    with open(netlist) as handle:
        text = handle.read()
    header = text[:text.index(";", text.index("module")) + 1]
    body_start = len(header)
    first_cell = text.find("sky130_", body_start)
    declarations = PORT_DECLARATION.findall(text[body_start:first_cell])
    if not declarations:
        sys.exit(f"FAIL no port declarations in {netlist}")
    names = [name for _, _, name in declarations]
    lines = [f"module demod_wrapper ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append("  demod u_demod (" + ", ".join(f".{name}({name})" for name in names) + ");")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return len(names)


def run_session(command, environment, log):
    with open(log, "w") as handle:
        status = subprocess.call(shlex.split(command) + ["scripts/handoff_ports.tcl"], env=environment,
                                 stdout=handle, stderr=subprocess.STDOUT)
    if status != 0:
        with open(log) as handle:
            print("".join(handle.readlines()[-15:]))
        sys.exit(f"FAIL timing session ended with {status}, see {log}")


def read_slacks(path):
    slacks = {}
    insertion = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            words = line.split()
            if words[0] == "insertion":
                clock, edge, early, late = words[1:]
                insertion[(clock, edge)] = (float(early), float(late))
                continue
            port, direction, clock, setup, hold = words
            slacks[(port, clock)] = (direction, setup, hold)
    return slacks, insertion


# First value, at zero clock transition, of the clock tree path tables
def model_insertion(liberty, clock):
    with open(liberty) as handle:
        text = handle.read()
    start = text.find(f'pin("{clock}")')
    if start < 0:
        return None
    end = text.find("    pin(", start + 1)
    block = text[start:end if end > 0 else len(text)]
    values = {}
    for kind, index in (("min_clock_tree_path", 0), ("max_clock_tree_path", 1)):
        group = block.find(f"timing_type : {kind}")
        if group < 0:
            return None
        for edge in ("rise", "fall"):
            match = re.search(rf'cell_{edge}\(\w+\) \{{\s*values\("([-0-9.e]+)', block[group:])
            if not match:
                return None
            values.setdefault(edge, [None, None])[index] = float(match.group(1))
    return values


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.work, exist_ok=True)
    stem = os.path.join(arguments.work, os.path.basename(arguments.liberty).removesuffix(".lib"))

    environment = dict(os.environ, HANDOFF_CORNER=arguments.corner, HANDOFF_SDC=arguments.sdc)

    # Block
    block_slacks = arguments.block_slacks or stem + ".block.txt"
    if not arguments.block_slacks:
        run_session(os.environ["PNR"], dict(environment, CHECK_SIDE="block", CHECK_OUT=block_slacks), stem + ".block.log")

    # Model in a wrapper with the block's ports
    wrapper = stem + ".wrapper.v"
    write_wrapper(arguments.netlist, wrapper)
    model_slacks = stem + ".model.txt"
    run_session(os.environ.get("STA", "sta -no_splash -exit"),
                dict(environment, CHECK_SIDE="model", CHECK_OUT=model_slacks,
                     CHECK_LIBERTY=arguments.liberty, CHECK_WRAPPER=wrapper), stem + ".model.log")

    block, block_insertion = read_slacks(block_slacks)
    model, _ = read_slacks(model_slacks)
    if not block or set(block) != set(model):
        sys.exit(f"FAIL port lists differ: {len(block)} block and {len(model)} model entries")

    # Compare
    rows = []
    bounded = sorted({port for (port, _), (_, setup, _) in block.items() if setup == "bounded"})
    failures = 0
    timed = 0
    worst = 0.0
    for key in sorted(block):
        direction, *block_values = block[key]
        _, *model_values = model[key]
        for check, block_value, model_value in zip(("setup", "hold"), block_values, model_values):
            label = {("input", "setup"): "setup", ("input", "hold"): "hold",
                     ("output", "setup"): "clock-to-output late", ("output", "hold"): "clock-to-output early"}[(direction, check)]
            if block_value == "bounded" or (block_value == "none" and model_value == "none"):
                continue
            if "none" in (block_value, model_value):
                failures += 1
                rows.append(f"FAIL {key[0]} {key[1]} {label}: block {block_value}, model {model_value}")
                continue
            timed += 1
            difference = float(model_value) - float(block_value)
            worst = max(worst, abs(difference))
            if abs(difference) > TOLERANCE_NS:
                failures += 1
                rows.append(f"FAIL {key[0]} {key[1]} {label}: block slack {block_value} ns, model {model_value} ns, "
                            f"difference {difference * 1000:+.1f} ps")

    # Clock insertion delays
    if not block_insertion:
        failures += 1
        rows.append("FAIL no insertion delay measured on the block")
    for clock in sorted({clock for clock, _ in block_insertion}):
        values = model_insertion(arguments.liberty, clock)
        if values is None:
            failures += 1
            rows.append(f"FAIL {clock}: no clock tree path in the model")
            continue
        for edge in ("rise", "fall"):
            for label, block_value, model_value in zip(("early", "late"), block_insertion[(clock, edge)], values[edge]):
                timed += 1
                difference = model_value - block_value
                worst = max(worst, abs(difference))
                if abs(difference) > TOLERANCE_NS:
                    failures += 1
                    rows.append(f"FAIL {clock} {edge} insertion {label}: block {block_value:.4f} ns, "
                                f"model {model_value:.4f} ns, difference {difference * 1000:+.1f} ps")

    with open(stem + ".compare.txt", "w") as handle:
        handle.write("\n".join(rows) + "\n")
    for row in rows[:20]:
        print(row)
    if len(rows) > 20:
        print(f"... {len(rows) - 20} more in {stem}.compare.txt")
    name = os.path.basename(arguments.liberty)
    if bounded:
        print(f"not compared, bounded by a maximum delay: {' '.join(bounded)}")
    summary = f"{name}: {timed} port and insertion checks, worst difference {worst * 1000:.1f} ps, tolerance {TOLERANCE_NS * 1000:.0f} ps"
    if not timed:
        sys.exit(f"FAIL {name}: no port check was timed on both sides")
    if failures:
        sys.exit(f"FAIL {summary}, {failures} out of tolerance")
    print(f"PASS {summary}")


if __name__ == "__main__":
    main()
