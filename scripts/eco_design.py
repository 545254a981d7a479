#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

# Keys of design.json that name copied files. The flow's settings are not
# copied and stay where they are.
FILE_LISTS = [("files",), ("inc",), ("bench", "files"), ("bench", "inc"), ("bench", "data"), ("flow", "sdc")]
FILES = [("spec",), ("model",)]


def lookup(design, path):
    for key in path[:-1]:
        design = design.get(key) or {}
    return design, path[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="design.json of the patched copy")
    parser.add_argument("folder", help="the copy, relative to the project's root")
    args = parser.parse_args()

    folder = args.folder.rstrip("/")
    design = json.loads(Path(args.source).read_text())
    moved = 0
    for path in FILE_LISTS + FILES:
        parent, key = lookup(design, path)
        value = parent.get(key)
        if value is None:
            continue
        names = value if isinstance(value, list) else [value]
        for name in names:
            if not (Path(folder) / name).exists():
                sys.exit(f"eco_design: {'.'.join(path)} names {name}, which the copy lacks")
        moved += len(names)
        relocated = [f"{folder}/{name}" for name in names]
        parent[key] = relocated if isinstance(value, list) else relocated[0]
    Path(args.source).write_text(json.dumps(design, indent=2, ensure_ascii=False) + "\n")
    print(f"{args.source}: {moved} paths now under {folder}")


if __name__ == "__main__":
    main()
