#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", re.M)
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CELL_NAME = re.compile(r"^(.*?)x(?:p?\d+)f?_ASAP7_75t_(?:R|L|SL)$")
LEF_NAMES = ["asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x128.lef", "fakeram7_2048x39.lef"]


class ConeError(Exception):
    pass


# CELL PINS

def read_pin_directions():
    kit = Path(os.environ.get("FLOW_HOME", "")) / "platforms" / "asap7" / "lef"
    directions = {}
    for name in LEF_NAMES:
        path = kit / name
        if not path.exists():
            raise ConeError(f"LEF {path} is missing")
        master = pin = None
        for line in path.read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
                directions[master] = {}
            elif len(words) >= 2 and words[0] == "PIN" and master:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and master and pin:
                directions[master][pin] = words[1]
            elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                pin = None
    return directions


# NETLIST

class Netlist:
    def __init__(self, path, directions):
        text = Path(path).read_text()
        header = re.search(r"\bmodule\s+(\w+)\s*\(", text)
        if not header:
            raise ConeError(f"{path}: no module")
        self.path = path
        self.inputs = set()
        self.outputs = set()
        for kind, high, low, name in PORT.findall(text):
            bits = [name] if high == "" else [f"{name}[{bit}]" for bit in
                                              range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
            (self.inputs if kind == "input" else self.outputs).update(bits)
        self.text = text
        self.header_end = text.index(");", header.end()) + 2
        self.end = text.rindex("endmodule")
        self.cells = {}
        self.driver = {}
        self.spans = {}
        for match in INSTANCE.finditer(text, self.header_end):
            master, name, pins = match.groups()
            if master in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            if master not in directions:
                raise ConeError(f"{path}: cell {master} of {name} has no LEF")
            name = name.lstrip("\\").strip()
            connections = {}
            spans = {}
            for pin in PIN.finditer(pins):
                connections.update(split_bus(pin.group(1), pin.group(2)))
                spans[pin.group(1)] = (match.start(3) + pin.start(2), match.start(3) + pin.end(2))
            self.spans[name] = spans
            for pin in connections:
                if pin not in directions[master]:
                    raise ConeError(f"{path}: {name} ({master}) has no pin {pin}")
            self.cells[name] = (master, connections)
            for pin, net in connections.items():
                if directions[master][pin] == "OUTPUT" and net:
                    if net in self.driver:
                        raise ConeError(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
        self.directions = directions

    def is_boundary(self, name):
        master = self.cells[name][0]
        return bool(REGISTER.match(master)) or master.startswith("fakeram")

    def inputs_of(self, name):
        master, connections = self.cells[name]
        return sorted((pin, net) for pin, net in connections.items()
                      if self.directions[master][pin] == "INPUT")

    # Endpoints whose cones are compared: register data, clock gate enables,
    # macro inputs and output ports.
    def endpoints(self):
        found = {}
        for name, (master, connections) in self.cells.items():
            if REGISTER.match(master):
                pins = ["ENA"] if master.startswith("ICG") else ["D"]
            elif master.startswith("fakeram"):
                pins = [pin for pin, _ in self.inputs_of(name) if pin != "clk"]
            else:
                continue
            for pin in pins:
                if pin in connections:
                    found[("cell", register_name(name), pin)] = connections[pin]
        for port in self.outputs:
            found[("port", port, "")] = port
        return found


# A macro's bus pin takes a concatenation, most significant bit first.
def split_bus(pin, net):
    if not net.startswith("{"):
        return {pin: net}
    bits = [bit.strip() for bit in net.strip("{}").split(",")]
    return {f"{pin}[{len(bits) - 1 - index}]": bit for index, bit in enumerate(bits)}


def register_name(name):
    return re.sub(r"\$.*$", "", name)


# ENDPOINTS
# The changed points come from the equivalence run of the base's synthesis
# against the revision's, one 'INSTANCE PIN' or 'port NAME' a line.

def read_points(path, netlist):
    ends = netlist.endpoints()
    points = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2:
            raise ConeError(f"{path}:{number}: expected 'INSTANCE PIN' or 'port NAME'")
        key = ("port", words[1], "") if words[0] == "port" else ("cell", register_name(words[0]), words[1])
        if key not in ends:
            raise ConeError(f"{path}:{number}: {' '.join(words)} is no endpoint of {netlist.path}")
        points.append(key)
    return points


def register_set(netlist):
    return {register_name(name): name for name, (master, _) in netlist.cells.items()
            if REGISTER.match(master) or master.startswith("fakeram")}


# NEW FLOPS
# A flop that only the revision has is built as its scan twin and hangs on a
# leaf of its clock gate's tree, or of the clock port's where it has none.

def new_flops(netlist, names):
    flops = []
    for name in names:
        master, connections = netlist.cells[name]
        twin = re.sub(r"^DFFHQNx(\d)_", r"SDFHx\1_", master)
        if twin == master:
            raise ConeError(f"added register {name} ({master}) is no flop with a scan twin")
        clock = connections.get("CLK", "")
        if clock in netlist.inputs:
            source = ("port", clock)
        elif clock in netlist.driver and netlist.cells[netlist.driver[clock][0]][0].startswith("ICG"):
            source = ("gate", register_name(netlist.driver[clock][0]))
        else:
            raise ConeError(f"added flop {name} is clocked neither by a port nor by a clock gate")
        flops.append((name, twin) + source)
    return flops


# CONE COPY

def tcl_word(text):
    return "{" + text + "}" if re.search(r"[\s\[\]$;\"\\{}]", text) or not text else text


class Cone:
    def __init__(self, netlist, endpoints, prefix):
        self.nets = {}
        self.leaves = {}
        cells = {}
        order = []
        todo = [net for _, _, _, net in endpoints]
        seen = set()
        while todo:
            net = todo.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in netlist.inputs:
                self.leaves[self.net_name(net, prefix)] = ("port", net, "")
                continue
            if net not in netlist.driver:
                raise ConeError(f"net {net} in the cone has no driver")
            name, pin = netlist.driver[net]
            if netlist.is_boundary(name):
                self.leaves[self.net_name(net, prefix)] = ("cell", register_name(name), pin)
                continue
            if name not in cells:
                cells[name] = f"{prefix}_gate_{len(cells)}"
                order.append(name)
                for _, net_in in netlist.inputs_of(name):
                    todo.append(net_in)

        # Internal nets are numbered after the leaves, gate by gate.
        self.gates = []
        for name in order:
            master, connections = netlist.cells[name]
            pins = [(pin, self.net_name(net, prefix)) for pin, net in sorted(connections.items()) if net]
            self.gates.append((cells[name], master, pins))
        self.endpoints = [(kind, name, pin, self.net_name(net, prefix)) for kind, name, pin, net in endpoints]

    def net_name(self, net, prefix):
        if net not in self.nets:
            self.nets[net] = f"{prefix}_net_{len(self.nets)}"
        return self.nets[net]


def cone_tcl(cone, flops):
    lines = [f"  {{{name} {master} {{{' '.join(tcl_word(word) for pin in pins for word in pin)}}}}}"
             for name, master, pins in cone.gates]
    leaf_lines = [f"  {{{net} {kind} {tcl_word(name)} {tcl_word(pin)}}}"
                  for net, (kind, name, pin) in sorted(cone.leaves.items())]
    end_lines = [f"  {{{kind} {tcl_word(name)} {tcl_word(pin)} {net}}}" for kind, name, pin, net in cone.endpoints]
    flop_lines = [f"  {{{tcl_word(name)} {twin} {kind} {tcl_word(source)}}}" for name, twin, kind, source in flops]
    return ("set eco_flops {\n" + "\n".join(flop_lines) + "\n}\n"
            "set eco_cells {\n" + "\n".join(lines) + "\n}\n"
            "set eco_leaves {\n" + "\n".join(leaf_lines) + "\n}\n"
            "set eco_endpoints {\n" + "\n".join(end_lines) + "\n}\n")


# NETLIST OF THE REVISION
# The base's synthesized netlist with the cone copy applied as the stage applies
# it, which the equivalence proofs take in place of the revision's synthesis:
# the copied gates under their stage names, the leaves on the base's nets, each
# changed endpoint on its cone and the added flops clocked as in the revision.
# Base gates that fed only a moved pin are left in, driving nothing.

def eco_netlist(base, new, cone, flops, prefix):
    registers = register_set(base)
    added = {register_name(name): name for name, _, _, _ in flops}
    moved = {}
    wires = []

    def base_cell(name, pin):
        if name not in registers:
            raise ConeError(f"{name} is not in {base.path}")
        cell = registers[name]
        if not base.cells[cell][1].get(pin):
            raise ConeError(f"{cell} has no net on {pin} in {base.path}")
        return cell

    # An output port that the cone drives keeps its name, and the base's net
    # that drove it takes a new one, with every load that it had.
    renamed = {}
    port_ends = {}
    for kind, name, _, placeholder in cone.endpoints:
        if kind != "port":
            continue
        if name not in base.outputs:
            raise ConeError(f"output {name} is not in {base.path}")
        if placeholder in cone.leaves or placeholder in port_ends:
            raise ConeError(f"output {name} is driven by a leaf or by another output's net, which needs an assign")
        if name not in base.driver:
            raise ConeError(f"output {name} has no driver in {base.path}")
        port_ends[placeholder] = name
        renamed[name] = f"{prefix}_base_net_{len(renamed)}"
        wires.append(renamed[name])
    for cell, (_, connections) in base.cells.items():
        for pin, net in connections.items():
            if net in renamed:
                moved.setdefault(cell, {})[pin] = renamed[net]

    # Leaves
    nets = {}
    for placeholder, (kind, name, pin) in sorted(cone.leaves.items()):
        if kind == "port":
            if name not in base.inputs:
                raise ConeError(f"input {name} is not in {base.path}")
            nets[placeholder] = name
        elif name in added:
            nets[placeholder] = placeholder
            wires.append(placeholder)
        else:
            net = base.cells[base_cell(name, pin)][1][pin]
            nets[placeholder] = renamed.get(net, net)
    for placeholder, port in port_ends.items():
        nets[placeholder] = port
    for _, _, pins in cone.gates:
        for _, placeholder in pins:
            if placeholder not in nets:
                nets[placeholder] = placeholder
                wires.append(placeholder)

    # Endpoints
    flop_inputs = {}
    for kind, name, pin, placeholder in cone.endpoints:
        if kind == "port":
            continue
        if name in added:
            flop_inputs[(name, pin)] = nets[placeholder]
        else:
            moved.setdefault(base_cell(name, pin), {})[pin] = nets[placeholder]

    # Copied gates and added flops
    cells = [(master, name, [(pin, nets[placeholder]) for pin, placeholder in pins])
             for name, master, pins in cone.gates]
    for name, _, kind, source in flops:
        master, connections = new.cells[name]
        if kind == "port":
            clock = source
        else:
            clock = base.cells[base_cell(source, "GCLK")][1]["GCLK"]
        pins = []
        for pin, net in sorted(connections.items()):
            if pin == "CLK":
                pins.append((pin, clock))
            elif new.directions[master][pin] == "OUTPUT":
                if net in cone.nets:
                    pins.append((pin, nets[cone.nets[net]]))
            elif (register_name(name), pin) in flop_inputs:
                pins.append((pin, flop_inputs[(register_name(name), pin)]))
            else:
                raise ConeError(f"added flop {name} has an input {pin} outside the cone")
        cells.append((master, "\\" + name + " ", pins))

    # Rewritten pins of the base, whole buses where a bit moved
    edits = []
    for cell, pins in moved.items():
        connections = base.cells[cell][1]
        for bus in sorted({pin.split("[")[0] for pin in pins}):
            start, stop = base.spans[cell][bus]
            if bus in connections:
                text = pins.get(bus, connections[bus])
            else:
                width = sum(1 for pin in connections if pin.startswith(bus + "["))
                bits = [pins.get(f"{bus}[{bit}]", connections[f"{bus}[{bit}]"]) for bit in range(width - 1, -1, -1)]
                text = "{ " + ", ".join(bits) + " }"
            edits.append((start, stop, text))

    text = base.text
    pieces = [text[:base.header_end], "\n"] + [f"  wire {net};\n" for net in wires]
    position = base.header_end
    for start, stop, replacement in sorted(edits):
        pieces += [text[position:start], replacement]
        position = stop
    pieces.append(text[position:base.end])
    for master, name, pins in cells:
        lines = ",\n".join(f"    .{pin}({net})" for pin, net in pins)
        pieces.append(f"  {master} {name} (\n{lines}\n  );\n")
    pieces.append(text[base.end:])
    return "".join(pieces), sum(len(pins) for pins in moved.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="synthesized netlist of the base")
    parser.add_argument("new", help="synthesized netlist of the revision")
    parser.add_argument("--points", required=True, help="endpoints whose logic changed")
    parser.add_argument("--prefix", required=True, help="name prefix of the copied gates and nets")
    parser.add_argument("--out", help="Tcl file with the cells, leaves and endpoints")
    parser.add_argument("--report")
    parser.add_argument("--netlist", help="base's synthesized netlist with the cone copy applied")
    parser.add_argument("--max-cells", type=int, default=500)
    args = parser.parse_args()
    if not args.out and not args.netlist:
        parser.error("give --out, --netlist or both")

    try:
        directions = read_pin_directions()
        base = Netlist(args.base, directions)
        new = Netlist(args.new, directions)
        report = [f"base {args.base}: {len(base.cells)} cells",
                  f"revision {args.new}: {len(new.cells)} cells"]
        base_registers = register_set(base)
        new_registers = register_set(new)
        added = sorted(set(new_registers) - set(base_registers))
        removed = sorted(set(base_registers) - set(new_registers))
        report += [f"added register {name}" for name in added]
        report += [f"removed register {name}" for name in removed]
        if removed:
            raise ConeError("registers, clock gates or macros were removed, which a cone copy "
                            "does not do:\n" + "\n".join(report))
        flops = new_flops(new, [new_registers[name] for name in added])
        changed = read_points(args.points, new)
        changed += [("cell", name, "D") for name in added if ("cell", name, "D") not in changed]
        if not changed:
            raise ConeError(f"{args.points} names no changed endpoint")
        report += [f"changed endpoint {name} {pin}".rstrip() for _, name, pin in changed]
        new_ends = new.endpoints()
        endpoints = [(kind, name, pin, new_ends[(kind, name, pin)]) for kind, name, pin in changed]
        cone = Cone(new, endpoints, args.prefix)
        report.append(f"copied {len(cone.gates)} gates between {len(cone.leaves)} leaves and "
                      f"{len(endpoints)} endpoints, with {len(flops)} new flops")
        if len(cone.gates) > args.max_cells:
            raise ConeError(f"{len(cone.gates)} gates to copy, over the budget of {args.max_cells}")
        if args.netlist:
            netlist, pin_count = eco_netlist(base, new, cone, flops, args.prefix)
            report.append(f"{args.netlist}: base pins rewired: {pin_count}")
    except ConeError as error:
        sys.exit(f"eco_cone: {error}")
    if args.out:
        Path(args.out).write_text(f"# Cone copy from {args.new}, written by scripts/eco_cone.py\n"
                                  + cone_tcl(cone, flops))
    if args.netlist:
        Path(args.netlist).write_text(netlist)
    if args.report:
        Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report[2:]))


if __name__ == "__main__":
    main()
