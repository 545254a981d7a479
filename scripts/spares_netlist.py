#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}
COLUMNS = ["name", "kind", "inputs", "from", "loads"]

# Cells that stand in for the spares, with their inputs and output
KINDS = {
    "inv": ("INVx1_ASAP7_75t_R", ["A"], "Y"),
    "nand2": ("NAND2x1_ASAP7_75t_R", ["A", "B"], "Y"),
    "nor2": ("NOR2x1_ASAP7_75t_R", ["A", "B"], "Y"),
    "xor2": ("XOR2x1_ASAP7_75t_R", ["A", "B"], "Y"),
    "aoi22": ("AOI22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], "Y"),
    "oai22": ("OAI22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], "Y"),
    "ao22": ("AO22x1_ASAP7_75t_R", ["A1", "A2", "B1", "B2"], "Y"),
    "flop": ("SDFHx1_ASAP7_75t_R", ["D"], "QN"),
}


class RecipeError(Exception):
    pass


def read_recipe(path):
    rows = []
    names = set()
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise RecipeError(f"{path}: the first line must name the columns {' '.join(COLUMNS)}")
    for number, line in enumerate(lines[1:], 2):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            raise RecipeError(f"{path}:{number}: {len(COLUMNS)} fields separated by tabs expected")
        name, kind, inputs, old, loads = fields
        if kind not in KINDS:
            raise RecipeError(f"{path}:{number}: unknown kind {kind}")
        if name in names:
            raise RecipeError(f"{path}:{number}: {name} is named twice")
        names.add(name)
        pins = {}
        for item in inputs.split():
            pin, _, source = item.partition("=")
            if not source:
                raise RecipeError(f"{path}:{number}: input {item} is not PIN=SOURCE")
            pins[pin] = source
        optional = ["CLK"] if kind == "flop" else []
        if sorted(set(pins) - set(optional)) != sorted(KINDS[kind][1]):
            raise RecipeError(f"{path}:{number}: {kind} takes {' '.join(KINDS[kind][1] + optional)}")
        loads = [] if loads == "-" else loads.split()
        if bool(loads) != (old != "-"):
            raise RecipeError(f"{path}:{number}: loads and the net that they leave go together")
        rows.append({"name": name, "kind": kind, "pins": pins, "from": old, "loads": loads})
    if not rows:
        raise RecipeError(f"{path} holds no gate")
    return rows


# The recipe applied to a netlist with new cells in place of the spares, for the equivalence check.
def apply(rows, text, prefix, flop_name, clock):
    end = text.rindex("endmodule")
    cells = {}
    nets = set()
    for match in INSTANCE.finditer(text, 0, end):
        master, name = match.group(1), match.group(2)
        if master in KEYWORDS:
            continue
        pins = {}
        for pin in PIN.finditer(match.group(3)):
            pins[pin.group(1)] = (pin.group(2), match.start(3) + pin.start(2), match.start(3) + pin.end(2))
            nets.add(pin.group(2))
        cells[name.lstrip("\\").strip()] = pins
    outputs = {row["name"]: prefix + row["name"] for row in rows}

    def source(reference):
        if reference in outputs:
            return outputs[reference]
        if "/" in reference:
            inst, pin = reference.rsplit("/", 1)
            if pin not in cells.get(inst, {}):
                raise RecipeError(f"pin {reference} is not in the netlist")
            return cells[inst][pin][0]
        if reference not in nets:
            raise RecipeError(f"net {reference} is not in the netlist")
        return reference

    edits = []
    added = []
    for row in rows:
        master, _, output = KINDS[row["kind"]]
        connections = [(pin, source(reference)) for pin, reference in row["pins"].items()]
        connections.append((output, outputs[row["name"]]))
        # Cells and nets share no name, which some readers refuse.
        instance = prefix + row["name"] + "_cell"
        if row["kind"] == "flop":
            if "CLK" not in row["pins"]:
                connections.append(("CLK", clock))
            connections += [("SE", "scan_en"), ("SI", "1'b0")]
            instance = "\\" + (flop_name or instance) + " "
        pins = ",\n".join(f"    .{pin}({net})" for pin, net in connections)
        added.append(f"  {master} {instance} (\n{pins}\n  );\n")
        for load in row["loads"]:
            inst, pin = load.rsplit("/", 1)
            if pin not in cells.get(inst, {}):
                raise RecipeError(f"load {load} is not in the netlist")
            old, start, stop = cells[inst][pin]
            if old != row["from"]:
                raise RecipeError(f"load {load} is on {old}, not on {row['from']}")
            edits.append((start, stop, outputs[row["name"]]))
    pieces = []
    position = 0
    for start, stop, net in sorted(edits):
        pieces += [text[position:start], net]
        position = stop
    body = "".join(pieces) + text[position:end]
    header_end = body.index(");", body.index("module")) + 2
    wires = "".join(f"  wire {net};\n" for net in outputs.values())
    return body[:header_end] + "\n" + wires + body[header_end:] + "".join(added) + text[end:], len(edits)


def main():
    parser = argparse.ArgumentParser(description="Apply a spare-gate recipe to a synthesized netlist.")
    parser.add_argument("recipe")
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--prefix", default="spare_recipe_", help="name prefix of the new cells and nets")
    parser.add_argument("--flop-name", help="register name of the recipe's flop, to pair it with the revision's")
    parser.add_argument("--clock", default="clk_core", help="clock of a flop whose row names none")
    args = parser.parse_args()
    try:
        rows = read_recipe(args.recipe)
        with open(args.netlist) as handle:
            text, moved = apply(rows, handle.read(), args.prefix, args.flop_name, args.clock)
    except (RecipeError, OSError, ValueError) as error:
        print(f"spares_netlist: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.write(text)
    kinds = {}
    for row in rows:
        kinds[row["kind"]] = kinds.get(row["kind"], 0) + 1
    print(f"{args.out}: {len(rows)} gates ({', '.join(f'{kind} {count}' for kind, count in sorted(kinds.items()))}),"
          f" {moved} loads moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
