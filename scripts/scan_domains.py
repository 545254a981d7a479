#!/usr/bin/env python3
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_CELL = re.compile(r"^ICG")
PASS_CELL = re.compile(r"^(BUF|HB|CKBUF)")
INVERT_CELL = re.compile(r"^(INV|CKINV)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}


def read_instances(text):
    body = text[text.index(");") + 2:]
    for cell, name, pins in INSTANCE.findall(body):
        if cell in ("input", "output", "wire", "assign", "inout"):
            continue
        yield cell, name, dict(PIN.findall(pins))


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: scan_domains.py NETLIST")
    text = Path(sys.argv[1]).read_text()
    driver = {}
    flops = []
    for cell, name, pins in read_instances(text):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = (cell, pins)
        if SCAN_FLOP.match(cell):
            flops.append((name, pins))

    counts = {"clk_core": 0, "clk_ahb": 0}
    for name, pins in flops:
        net = pins.get("CLK", "")
        for _ in range(64):
            if net in counts:
                counts[net] += 1
                break
            cell, cell_pins = driver.get(net, ("", {}))
            if CLOCK_CELL.match(cell):
                net = cell_pins.get("CLK", "")
            elif PASS_CELL.match(cell) or INVERT_CELL.match(cell):
                net = cell_pins.get("A", "")
            else:
                sys.exit(f"scan flop {name}: clock net {net} is not driven by a clock port, gate or buffer")
        else:
            sys.exit(f"scan flop {name}: clock path too long")
    if not flops:
        sys.exit("no scan flops found")
    print(f"+core_flops={counts['clk_core']} +ahb_flops={counts['clk_ahb']}")


if __name__ == "__main__":
    main()
