#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cones.py    Changed register cones for a functional ECO
# ----------------------------------------------------------------------------

# Synthesis restructures logic far from a change, so cones cannot be
# compared gate by gate. The registers whose RTL changed are named instead,
# and registers that only the patched netlist has are added. The patch file
# lists, for each of them, the cells of its cone in the patched netlist and
# where each of their pins connects: a net of the patch, a port, or pins of
# unchanged registers, clock gates and macros that carry the same net (the
# layout's copy of that net). Registers that the patched netlist no longer
# has are removed. The equivalence checks of the final netlist prove the
# result.

import argparse
import fnmatch
import re
import sys
from collections import defaultdict

IDENTIFIER = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\{|\}|,|1'b[01]")


def read_liberty(paths):
    """Pin directions and the sequential cells of every library."""
    directions = {}
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match:
                    cell = match.group(1)
                    directions[cell] = {}
                    continue
                match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
                if match and cell:
                    pin = match.group(2)
                    continue
                match = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    pin = None
                    continue
                if cell and re.match(r'\s*(ff|latch|statetable|clock_gating_integrated_cell)\b', line):
                    sequential.add(cell)
    return directions, sequential


def read_netlist(path):
    """Instances as name -> (master, [(pin, [nets])]) and the ports."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    module = re.search(r"\bmodule\b.*?;(.*)\bendmodule\b", text, flags=re.S).group(1)
    ports = {}
    instances = {}
    for statement in module.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output"):
            match = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(.+)", statement, flags=re.S)
            for name in match.group(5).split(","):
                name = name.strip()
                if match.group(2):
                    high, low = int(match.group(3)), int(match.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name}[{bit}]"] = match.group(1)
                else:
                    ports[name] = match.group(1)
            continue
        if head == "wire" or head == "assign":
            if head == "assign":
                sys.exit(f"eco_cones.py: {path} has an assign statement, which is not read")
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            sys.exit(f"eco_cones.py: cannot read statement in {path}: {statement[:80]}")
        master, name, body = match.groups()
        name = name[1:] if name.startswith("\\") else name
        pins = []
        for pin_match in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", body):
            pin, expression = pin_match.groups()
            nets = []
            for token in IDENTIFIER.findall(expression):
                if token in "{},":
                    continue
                nets.append(token[1:] if token.startswith("\\") else token)
            pins.append((pin, nets))
        instances[name] = (master, pins)
    return ports, instances


class Netlist:

    def __init__(self, path, directions, sequential):
        self.ports, self.instances = read_netlist(path)
        self.directions = directions
        self.sequential = sequential
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
            else:
                self.loads[name].append(("port", name))
        for name, (master, pins) in self.instances.items():
            for pin, nets in pins:
                direction = self.pin_direction(master, pin)
                for index, net in enumerate(nets):
                    bit_pin = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    if direction == "output":
                        self.driver[net] = (name, bit_pin)
                    else:
                        self.loads[net].append((name, bit_pin))

    def pin_direction(self, master, pin):
        pins = self.directions.get(master)
        if pins is None:
            sys.exit(f"eco_cones.py: no Liberty view of {master}")
        if pin not in pins:
            sys.exit(f"eco_cones.py: {master} has no pin {pin} in its Liberty view")
        return pins[pin]

    def is_boundary(self, name):
        return name == "port" or self.instances[name][0] in self.sequential

    def inputs(self, name):
        master, pins = self.instances[name]
        result = []
        for pin, nets in pins:
            if self.pin_direction(master, pin) == "input":
                for index, net in enumerate(nets):
                    bit_pin = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - index}]"
                    result.append((bit_pin, net))
        return sorted(result)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the released RTL")
    parser.add_argument("--new", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--changed", action="append", required=True,
                        help="pattern of register names whose RTL changed")
    parser.add_argument("--prefix", default="eco_", help="prefix of new cell and net names")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    directions, sequential = read_liberty(args.liberty)
    base = Netlist(args.base, directions, sequential)
    new = Netlist(args.new, directions, sequential)

    def flops(netlist):
        return {name for name, (master, _) in netlist.instances.items()
                if master in sequential and not master.startswith("sky130_sram")}

    base_registers = flops(base)
    new_registers = flops(new)
    removed = sorted(base_registers - new_registers)
    added = sorted(new_registers - base_registers)
    changed = sorted(name for name in new_registers & base_registers
                     if any(fnmatch.fnmatchcase(name, pattern) for pattern in args.changed))
    for pattern in args.changed:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in changed):
            sys.exit(f"eco_cones.py: no register matches {pattern}")

    # Registers, clock gates and macros of the layout whose pins carry the
    # same nets in both netlists
    unchanged = {name for name, (master, _) in new.instances.items()
                 if master in sequential and name not in added and name not in changed}

    patch_cells = []
    patch_nets = {}
    copied = set()
    stack = []

    def reference(net):
        """Where a net of the new cone connects in the layout."""
        if net in patch_nets:
            return patch_nets[net]
        driver = new.driver.get(net)
        if driver is None:
            sys.exit(f"eco_cones.py: net {net} of the new cone has no driver")
        name, pin = driver
        peers = [f"{load} {load_pin}" for load, load_pin in new.loads[net]
                 if load != "port" and load in unchanged]
        if name == "port":
            result = f"port {pin}"
        elif name in added:
            result = f"net {args.prefix}{net}"
        elif name in unchanged or name in changed:
            result = "pins " + " ".join([f"{name} {pin}"] + peers)
        elif peers:
            result = "pins " + " ".join(peers)
        else:
            result = f"net {args.prefix}{net}"
            if name not in copied:
                copied.add(name)
                stack.append(name)
        patch_nets[net] = result
        return result

    def outputs(name):
        master, pins = new.instances[name]
        return [f"{pin}=net {args.prefix}{nets[0]}" for pin, nets in pins
                if new.pin_direction(master, pin) == "output" and nets]

    register_lines = []
    for name in changed + added:
        master, _ = new.instances[name]
        connections = []
        for pin, net in new.inputs(name):
            # A changed register keeps its clock and reset
            if name in changed and pin != "D":
                continue
            connections.append(f"{pin}={reference(net)}")
        kind = "added" if name in added else "changed"
        register_lines.append((kind, name, master, connections + (outputs(name) if name in added else [])))

    while stack:
        name = stack.pop()
        master, _ = new.instances[name]
        connections = [f"{pin}={reference(net)}" for pin, net in new.inputs(name)]
        patch_cells.append((f"{args.prefix}{name}", master, connections + outputs(name)))

    with open(args.out, "w") as handle:
        handle.write("# Generated by scripts/eco_cones.py from the released and patched netlists\n")
        handle.write(f"# registers changed {len(changed)} added {len(added)} removed {len(removed)} "
                     f"cone cells {len(patch_cells)}\n")
        for name in removed:
            handle.write(f"removed\t{name}\t{base.instances[name][0]}\n")
        for kind, name, master, connections in register_lines:
            handle.write(f"{kind}\t{name}\t{master}\t" + "\t".join(connections) + "\n")
        for name, master, connections in patch_cells:
            handle.write(f"cell\t{name}\t{master}\t" + "\t".join(connections) + "\n")

    print(f"registers changed {len(changed)}, added {len(added)}, removed {len(removed)}, "
          f"cone cells {len(patch_cells)}")


if __name__ == "__main__":
    main()
