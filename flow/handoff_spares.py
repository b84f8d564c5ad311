#!/usr/bin/env python3
"""Spare-cell map of the hand-off, from the final DEF, the scan chain report and A1's list of used spares."""

import argparse
import re
import sys
from collections import deque

COLUMNS = ("instance", "cell", "x_um", "y_um", "orientation", "clock", "chain", "position", "a1_use")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def fail(message):
    sys.exit(f"FAIL {message}")


def statements(path, section):
    """Statements ('- NAME ... ;') of one DEF section, each as a list of words."""
    inside = False
    words = []
    with open(path) as handle:
        for line in handle:
            if not inside:
                inside = line.startswith(section + " ")
                continue
            if line.startswith("END " + section):
                return
            words.extend(line.split())
            if words and words[-1] == ";":
                if words[0] == "-":
                    yield words
                words = []
    if not inside:
        fail(f"no {section} section in {path}")
    fail(f"{section} section of {path} does not end")


def read_components(path):
    components = {}
    for words in statements(path, "COMPONENTS"):
        name, cell = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                x, y, orientation = words[index + 2], words[index + 3], words[index + 5]
                if orientation not in ORIENTATIONS:
                    fail(f"unparsed orientation {orientation} of {name}")
                place = (int(x), int(y), orientation)
        components[name] = (cell, place)
    return components


def read_nets(path):
    """Connections of each net, up to its first option: (instance, pin), or ('PIN', port)."""
    nets = {}
    for words in statements(path, "NETS"):
        end = words.index("+") if "+" in words else words.index(";")
        pins = []
        for index in range(2, end, 4):
            if words[index] != "(" or words[index + 3] != ")":
                fail(f"unparsed connection list of net {words[1]}")
            pins.append((words[index + 1], words[index + 2]))
        nets[words[1]] = pins
    return nets


def read_directions(lef_paths):
    """Pin directions of every cell, by cell and pin."""
    directions = {}
    for path in lef_paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1].lower()
    return directions


def read_units(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return int(match.group(1))
    fail(f"no UNITS in {path}")


def read_chains(path):
    chains = {}
    with open(path) as handle:
        header = handle.readline().split()
        if header != ["chain", "clock", "length", "first", "last"]:
            fail(f"unexpected header of {path}: {' '.join(header)}")
        for line in handle:
            words = line.split()
            if len(words) != 5:
                fail(f"unparsed line of {path}: {line.strip()}")
            chains[int(words[0])] = {"clock": words[1], "length": int(words[2]), "first": words[3], "last": words[4]}
    if not chains:
        fail(f"no chains in {path}")
    return chains


def read_used(path):
    used = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:3] != ["instance", "cell", "function"]:
            fail(f"unexpected header of {path}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                fail(f"unparsed line of {path}: {line.strip()}")
            used[fields[0]] = (fields[1], fields[2])
    return used


class Netlist:
    def __init__(self, components, nets, directions):
        self.components = components
        self.nets = nets
        self.directions = directions
        self.net_of = {}
        for net, pins in nets.items():
            for pin in pins:
                self.net_of[pin] = net

    def cell(self, instance):
        return self.components[instance][0]

    def direction(self, instance, pin):
        return self.directions.get((self.cell(instance), pin))

    def driver(self, net):
        drivers = [pin for pin in self.nets[net] if pin[0] != "PIN" and self.direction(*pin) == "output"]
        return drivers[0] if len(drivers) == 1 else None

    def ports(self, net):
        return [name for kind, name in self.nets[net] if kind == "PIN"]

    def output_net(self, instance, pin):
        return self.net_of.get((instance, pin))

    def clock_port(self, instance):
        """The port behind a clock pin, back through the tree's buffers, inverters and clock gates."""
        net = self.net_of.get((instance, "CLK"))
        for _ in range(100):
            if net is None:
                return None
            ports = self.ports(net)
            if ports:
                return ports[0]
            driver = self.driver(net)
            if driver is None:
                return None
            source, _ = driver
            cell = self.cell(source)
            inputs = ["CLK"] if (source, "CLK") in self.net_of else [
                pin for (macro, pin), direction in self.directions.items()
                if macro == cell and direction == "input" and (source, pin) in self.net_of]
            if len(inputs) != 1:
                return None
            net = self.net_of[(source, inputs[0])]
        return None

    def next_in_chain(self, net):
        """The scan inputs and scan output ports that a net reaches through buffers, delay cells and inverters,
        each with the number of inversions on the way."""
        reached = []
        pending = deque([(net, 0)])
        seen = set()
        while pending:
            net, inversions = pending.popleft()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.nets[net]:
                if instance == "PIN":
                    if pin.startswith("scan_out["):
                        reached.append(("PIN", pin, inversions))
                elif pin == "SCD":
                    reached.append((instance, pin, inversions))
                elif pin == "A" and re.match(r"sg13g2_(buf_|dlygate|inv_)", self.cell(instance)):
                    output = "Y" if "_inv_" in self.cell(instance) else "X"
                    following = self.output_net(instance, output)
                    if following:
                        pending.append((following, inversions + (output == "Y")))
        return reached

    def trace_chain(self, index):
        port = f"scan_in[{index}]"
        start = [net for net, pins in self.nets.items() if ("PIN", port) in pins]
        if len(start) != 1:
            fail(f"no net on {port}")
        flops = []
        net = start[0]
        while True:
            reached = self.next_in_chain(net)
            if len(reached) != 1:
                fail(f"chain {index} branches or stops after {len(flops)} flops: {reached[:4]}")
            instance, pin, inversions = reached[0]
            if inversions % 2:
                fail(f"chain {index} reaches {instance} {pin} inverted")
            if instance == "PIN":
                if pin != f"scan_out[{index}]":
                    fail(f"chain {index} ends on {pin}")
                return flops
            flops.append(instance)
            if len(flops) > len(self.components):
                fail(f"chain {index} loops")
            net = self.output_net(instance, "Q")
            if net is None:
                fail(f"chain {index}: {instance} has no Q net")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="final DEF")
    parser.add_argument("chains", help="scan chain report")
    parser.add_argument("used", help="A1's used spares")
    parser.add_argument("output")
    parser.add_argument("--lef", action="append", required=True, help="cell LEF, for pin directions")
    args = parser.parse_args()

    dbu = read_units(args.def_file)
    components = read_components(args.def_file)
    netlist = Netlist(components, read_nets(args.def_file), read_directions(args.lef))
    chains = read_chains(args.chains)
    used = read_used(args.used)

    # Every chain is traced port to port and held to the report, so a position is never a guess.
    position_of = {}
    for index, chain in sorted(chains.items()):
        flops = netlist.trace_chain(index)
        if not flops:
            fail(f"chain {index} holds no flop")
        if (len(flops), flops[0], flops[-1]) != (chain["length"], chain["first"], chain["last"]):
            fail(f"chain {index} traced as {len(flops)} flops from {flops[0]} to {flops[-1]}, "
                 f"the report has {chain['length']} from {chain['first']} to {chain['last']}")
        for position, flop in enumerate(flops, 1):
            position_of[flop] = (index, position)

    spares = sorted((name for name in components if name.startswith("spare_")),
                    key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
    if not spares:
        fail(f"no spare cells in {args.def_file}")
    unknown = sorted(set(used) - set(spares))
    if unknown:
        fail(f"A1 uses spares that the DEF lacks: {' '.join(unknown[:5])}")

    rows = []
    for name in spares:
        cell, place = components[name]
        if place is None:
            fail(f"{name} is not placed")
        x, y, orientation = place
        clock = chain = position = "-"
        if (name, "CLK") in netlist.net_of:
            clock = netlist.clock_port(name)
            if clock is None:
                fail(f"no clock port found behind {name}")
            if name not in position_of:
                fail(f"spare flop {name} is in no scan chain")
            chain, position = position_of[name]
            if clock != chains[chain]["clock"]:
                fail(f"{name} is clocked by {clock}, its chain {chain} by {chains[chain]['clock']}")
        if name in used and used[name][0] != cell:
            fail(f"A1 takes {name} as {used[name][0]}, the DEF has {cell}")
        a1_use = used[name][1] if name in used else "-"
        rows.append((name, cell, f"{x / dbu:.3f}", f"{y / dbu:.3f}", orientation, clock, chain, position, a1_use))

    with open(args.output, "w") as handle:
        handle.write("\t".join(COLUMNS) + "\n")
        for row in rows:
            handle.write("\t".join(str(field) for field in row) + "\n")
    flops = sum(1 for row in rows if row[5] != "-")
    print(f"spare map: {len(rows)} spares, {flops} flops, {len(used)} used by A1, in {args.output}")


if __name__ == "__main__":
    main()
