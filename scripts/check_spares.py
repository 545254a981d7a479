#!/usr/bin/env python3
import argparse
import bisect
import math
import os
import re
import sys
from collections import defaultdict

from check_floorplan import read_lefs
from hold_buffers import ReportError, read_netlist

SPARE_NAME = re.compile(r"^spare_([A-Za-z0-9]+)_([a-z0-9]+?)(?:_(\d+))?$")
TIE_KINDS = {"tiehi": "H", "tielo": "L"}
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKBUF|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
# Repair may size a spare flop or change its threshold, as it may any flop.
SCAN_FLOP = re.compile(r"^SDFHx\d+_ASAP7_75t_(L|R|SL)$")
SCAN_IN_PORT = re.compile(r"^scan_in\[\d+\]$")
SCAN_OUT_PORT = re.compile(r"^scan_out\[\d+\]$")


class CheckError(Exception):
    pass


# SETTINGS
# Later files override earlier ones. A braced value may span lines.

def read_settings(paths):
    values, lefs = {}, []
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^set (\w+) (\{[^{}]*\}|\S+)", text, re.M):
            values[match.group(1)] = " ".join(match.group(2).strip("{}").split())
        lefs += re.findall(r"\$kit/lef/(\S+\.lef)", text)
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    values["lef_files"] = [os.path.join(kit, "lef", name) for name in lefs]
    if not values["lef_files"]:
        raise CheckError("settings name no LEF files")
    return values


def setting(settings, name, kind=str):
    if name not in settings:
        raise CheckError(f"setting {name} is missing")
    try:
        return kind(settings[name])
    except ValueError:
        raise CheckError(f"setting {name} is not a {kind.__name__}")


def spare_plan(settings):
    """Kind -> (cell, count per group, tie level); ties have no level."""
    words = setting(settings, "spare_cells").split()
    if not words or len(words) % 4:
        raise CheckError("spare_cells is not a list of kind, cell, count and tie")
    plan = {}
    for kind, cell, count, tie in zip(words[0::4], words[1::4], words[2::4], words[3::4]):
        if tie not in ("high", "low") or not count.isdigit():
            raise CheckError(f"spare_cells entry {kind} {cell} {count} {tie} is not read")
        plan[kind] = (cell, int(count), tie)
    if "flop" not in plan:
        raise CheckError("spare_cells has no flop")
    plan["tiehi"] = (setting(settings, "spare_tie_high"), 1, None)
    plan["tielo"] = (setting(settings, "spare_tie_low"), 1, None)
    return plan


# DEF
# Only the header, the rows and the components are read.

def read_def(path):
    if not os.path.exists(path):
        raise CheckError(f"DEF {path} not found")
    design = {"rows": [], "components": {}}
    inside = False
    statement = ""
    with open(path) as lines:
        for line in lines:
            if not inside:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in re.findall(r"-?\d+", line)]
                    design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
                elif words[0] == "ROW":
                    match = re.match(r"ROW \S+ (\S+) (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0 ;", line.strip())
                    if not match:
                        raise CheckError(f"unparsed row: {line.strip()}")
                    site, x, y, count, step = match.groups()
                    design["rows"].append((site, int(x), int(y), int(count), int(step)))
                elif words[0] == "COMPONENTS":
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            statement += line
            if ";" not in line:
                continue
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);", statement, re.S)
            if not match:
                raise CheckError(f"unparsed component: {statement.strip()[:80]}")
            name, master, rest = match.groups()
            place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
            design["components"][name.replace("\\", "")] = {
                "master": master, "at": (int(place.group(2)), int(place.group(3))) if place else None}
            statement = ""
    for key in ("dbu", "die"):
        if key not in design:
            raise CheckError(f"DEF {path} has no {key.upper()}")
    if not inside:
        raise CheckError(f"DEF {path} has no COMPONENTS")
    if not design["rows"]:
        raise CheckError(f"DEF {path} has no rows")
    return design


# AREAS
# Stacked SRAMs share a column, and the columns pair up around the channels
# (W0 | W1, W2 | W3, C0 | C1, C2 | C3). A row between the macros of a pair
# belongs to its channel, every other row to the datapath.

def find_areas(design, settings, sizes):
    masters = (setting(settings, "key_master"), setting(settings, "ctx_master"))
    key_ways = setting(settings, "key_ways", int)
    columns, band_top = {}, None
    for name, component in design["components"].items():
        if component["master"] not in masters:
            continue
        width, height = sizes[component["master"]]
        x, y = component["at"]
        columns[x] = x + round(width * design["dbu"])
        band_top = max(band_top or 0, y + round(height * design["dbu"]))
    lefts = sorted(columns)
    if len(lefts) % 2:
        raise CheckError(f"{len(lefts)} SRAM columns do not pair up")
    channels = {}
    for index in range(0, len(lefts), 2):
        names = [f"W{column}" if column < key_ways else f"C{column - key_ways}" for column in (index, index + 1)]
        channels["|".join(names)] = (columns[lefts[index]], lefts[index + 1])
    rows = defaultdict(list)
    for row in design["rows"]:
        _, x, y, count, step = row
        area = "datapath"
        for name, (left, right) in channels.items():
            if x >= left and x + count * step <= right:
                area = name
        rows[area].append(row)
    return channels, rows, band_top


def extent(rows):
    return (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[1] + row[3] * row[4] for row in rows), max(row[2] for row in rows))


# REACH
# For one row and one kind, the farthest site from its nearest spare. Between
# two neighbours in x along the row, the distance to the nearer is a tent
# whose peak falls where both are equally far.

def row_worst(row, row_height, points):
    _, x0, y, count, step = row
    centre_y = y + row_height / 2
    first, last = x0 + step / 2, x0 + (count - 0.5) * step
    ranked = sorted((px, abs(centre_y - py)) for px, py in points)
    xs = [px for px, _ in ranked]
    cost = [c for _, c in ranked]
    for index in range(1, len(cost)):
        cost[index] = min(cost[index], cost[index - 1] + xs[index] - xs[index - 1])
    for index in range(len(cost) - 2, -1, -1):
        cost[index] = min(cost[index], cost[index + 1] + xs[index + 1] - xs[index])

    def distance(x):
        at = bisect.bisect_left(xs, x)
        best = math.inf
        for index in (at - 1, at):
            if 0 <= index < len(xs):
                best = min(best, abs(x - xs[index]) + cost[index])
        return best

    candidates = [first, last]
    for index in range(len(xs) - 1):
        peak = (xs[index] + xs[index + 1] + cost[index + 1] - cost[index]) / 2
        if first < peak < last:
            site = math.floor((peak - first) / step)
            candidates += [first + site * step, first + (site + 1) * step]
    candidates = [x for x in candidates if first <= x <= last]
    worst = max(candidates, key=distance)
    return distance(worst), (worst, centre_y)


def area_reach(rows, row_height, points):
    worst = (-1.0, None, None)
    for kind, kind_points in points.items():
        for row in rows:
            distance, where = row_worst(row, row_height, kind_points)
            if distance > worst[0]:
                worst = (distance, kind, where)
    return worst


# CONNECTIVITY

def connect(ports, instances, directions):
    drivers, loads = {}, defaultdict(list)
    for port, kind in ports.items():
        if kind == "input":
            drivers[port] = ("port", port)
        else:
            loads[port].append(("port", port))
    pins_of = {}
    for cell, name, pins in instances:
        pins_of[name] = (cell, pins)
        for pin, nets in pins.items():
            direction = directions.get((cell, pin), directions.get((cell, f"{pin}[0]")))
            if direction is None:
                raise CheckError(f"instance {name}: cell {cell} has no pin {pin}")
            for net in nets:
                if "'" in net:
                    continue
                if direction == "OUTPUT":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append((name, pin))
    return drivers, loads, pins_of


def main():
    parser = argparse.ArgumentParser(
        description="Hold a final layout's spare cells to the plan: the cells of each group, their reach "
                    "over the datapath, tied inputs, open outputs, and the flops on clock leaves and scan "
                    "chains. Each failure prints as 'FAIL check: reason', and any failure exits with 1.")
    parser.add_argument("--settings", action="append",
                        help="settings file, repeated for a derivative (default flow/settings.tcl)")
    parser.add_argument("--used", help="an ECO stage's spare report: the spares that it connected, whose "
                                       "inputs and outputs are then the change's")
    parser.add_argument("def_file")
    parser.add_argument("netlist")
    arguments = parser.parse_args()
    failures = []
    try:
        settings = read_settings(arguments.settings or ["flow/settings.tcl"])
        plan = spare_plan(settings)
        sizes, directions, _, sites = read_lefs(settings["lef_files"])
        design = read_def(arguments.def_file)
        ports, instances = read_netlist(arguments.netlist)
        used = read_used(arguments.used) if arguments.used else set()
        check(settings, plan, sizes, directions, sites, design, ports, instances, failures, used)
    except (CheckError, ReportError, OSError, KeyError, ValueError, IndexError) as error:
        failures.append(("run", f"{type(error).__name__}: {error}"))
    for name, reason in failures:
        print(f"FAIL {name}: {reason}")
    print(f"{len(failures)} failed" if failures else "spare checks passed")
    return 1 if failures else 0


# The spare column of an ECO stage's report, up to its first blank line
def read_used(path):
    with open(path) as handle:
        lines = handle.read().split("\n\n")[0].splitlines()
    if not lines or lines[0].split()[:3] != ["row", "kind", "spare"]:
        raise CheckError(f"{path}: no table of used spares")
    used = set()
    for line in lines[1:]:
        fields = line.split()
        if len(fields) < 3 or not SPARE_NAME.match(fields[2]):
            raise CheckError(f"{path}: unparsed line '{line}'")
        used.add(fields[2])
    return used


def check(settings, plan, sizes, directions, sites, design, ports, instances, failures, used=frozenset()):
    dbu = design["dbu"]
    components = design["components"]

    # GROUPS
    groups = defaultdict(lambda: defaultdict(list))
    for name, component in components.items():
        match = SPARE_NAME.match(name)
        if not match:
            if name.startswith("spare_"):
                failures.append(("count", f"{name} is not named as a spare of a group"))
            continue
        group, kind, _ = match.groups()
        if kind not in plan:
            failures.append(("count", f"{name} is of no planned kind"))
            continue
        if component["master"] != plan[kind][0] and not (kind == "flop" and SCAN_FLOP.match(component["master"])):
            failures.append(("count", f"{name} is a {component['master']}, not {plan[kind][0]}"))
        if component["at"] is None:
            failures.append(("count", f"{name} is not placed"))
            continue
        groups[group][kind].append(name)
    if not groups:
        raise CheckError("the layout holds no spare cells")
    for group, kinds in sorted(groups.items()):
        for kind, (_, count, _) in plan.items():
            if len(kinds[kind]) != count:
                failures.append(("count", f"group {group} has {len(kinds[kind])} {kind}, {count} expected"))
    netlist_spares = {name for _, name, _ in instances if name.startswith("spare_")}
    layout_spares = {name for name in components if name.startswith("spare_")}
    if netlist_spares != layout_spares:
        failures.append(("count", f"{len(layout_spares ^ netlist_spares)} spares are in only one of "
                                  f"the DEF and the netlist"))

    def centre(name):
        width, height = sizes[components[name]["master"]]
        x, y = components[name]["at"]
        return x + width * dbu / 2, y + height * dbu / 2

    # AREAS AND GRID
    channels, area_rows, band_top = find_areas(design, settings, sizes)
    row_height = round(sites[design["rows"][0][0]] * dbu)

    def area_of(x, y):
        for area, rows in area_rows.items():
            for _, rx, ry, count, step in rows:
                if rx <= x < rx + count * step and ry <= y < ry + row_height:
                    return area
        return None

    group_area = {}
    for group, kinds in groups.items():
        group_area[group] = area_of(*centre(kinds["tielo"][0])) if kinds["tielo"] else None
    spare_channels = setting(settings, "spare_channels").split()
    for name in spare_channels:
        if name not in channels:
            failures.append(("reach", f"spare channel {name} is not a channel of the band"))

    reach = setting(settings, "spare_reach", float)
    pitch = (reach - setting(settings, "spare_spread", float)) * dbu
    x0, y0, x1, y1 = extent(area_rows["datapath"])
    y1 += row_height
    if band_top is not None:
        y0 = band_top
    columns, grid_rows = math.ceil((x1 - x0) / pitch), math.ceil((y1 - y0) / pitch)
    keep = round(setting(settings, "keepout_size", float) * dbu)
    keep_x, keep_y = design["die"][2] - keep, design["die"][3] - keep
    planned = {"datapath": sum(1 for i in range(columns) for j in range(grid_rows)
                               if not (round(x0 + (i + 0.5) * (x1 - x0) / columns) >= keep_x
                                       and round(y0 + (j + 0.5) * (y1 - y0) / grid_rows) >= keep_y))}
    for name in spare_channels:
        if name in area_rows:
            _, cy0, _, cy1 = extent(area_rows[name])
            planned[name] = max(1, round((cy1 + row_height - cy0) / (setting(settings, "spare_channel_pitch", float) * dbu)))
    print(f"datapath grid {columns} x {grid_rows} at {(x1 - x0) / columns / dbu:.3f} x "
          f"{(y1 - y0) / grid_rows / dbu:.3f} um, {planned['datapath']} groups outside the keep-out")

    # COUNTS
    print(f"{'kind':<7} {'cell':<22} {'per group':>9} {'total':>6} {'area_um2':>9}")
    total_cells, total_area = 0, 0.0
    for kind, (cell, count, _) in plan.items():
        names = [name for kinds in groups.values() for name in kinds[kind]]
        found = len(names)
        area = sum(sizes[components[name]["master"]][0] * sizes[components[name]["master"]][1] for name in names)
        total_cells += found
        total_area += area
        print(f"{kind:<7} {cell:<22} {count:>9} {found:>6} {area:>9.2f}")
    print(f"{'total':<7} {'':<22} {sum(c for _, c, _ in plan.values()):>9} {total_cells:>6} {total_area:>9.2f}")
    flop_cells = defaultdict(int)
    for kinds in groups.values():
        for name in kinds["flop"]:
            flop_cells[components[name]["master"]] += 1
    print("flop cells: " + ", ".join(f"{count} {cell}" for cell, count in sorted(flop_cells.items())))

    # REACH
    points = {kind: [centre(name) for kinds in groups.values() for name in kinds[kind]] for kind in plan}
    if any(not kind_points for kind_points in points.values()):
        missing = [kind for kind, kind_points in points.items() if not kind_points]
        raise CheckError(f"no spare of kind {', '.join(missing)} anywhere")
    print(f"{'area':<16} {'groups':>6} {'planned':>7} {'worst_um':>9} {'kind':<6} at")
    for area in ["datapath"] + sorted(channels):
        count = sum(1 for group in groups if group_area[group] == area)
        rows = area_rows.get(area, [])
        held = area == "datapath" or area in spare_channels
        if not rows:
            print(f"{area:<16} {count:>6} {'':>7} {'no rows':>9}")
            continue
        distance, kind, (x, y) = area_reach(rows, row_height, points)
        print(f"{area:<16} {count:>6} {planned.get(area, 0):>7} {distance / dbu:>9.2f} {kind:<6} "
              f"({x / dbu:.2f}, {y / dbu:.2f}){'' if held else ', no spares of its own'}")
        if held and count != planned.get(area, 0):
            failures.append(("count", f"{area} holds {count} groups, the plan gives {planned.get(area, 0)}"))
        if held and distance > reach * dbu:
            failures.append(("reach", f"{area} site ({x / dbu:.2f}, {y / dbu:.2f}) is {distance / dbu:.2f} um "
                                      f"from the nearest {kind}, more than {reach:g} um"))
    print(f"{'keep-out':<16} {0:>6} {0:>7} {'no rows':>9}")
    stray = sorted(group for group, area in group_area.items() if area is None)
    if stray:
        failures.append(("count", f"groups {' '.join(stray)} stand on no row"))

    # CONNECTIONS
    drivers, loads, pins_of = connect(ports, instances, directions)
    by_name = {name: cell for cell, name, _ in instances}
    master_pins = defaultdict(list)
    for (master, pin), direction in directions.items():
        master_pins[master].append((pin, direction))
    for group, kinds in sorted(groups.items()):
        ties = {}
        for tie, pin in TIE_KINDS.items():
            for name in kinds[tie]:
                if name not in pins_of:
                    continue
                nets = pins_of[name][1].get(pin, [])
                ties[tie] = nets[0] if nets else None
                tied = loads.get(ties[tie], []) if ties[tie] else []
                foreign = [f"{load}/{load_pin}" for load, load_pin in tied
                           if load == "port" or SPARE_NAME.match(load) is None
                           or SPARE_NAME.match(load).group(1) != group]
                if foreign:
                    failures.append(("load", f"{name} drives {foreign[0]} outside its group"))
        tie_nets = {net: tie for tie, net in ties.items() if net}
        for kind, names in kinds.items():
            if kind in TIE_KINDS:
                continue
            for name in names:
                if name not in pins_of or name in used:
                    continue
                cell, pins = pins_of[name]
                for pin, direction in master_pins[cell]:
                    if pin in ("VDD", "VSS"):
                        continue
                    nets = pins.get(pin, [])
                    net = nets[0] if nets else None
                    if direction == "INPUT" and kind == "flop" and pin in ("CLK", "SE", "SI"):
                        continue
                    if direction == "INPUT":
                        if net not in tie_nets:
                            failures.append(("tie", f"{name} pin {pin} is on {net or 'no net'}, not on a tie "
                                                    f"cell of group {group}"))
                        elif kind == "flop" and tie_nets[net] != "tielo":
                            failures.append(("tie", f"{name} pin {pin} is tied high, not low"))
                    elif direction == "OUTPUT" and kind != "flop" and net and loads.get(net):
                        load, load_pin = loads[net][0]
                        failures.append(("load", f"{name} pin {pin} drives {load}/{load_pin}"))

    # FLOPS
    clock_buffers = set(setting(settings, "clock_buffers").split())

    def through(net, seen):
        """Scan inputs and ports that a net reaches through buffers and inverters."""
        found = []
        for load, pin in loads.get(net, []):
            cell = by_name.get(load, "")
            if load == "port" or pin == "SI":
                found.append((load, pin))
            elif pin == "A" and PASS_THROUGH.match(cell) and load not in seen:
                seen.add(load)
                found += through(pins_of[load][1].get("Y", [None])[0], seen) or [(load, pin)]
            else:
                found.append((load, pin))
        return found

    def source(net):
        for _ in range(len(instances) + 1):
            driver = drivers.get(net)
            if driver is None or driver[0] == "port":
                return driver
            cell = by_name[driver[0]]
            if not PASS_THROUGH.match(cell):
                return driver
            net = pins_of[driver[0]][1].get("A", [None])[0]
        raise CheckError(f"net {net}: buffer loop")

    def chain_end(flop, forward):
        """Follows the chain from a flop to its scan port, and returns why it cannot."""
        current, seen = flop, {flop}
        while True:
            if forward:
                stops = [(name, pin) for name, pin in through(pins_of[current][1].get("QN", [None])[0], set())
                         if pin == "SI" or name == "port" and SCAN_OUT_PORT.match(pin)]
                if len(stops) != 1:
                    return f"{current} output reaches {len(stops)} scan inputs and scan ports"
                name, pin = stops[0]
                if name == "port":
                    return None
            else:
                driver = source(pins_of[current][1].get("SI", [None])[0])
                if driver is None:
                    return f"{current} pin SI has no driver"
                name, pin = driver
                if name == "port":
                    return None if SCAN_IN_PORT.match(pin) else f"the chain starts at port {pin}"
                if pin != "QN":
                    return f"{current} pin SI is driven by {name}/{pin}"
            if name in seen:
                return "the chain loops"
            seen.add(name)
            current = name

    flops = [name for kinds in groups.values() for name in kinds["flop"] if name in pins_of]
    on_leaf = on_chain = 0
    for flop in flops:
        pins = pins_of[flop][1]

        # Clock leaf
        net = pins.get("CLK", [None])[0]
        driver = drivers.get(net)
        if driver is None or driver[0] == "port" or by_name[driver[0]] not in clock_buffers:
            source_name = "nothing" if driver is None else f"port {driver[1]}" if driver[0] == "port" else driver[0]
            failures.append(("clock", f"{flop} is clocked by {source_name}, not by a clock buffer of the tree"))
        else:
            reason = None
            for _ in range(len(instances) + 1):
                driver = drivers.get(net)
                if driver is None:
                    reason = f"clock net {net} has no driver"
                elif driver[0] == "port":
                    reason = None if driver[1] == "clk_core" else f"its clock comes from port {driver[1]}"
                elif CLOCK_GATE.match(by_name[driver[0]]):
                    reason = f"it is behind clock gate {driver[0]}"
                elif PASS_THROUGH.match(by_name[driver[0]]):
                    net = pins_of[driver[0]][1].get("A", [None])[0]
                    continue
                else:
                    reason = f"its clock passes {driver[0]}"
                break
            if reason:
                failures.append(("clock", f"{flop} is on no free leaf of clk_core: {reason}"))
            else:
                on_leaf += 1

        # Scan chain
        enable = source(pins.get("SE", [None])[0])
        if enable != ("port", "scan_en"):
            failures.append(("scan", f"{flop} pin SE is not on scan_en"))
        stops = through(pins.get("QN", [None])[0], set())
        if flop not in used and len(stops) > 1 or stops and not (stops[0][1] == "SI" or stops[0][0] == "port"):
            reached = ", ".join(sorted(f"{name}/{pin}" for name, pin in stops))
            failures.append(("load", f"{flop} output reaches {reached}, not one scan link"))
            continue
        reason = chain_end(flop, forward=True) or chain_end(flop, forward=False)
        if reason:
            failures.append(("scan", f"{flop} is on no scan chain: {reason}"))
        else:
            on_chain += 1
    print(f"flops: {len(flops)}, {on_leaf} on free leaves of clk_core, {on_chain} on scan chains")
    missing = sorted(used - set(pins_of))
    if missing:
        failures.append(("used", f"{missing[0]} is reported as used but is not in the netlist"))
    if used:
        print(f"used by the change: {len(used)} spares, whose connections are the change's: "
              f"{' '.join(sorted(used))}")


if __name__ == "__main__":
    sys.exit(main())
