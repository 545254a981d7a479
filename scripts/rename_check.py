#!/usr/bin/env python3
import argparse
import os
import re
import sys

LAYOUT_TOP = "eru"
MAX_LISTED = 10

# The lines of each view that carry the cell name, NAME standing for it. Each
# must occur exactly once in a view.
NAME_LINES = {
    ".lef": [r"MACRO NAME", r"  FOREIGN NAME .*", r"END NAME"],
    ".v": [r"module NAME \(.*"],
    ".lib": [r'  cell \("NAME"\) \{'],
    ".spef": [r'\*DESIGN "NAME"'],
    ".sdc": [r"current_design NAME"],
}
WORD = re.compile(r"(?<![A-Za-z0-9_])%s(?![A-Za-z0-9_])" % LAYOUT_TOP)


class RenameError(Exception):
    pass


def extension(path):
    for suffix in list(NAME_LINES) + [".gds"]:
        if path.endswith(suffix):
            return suffix
    raise RenameError(f"no rule for the view {path}")


# TEXT VIEWS

def check_text(unrenamed, renamed, cell, suffix):
    """Failures of a renamed text view against the view as the layout names it."""
    templates = [re.compile(template.replace("NAME", f"(?P<name>{LAYOUT_TOP})"))
                 for template in NAME_LINES[suffix]]
    counts = [0] * len(templates)
    failures = []
    lines = 0
    label = os.path.basename(renamed)
    with open(unrenamed, encoding="latin-1", newline="") as before, \
            open(renamed, encoding="latin-1", newline="") as after:
        while True:
            a = before.readline()
            b = after.readline()
            if not a or not b:
                if a or b:
                    longer = "renamed" if b else "unrenamed"
                    failures.insert(0, f"line count differs in {label}: the {longer} view goes on after line {lines}")
                break
            lines += 1
            if a == b and LAYOUT_TOP not in a:
                continue
            a = a.rstrip("\n")
            b = b.rstrip("\n")
            hits = [index for index, template in enumerate(templates) if template.fullmatch(a)]
            if hits:
                counts[hits[0]] += 1
                match = templates[hits[0]].fullmatch(a)
                expected = a[:match.start("name")] + cell + a[match.end("name"):]
                if b == a:
                    failures.append(f"still named {LAYOUT_TOP} in {label}, line {lines}: {b}")
                elif b != expected:
                    failures.append(f"differs beyond the cell name in {label}, line {lines}: "
                                    f"{b[:80]!r}, expected {expected[:80]!r}")
            elif WORD.search(a):
                failures.append(f"unknown line naming {LAYOUT_TOP} in {label}, line {lines}: {a[:80]}")
            elif a != b:
                failures.append(f"differs beyond the cell name in {label}, line {lines}: "
                                f"{b[:80]!r}, expected {a[:80]!r}")
    for template, count in zip(NAME_LINES[suffix], counts):
        if count != 1:
            failures.append(f"{count} lines of the form '{template}' in the unrenamed view of {label}, "
                            f"expected one")
    summary = f"{label}: {lines} lines, {sum(counts)} naming the cell, {cell} in place of {LAYOUT_TOP}"
    return summary, failures


# GDS

def check_gds(unrenamed, renamed, cell):
    """Failures of a renamed GDS against the layout's: same cells, layers and
    shapes, and only the top cell's name differs."""
    import klayout.db as db

    label = os.path.basename(renamed)
    layouts = []
    for path in (unrenamed, renamed):
        if not os.path.isfile(path):
            raise RenameError(f"cannot read {path}: no such file")
        layout = db.Layout()
        try:
            layout.read(path)
        except RuntimeError as error:
            raise RenameError(f"cannot read {path}: {error}")
        layouts.append(layout)
    before, after = layouts

    failures = []
    tops = [top.name for top in before.top_cells()]
    if tops != [LAYOUT_TOP]:
        raise RenameError(f"top cells {tops} in {unrenamed}, expected {LAYOUT_TOP} alone")
    tops = [top.name for top in after.top_cells()]
    if tops == [LAYOUT_TOP]:
        failures.append(f"still named {LAYOUT_TOP} in {label}, top cell")
    elif tops != [cell]:
        failures.append(f"top cells {tops} in {label}, expected {cell} alone")
    if before.cell(cell) is not None:
        raise RenameError(f"a cell {cell} in {unrenamed} already")
    if failures:
        return None, failures

    # The layout's top takes the new name in memory, so any difference left
    # is one beyond the name.
    before.cell(LAYOUT_TOP).name = cell
    differences = {}
    where = {"cell": "", "layer": ""}

    # The binding passes a signal's arguments only to a function that names
    # them all.
    def count(what, per_layer):
        def record(shape, property_id):
            key = f"{what} in cell {where['cell']}"
            if per_layer:
                key += f", layer {where['layer']}"
            differences[key] = differences.get(key, 0) + 1
        return record

    def begin_cell(cell_a, cell_b):
        where["cell"] = (cell_a or cell_b).name

    def begin_layer(layer, index_a, index_b):
        where["layer"] = str(layer)

    diff = db.LayoutDiff()
    diff.on_begin_cell = begin_cell
    diff.on_begin_layer = begin_layer
    for shape in ("polygon", "box", "path", "text", "edge", "instance"):
        for side, name in (("a", "unrenamed"), ("b", "renamed")):
            setattr(diff, f"on_{shape}_in_{side}_only",
                    count(f"{shape} in the {name} GDS only", shape != "instance"))
    beyond = f"differs beyond the cell name in {label}"
    diff.on_cell_in_a_only = lambda c: failures.append(f"{beyond}: cell {c.name} missing")
    diff.on_cell_in_b_only = lambda c: failures.append(f"{beyond}: cell {c.name} added")
    diff.on_layer_in_a_only = lambda layer: failures.append(f"{beyond}: layer {layer} missing")
    diff.on_layer_in_b_only = lambda layer: failures.append(f"{beyond}: layer {layer} added")
    diff.on_dbu_differs = lambda a, b: failures.append(f"{beyond}: database unit {b}, the layout's {a}")
    # Without Verbose the comparison stops at the first difference.
    equal = diff.compare(before, after, db.LayoutDiff.Verbose)
    for key, number in sorted(differences.items()):
        failures.append(f"{beyond}: {number} {key}")
    if not equal and not failures:
        failures.append(beyond)

    shapes = sum(after.cell(index).shapes(layer).size()
                 for index in range(after.cells()) for layer in after.layer_indexes())
    summary = (f"{label}: top cell {cell}, {after.cells()} cells, {len(after.layer_indexes())} layers, "
               f"{shapes} shapes, the layout's apart from the top cell's name")
    return summary, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cell", required=True, help="the derivative's cell name")
    parser.add_argument("--view", nargs=2, action="append", metavar=("UNRENAMED", "RENAMED"), required=True,
                        help="the view as the layout names it, and the renamed view")
    args = parser.parse_args()
    if args.cell == LAYOUT_TOP or not re.fullmatch(r"[A-Za-z_]\w*", args.cell):
        print(f"FAIL {args.cell!r} is no cell name for a derivative")
        return 1

    failed = False
    for unrenamed, renamed in args.view:
        try:
            suffix = extension(renamed)
            if suffix == ".gds":
                summary, failures = check_gds(unrenamed, renamed, args.cell)
            else:
                summary, failures = check_text(unrenamed, renamed, args.cell, suffix)
        except OSError as error:
            summary, failures = None, [f"cannot read {error.filename}: {error.strerror}"]
        except (RenameError, ImportError) as error:
            summary, failures = None, [str(error)]
        if summary and not failures:
            print(summary)
        for failure in failures[:MAX_LISTED]:
            print(f"FAIL {failure}")
        if len(failures) > MAX_LISTED:
            print(f"FAIL ... {len(failures) - MAX_LISTED} more in {os.path.basename(renamed)}")
        failed = failed or bool(failures)
    print(f"rename check: {len(args.view)} views of {args.cell}, {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
