#!/usr/bin/env python3
import argparse
import re
import sys

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+[ \t]|[A-Za-z_]\w*)[ \t]*\((.*?)\);[ \t]*\n",
                      re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


class NetlistError(Exception):
    pass


def top_module(text, top):
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        raise NetlistError(f"no module {top}")
    end = text.find("endmodule", header.end())
    if end < 0:
        raise NetlistError(f"module {top} has no end")
    return header, end


def instances(text, start, end):
    for match in INSTANCE.finditer(text, start, end):
        if match.group(1) in ("module", "assign"):
            continue
        yield match


# SCAN OUTPUTS AND TAP CELLS
# The ports become internal wires, so that their drivers stay as written.
# Only unconnected instances are taken out, since a tap cell has supply pins alone.

def strip(text, top, ports, cells):
    header, end = top_module(text, top)
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if names.count(port) != 1:
            raise NetlistError(f"port {port} is not in the port list of {top}")
        names.remove(port)
    body = text[header.end():end]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)%s\s*;" % re.escape(port), re.M)
        body, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2)}{port};", body)
        if count != 1:
            raise NetlistError(f"{count} output declarations of {port}")

    kept = []
    position = 0
    removed = dict.fromkeys(cells, 0)
    for match in instances(body, 0, len(body)):
        master = match.group(1)
        if master not in removed:
            continue
        if match.group(3).strip():
            raise NetlistError(f"{master} {match.group(2).strip()} has connections")
        kept.append(body[position:match.start()])
        position = match.end()
        removed[master] += 1
    kept.append(body[position:])
    body = "".join(kept)
    for cell in cells:
        if re.search(r"^\s*%s\s" % re.escape(cell), body, re.M):
            raise NetlistError(f"an instance of {cell} was not recognized")

    port_list = ",\n    ".join(names)
    result = text[:header.start()] + f"module {top} ({port_list});" + body + text[end:]
    summary = ", ".join(f"{count} {cell}" for cell, count in removed.items())
    return result, f"removed ports {' '.join(ports)} and instances: {summary or 'none'}"


# ONE INVERTED GATE
# The gate that drives the data pin of the first flop under the prefix gets an
# inverter on its output.

def invert(text, top, prefix, inverter):
    header, end = top_module(text, top)
    drivers = {}
    flops = []
    for match in instances(text, header.end(), end):
        pins = dict(PIN.findall(match.group(3)))
        name = match.group(2).strip().lstrip("\\")
        if "Y" in pins:
            drivers[pins["Y"]] = match
        if name.startswith(prefix) and "D" in pins and re.match(r"S?DFF", match.group(1)):
            flops.append((name, pins["D"]))
    for flop, net in flops:
        gate = drivers.get(net)
        if gate is None:
            continue
        old_pin = re.search(r"\.Y\s*\(\s*%s\s*\)" % re.escape(net), gate.group(0))
        new_gate = gate.group(0)[:old_pin.start()] + ".Y(fault_net)" + gate.group(0)[old_pin.end():]
        added = (f"  wire fault_net;\n{new_gate}"
                 f"  {inverter} fault_inverter (\n    .A(fault_net),\n    .Y({net})\n  );\n")
        result = text[:gate.start()] + added + text[gate.end():]
        return result, f"inverted {gate.group(1)} {gate.group(2).strip()}, which drives the D pin of {flop}"
    raise NetlistError(f"no flop under {prefix} is driven by a gate with an output Y")


# NEW REGISTERS CUT OUT
# Flops that only the revision has are taken out of its copy, and each output
# net becomes an input port of both copies, so that the rest pairs one to one
# and every point that reads a new flop differs from the base.

def flop_names(text, top):
    header, end = top_module(text, top)
    return {re.sub(r"\$.*$", "", match.group(2).strip().lstrip("\\")): match
            for match in instances(text, header.end(), end) if re.match(r"S?DFF", match.group(1))}


def add_inputs(text, top, ports):
    header, end = top_module(text, top)
    names = [name.strip() for name in header.group(1).split(",")] + ports
    port_list = ",\n    ".join(names)
    declarations = "".join(f"  input {port};\n" for port in ports)
    return text[:header.start()] + f"module {top} ({port_list});\n" + declarations + text[header.end():]


def cut(text, base_text, top):
    base = flop_names(base_text, top)
    revision = flop_names(text, top)
    added = sorted(set(revision) - set(base))
    if not added:
        return text, base_text, "no flop to cut"
    ports = []
    removals = []
    renames = {}
    for name in added:
        match = revision[name]
        for pin, net in PIN.findall(match.group(3)):
            if pin in ("Q", "QN") and net:
                port = f"cut_{len(ports)}"
                ports.append(port)
                renames[net] = port
        removals.append((match.start(), match.end()))
    header, end = top_module(text, top)
    body = text[header.end():end]
    offset = header.end()
    kept = []
    position = 0
    for start, stop in sorted(removals):
        kept.append(body[position:start - offset])
        position = stop - offset
    kept.append(body[position:])
    body = "".join(kept)
    for net, port in renames.items():
        body = re.sub(r"(?<![\w$\\])%s(?![\w$])" % re.escape(net), port, body)
        body = re.sub(r"^\s*wire\s+%s\s*;\n" % re.escape(port), "", body, flags=re.M)
    text = text[:header.end()] + body + text[end:]
    summary = f"cut {len(added)} flops, {len(ports)} outputs now ports cut_0 to cut_{len(ports) - 1}"
    return add_inputs(text, top, ports), add_inputs(base_text, top, ports), summary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=["strip", "invert", "cut"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", default=[])
    parser.add_argument("--cell", action="append", default=[])
    parser.add_argument("--prefix", default="")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_R")
    parser.add_argument("--base", help="for cut: the base netlist")
    parser.add_argument("--base-out", help="for cut: the base's copy with the same ports")
    args = parser.parse_args()

    text = open(args.source).read()
    try:
        if args.action == "strip":
            result, summary = strip(text, args.top, args.port, args.cell)
        elif args.action == "cut":
            if not args.base or not args.base_out:
                parser.error("cut needs --base and --base-out")
            result, base_result, summary = cut(text, open(args.base).read(), args.top)
            with open(args.base_out, "w") as target:
                target.write(base_result)
        else:
            if not args.prefix:
                parser.error("invert needs --prefix")
            result, summary = invert(text, args.top, args.prefix, args.inverter)
    except NetlistError as error:
        sys.exit(f"{args.source}: {error}")
    with open(args.target, "w") as target:
        target.write(result)
    print(f"{args.target}: {summary}")


if __name__ == "__main__":
    main()
