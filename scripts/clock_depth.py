#!/usr/bin/env python3
"""Clock gates between each level's clock ports and its registers."""
import argparse
import collections
import json
import re
import sys

FLOP = re.compile(r"^(SDF|DFF)")
GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
MACRO = re.compile(r"^fakeram")
PARTITION = re.compile(r"^vrd_(quad|engine)$")


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            module = json.load(handle)["modules"][top]
        self.cells = module["cells"]
        self.names = {}
        for name, net in module["netnames"].items():
            for bit in net["bits"]:
                if not net.get("hide_name") or bit not in self.names:
                    self.names[bit] = name
        self.driver = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.driver[bit] = ("port", name)
        for name, cell in self.cells.items():
            for pin, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for bit in cell["connections"][pin]:
                        self.driver[bit] = (name, pin)
        self.chains = {}

    def bit(self, cell, pin):
        bits = self.cells[cell]["connections"].get(pin, [])
        return bits[0] if bits else None

    # Gates from a clock pin up to a port, nearest first, and the port
    def chain(self, bit):
        if bit in self.chains:
            return self.chains[bit]
        gates = []
        seen = set()
        start = bit
        while True:
            if bit is None or bit in ("0", "1", "x", "z"):
                result = (None, f"constant or open clock net {bit}")
                break
            if bit in seen:
                result = (None, f"loop at {self.names.get(bit, bit)}")
                break
            seen.add(bit)
            source = self.driver.get(bit)
            if source is None:
                result = (None, f"undriven net {self.names.get(bit, bit)}")
                break
            cell, pin = source
            if cell == "port":
                result = (gates, pin)
                break
            kind = self.cells[cell]["type"]
            if GATE.match(kind) and pin == "GCLK":
                gates.append(cell)
                bit = self.bit(cell, "CLK")
            elif BUFFER.match(kind):
                bit = self.bit(cell, "A")
            else:
                result = (None, f"{kind} {cell} drives the clock")
                break
        self.chains[start] = result
        return result


def gate_label(netlist, gate):
    output = netlist.names.get(netlist.bit(gate, "GCLK"), "")
    if gate.startswith("$") or gate.startswith("_"):
        return f"gate on {output}" if not output.startswith("_") else f"gate {gate}"
    return gate


def level_result(path, top, root):
    netlist = Netlist(path, top)
    roots = {root} if root in netlist.cells and GATE.match(netlist.cells[root]["type"]) else set()
    lines = []
    missed = 0
    if not roots:
        lines.append(f"MISS {top}: no root gate {root}")
        missed += 1

    depths = collections.Counter()
    gated = 0
    flops = 0
    nested = collections.defaultdict(lambda: [set(), 0, 0])
    examples = {}
    partitions = []
    for name, cell in sorted(netlist.cells.items()):
        kind = cell["type"]
        if FLOP.match(kind) or MACRO.match(kind):
            pin = "CLK" if FLOP.match(kind) else "clk"
        elif GATE.match(kind):
            pin = "CLK"
        elif PARTITION.match(kind):
            pin = "mesh_clk"
        else:
            continue
        gates, port = netlist.chain(netlist.bit(name, pin))
        if gates is None:
            lines.append(f"MISS {name} ({kind}): {port}")
            missed += 1
            continue
        if PARTITION.match(kind):
            partitions.append((name, len(gates)))
            continue
        leaves = [gate for gate in gates if gate not in roots]
        if FLOP.match(kind):
            flops += 1
            depths[len(gates)] += 1
            gated += bool(gates)
        # A leaf gate behind another, and what sits behind both, counted at
        # the leaf gate nearest the port
        if GATE.match(kind) and name not in roots and leaves:
            nested[leaves[-1]][0].add(name)
        elif len(leaves) > 1:
            entry = nested[leaves[-1]]
            if FLOP.match(kind):
                entry[1] += 1
            else:
                entry[2] += 1
            examples.setdefault(leaves[-1], name)

    share = 100.0 * gated / flops if flops else 0.0
    histogram = ", ".join(f"{depth}: {depths[depth]}" for depth in range(max(depths, default=0) + 1))
    lines.append(f"{top}: {flops} flops by gate depth ({histogram}), {share:.1f}% gated")
    for name, depth in partitions:
        lines.append(f"  partition {name}: clock pin behind {depth} gates")
        if depth:
            missed += 1
            lines.append(f"MISS {top}: a gate drives the clock pin of {name}")
    for leaf, (gates, flop_count, macro_count) in sorted(nested.items()):
        missed += 1
        lines.append(f"MISS {top}: {gate_label(netlist, leaf)} has {len(gates)} gates behind it, "
                     f"{flop_count} flops and {macro_count} macros at two leaf gates"
                     + (f", e.g. {examples[leaf]}" if leaf in examples else ""))
    return lines, missed, depths, flops, gated


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("JSON", "TOP", "ROOT_GATE"))
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    lines = []
    missed = 0
    figures = []
    for path, top, root in arguments.level:
        level_lines, level_missed, depths, flops, gated = level_result(path, top, root)
        lines += level_lines
        missed += level_missed
        worst = max(depths, default=0)
        figures.append(f"{top} {flops} flops to depth {worst}")
    lines.append(f"clock depth: {', '.join(figures)}, at most one leaf gate below the root: "
                 f"{'MISS' if missed else 'pass'}")
    with open(arguments.out, "w") as result:
        result.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
