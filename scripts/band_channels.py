#!/usr/bin/env python3
import argparse
import re
import sys

from check_floorplan import CheckError, component_box, number, read_def, read_lefs, read_settings

VERTICAL = ("M3", "M5", "M7")


# GUIDES

def read_guides(path):
    guides = {}
    net = None
    with open(path) as lines:
        for line in lines:
            words = line.split()
            if not words or words[0] == "(":
                continue
            if words[0] == ")":
                net = None
            elif net is None:
                net = words[0]
                guides[net] = []
            elif len(words) == 5:
                guides[net].append((words[4], *map(int, words[:4])))
            else:
                raise CheckError(f"unparsed guide line: {line.strip()}")
    if not guides:
        raise CheckError(f"no guides in {path}")
    return guides


def adjustments(settings):
    words = settings.get("route_adjustments", "").split()
    if len(words) % 2:
        raise CheckError("route_adjustments is not a list of layer and value pairs")
    return {words[i]: float(words[i + 1]) for i in range(0, len(words), 2)}


def pitches(tech_lef):
    found, layer = {}, None
    for line in open(tech_lef):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["PITCH"] and layer:
            found[layer] = float(words[1])
    return found


# CHANNELS
# The band's columns are paired, and each pair faces one channel. The count is
# taken on the line where the stacked key macros meet, and at the band's top.

def channels(design, settings, masters):
    dbu = design["dbu"]
    key_master, ctx_master = settings["key_master"], settings["ctx_master"]
    boxes = [component_box(c, masters, dbu) for c in design["components"].values()
             if c["master"] in (key_master, ctx_master)]
    if len(boxes) != 12:
        raise CheckError(f"{len(boxes)} SRAMs found, 12 expected")
    columns = {}
    for box in boxes:
        columns.setdefault(box[0], []).append(box)
    order = sorted(columns)
    names = ("key W0|W1", "key W2|W3", "context C0|C1", "context C2|C3")
    band_bottom = min(box[1] for box in boxes)
    band_top = max(box[3] for box in boxes)
    key_column = sorted(columns[order[0]], key=lambda box: box[1])
    meet = (key_column[0][3] + key_column[1][1]) // 2
    found = []
    for index, name in enumerate(names):
        left = max(box[2] for box in columns[order[2 * index]])
        right = min(box[0] for box in columns[order[2 * index + 1]])
        found.append((name, left, right))
    return found, band_bottom, band_top, meet


def crossing(guides, layer, x0, x1, y):
    nets = set()
    for net, boxes in guides.items():
        for box_layer, bx0, by0, bx1, by1 in boxes:
            if box_layer == layer and by0 < y < by1 and bx0 < x1 and bx1 > x0:
                nets.add(net)
                break
    return nets


def main():
    parser = argparse.ArgumentParser(
        description="Count the nets whose global routes cross each SRAM channel upright, against its tracks.")
    parser.add_argument("guides")
    parser.add_argument("def_file")
    parser.add_argument("--settings", action="append")
    arguments = parser.parse_args()
    try:
        settings = read_settings(arguments.settings or ["flow/settings.tcl"])
        masters = read_lefs(settings["lef_files"])[0]
        pitch = pitches(settings["lef_files"][0])
        reserve = adjustments(settings)
        design = read_def(arguments.def_file)
        guides = read_guides(arguments.guides)
        found, bottom, top, meet = channels(design, settings, masters)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"FAIL run: {type(error).__name__}: {error}")
        return 1
    dbu = design["dbu"]
    print(f"{len(guides)} routed nets; band {bottom / dbu:.2f} to {top / dbu:.2f} um, "
          f"key macros meet at {meet / dbu:.2f} um")
    print("channel         width_um  line    " + "  ".join(f"{layer} nets/tracks" for layer in VERTICAL))
    for name, left, right in found:
        width = (right - left) / dbu
        for label, y in (("meet", meet), ("top", top - 1)):
            cells = []
            for layer in VERTICAL:
                tracks = int(width / pitch[layer] * (1 - reserve.get(layer, 0)))
                cells.append(f"{len(crossing(guides, layer, left, right, y)):4d}/{tracks:<4d}     ")
            print(f"{name:15s} {width:8.3f}  {label:6s}  " + "  ".join(cells))
    return 0


if __name__ == "__main__":
    sys.exit(main())
