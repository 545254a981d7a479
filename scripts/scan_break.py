#!/usr/bin/env python3
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def main():
    if len(sys.argv) != 6 or sys.argv[3] not in ("cut", "skip"):
        sys.exit("usage: scan_break.py NETLIST OUT cut|skip CHAIN POSITION")
    source, target, mode = sys.argv[1], sys.argv[2], sys.argv[3]
    chain, position = int(sys.argv[4]), int(sys.argv[5])
    text = Path(source).read_text()
    start = text.index(");") + 2

    flop_by_input = {}
    buffer_by_input = {}
    for match in INSTANCE.finditer(text, start):
        cell, name, pins = match.group(1), match.group(2), dict(PIN.findall(match.group(3)))
        if cell.startswith("SDFH"):
            flop_by_input[pins["SI"]] = (match, pins)
        elif re.match(r"^(BUF|HB)", cell) and "A" in pins:
            buffer_by_input[pins["A"]] = pins["Y"]

    # FOLLOW THE CHAIN
    net = f"scan_in[{chain}]"
    flops = []
    while len(flops) < position + 2:
        if net in flop_by_input:
            match, pins = flop_by_input[net]
            flops.append((match, net))
            net = pins["QN"]
        elif net in buffer_by_input:
            net = buffer_by_input[net]
        else:
            sys.exit(f"chain {chain} ends after {len(flops)} flops, before position {position}")

    # DAMAGE
    # A cut ties the scan input of the flop at the position to 0. A skip leaves that flop out, so that its
    # successor takes the scan input that fed it.
    damaged_flop = flops[position][0].group(2)
    if mode == "cut":
        match, feed = flops[position]
        replacement = "1'b0"
    else:
        match, feed = flops[position + 1]
        replacement = flops[position][1]
    body = match.group(0)
    damaged = re.sub(r"\.SI\(\s*%s\s*\)" % re.escape(feed), lambda _: f".SI({replacement})", body, count=1)
    if damaged == body:
        sys.exit(f"scan input {feed} not found in {match.group(2)}")
    Path(target).write_text(text[:match.start()] + damaged + text[match.end():])
    print(f"chain {chain}: {mode} at flop {position} ({damaged_flop}), {match.group(2)} SI {feed} -> {replacement}")


if __name__ == "__main__":
    main()
