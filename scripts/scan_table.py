#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_table.py    Scan chain table of the final netlist
# ----------------------------------------------------------------------------

import argparse
import os
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_shift import CHAINS, INSTANCE, PIN, REPEATERS, net_name  # noqa: E402

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
CLOCK_GATE = "dlclkp_"

# Test-mode settings of the shift and capture procedures
TEST_SETTINGS = [
    ("scan_mode", "1", "1", "raw reset pins replace the reset synchronizers"),
    ("scan_en", "1", "0", "shift enable of every chain and clock gate test pin"),
    ("rst_core_n", "1", "1", "held released"),
    ("rst_adc_n", "1", "1", "held released"),
    ("rst_ring_n", "1", "1", "held released"),
    ("axi_aresetn", "1", "1", "held released"),
    ("clk_core, clk_adc, clk_ring", "25 MHz", "25 MHz", "each chain shifts on its own clock"),
]


def parse_arguments():
    parser = argparse.ArgumentParser(description="Write the scan chains of a netlist as a plain table.")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--source", default=None, help="name of the netlist in the header line")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    with open(arguments.netlist) as handle:
        text = handle.read()

    # Loads and drivers of every net
    loads = defaultdict(list)
    drivers = {}
    cells = {}
    for cell, name, pins in INSTANCE.findall(text):
        connections = {pin: net_name(net) for pin, net in PIN.findall(pins)}
        cells[name] = (cell, connections)
        for pin, net in connections.items():
            loads[net].append((name, pin))
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
    if not cells:
        sys.exit(f"FAIL no cell instances found in {arguments.netlist}")

    # The next scan flop or scan output that a net reaches through repeaters
    def next_links(net):
        found = []
        pending = [(net, False)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net.startswith("scan_out["):
                found.append((net, inverted, None))
            for name, pin in loads[net]:
                cell, connections = cells[name]
                if pin == "SCD":
                    found.append((connections.get("Q"), inverted, name))
                    continue
                for pattern, input_pin, output_pin, inverts in REPEATERS:
                    if pin == input_pin and pattern.search(cell) and output_pin in connections:
                        pending.append((connections[output_pin], inverted ^ inverts))
        return found

    # Clock port and edge of a flop, back through the tree and clock gates
    def clock_of(flop):
        net = cells[flop][1].get("CLK")
        inverted = False
        for _ in range(200):
            if net is None:
                return None, None
            if net in ("clk_core", "clk_adc", "clk_ring"):
                return net, "falling" if inverted else "rising"
            if net not in drivers:
                return None, None
            name, _ = drivers[net]
            cell, connections = cells[name]
            if CLOCK_GATE in cell:
                net = connections.get("CLK")
                continue
            for pattern, input_pin, output_pin, inverts in REPEATERS:
                if pattern.search(cell):
                    net = connections.get(input_pin)
                    inverted ^= inverts
                    break
            else:
                return None, None
        return None, None

    # Chains from scan_in to scan_out
    failures = []
    chains = []
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        inverted = False
        order = []
        while True:
            found = next_links(net)
            if len(found) != 1:
                failures.append(f"chain {chain} has {len(found)} links after {len(order)} flops")
                break
            net, inverts, flop = found[0]
            inverted ^= inverts
            if flop is None:
                if net != f"scan_out[{chain}]":
                    failures.append(f"chain {chain} ends at {net}")
                break
            if flop in order or net is None:
                failures.append(f"chain {chain} loops or has no Q at {flop}")
                break
            order.append(flop)
        domains = {clock_of(flop) for flop in order}
        if len(domains) != 1 or None in next(iter(domains), (None,)):
            failures.append(f"chain {chain} has flops of {len(domains)} clocks or a clock not traced: {sorted(map(str, domains))[:3]}")
            clock, edge = "-", "-"
        else:
            clock, edge = next(iter(domains))
        chains.append((chain, clock, edge, inverted, order))

    if failures:
        for failure in failures:
            print(f"FAIL {failure}", file=sys.stderr)
        sys.exit(1)

    # Table
    source = arguments.source or arguments.netlist
    lines = [f"# Generated by scripts/scan_table.py from {source}", ""]
    lines.append("Test-mode settings")
    lines.append("")
    lines.append(f"  {'Port':<28} {'Shift':<8} {'Capture':<8} Note")
    for port, shift, capture, note in TEST_SETTINGS:
        lines.append(f"  {port:<28} {shift:<8} {capture:<8} {note}")
    lines.append("")
    lines.append("Chains")
    lines.append("")
    lines.append(f"  {'Chain':<6} {'Clock':<9} {'Edge':<8} {'scan_in':<12} {'scan_out':<13} {'Length':>6}  Inverted")
    for chain, clock, edge, inverted, order in chains:
        lines.append(f"  {chain:<6} {clock:<9} {edge:<8} {f'scan_in[{chain}]':<12} {f'scan_out[{chain}]':<13} "
                     f"{len(order):>6}  {'yes' if inverted else 'no'}")
    lines.append(f"  {'total':<6} {'':<9} {'':<8} {'':<12} {'':<13} {sum(len(order) for *_, order in chains):>6}")
    lines.append("")
    lines.append("Order of flops, from scan_in (position 1) to scan_out")
    for chain, clock, edge, inverted, order in chains:
        lines.append("")
        lines.append(f"  chain {chain} ({clock}, {len(order)} flops)")
        for position, flop in enumerate(order, 1):
            lines.append(f"    {position:5d}  {flop.lstrip(chr(92))}")
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"{arguments.out}: {CHAINS} chains, {sum(len(order) for *_, order in chains)} flops")


if __name__ == "__main__":
    main()
