#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

KEEPOUT_LAYERS = {"M1", "M2", "M3", "M4"}
TOP_LAYER = 7
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
SPARE = re.compile(r"^spare_")


class CheckError(Exception):
    pass


# SETTINGS

def read_settings(paths):
    """Later files override earlier ones, as when a derivative's settings are sourced last."""
    values, lefs = {}, []
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^set (\w+) (\{[^}\n]*\}|\S+)", text, re.M):
            values[match.group(1)] = match.group(2).strip("{}")
        lefs += re.findall(r"\$kit/lef/(\S+\.lef)", text)
    kit = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    values["lef_files"] = [os.path.join(kit, "lef", name) for name in lefs]
    if not values["lef_files"]:
        raise CheckError("settings name no LEF files")
    return values


def number(settings, name):
    try:
        return float(settings[name])
    except (KeyError, ValueError):
        raise CheckError(f"setting {name} is missing or not a number")


# LEF

def read_lefs(paths):
    masters, directions, via_layers, sites = {}, {}, {}, {}
    for path in paths:
        if not os.path.exists(path):
            raise CheckError(f"LEF {path} not found")
        master = via = site = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
            elif words[0] == "SITE" and master is None:
                site = words[1]
            elif words[0] == "SIZE" and site:
                sites[site] = float(words[3])
                site = None
            elif words[0] == "SIZE" and master:
                masters[master] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and master:
                pin = words[1]
            elif words[0] == "DIRECTION" and master and pin:
                directions[(master, pin)] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == master:
                master = None
            elif words[0] == "VIA" and master is None:
                via = words[1]
                via_layers[via] = set()
            elif words[0] == "LAYER" and via:
                via_layers[via].add(words[1])
            elif words[0] == "END" and len(words) > 1 and words[1] == via:
                via = None
    return masters, directions, via_layers, sites


# DEF

def statements(lines):
    """Yield (section, statement) for each ';'-terminated statement of a DEF."""
    section = None
    buffer = []
    for raw in lines:
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        if not buffer:
            head = line.split()
            if head[0] in ("COMPONENTS", "PINS", "SPECIALNETS", "NETS", "VIAS", "BLOCKAGES"):
                section = head[0]
                continue
            if head[0] == "END":
                section = None
                continue
        buffer.append(line)
        if line.endswith(";"):
            yield section, " ".join(buffer)
            buffer = []


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "vias": {}, "shapes": [], "nets": {}}
    if not os.path.exists(path):
        raise CheckError(f"DEF {path} not found")
    with open(path) as lines:
        for section, text in statements(lines):
            words = text.replace("(", " ( ").replace(")", " ) ").split()
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = float(words[3])
                elif words[0] == "DIEAREA":
                    points = [int(w) for w in words if re.fullmatch(r"-?\d+", w)]
                    design["die"] = (min(points[0::2]), min(points[1::2]),
                                     max(points[0::2]), max(points[1::2]))
                elif words[0] == "ROW":
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    design["rows"].append((words[1], words[2], x, y, x + count * step))
            elif section == "COMPONENTS" and words[0] == "-":
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", " ".join(words))
                design["components"][words[1]] = {
                    "master": words[2],
                    "at": (int(place.group(2)), int(place.group(3))) if place else None,
                    "orient": place.group(4) if place else None,
                }
            elif section == "PINS" and words[0] == "-":
                design["pins"][words[1]] = parse_pin(words)
            elif section == "VIAS" and words[0] == "-":
                layers = set(re.findall(r"RECT (\w+)", text))
                for rule in re.findall(r"LAYERS (\w+) (\w+) (\w+)", text):
                    layers.update(rule)
                design["vias"][words[1]] = layers
            elif section in ("SPECIALNETS", "NETS") and words[0] == "-":
                name = words[1]
                connections = re.findall(r"\( (\S+) (\S+) \)", " ".join(words).split("+")[0])
                if section == "NETS":
                    design["nets"][name] = connections
                design["shapes"].extend(parse_routes(text))
    for key in ("dbu", "die"):
        if key not in design:
            raise CheckError(f"DEF has no {key.upper()}")
    return design


def parse_pin(words):
    text = " ".join(words)
    place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", text)
    layers = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    direction = re.search(r"\+ DIRECTION (\w+)", text)
    pin = {"at": None, "boxes": [], "direction": direction.group(1) if direction else None}
    if place:
        x, y = int(place.group(1)), int(place.group(2))
        pin["at"] = (x, y)
        pin["boxes"] = [(layer, x + int(a), y + int(b), x + int(c), y + int(d)) for layer, a, b, c, d in layers]
    return pin


def parse_routes(text):
    """Wires as (layer, x0, y0, x1, y1, width) and vias as (via, x, y)."""
    routes = []
    for part in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED|\+ COVER", text)[1:]:
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        layer = tokens[0]
        width = int(tokens[1]) if len(tokens) > 1 and tokens[1].isdigit() else 0
        points = []
        index = 0
        while index < len(tokens):
            if tokens[index] == "(":
                x, y = tokens[index + 1], tokens[index + 2]
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                index += 4
                if index < len(tokens) and re.fullmatch(r"[A-Za-z]\w*", tokens[index]) \
                        and tokens[index] not in ("NEW", "RECT", "MASK", "SHAPE"):
                    routes.append(("via", tokens[index], points[-1]))
                    index += 1
            else:
                index += 1
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            routes.append(("wire", layer, x0, y0, x1, y1, width))
    return routes


# CHECKS

def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def component_box(component, masters, dbu):
    width, height = masters[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["at"]
    return (x, y, x + round(width * dbu), y + round(height * dbu))


def check_outline(design, settings, failures):
    dbu = design["dbu"]
    die = design["die"]
    width, height = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu
    margin = number(settings, "core_margin")
    core_width, core_height = number(settings, "core_width"), number(settings, "core_height")
    if abs(width - core_width - 2 * margin) > 1 / dbu or abs(height - core_height - 2 * margin) > 1 / dbu:
        failures.append(("outline", f"die {width:.3f} x {height:.3f} um is not the core of "
                                    f"{core_width:g} x {core_height:g} um with its {margin:g} um margin"))
    area = width * height
    limit = number(settings, "max_die_area")
    aspect = height / width
    low, high = number(settings, "min_aspect"), number(settings, "max_aspect")
    print(f"outline {width:.3f} x {height:.3f} um, {area:.0f} um2 (at most {limit:g}), "
          f"aspect {aspect:.3f} ({low:g} to {high:g})")
    if area > limit:
        failures.append(("outline", f"die area {area:.0f} um2 is over {limit:g} um2"))
    if not low <= aspect <= high:
        failures.append(("outline", f"aspect {aspect:.3f} is outside {low:g} to {high:g}"))


def check_utilization(design, settings, masters, keepout, failures):
    dbu = design["dbu"]
    margin = round(number(settings, "core_margin") * dbu)
    die = design["die"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    shared = (max(core[0], keepout[0]), max(core[1], keepout[1]), min(core[2], keepout[2]), min(core[3], keepout[3]))
    free = (core[2] - core[0]) * (core[3] - core[1])
    if shared[0] < shared[2] and shared[1] < shared[3]:
        free -= (shared[2] - shared[0]) * (shared[3] - shared[1])
    used = 0.0
    # Fill cells of a final layout take up the free sites and count as free.
    # Spare cells are counted apart.
    for name, component in design["components"].items():
        if component["master"].startswith("FILLER") or SPARE.match(name):
            continue
        if component["master"] not in masters:
            raise CheckError(f"no LEF size for {component['master']} ({name})")
        width, height = masters[component["master"]]
        used += width * height
    percent = 100.0 * used / (free / dbu / dbu)
    target = number(settings, "target_utilization")
    tolerance = number(settings, "utilization_tolerance")
    print(f"utilization {percent:.2f}% of the core less the keep-out (target {target:g} +- {tolerance:g})")
    if abs(percent - target) > tolerance:
        failures.append(("utilization", f"{percent:.2f}% is outside {target:g} +- {tolerance:g}%"))
    return free / dbu / dbu


def report_spares(design, masters, free):
    spares = [component["master"] for name, component in design["components"].items() if SPARE.match(name)]
    for master in spares:
        if master not in masters:
            raise CheckError(f"no LEF size for {master}")
    area = sum(masters[master][0] * masters[master][1] for master in spares)
    print(f"spares {len(spares)} cells, {area:.2f} um2 ({100.0 * area / free:.2f}% of the core less the keep-out), "
          f"not in the utilization")


def check_keepout(design, masters, sites, keepout, via_layers, failures):
    for name, component in design["components"].items():
        if component["at"] and overlaps(component_box(component, masters, design["dbu"]), keepout):
            failures.append(("keep-out", f"cell {name} lies in the keep-out"))
    for name, site, x0, y, x1 in design["rows"]:
        if site not in sites:
            raise CheckError(f"no LEF size for site {site}")
        if overlaps((x0, y, x1, y + round(sites[site] * design["dbu"])), keepout):
            failures.append(("keep-out", f"row {name} enters the keep-out"))
    for name, pin in design["pins"].items():
        for layer, *box in pin["boxes"]:
            if overlaps(tuple(box), keepout):
                failures.append(("keep-out", f"pin {name} lies in the keep-out"))
    for route in design["shapes"]:
        if route[0] == "wire":
            _, layer, x0, y0, x1, y1, width = route
            half = width // 2
            box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
            if layer in KEEPOUT_LAYERS and overlaps(box, keepout):
                failures.append(("keep-out", f"{layer} wire at ({x0} {y0}) enters the keep-out"))
        else:
            _, via, (x, y) = route
            layers = design["vias"].get(via) or via_layers.get(via)
            if layers is None:
                raise CheckError(f"via {via} is defined neither in the DEF nor in the LEF")
            if layers & KEEPOUT_LAYERS and overlaps((x - 1, y - 1, x + 1, y + 1), keepout):
                failures.append(("keep-out", f"via {via} at ({x} {y}) enters the keep-out"))


def edge_of(box, die):
    _, x0, y0, x1, y1 = box
    gaps = {"west": x0 - die[0], "east": die[2] - x1, "south": y0 - die[1], "north": die[3] - y1}
    return min(gaps, key=gaps.get)


def check_pin_sides(design, failures):
    wanted = (("in_", "west"), ("out_", "east"), ("ahb_", "north"), ("clk_ahb", "north"))
    for name, pin in design["pins"].items():
        for prefix, side in wanted:
            if not name.startswith(prefix):
                continue
            if not pin["boxes"]:
                failures.append(("pins", f"{name} is not placed"))
            elif edge_of(pin["boxes"][0], design["die"]) != side:
                failures.append(("pins", f"{name} is on the {edge_of(pin['boxes'][0], design['die'])} edge, not the {side}"))


def check_macros(design, settings, masters, failures):
    dbu = design["dbu"]
    key_master, ctx_master = settings.get("key_master"), settings.get("ctx_master")
    macros = [(name, c) for name, c in design["components"].items() if c["master"] in (key_master, ctx_master)]
    ways, depths, strips = (int(number(settings, name)) for name in ("key_ways", "key_depths", "ctx_strips"))
    if len(macros) != ways * depths + strips:
        failures.append(("macros", f"{len(macros)} SRAMs found, {ways * depths + strips} expected"))
        return
    columns = defaultdict(list)
    for name, component in macros:
        if component["at"] is None:
            failures.append(("macros", f"{name} is not placed"))
            return
        columns[component["at"][0]].append((name, component))
    order = sorted(columns)
    if len(order) != ways + strips:
        failures.append(("macros", f"{len(order)} SRAM columns found, {ways + strips} expected"))
        return
    min_channel = round(number(settings, "min_channel_width") * dbu)
    key_pattern = re.compile(settings.get("key_name_pattern", "$^"))
    ctx_pattern = re.compile(settings.get("ctx_name_pattern", "$^"))
    for index, x in enumerate(order):
        column = sorted(columns[x], key=lambda item: item[1]["at"][1])
        orient = "FN" if index % 2 == 0 else "N"
        for depth, (name, component) in enumerate(column):
            if component["orient"] != orient:
                failures.append(("macros", f"{name} in column {index} is {component['orient']}, not {orient}"))
            plain = name.replace("\\", "")
            if index < ways:
                match = key_pattern.search(plain)
                if component["master"] != key_master or not match or \
                        (int(match.group(1)), int(match.group(2))) != (index, depth):
                    failures.append(("macros", f"{name} stands as way {index}, depth {depth}"))
            else:
                match = ctx_pattern.search(plain)
                if component["master"] != ctx_master or not match or int(match.group(1)) != index - ways:
                    failures.append(("macros", f"{name} stands as context strip {index - ways}"))
        if index % 2 == 0:
            right = component_box(column[0][1], masters, dbu)[2]
            channel = order[index + 1] - right
            if channel < min_channel:
                failures.append(("macros", f"channel after column {index} is {channel / dbu:.3f} um wide"))


def check_slvt(design, settings, failures):
    flavours = defaultdict(int)
    spares = 0
    for name, component in design["components"].items():
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", component["master"])
        if match and not component["master"].startswith(("TAPCELL", "FILLER", "DECAP")):
            if SPARE.match(name):
                spares += 1
                continue
            flavours[match.group(1)] += 1
    cells = sum(flavours.values())
    share = 100.0 * flavours["SL"] / cells if cells else 0.0
    limit = number(settings, "max_slvt_percent")
    print(f"SLVT {flavours['SL']} of {cells} cells ({share:.1f}%, at most {limit:g}%), {spares} spare cells apart")
    if share > limit:
        failures.append(("slvt", f"{share:.1f}% of the cells are SLVT, more than {limit:g}%"))


def check_layers(design, settings, failures):
    for name in ("max_routing_layer",):
        match = re.fullmatch(r"M(\d+)", settings.get(name, ""))
        if not match:
            failures.append(("layers", f"setting {name} is not a metal layer"))
        elif int(match.group(1)) > TOP_LAYER:
            failures.append(("layers", f"setting {name} is {settings[name]}, above M{TOP_LAYER}"))
    used = {route[1] for route in design["shapes"] if route[0] == "wire"}
    used.update(box[0] for pin in design["pins"].values() for box in pin["boxes"])
    for layer in sorted(used):
        match = re.fullmatch(r"M(\d+)", layer)
        if not match or int(match.group(1)) > TOP_LAYER:
            failures.append(("layers", f"shapes on {layer}, above M{TOP_LAYER}"))


def check_scan(design, settings, directions, failures):
    components = design["components"]
    chains = int(number(settings, "scan_chains"))
    ahb_chain = int(number(settings, "ahb_chain"))
    longest = int(number(settings, "max_chain_length"))
    drivers, loads = {}, defaultdict(list)
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            if inst == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    drivers[net] = ("PIN", pin)
                else:
                    loads[net].append(("PIN", pin))
                continue
            master = components[inst]["master"] if inst in components else None
            if directions.get((master, pin)) == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    net_of = {}
    for net, connections in design["nets"].items():
        for connection in connections:
            net_of[connection] = net

    def clock_of(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(64):
            driver = drivers.get(net)
            if driver is None:
                return None
            if driver[0] == "PIN":
                return driver[1]
            master = components[driver[0]]["master"]
            source = "CLK" if master.startswith("ICG") else "A"
            net = net_of.get((driver[0], source))
        return None

    def next_stop(net):
        """The scan input or scan output port that a net reaches through buffers."""
        found = []
        for inst, pin in loads.get(net, []):
            if inst == "PIN":
                found.append(("PIN", pin))
            elif pin == "SI":
                found.append((inst, pin))
            elif pin == "A" and PASS_THROUGH.match(components[inst]["master"]):
                found.extend(next_stop(net_of.get((inst, "Y"))))
        return found

    scan_flops = {name for name, c in components.items() if c["master"].startswith("SDFH")}
    stitched = set()
    for chain in range(chains):
        port = f"scan_in[{chain}]"
        net = next((n for n, d in drivers.items() if d == ("PIN", port)), None)
        flops = []
        end = f"scan_out[{chain}]"
        while True:
            stops = next_stop(net) if net else []
            if ("PIN", end) in stops:
                break
            stops = [stop for stop in stops if stop[0] != "PIN"]
            if len(stops) != 1 or stops[0][0] in stitched:
                failures.append(("scan", f"chain {chain} breaks after {len(flops)} flops"))
                flops = None
                break
            flop = stops[0][0]
            flops.append(flop)
            stitched.add(flop)
            net = net_of.get((flop, "QN"))
        if flops is None:
            continue
        domains = {clock_of(flop) for flop in flops}
        wanted = "clk_ahb" if chain == ahb_chain else "clk_core"
        if len(flops) > longest:
            failures.append(("scan", f"chain {chain} holds {len(flops)} flops, more than {longest}"))
        if domains != {wanted}:
            failures.append(("scan", f"chain {chain} holds flops of {sorted(map(str, domains))}, not {wanted} alone"))
    if scan_flops - stitched:
        failures.append(("scan", f"{len(scan_flops - stitched)} scan flops are on no chain"))
    spares = sum(1 for flop in stitched if SPARE.match(flop))
    print(f"scan: {len(stitched)} of {len(scan_flops)} scan flops on {chains} chains, {spares} of them spares")


def main():
    parser = argparse.ArgumentParser(
        description="Hold a placed DEF and the flow settings to the floorplan and scan targets. "
                    "Each failure prints as 'FAIL check: reason', and any failure exits with 1.")
    parser.add_argument("--settings", action="append",
                        help="settings file, repeated for a derivative (default flow/settings.tcl)")
    parser.add_argument("--floorplan", help="DEF of the floorplan stage, for the starting utilization")
    parser.add_argument("def_file")
    arguments = parser.parse_args()
    failures = []
    try:
        settings = read_settings(arguments.settings or ["flow/settings.tcl"])
        masters, directions, via_layers, sites = read_lefs(settings["lef_files"])
        design = read_def(arguments.def_file)
        dbu = design["dbu"]
        size = round(number(settings, "keepout_size") * dbu)
        die = design["die"]
        keepout = (die[2] - size, die[3] - size, die[2], die[3])
        # Starting utilization is defined after the floorplan, before repair and fill.
        start = read_def(arguments.floorplan) if arguments.floorplan else design
        check_outline(design, settings, failures)
        free = check_utilization(start, settings, masters, keepout, failures)
        report_spares(design, masters, free)
        check_keepout(design, masters, sites, keepout, via_layers, failures)
        check_pin_sides(design, failures)
        check_macros(design, settings, masters, failures)
        check_slvt(design, settings, failures)
        check_layers(design, settings, failures)
        check_scan(design, settings, directions, failures)
    except (CheckError, OSError, KeyError, ValueError, IndexError) as error:
        failures.append(("run", f"{type(error).__name__}: {error}"))
    for check, reason in failures:
        print(f"FAIL {check}: {reason}")
    print(f"{len(failures)} failed" if failures else "floorplan checks passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
