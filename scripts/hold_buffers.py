#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

HOLD_NAME = re.compile(r"^hold\d+$")
SPARE_NAME = re.compile(r"^spare_")
BUFFER_CELL = re.compile(r"^(BUF|HB)")
SCAN_FLOP = re.compile(r"^SDFH")
SCAN_INPUT_PIN = "SI"
SCAN_OUTPUT_PORT = re.compile(r"^scan_out\[\d+\]$")
SCAN_INPUT_PORT = re.compile(r"^scan_in\[\d+\]$")
CLASSES = ["port inputs", "scan shift", "SRAM inputs", "port outputs", "functional"]
SCAN_PARTS = ["scan_in port to first flop", "chain link", "last flop to scan_out"]

DECLARATION = re.compile(r"^(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", re.S)
INSTANCE = re.compile(r"^([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\s*\.(\w+)\s*\(\s*([^()]*?)\s*\)\s*(,|$)", re.S)
NET = re.compile(r"^(\\\S+|[A-Za-z_][\w$]*(\[\d+\])?|\d+'[bh][0-9a-fA-FxzXZ]+)$")


class ReportError(Exception):
    pass


# LEF

def lef_files(settings):
    text = open(settings).read()
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    paths = [os.path.join(kit, "lef", name) for name in re.findall(r"\$kit/lef/(\S+\.lef)", text)]
    if not paths:
        raise ReportError(f"{settings} names no LEF files")
    return paths


def read_lefs(paths):
    masters = {}
    for path in paths:
        if not os.path.exists(path):
            raise ReportError(f"LEF {path} not found")
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                master = words[1]
                masters[master] = {"area": None, "block": False, "pins": {}}
            elif master and words[0] == "CLASS" and pin is None:
                masters[master]["block"] = words[1] == "BLOCK"
            elif master and words[0] == "SIZE":
                masters[master]["area"] = float(words[1]) * float(words[3])
            elif master and words[0] == "PIN":
                pin = words[1]
            elif master and pin and words[0] == "DIRECTION":
                base = re.sub(r"\[\d+\]$", "", pin)
                masters[master]["pins"][base] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    for name, master in masters.items():
        if master["area"] is None:
            raise ReportError(f"LEF macro {name} has no SIZE")
    if not masters:
        raise ReportError("the LEF files hold no macros")
    return masters


# NETLIST

def net_list(text, where):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        if not text.endswith("}"):
            raise ReportError(f"{where}: unparsed connection '{text}'")
        items = [item.strip() for item in text[1:-1].split(",")]
    else:
        items = [text]
    nets = []
    for item in items:
        if not NET.match(item):
            raise ReportError(f"{where}: unparsed net '{item}'")
        nets.append(item.lstrip("\\"))
    return nets


def read_netlist(path):
    if not os.path.exists(path):
        raise ReportError(f"netlist {path} not found")
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    header = re.match(r"\s*module\s+(\w+)\s*\(([^;]*)\)\s*;", text)
    if not header:
        raise ReportError(f"{path}: no module header")
    body = text[header.end():]
    end = body.rfind("endmodule")
    if end < 0:
        raise ReportError(f"{path}: no endmodule")
    if body[end + len("endmodule"):].strip():
        raise ReportError(f"{path}: text after endmodule")
    ports, instances = {}, []
    line = text[:header.end()].count("\n") + 1
    for statement in body[:end].split(";"):
        stripped = statement.lstrip()
        where = f"{path}:{line + statement[:len(statement) - len(stripped)].count(chr(10))}"
        line += statement.count("\n")
        statement = statement.strip()
        if not statement:
            continue
        declaration = DECLARATION.match(statement)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            for name in (name.strip() for name in names.split(",")):
                if not NET.match(name):
                    raise ReportError(f"{where}: unparsed declaration '{statement[:60]}'")
                if kind == "wire":
                    continue
                if high is None:
                    ports[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = kind
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise ReportError(f"{where}: unparsed statement '{statement[:60]}'")
        cell, name, connections = instance.groups()
        pins, at = {}, 0
        connections = connections.strip()
        while at < len(connections):
            match = CONNECTION.match(connections, at)
            if not match:
                raise ReportError(f"{where}: unparsed pin list of {name} near '{connections[at:at + 40]}'")
            pins[match.group(1)] = net_list(match.group(2), where)
            at = match.end()
        instances.append((cell, name.lstrip("\\"), pins))
    if not instances:
        raise ReportError(f"{path}: no instances")
    return ports, instances


# CONNECTIVITY

def connect(ports, instances, masters):
    drivers, loads = {}, defaultdict(list)
    for port, kind in ports.items():
        if kind == "input":
            drivers[port] = ("port", port, None)
        elif kind == "output":
            loads[port].append(("port", port, None))
    for cell, name, pins in instances:
        if cell not in masters:
            raise ReportError(f"instance {name}: cell {cell} is in no LEF")
        for pin, nets in pins.items():
            direction = masters[cell]["pins"].get(pin)
            if direction is None:
                raise ReportError(f"instance {name}: cell {cell} has no pin {pin}")
            for net in nets:
                if "'" in net:
                    continue
                if direction == "OUTPUT":
                    drivers[net] = (cell, name, pin)
                else:
                    loads[net].append((cell, name, pin))
    return drivers, loads


def output_net(pins, name):
    nets = pins.get("Y", [])
    if len(nets) != 1:
        raise ReportError(f"buffer {name} has no single output net")
    return nets[0]


def classify(ports, instances, masters):
    drivers, loads = connect(ports, instances, masters)
    by_name = {name: (cell, pins) for cell, name, pins in instances}

    def is_buffer(cell):
        return BUFFER_CELL.match(cell) and not masters[cell]["block"]

    def sinks(net, seen):
        found = []
        for cell, name, pin in loads.get(net, []):
            if cell != "port" and is_buffer(cell) and name not in seen:
                seen.add(name)
                found += sinks(output_net(by_name[name][1], name), seen)
            else:
                found.append((cell, name, pin))
        return found

    def source(net):
        for _ in range(10000):
            driver = drivers.get(net)
            if driver is None:
                raise ReportError(f"net {net} has no driver")
            cell, name, pin = driver
            if cell == "port" or not is_buffer(cell):
                return driver
            net = by_name[name][1]["A"][0]
        raise ReportError(f"net {net}: buffer loop")

    counts = defaultdict(int)
    areas = defaultdict(float)
    parts = defaultdict(int)
    cells = defaultdict(int)
    spare_links = 0
    for cell, name, pins in instances:
        if not HOLD_NAME.match(name):
            continue
        if not is_buffer(cell) or set(pins) != {"A", "Y"}:
            raise ReportError(f"hold instance {name} is a {cell}, not a buffer")
        ends = sinks(output_net(pins, name), set())
        if not ends:
            raise ReportError(f"hold buffer {name} drives nothing")
        start = source(pins["A"][0])
        scan = [end for end in ends if (end[0] != "port" and SCAN_FLOP.match(end[0]) and end[2] == SCAN_INPUT_PIN)
                or (end[0] == "port" and SCAN_OUTPUT_PORT.match(end[1]))]
        if scan:
            kind = "scan shift"
            if start[0] == "port" and SCAN_INPUT_PORT.match(start[1]):
                parts[SCAN_PARTS[0]] += 1
            elif scan[0][0] == "port":
                parts[SCAN_PARTS[2]] += 1
            else:
                parts[SCAN_PARTS[1]] += 1
            if SPARE_NAME.match(start[1]) or any(SPARE_NAME.match(end[1]) for end in scan):
                spare_links += 1
        elif any(end[0] != "port" and masters[end[0]]["block"] for end in ends):
            kind = "SRAM inputs"
        elif start[0] == "port":
            kind = "port inputs"
        elif any(end[0] == "port" for end in ends):
            kind = "port outputs"
        else:
            kind = "functional"
        counts[kind] += 1
        areas[kind] += masters[cell]["area"]
        cells[cell] += 1

    placed = [cell for cell, name, pins in instances
              if not masters[cell]["block"] and not cell.startswith(("FILLER", "TAPCELL"))
              and not SPARE_NAME.match(name)]
    placed_area = sum(masters[cell]["area"] for cell in placed)
    spares = [cell for cell, name, pins in instances if SPARE_NAME.match(name)]
    spare_area = sum(masters[cell]["area"] for cell in spares)
    return counts, areas, parts, cells, len(placed), placed_area, (len(spares), spare_area, spare_links)


# REPORT

def main():
    parser = argparse.ArgumentParser(description="Count the hold buffers of a netlist by the paths they pad.")
    parser.add_argument("netlist")
    parser.add_argument("--settings", default="flow/settings.tcl")
    arguments = parser.parse_args()
    try:
        masters = read_lefs(lef_files(arguments.settings))
        ports, instances = read_netlist(arguments.netlist)
        counts, areas, parts, cells, placed, placed_area, spares = classify(ports, instances, masters)
    except (ReportError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    total = sum(counts.values())
    total_area = sum(areas.values())
    print(f"netlist {arguments.netlist}")
    print(f"{'class':<28} {'buffers':>8} {'area_um2':>10}")
    for kind in CLASSES:
        print(f"{kind:<28} {counts[kind]:>8} {areas[kind]:>10.2f}")
        if kind == "scan shift":
            for part in SCAN_PARTS:
                print(f"  {part:<26} {parts[part]:>8}")
    print(f"{'total':<28} {total:>8} {total_area:>10.2f}")
    for cell in sorted(cells):
        print(f"cell {cell:<23} {cells[cell]:>8}")
    print(f"standard cells without fill, taps and spares: {placed}, {placed_area:.2f} um2")
    print(f"spare cells apart: {spares[0]}, {spares[1]:.2f} um2, with {spares[2]} hold buffers on the scan links "
          f"of spare flops")
    print(f"hold buffers: {100.0 * total / placed:.1f}% of those cells, {100.0 * total_area / placed_area:.1f}% of their area")
    return 0


if __name__ == "__main__":
    sys.exit(main())
