#!/usr/bin/env python3
"""The constraints that each level's sign-off reads, and a check that a
delivered SDC holds the same exceptions.

  sources CONFIG...
      For each sign-off configuration (signoff/LEVEL.toml), print
      LEVEL:MODE:PATH for every mode, PATH being the one constraints file that
      the mode reads. Fails where a mode reads no file or more than one, or
      where a configuration can't be read.

  excerpt SDC OUT --note TEXT [--drop NAME ...]
      Write the clock and exception commands of a delivered SDC, with their
      continuation lines, to a test case that the check can read on a netlist,
      after a header of comment lines (TEXT, one line per '|') and the
      delivered file's own header. Each --drop NAME is taken out of the object
      lists, for an object that the layout adds and the netlist lacks.

  check CONFIG (--layout DIR | --netlist FILE) --tool COMMAND --work DIR
        --delivered MODE SDC [--delivered MODE SDC ...] [--only]
      For each delivered mode, read the constraints that the configuration's
      mode reads, with the mode's variables, and the delivered SDC, each in a
      session of its own on the same design (flow/sdc_written.tcl), and write
      both back in one form. The exceptions of the two must be the same: false
      and multicycle paths, maximum and minimum delays, case analysis and
      constant values, clock groups and senses, disabled arcs and data checks.
      Every other command that the filter knows is left out, and any command
      that it does not know fails the check. Every mode of the configuration
      must be delivered, unless --only limits the check to the modes given.
      The delivered copy is read without its current_design line, since a
      derivative's views carry its own cell name and the layout keeps eru.
"""
import argparse
import collections
import os
import re
import shlex
import subprocess
import sys
import tomllib
from concurrent.futures import ThreadPoolExecutor

EXCEPTIONS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay",
              "set_case_analysis", "set_logic_zero", "set_logic_one", "set_logic_dc",
              "set_clock_groups", "set_clock_sense", "set_sense", "set_disable_timing", "set_data_check")
# Commands that the filter knows and leaves out; any other command fails it.
OTHERS = ("current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_uncertainty",
          "set_propagated_clock", "set_clock_latency", "set_clock_transition", "set_input_delay",
          "set_output_delay", "set_load", "set_driving_cell", "set_input_transition", "set_timing_derate",
          "set_max_transition", "set_max_capacitance", "set_max_fanout", "set_ideal_network",
          "group_path", "set_operating_conditions", "set_wire_load_model", "set_wire_load_mode")
OBJECT_QUERIES = ("get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins")


class CheckError(Exception):
    pass


# CONFIGURATION
def load_config(path):
    try:
        with open(path, "rb") as channel:
            return tomllib.load(channel)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CheckError(f"{path}: {error}")


def mode_constraints(path):
    """mode -> (list of SDC paths, {variable: value}) as the configuration gives them."""
    config = load_config(path)
    variables = config.get("vars", {})
    modes = {}
    for mode in config.get("mode", []):
        name = mode.get("name")
        files = mode.get("sdc")
        if not name or not isinstance(files, list) or not files:
            raise CheckError(f"{path}: a mode without a name or constraints: {mode}")
        resolved = []
        for file in files:
            for key, value in variables.items():
                file = file.replace(f"${key}", str(value))
            if "$" in file:
                raise CheckError(f"{path}: mode {name}: unresolved variable in {file}")
            resolved.append(file)
        modes[name] = (resolved, {key: str(value) for key, value in mode.get("vars", {}).items()})
    if not modes:
        raise CheckError(f"{path}: no mode")
    return modes


def sources(args):
    out = []
    for path in args.configs:
        level = os.path.splitext(os.path.basename(path))[0]
        for mode, (files, _) in mode_constraints(path).items():
            if len(files) != 1:
                raise CheckError(f"{path}: mode {mode} reads {len(files)} constraints files, expected one")
            out.append(f"{level}:{mode}:{files[0]}")
    print(" ".join(out))
    return 0


# SDC AS WRITTEN BACK
def commands(text, path):
    """(line number, command) with continuation lines joined and comments dropped."""
    joined = re.sub(r"\\\n", " ", text)
    for number, line in enumerate(joined.splitlines(), 1):
        line = line.strip()
        if line and not line.startswith("#"):
            yield number, line


def words(text, start, end, path):
    """Tcl words of text[start:] up to the closing character end (or the line's end)."""
    result = []
    i = start
    while True:
        while i < len(text) and text[i] in " \t":
            i += 1
        if i >= len(text):
            if end:
                raise CheckError(f"{path}: unbalanced '[' in {text[:80]}")
            return result, i
        if end and text[i] == end:
            return result, i + 1
        if text[i] == "{":
            depth, j = 1, i + 1
            while j < len(text) and depth:
                if text[j] == "\\":
                    j += 1
                elif text[j] == "{":
                    depth += 1
                elif text[j] == "}":
                    depth -= 1
                j += 1
            if depth:
                raise CheckError(f"{path}: unbalanced '{{' in {text[:80]}")
            result.append(("brace", text[i + 1:j - 1]))
            i = j
        elif text[i] == "[":
            inner, i = words(text, i + 1, "]", path)
            if not inner:
                raise CheckError(f"{path}: empty command in {text[:80]}")
            result.append(("command", inner))
        elif text[i] == '"':
            j = i + 1
            while j < len(text) and text[j] != '"':
                j += 2 if text[j] == "\\" else 1
            if j >= len(text):
                raise CheckError(f"{path}: unbalanced '\"' in {text[:80]}")
            result.append(("bare", text[i + 1:j]))
            i = j + 1
        else:
            j = i
            while j < len(text) and text[j] not in " \t" and not (end and text[j] == end):
                if text[j] in "[{":
                    raise CheckError(f"{path}: a word holds '{text[j]}' in {text[:80]}")
                j += 2 if text[j] == "\\" else 1
            result.append(("bare", text[i:j]))
            i = j


def canonical(word):
    """One form for a word: names of a query and items of a list sorted."""
    kind, value = word
    if kind == "bare":
        return value
    if kind == "brace":
        return "{" + " ".join(sorted(value.split())) + "}"
    head = canonical(value[0])
    rest = [canonical(item) for item in value[1:]]
    if head == "list" or head in OBJECT_QUERIES:
        rest = sorted(rest)
    return "[" + " ".join([head] + rest) + "]"


def objects(word):
    """(query, name) of every object that a word names."""
    kind, value = word
    if kind != "command":
        return set()
    head = canonical(value[0])
    found = set()
    if head in OBJECT_QUERIES:
        for kind_, item in value[1:]:
            if kind_ == "brace":
                found.update((head, name) for name in item.split())
            elif kind_ == "bare" and not item.startswith("-"):
                found.add((head, item))
            elif kind_ == "command":
                found.update(objects((kind_, item)))
        return found
    for item in value[1:]:
        found.update(objects(item))
    return found


class Exception_:
    """One exception: its text in canonical form, its shape with the objects
    left out, and the objects of each argument."""

    def __init__(self, parsed):
        self.text = " ".join(canonical(word) for word in parsed)
        shape = []
        self.objects = []
        for word in parsed:
            if word[0] == "command":
                shape.append("<objects>")
                self.objects.append(objects(word))
            else:
                shape.append(canonical(word))
        self.shape = " ".join(shape)


def exceptions_of(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    found = []
    for number, line in commands(text, path):
        parsed, _ = words(line, 0, None, path)
        word = parsed[0][1] if parsed[0][0] == "bare" else ""
        if word in EXCEPTIONS:
            found.append(Exception_(parsed))
        elif word not in OTHERS:
            raise CheckError(f"{path}:{number}: unknown command {word or line[:40]}")
    return found


def short(text, limit=200):
    return text if len(text) <= limit else text[:limit] + " ..."


def compare_exceptions(mode, reference, delivered):
    """FAIL lines for the exceptions that differ; reference is the sign-off's."""
    left = collections.Counter(item.text for item in reference)
    right = collections.Counter(item.text for item in delivered)
    only_reference = [item for item in reference if left[item.text] > right[item.text]]
    only_delivered = [item for item in delivered if right[item.text] > left[item.text]]
    failures = []
    # Pair exceptions of one shape that differ only in their objects, and name those.
    for item in list(only_reference):
        partners = [other for other in only_delivered if other.shape == item.shape]
        if len(partners) != 1 or sum(1 for x in only_reference if x.shape == item.shape) != 1:
            continue
        other = partners[0]
        missing = sorted(set().union(*item.objects) - set().union(*other.objects))
        extra = sorted(set().union(*other.objects) - set().union(*item.objects))
        detail = []
        if missing:
            detail.append("objects only in the sign-off's constraints: "
                          + short(" ".join(name for _, name in missing), 300))
        if extra:
            detail.append("objects only in the delivered SDC: " + short(" ".join(name for _, name in extra), 300))
        if not detail:
            detail.append("the same objects in other places")
        failures.append(f"{mode}: {short(item.shape, 160)}: " + "; ".join(detail))
        only_reference.remove(item)
        only_delivered.remove(other)
    for item in only_reference:
        failures.append(f"{mode}: only in the sign-off's constraints: {short(item.text)}")
    for item in only_delivered:
        failures.append(f"{mode}: only in the delivered SDC: {short(item.text)}")
    return failures


# TEST CASES
CASE_COMMANDS = ("create_clock", "set_propagated_clock", "set_clock_uncertainty", "set_timing_derate") + EXCEPTIONS


def excerpt(args):
    try:
        text = open(args.sdc).read()
    except OSError as error:
        raise CheckError(f"cannot read {args.sdc}: {error}")
    kept = []
    header = []
    for line in text.splitlines():
        if not line.startswith("#"):
            break
        header.append(line)
    for command in re.split(r"(?<!\\)\n", text):
        word = command.split(maxsplit=1)[0] if command.strip() else ""
        if word in CASE_COMMANDS:
            kept.append(command)
    for name in args.drop:
        pattern = re.compile(r"\[get_\w+ \{" + re.escape(name) + r"\}\]")
        if not any(pattern.search(command) for command in kept):
            raise CheckError(f"{args.sdc}: no query for the object {name} to drop")
        kept = [pattern.sub("", command) for command in kept]
    if not any(command.startswith(EXCEPTIONS) for command in kept):
        raise CheckError(f"{args.sdc}: no exception")
    with open(args.out, "w") as channel:
        for line in args.note.split("|"):
            channel.write(f"# {line.strip()}\n")
        channel.write("# generated by scripts/sdc_exceptions.py excerpt from a file whose header was:\n")
        for line in header:
            channel.write(f"#   {line.lstrip('#').strip()}\n")
        channel.write("\n".join(kept) + "\n")
    print(f"{args.out}: {len(kept)} commands")
    return 0


# SESSIONS
def run_session(tool, design, files, variables, out, log):
    env = dict(os.environ)
    env.pop("ERU_SETTINGS", None)
    env.update(design)
    env["ERU_SDC"] = " ".join(files)
    env["ERU_SDC_VARS"] = " ".join(f"{key} {value}" for key, value in sorted(variables.items()))
    env["ERU_OUT"] = out
    if os.path.exists(out):
        os.remove(out)
    with open(log, "w") as channel:
        status = subprocess.run(shlex.split(tool) + ["flow/sdc_written.tcl"], env=env, stdout=channel,
                                stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(out):
        tail = open(log).read().splitlines()[-15:]
        raise CheckError(f"the session on {' '.join(files)} failed (exit {status}), see {log}:\n  "
                         + "\n  ".join(tail))
    return out


def check(args):
    modes = mode_constraints(args.config)
    delivered = dict(args.delivered)
    if len(delivered) != len(args.delivered):
        raise CheckError("a mode is given twice")
    for mode in delivered:
        if mode not in modes:
            raise CheckError(f"{args.config} has no mode {mode}")
    if not args.only and set(delivered) != set(modes):
        raise CheckError(f"modes of {args.config} not delivered: {sorted(set(modes) - set(delivered))}")
    for path in [file for mode in delivered for file in modes[mode][0]] + list(delivered.values()):
        if not os.path.isfile(path):
            raise CheckError(f"cannot read {path}")
    design = {"ERU_LAYOUT": args.layout} if args.layout else {"ERU_NETLIST": args.netlist}
    os.makedirs(args.work, exist_ok=True)

    jobs = []
    for mode, path in sorted(delivered.items()):
        files, variables = modes[mode]
        copy = os.path.join(args.work, f"delivered_{mode}.in.sdc")
        with open(path) as source, open(copy, "w") as target:
            dropped = 0
            for line in source:
                if line.startswith("current_design "):
                    dropped += 1
                    continue
                target.write(line)
        if dropped > 1:
            raise CheckError(f"{path}: {dropped} current_design lines")
        jobs.append((mode, "signoff", files, variables))
        jobs.append((mode, "delivered", [copy], variables))

    def session(job):
        mode, side, files, variables = job
        return run_session(args.tool, design, files, variables, os.path.join(args.work, f"{side}_{mode}.sdc"),
                           os.path.join(args.work, f"{side}_{mode}.log"))

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        written = list(pool.map(session, jobs))

    failures = []
    for index, (mode, path) in enumerate(sorted(delivered.items())):
        reference = exceptions_of(written[2 * index])
        given = exceptions_of(written[2 * index + 1])
        if not reference:
            failures.append(f"{mode}: the sign-off's constraints hold no exception")
        problems = compare_exceptions(mode, reference, given)
        print(f"{mode}: {len(reference)} exceptions in {' '.join(modes[mode][0])}, {len(given)} in {path}, "
              f"{len(problems)} differences")
        failures.extend(problems)
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="step", required=True)
    p = sub.add_parser("sources")
    p.add_argument("configs", nargs="+")
    p = sub.add_parser("excerpt")
    p.add_argument("sdc")
    p.add_argument("out")
    p.add_argument("--note", required=True)
    p.add_argument("--drop", action="append", default=[])
    p = sub.add_parser("check")
    p.add_argument("config")
    design = p.add_mutually_exclusive_group(required=True)
    design.add_argument("--layout")
    design.add_argument("--netlist")
    p.add_argument("--tool", required=True)
    p.add_argument("--work", required=True)
    p.add_argument("--delivered", nargs=2, action="append", metavar=("MODE", "SDC"), required=True)
    p.add_argument("--only", action="store_true")
    p.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    try:
        return {"sources": sources, "excerpt": excerpt, "check": check}[args.step](args)
    except CheckError as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
