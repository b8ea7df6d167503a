#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_sdc_check.py    Hand-off SDC against the signed-off constraints
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import subprocess
import sys

BUDGET = re.compile(r"^set_(input|output)_delay\s+(\S+)\s+(.*)$")
CLOCK = re.compile(r"-clock \[get_clocks \{([^}]*)\}\]")
REFERENCE = re.compile(r"-reference_pin \[get_pins \{([^}]*)\}\]")
PORT = re.compile(r"\[get_ports \{([^}]*)\}\]$")
FLAGS = ("-clock_fall", "-rise", "-fall", "-min", "-max", "-network_latency_included", "-source_latency_included")


def parse_arguments():
    parser = argparse.ArgumentParser(description="Read a hand-off SDC without the sign-off helper and compare its port budgets with the signed-off constraints.")
    parser.add_argument("--view", required=True, help="hand-off SDC of one mode and corner")
    parser.add_argument("--signed", required=True, help="write_sdc of the signed-off constraints, same mode and corner")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--netlist", required=True, help="final netlist without supply pins")
    parser.add_argument("--work", required=True)
    return parser.parse_args()


# Port budgets by (direction, port, clock, flags), each with its value and reference pin
def read_constraints(path):
    budgets = {}
    others = set()
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = BUDGET.match(line)
            if not match:
                others.add(line)
                continue
            direction, value, rest = match.groups()
            clock = CLOCK.search(rest)
            port = PORT.search(rest)
            reference = REFERENCE.search(rest)
            if not clock or not port:
                others.add(line)
                continue
            flags = " ".join(flag for flag in FLAGS if re.search(rf"(^|\s){flag}(\s|$)", rest))
            key = (direction, port.group(1), clock.group(1), flags)
            budgets[key] = (float(value), reference.group(1) if reference else "none")
    return budgets, others


def main():
    arguments = parse_arguments()
    os.makedirs(arguments.work, exist_ok=True)
    name = os.path.basename(arguments.view)
    stem = os.path.join(arguments.work, name.removesuffix(".sdc"))

    # Plain session on the view
    read_back = stem + ".read.sdc"
    log = stem + ".read.log"
    command = shlex.split(os.environ.get("STA", "sta -no_splash -exit")) + ["scripts/handoff_sdc_read.tcl"]
    environment = dict(os.environ, HANDOFF_CORNER=arguments.corner, CHECK_SDC=arguments.view,
                       CHECK_NETLIST=arguments.netlist, CHECK_OUT=read_back)
    with open(log, "w") as handle:
        status = subprocess.call(command, env=environment, stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    failure = re.search(r"^FAIL .*$", text, re.M)
    if status != 0 or failure or not os.path.exists(read_back):
        print("".join(text.splitlines(keepends=True)[-10:]), end="")
        sys.exit(failure.group(0) if failure else f"FAIL {name}: timing session ended with {status}, see {log}")
    unfound = re.findall(r"^(?:Warning|\[WARNING STA-\d+\]).*(?:not found|no .* objects).*$", text, re.M)

    view, view_others = read_constraints(read_back)
    signed, signed_others = read_constraints(arguments.signed)
    if not signed:
        sys.exit(f"FAIL {name}: no port budget in {arguments.signed}")

    # Compare
    rows = [f"FAIL {name}: {warning}" for warning in unfound]
    for key in sorted(set(view) | set(signed)):
        label = f"{key[0]} delay {key[1]} {key[2]} {key[3]}".rstrip()
        if key not in view:
            rows.append(f"FAIL {name}: {label} missing, signed off {signed[key][0]:.6f} from {signed[key][1]}")
        elif key not in signed:
            rows.append(f"FAIL {name}: {label} is not in the signed-off constraints")
        elif view[key] != signed[key]:
            rows.append(f"FAIL {name}: {label} is {view[key][0]:.6f} from {view[key][1]}, "
                        f"signed off {signed[key][0]:.6f} from {signed[key][1]}")
    only_view = view_others - signed_others
    only_signed = signed_others - view_others
    rows += [f"FAIL {name}: only in the view: {line}" for line in sorted(only_view)[:10]]
    rows += [f"FAIL {name}: only signed off: {line}" for line in sorted(only_signed)[:10]]

    references = sorted({reference for _, reference in signed.values()})
    with open(stem + ".compare.txt", "w") as handle:
        handle.write("\n".join(rows) + "\n")
    for row in rows[:20]:
        print(row)
    if len(rows) > 20:
        print(f"... {len(rows) - 20} more in {stem}.compare.txt")
    summary = (f"{name}: {len(signed)} port budgets against {len(references)} reference pins, "
               f"{len(signed_others)} other constraint lines")
    if rows:
        sys.exit(f"FAIL {summary}, {len(rows)} differences, {len(only_view)} and {len(only_signed)} other lines apart")
    print(f"PASS {summary}, all equal")


if __name__ == "__main__":
    main()
