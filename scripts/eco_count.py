#!/usr/bin/env python3
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", re.S)
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER|UNPLACED)\s*(?:\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?")
# Fill is removed and placed again by the ECO stage, so it is left out of the count.
FILL = re.compile(r"^FILLER")


class CountError(Exception):
    pass


def read_components(path):
    components = {}
    declared = None
    entry = ""
    inside = False
    with open(path) as source:
        for line in source:
            if not inside:
                match = re.match(r"^COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            entry += line
            if ";" not in line:
                continue
            match = COMPONENT.match(entry)
            if not match:
                raise CountError(f"{path}: unread component line {entry.strip()[:80]}")
            name, master, rest = match.groups()
            place = PLACEMENT.search(rest)
            if not place:
                raise CountError(f"{path}: component {name} has no placement")
            status, x, y, orient = place.groups()
            components[name] = (master, status, (x, y, orient))
            entry = ""
    if declared is None or not inside:
        raise CountError(f"{path}: no COMPONENTS section")
    if len(components) != declared:
        raise CountError(f"{path}: {len(components)} components read, {declared} declared")
    return components


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the start database")
    parser.add_argument("final", help="DEF of the final database")
    parser.add_argument("--budget", type=int, required=True, help="most instances added or moved")
    args = parser.parse_args()

    try:
        start = read_components(args.start)
        final = read_components(args.final)
    except (CountError, OSError) as error:
        sys.exit(f"eco_count: FAIL {error}")

    def logic(components):
        return {name: value for name, value in components.items() if not FILL.match(value[0])}

    start_cells = logic(start)
    final_cells = logic(final)
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    kept = sorted(set(start_cells) & set(final_cells))
    resized = [name for name in kept if start_cells[name][0] != final_cells[name][0]]
    moved = [name for name in kept if start_cells[name][2] != final_cells[name][2]]
    fill_change = (sum(1 for value in final.values() if FILL.match(value[0]))
                   - sum(1 for value in start.values() if FILL.match(value[0])))

    changed = len(added) + len(moved)
    verdict = "PASS" if changed <= args.budget else "FAIL"
    print(f"eco_count: {verdict} {changed} instances added or moved, budget {args.budget}")
    print(f"added {len(added)}, moved {len(moved)}, resized {len(resized)}, removed {len(removed)}, "
          f"fill cells {fill_change:+d} (not counted)")
    print()
    for name in moved:
        print(f"moved {name} {start_cells[name][2]} -> {final_cells[name][2]}")
    for name in resized:
        print(f"resized {name} {start_cells[name][0]} -> {final_cells[name][0]}")
    for name in removed:
        print(f"removed {name} {start_cells[name][0]}")
    for name in added:
        print(f"added {name} {final_cells[name][0]}")
    if verdict != "PASS":
        sys.exit(1)


if __name__ == "__main__":
    main()
