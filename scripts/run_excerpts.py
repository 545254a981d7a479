#!/usr/bin/env python3
"""Short excerpts of one level's whole sign-off for a run record.

Writes two files into the run's folder under runs/:

  LEVEL_verdicts.txt     the sign-off's printed lines (verdict of each check,
                         its notes, and the last line), without the command
                         line that make echoes first
  LEVEL_worst_paths.txt  the worst setup and hold path of each mode and corner,
                         read from the timing tables that the sign-off wrote
                         (slack in ps, startpoint and endpoint instances)

Each file's first line names this script and the run. Anything missing or
unparsed stops it with an error.
"""
import argparse
import os
import re
import sys

MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
CHECKS = {"max": "setup", "min": "hold"}


class ExcerptError(Exception):
    pass


def verdicts(log):
    if not os.path.exists(log):
        raise ExcerptError(f"{log} not found")
    lines = open(log).read().splitlines()
    while lines and not lines[0].startswith("signoff "):
        lines.pop(0)
    if lines and lines[0].startswith("signoff run "):
        lines.pop(0)
    if not lines or not lines[0].startswith("signoff "):
        raise ExcerptError(f"{log}: no sign-off banner")
    # A failed level's log ends with make's own error line after the verdict.
    while lines and re.match(r"make(\[\d+\])?: \*\*\* ", lines[-1]):
        lines.pop()
    if not lines[-1].startswith("SIGNOFF "):
        raise ExcerptError(f"{log}: the last line is no verdict")
    return lines


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else pin


def worst_paths(timing):
    rows = []
    for mode in MODES:
        for corner in CORNERS:
            table = os.path.join(timing, mode, corner, "sta.tsv")
            if not os.path.exists(table):
                raise ExcerptError(f"{table} not found")
            worst = {}
            for number, line in enumerate(open(table), 1):
                if not line.startswith("slack\t"):
                    continue
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 7 or fields[1] not in CHECKS:
                    raise ExcerptError(f"{table}:{number}: unparsed slack line")
                if fields[2] not in ("setup", "hold"):
                    continue
                try:
                    slack = float(fields[4])
                except ValueError:
                    raise ExcerptError(f"{table}:{number}: unparsed slack") from None
                check = CHECKS[fields[1]]
                if check not in worst or slack < worst[check][0]:
                    worst[check] = (slack, instance(fields[6]), instance(fields[5]))
            for check in ("setup", "hold"):
                if check not in worst:
                    raise ExcerptError(f"{table}: no {check} path")
                slack, start, end = worst[check]
                rows.append(f"{mode:5s} {corner} {check:6s} {slack * 1000:+7.1f}  {start} -> {end}")
    return rows


def main():
    parser = argparse.ArgumentParser(description="Excerpts of one level's sign-off for a run record.")
    parser.add_argument("signoff_dir", help="the folder that holds LEVEL.log and LEVEL/ (build/signoff)")
    parser.add_argument("level")
    parser.add_argument("run", help="the run's name, such as r28")
    parser.add_argument("--out", help="default: runs/RUN")
    arguments = parser.parse_args()
    out = arguments.out or os.path.join("runs", arguments.run)
    try:
        lines = verdicts(os.path.join(arguments.signoff_dir, f"{arguments.level}.log"))
        rows = worst_paths(os.path.join(arguments.signoff_dir, arguments.level, "timing"))
    except (ExcerptError, OSError) as error:
        print(f"FAIL {error}")
        return 1
    os.makedirs(out, exist_ok=True)
    header = f"# written by scripts/run_excerpts.py from the whole sign-off of run {arguments.run}"
    with open(os.path.join(out, f"{arguments.level}_verdicts.txt"), "w") as file:
        file.write("\n".join([header] + lines) + "\n")
    with open(os.path.join(out, f"{arguments.level}_worst_paths.txt"), "w") as file:
        file.write("\n".join([header + "; worst path of each mode, corner and check, slack in ps"] + rows) + "\n")
    print(f"{arguments.level}: {len(lines)} verdict lines, {len(rows)} worst paths in {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
