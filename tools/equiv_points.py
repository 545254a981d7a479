#!/usr/bin/env python3
import json
import sys

# Points of the checker's report as the ECO stage names them: a flop's data
# input becomes 'INSTANCE D', a clock gate's enable 'INSTANCE ENA', a macro
# pin 'INSTANCE PIN' and an output 'port NAME'.
PINS = {"data": "D", "enable": "ENA"}


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: equiv_points.py REPORT.json")
    report = json.load(open(sys.argv[1]))
    comparison = report.get("comparison")
    if isinstance(comparison, str) or not isinstance(comparison, dict):
        sys.exit(f"{sys.argv[1]}: no comparison section")
    if comparison.get("differences_truncated") is not False:
        sys.exit(f"{sys.argv[1]}: the list of differences is cut short or not marked complete")
    differences = comparison.get("differences") or []
    if not differences or len(differences) != comparison.get("differences_found"):
        sys.exit(f"{sys.argv[1]}: {len(differences)} differences listed, "
                 f"{comparison.get('differences_found')} found")
    for difference in differences:
        point = difference.get("candidate") or ""
        if difference.get("golden") != point:
            sys.exit(f"{sys.argv[1]}: point {point} is paired with {difference.get('golden')}")
        name, _, pin = point.rpartition(":")
        if not name:
            print(f"port {point}")
        else:
            print(f"{name} {PINS.get(pin, pin)}")


if __name__ == "__main__":
    main()
