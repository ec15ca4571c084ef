import argparse
import gzip
import json
import re
import sys

# registers and macros end a cone; these masters are taken as registers
SEQUENTIAL = re.compile(r"^(DFF|SDF|DLL|DHL|ICG|fake)")


def fail(message):
    print(f"eco cones: {message}", file=sys.stderr)
    sys.exit(1)


def read_directions(paths):
    directions = {}
    cell = None
    pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as lib:
            for line in lib:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    directions.setdefault(cell, {})
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(2)
                    continue
                found = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if found and cell and pin:
                    directions[cell].setdefault(pin, found.group(1))
    return directions


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:]
    return token.strip()


def split_nets(text):
    text = text.strip()
    if text.startswith("{"):
        return [net_name(part) for part in text[1:-1].split(",")]
    return [net_name(text)]


def read_netlist(path):
    text = open(path).read()
    ports = {"input": set(), "output": set()}
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = [int(v) for v in width[1:-1].split(":")]
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[direction].add(f"{name}[{bit}]")
            else:
                ports[direction].add(name)
    cells = {}
    body = re.finditer(r"^\s{2}(\w+)\s+(\\\S+\s|\w+)\s*\((.*?)\);", text, re.M | re.S)
    for found in body:
        master = found.group(1)
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        name = net_name(found.group(2))
        pins = {}
        for pin, nets in re.findall(r"\.(\w+)\((.*?)\)(?=\s*,\s*\.|\s*$)", found.group(3), re.S):
            if nets.strip():
                pins[pin] = split_nets(nets)
        cells[name] = (master, pins)
    if re.search(r"^\s*assign\s", text, re.M):
        fail(f"{path} has assign statements, which this script does not read")
    return ports, cells


def bit_pins(master, pins, directions):
    """pin name (with bit for buses) -> (net, direction)"""
    result = {}
    table = directions.get(master)
    if table is None:
        fail(f"no Liberty cell {master}")
    for pin, nets in pins.items():
        if pin not in table:
            fail(f"{master} has no pin {pin} in Liberty")
        if len(nets) == 1 and not pin.endswith("]"):
            names = [pin] if table[pin] != "bus" else [f"{pin}[0]"]
        else:
            names = [f"{pin}[{len(nets) - 1 - index}]" for index in range(len(nets))]
        for name, net in zip(names, nets):
            if net.startswith("1'b") or net == "":
                fail(f"constant {net} on {master}.{name}")
            result[name] = (net, table[pin])
    return result


class Design:
    def __init__(self, path, directions):
        self.ports, raw = read_netlist(path)
        self.cells = {}
        self.driver = {}
        for name, (master, pins) in raw.items():
            connections = bit_pins(master, pins, directions)
            self.cells[name] = (master, connections)
            for pin, (net, direction) in connections.items():
                if direction == "output":
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.memo = {}

    def is_register(self, name):
        return bool(SEQUENTIAL.match(self.cells[name][0]))

    def cone(self, nets):
        """combinational cells behind nets, and the nets where the cone ends"""
        cells = set()
        ends = set()
        stack = list(nets)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.ports["input"]:
                ends.add(net)
                continue
            name, pin = self.driver[net]
            if self.is_register(name):
                ends.add(net)
                continue
            cells.add(name)
            for p, (n, d) in self.cells[name][1].items():
                if d == "input":
                    stack.append(n)
        return cells, ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    directions = read_directions(args.lib)
    base = Design(args.base, directions)
    patched = Design(args.patched, directions)
    if base.ports != patched.ports:
        fail("the patched design's ports differ from the base design's")

    base_registers = {n for n in base.cells if base.is_register(n)}
    patched_registers = {n for n in patched.cells if patched.is_register(n)}
    removed = sorted(base_registers - patched_registers)
    if removed:
        fail(f"registers removed by the patch: {' '.join(removed[:10])}")
    new = sorted(patched_registers - base_registers)
    for name in new:
        if not re.match(r"^DFFHQN", patched.cells[name][0]):
            fail(f"new register {name} is a {patched.cells[name][0]}; only DFFHQN flops can take scan")

    # synthesis restructures the whole design, so the registers whose function the patch changes are
    # named in the ECO's register list; sign-off's equivalence check proves every other one unchanged
    changed = set()
    for line in open(args.changed):
        line = line.split("#")[0].strip()
        if not line:
            continue
        pattern = re.compile(".*".join(re.escape(part) for part in line.split("*")) + "$")
        matches = [n for n in patched_registers & base_registers if pattern.match(n)]
        if not matches:
            fail(f"{line} in {args.changed} matches no register of both designs")
        changed.update(matches)
    changed = sorted(changed)
    targets = new + changed
    data_nets = []
    for name in targets:
        for pin, (net, direction) in patched.cells[name][1].items():
            if direction == "input" and pin != "CLK":
                data_nets.append(net)
    cone_cells, ends = patched.cone(data_nets)

    # where each end of the cone comes from in the routed design
    boundary = []
    for net in sorted(ends):
        if net in patched.ports["input"]:
            boundary.append(["port", net, net, ""])
            continue
        name, pin = patched.driver[net]
        if name in new:
            continue
        if name not in base_registers:
            fail(f"cone end {net} comes from {name}, which the base design lacks")
        boundary.append(["cell", net, name, pin])

    def new_net(net):
        return args.prefix + re.sub(r"[^A-Za-z0-9_]", "_", net)

    new_nets = set()
    cells = []
    for name in sorted(cone_cells) + new:
        master, connections = patched.cells[name]
        pins = []
        for pin, (net, direction) in sorted(connections.items()):
            if name in new and pin == "CLK":
                continue
            pins.append([pin, net])
            new_nets.add(net)
        cell_name = name if name in new else args.prefix + re.sub(r"[^A-Za-z0-9_.]", "_", name)
        cells.append([cell_name, master, pins, name in new])
    reconnect = []
    for name in changed:
        for pin, (net, direction) in sorted(patched.cells[name][1].items()):
            if direction == "input" and pin != "CLK":
                reconnect.append([name, pin, net])

    boundary_nets = {b[1] for b in boundary}
    with open(args.tcl, "w") as out:
        out.write("# generated by scripts/eco_cones.py from the base and patched synthesis netlists\n")
        out.write("set eco_nets {\n")
        for net in sorted(new_nets - boundary_nets):
            out.write(f"  {{{net}}} {{{new_net(net)}}}\n")
        out.write("}\n")
        out.write("set eco_boundary {\n")
        for kind, net, name, pin in boundary:
            out.write(f"  {{{kind} {{{net}}} {{{name}}} {{{pin}}}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for cell_name, master, pins, is_register in cells:
            pin_text = " ".join(f"{p} {{{n}}}" for p, n in pins)
            out.write(f"  {{{{{cell_name}}} {master} {int(is_register)} {{{pin_text}}}}}\n")
        out.write("}\n")
        out.write("set eco_reconnect {\n")
        for name, pin, net in reconnect:
            out.write(f"  {{{{{name}}} {pin} {{{net}}}}}\n")
        out.write("}\n")
    summary = {
        "new_registers": new,
        "changed_registers": changed,
        "cone_cells": len(cone_cells),
        "new_register_count": len(new),
        "patch_cells": len(cone_cells) + len(new),
        "cone_ends": len(boundary),
        "port_ends": sorted(b[1] for b in boundary if b[0] == "port"),
    }
    json.dump(summary, open(args.summary, "w"), indent=2)
    print(f"eco cones: {len(new)} new and {len(changed)} changed registers, {len(cone_cells)} gates in their cones, "
          f"{len(boundary)} cone ends ({len(summary['port_ends'])} ports)")


if __name__ == "__main__":
    main()
