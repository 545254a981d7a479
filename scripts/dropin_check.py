#!/usr/bin/env python3
import argparse
import re
import sys


class DropInError(Exception):
    pass


def read_lines(path):
    try:
        with open(path, encoding="utf-8") as file:
            return file.read().splitlines()
    except OSError as error:
        raise DropInError(f"cannot read {path}: {error.strerror}")


# PIN ORDER

def pin_rows(path):
    lines = [line for line in read_lines(path) if not line.startswith("#")]
    if not lines or not lines[0].startswith("pin,"):
        raise DropInError(f"{path} has no header row")
    rows = {}
    for line in lines[1:]:
        fields = line.split(",")
        if len(fields) != len(lines[0].split(",")):
            raise DropInError(f"{path}: unparsed row '{line}'")
        rows[fields[0]] = line
    return rows


# ABSTRACT

def abstract(path):
    """The macro's size and the text of each PIN block, without the cell name."""
    lines = read_lines(path)
    size = None
    pins = {}
    current = None
    for line in lines:
        match = re.match(r"\s+SIZE (\S+) BY (\S+) ;", line)
        if match:
            size = match.groups()
        match = re.match(r"  PIN (\S+)$", line)
        if match:
            current = match.group(1)
            pins[current] = []
            continue
        if current is not None:
            if line == f"  END {current}":
                current = None
            else:
                pins[current].append(line)
    if size is None or not pins:
        raise DropInError(f"{path} has no macro size or no pins")
    if current is not None:
        raise DropInError(f"{path}: pin {current} has no END")
    return size, pins


def compare(base, level, kind):
    failures = []
    for name in sorted(base.keys() - level.keys()):
        failures.append(f"{kind}: pin {name} is missing")
    for name in sorted(level.keys() - base.keys()):
        failures.append(f"{kind}: pin {name} is not the base's")
    for name in sorted(base.keys() & level.keys()):
        if base[name] != level[name]:
            failures.append(f"{kind}: pin {name} differs")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base_lef")
    parser.add_argument("base_pins")
    parser.add_argument("level_lef")
    parser.add_argument("level_pins")
    args = parser.parse_args()
    try:
        base_size, base_pins = abstract(args.base_lef)
        level_size, level_pins = abstract(args.level_lef)
        failures = compare(pin_rows(args.base_pins), pin_rows(args.level_pins), "pin order")
        if base_size != level_size:
            failures.insert(0, f"abstract: size {' x '.join(level_size)} against the base's {' x '.join(base_size)}")
        failures += compare(base_pins, level_pins, "abstract")
    except DropInError as error:
        print(f"FAIL {error}")
        return 1
    for failure in failures[:20]:
        print(f"FAIL {failure}")
    if failures:
        print(f"{len(failures)} differences from the base's pins")
        return 1
    print(f"drop-in: size {' x '.join(level_size)} um and {len(level_pins)} pins equal the base's")
    return 0


if __name__ == "__main__":
    sys.exit(main())
