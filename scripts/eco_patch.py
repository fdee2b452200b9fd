#!/usr/bin/env python3
"""Writes the functional patch of an ECO: the cones that changed between two synthesized netlists.

Every register, clock gate and output port of the new netlist is an endpoint. An endpoint whose
fan-in function differs from the old netlist's, over the same registers, ports, macros and named
cells, is changed, and its cone is written out as Tcl calls (eco_register, eco_leaf, eco_cell,
eco_endpoint)
that the layout's ECO stage carries out on the routed database. Synthesis restructures logic far
from a small change, so cones are compared by function on random patterns, not by structure.
Registers pair by name, without the suffix that synthesis gives their kind.
"""
import argparse
import gzip
import random
import hashlib
import os
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|ASYNC)")
TIE = re.compile(r"^TIE(HI|LO)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\($")
CONNECTION = re.compile(r"^\s*\.([A-Za-z0-9_]+)\((.*)\)\s*,?\s*$")
PORT = re.compile(r"^\s*(input|output)\s+(\[(\d+):(\d+)\]\s*)?(.+);\s*$")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;\s*$")
GENERIC = re.compile(r"^_\d+_$")
PATTERNS = 4096


def liberty_functions(paths):
    """Output pin functions of the kit's combinational cells, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"(.*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = text
    return functions


def plain(name):
    """A name as the database gives it: no escape, no trailing space."""
    return name[1:] if name.startswith("\\") else name


def register_name(name):
    """A register's name without synthesis's kind suffix ($_DFF_P_, $_SDFFE_PP0P_ ...)."""
    return plain(name).split("$_")[0]


def split_concatenation(text):
    text = text.strip()
    if not (text.startswith("{") and text.endswith("}")):
        return [text]
    return [item.strip() for item in text[1:-1].split(",")]


class Netlist:
    def __init__(self, path):
        self.cells = {}          # instance -> (master, {pin: net})
        self.ports = {}          # bit name -> direction
        self.driver = {}         # net -> (instance, pin) or ("port", name)
        self.loads = {}          # net -> [(instance, pin)]
        self.aliases = {}        # net -> net, from assign statements
        self.read(path)
        self.index()

    def read(self, path):
        current = None
        with open(path) as handle:
            for line in handle:
                if current is None:
                    match = PORT.match(line)
                    if match and not line.strip().startswith(("wire", "module")):
                        direction, _, high, low, names = match.groups()
                        for name in [item.strip() for item in names.split(",")]:
                            if high is None:
                                self.ports[plain(name)] = direction
                            else:
                                for bit in range(int(low), int(high) + 1):
                                    self.ports[f"{plain(name)}[{bit}]"] = direction
                        continue
                    match = ASSIGN.match(line)
                    if match:
                        self.aliases[plain(match.group(1))] = plain(match.group(2))
                        continue
                    match = INSTANCE.match(line)
                    if match and match.group(1) not in ("module", "input", "output", "wire"):
                        current = (match.group(1), plain(match.group(2)), {})
                    continue
                if line.strip().startswith(");"):
                    master, name, pins = current
                    self.cells[name] = (master, pins)
                    current = None
                    continue
                match = CONNECTION.match(line)
                if match:
                    current[2][match.group(1)] = match.group(2).strip()

    def is_kit(self, master):
        return master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL"))

    def index(self):
        for name, direction in self.ports.items():
            if direction == "input":
                self.driver[name] = ("port", name)
        for name, (master, pins) in self.cells.items():
            if not self.is_kit(master):
                continue
            for pin, text in pins.items():
                net = plain(text)
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        # a macro pin drives the nets that no kit cell or input port drives
        for name, (master, pins) in self.cells.items():
            if self.is_kit(master):
                continue
            for pin, text in pins.items():
                nets = split_concatenation(text)
                for position, net in enumerate(nets):
                    net = plain(net)
                    bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - position}]"
                    if net and net not in self.driver and net in self.loads:
                        self.driver[net] = (name, bit)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def kind(self, instance):
        master = self.cells[instance][0]
        if not self.is_kit(master):
            return "macro"
        if SEQUENTIAL.match(master):
            return "sequential"
        if TIE.match(master):
            return "tie"
        return "logic"


class Cones:
    """Structural signatures of nets, down to registers, ports and macros."""

    def __init__(self, netlist, named=(), functions=None):
        self.netlist = netlist
        self.named = set(named)
        self.functions = functions or {}
        self.memo = {}
        self.values = {}

    def value(self, net):
        """The net's value on PATTERNS random patterns, each leaf seeded by its own identity."""
        netlist = self.netlist
        net = netlist.resolve(net)
        stack = [net]
        mask = (1 << PATTERNS) - 1
        while stack:
            top = stack[-1]
            if top in self.values:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                if leaf[0] == "const":
                    high = "1" in leaf[1].split("'")[-1] or "TIEHI" in leaf[1]
                    self.values[top] = mask if high else 0
                else:
                    self.values[top] = random.Random(repr(leaf)).getrandbits(PATTERNS)
                stack.pop()
                continue
            instance, pin = netlist.driver[top]
            master, pins = netlist.cells[instance]
            inputs = {name: netlist.resolve(plain(value)) for name, value in pins.items() if name not in OUTPUT_PINS}
            missing = [value for value in inputs.values() if value not in self.values]
            if missing:
                stack.extend(missing)
                continue
            function = self.functions.get(master, {}).get(pin)
            if function is None:
                raise SystemExit(f"eco_patch: no Liberty function for {master} pin {pin}")
            scope = {name: self.values[value] for name, value in inputs.items()}
            self.values[top] = eval(function, {"__builtins__": {}}, scope) & mask
            stack.pop()
        return self.values[net]

    def leaf(self, net):
        netlist = self.netlist
        net = netlist.resolve(net)
        if net.startswith(("1'", "0'")):
            return ("const", net)
        driver = netlist.driver.get(net)
        if driver is None:
            return ("undriven", net)
        instance, pin = driver
        if instance == "port":
            return ("port", pin)
        kind = netlist.kind(instance)
        if kind == "sequential":
            return ("register", register_name(instance), pin)
        if kind == "logic" and not GENERIC.match(instance) and instance in self.named:
            return ("named", instance, pin)
        if kind == "macro":
            return ("macro", instance, pin)
        if kind == "tie":
            return ("const", netlist.cells[instance][0].split("_")[0])
        return None

    def signature(self, net):
        netlist = self.netlist
        net = netlist.resolve(net)
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(top)
            if leaf is not None:
                self.memo[top] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                stack.pop()
                continue
            instance, pin = netlist.driver[top]
            master, pins = netlist.cells[instance]
            inputs = sorted((name, netlist.resolve(plain(value))) for name, value in pins.items()
                            if name not in OUTPUT_PINS)
            missing = [value for _, value in inputs if value not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            text = repr((master.rsplit("_ASAP7", 1)[0], pin, [(name, self.memo[value]) for name, value in inputs]))
            self.memo[top] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]


def endpoints(netlist):
    """Register and clock gate inputs but the clock, and output ports, each with its net."""
    found = {}
    for name, (master, pins) in netlist.cells.items():
        if not netlist.is_kit(master) or netlist.kind(name) != "sequential":
            continue
        for pin, net in pins.items():
            if pin in OUTPUT_PINS or pin == "CLK":
                continue
            found[(register_name(name), pin)] = (name, plain(net))
    for name, direction in netlist.ports.items():
        if direction == "output":
            found[("port", name)] = ("port", netlist.resolve(name))
    return found


def cone(netlist, cones, net, cells, leaves):
    """Collects the logic cells of a cone, new netlist names, and the leaves it reads."""
    stack = [netlist.resolve(net)]
    while stack:
        top = stack.pop()
        if top in leaves or any(top == output for output in cells.values()):
            continue
        leaf = cones.leaf(top)
        if leaf is not None:
            leaves[top] = leaf
            continue
        instance, _ = netlist.driver[top]
        if instance in cells:
            continue
        master, pins = netlist.cells[instance]
        cells[instance] = top
        for pin, value in pins.items():
            if pin not in OUTPUT_PINS:
                stack.append(netlist.resolve(plain(value)))


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="the released layout's synthesized netlist")
    parser.add_argument("--new", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--prefix", default="eco", help="name prefix of added cells and nets")
    parser.add_argument("--liberty", nargs="+", required=True, help="kit Liberty files for cell functions")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions = liberty_functions(args.liberty)
    old = Netlist(args.old)
    new = Netlist(args.new)
    named = [name for name in old.cells if name in new.cells and not GENERIC.match(name)]
    old_cones = Cones(old, named, functions)
    new_cones = Cones(new, named, functions)
    old_ends = endpoints(old)
    new_ends = endpoints(new)

    removed = sorted(set(old_ends) - set(new_ends))
    if removed:
        # a lost register would leave its scan chain and clock branch to be mended by hand
        print(f"eco_patch: endpoints removed {removed[:5]}", file=sys.stderr)
        return 1

    # A new register is made as the scan twin of its kind, clocked and stitched beside the old
    # register of the same clock whose name shares the most with its own
    registers = []
    for key in sorted(set(new_ends) - set(old_ends)):
        instance = new_ends[key][0]
        if key[1] != "D" or instance in [name for name, _, _ in registers]:
            continue
        master, pins = new.cells[instance]
        clock = new.resolve(plain(pins["CLK"]))
        peers = [name for name, (other, other_pins) in new.cells.items()
                 if name != instance and new.is_kit(other) and other.startswith("DFF")
                 and new.resolve(plain(other_pins.get("CLK", ""))) == clock
                 and (register_name(name), "D") in old_ends]
        if not peers:
            print(f"eco_patch: no register shares the clock of {instance}", file=sys.stderr)
            return 1
        reference = max(sorted(peers), key=lambda name: len(os.path.commonprefix([name, instance])))
        scan_master = master.replace("DFFHQN", "SDFH").replace("DFFLQN", "SDFL")
        registers.append((instance, scan_master, register_name(reference)))

    changed = []
    for key in sorted(new_ends):
        new_instance, new_net = new_ends[key]
        if key not in old_ends:
            changed.append(key)
            continue
        old_instance, old_net = old_ends[key]
        if new_cones.signature(new_net) == old_cones.signature(old_net):
            continue
        if new_cones.value(new_net) != old_cones.value(old_net):
            changed.append(key)
    if not changed:
        print("eco_patch: no endpoint changed", file=sys.stderr)
        return 1

    cells = {}
    leaves = {}
    for key in changed:
        cone(new, new_cones, new_ends[key][1], cells, leaves)

    net_name = {}
    for index, net in enumerate(sorted(set(leaves) | set(cells.values()))):
        net_name[net] = f"{args.prefix}_net_{index}"

    with open(args.out, "w") as out:
        out.write(f"# changed endpoints {len(changed)}, cells {len(cells)}, leaves {len(leaves)}\n")
        for instance, scan_master, reference in registers:
            out.write(f"eco_register {tcl_word(instance)} {scan_master} {tcl_word(reference)}\n")
        for net, leaf in sorted(leaves.items(), key=lambda item: net_name[item[0]]):
            out.write(f"eco_leaf {net_name[net]} {' '.join(tcl_word(str(word)) for word in leaf)}\n")
        for index, (instance, output) in enumerate(sorted(cells.items())):
            master, pins = new.cells[instance]
            connections = []
            for pin, value in sorted(pins.items()):
                connections += [pin, net_name[new.resolve(plain(value))]]
            out.write(f"eco_cell {args.prefix}_cell_{index} {master} {tcl_word(' '.join(connections))}\n")
        for key in changed:
            instance, net = new_ends[key]
            target = "port" if key[0] == "port" else register_name(instance)
            out.write(f"eco_endpoint {tcl_word(target)} {tcl_word(key[1])} {net_name[new.resolve(net)]}\n")
    for instance, _, reference in registers:
        print(f"eco_patch: added register {instance} beside {reference}")
    for key in changed:
        print(f"eco_patch: changed {key[0]} {key[1]}")
    print(f"eco_patch: {len(changed)} endpoints, {len(registers)} registers, {len(cells)} cells, {len(leaves)} leaves")
    return 0


if __name__ == "__main__":
    sys.exit(main())
