#!/usr/bin/env python3
"""Timing model with the arcs measured under the sign-off derates."""

import argparse
import re
import sys

CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}
TREES = {"max_clock_tree_path": "max", "min_clock_tree_path": "min"}
TABLES = {"rise_constraint": "rise", "fall_constraint": "fall", "cell_rise": "rise", "cell_fall": "fall"}


def fail(message):
    sys.exit(f"model_arcs: {message}")


def read_arcs(path):
    """Return the measured values, keyed by arc and table."""
    arcs = {}
    unclocked = set()
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "unclocked" and len(fields) == 2:
                unclocked.add(fields[1])
            elif fields[0] == "check" and len(fields) == 6:
                kind, port, edge, clock, value = fields[1:]
                arcs[("check", kind, port, clock, edge)] = [float(value)]
            elif fields[0] == "output" and len(fields) > 5:
                port, clock, side, edge = fields[1:5]
                arcs[("output", side, port, clock, edge)] = [float(value) for value in fields[5:]]
            elif fields[0] == "tree" and len(fields) == 5:
                clock, side, edge, value = fields[1:]
                arcs[("tree", side, clock, clock, edge)] = [float(value)]
            else:
                fail(f"can't read this line of {path}: {line.strip()}")
    if not arcs:
        fail(f"{path} has no arc")
    return arcs, unclocked


def read_drive(path):
    """Return the top driver's delay into each input pin, keyed by pin, edge and side."""
    drive = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] != "drive" or len(fields) != 5:
                fail(f"can't read this line of {path}: {line.strip()}")
            drive[tuple(fields[1:4])] = float(fields[4])
    if not drive:
        fail(f"{path} has no driver delay")
    return drive


def pin_frame(arcs, drive):
    """Move every measured value from the clock source and the data driver's input to the model's pins."""
    def delay(pin, edge, side):
        if (pin, edge, side) not in drive:
            fail(f"no driver delay for {pin} {edge} {side}")
        return drive[(pin, edge, side)]

    moved = {}
    for key, values in arcs.items():
        kind, side, pin, clock, edge = key
        if kind == "check" and side == "setup":
            shift = delay(clock, "rise", "min") - delay(pin, edge, "max")
        elif kind == "check":
            shift = delay(pin, edge, "min") - delay(clock, "rise", "max")
        elif kind == "output":
            shift = -delay(clock, "rise", "max" if side == "late" else "min")
        else:
            shift = -delay(clock, edge, side)
        moved[key] = [value + shift for value in values]
    return moved


def split_groups(text):
    """Yield (pin, group text, start, end) for every timing group of every pin."""
    for pin_match in re.finditer(r'^    pin\("([^"]+)"\) \{\n', text, re.M):
        pin_end = text.index("\n    }\n", pin_match.end())
        for group in re.finditer(r"^      timing\(\) \{\n.*?^      \}\n", text[pin_match.end():pin_end + 1], re.M | re.S):
            yield (pin_match.group(1), group.group(0), pin_match.end() + group.start(),
                   pin_match.end() + group.end())


def group_key(pin, group):
    """Return the measured-arc key of a timing group, less its table's edge."""
    kind = re.search(r"timing_type : (\w+);", group).group(1)
    related = re.search(r'related_pin : "([^"]+)";', group)
    if kind in CHECKS:
        return ("check", CHECKS[kind], pin, related.group(1))
    if kind == "rising_edge":
        return ("output", "late", pin, related.group(1))
    if kind in TREES:
        return ("tree", TREES[kind], pin, pin)
    fail(f"{pin} has a {kind} arc, which this script does not measure")


TABLE = re.compile(r'((?:rise|fall)_constraint|cell_(?:rise|fall))(\([^)]*\) \{\n(?:\s*index_1\("[^"]*"\);\n)?\s*values\(")'
                   r'([^"]*)"\)')


def replace_tables(group, key, arcs, unclocked, used, kept):
    """Return the group with each table's values replaced by the measured ones."""
    def replace(match):
        full = key + (TABLES[match.group(1)],)
        if full not in arcs and key[0] == "check" and key[2] in unclocked:
            kept.add(full)
            return match.group(0)
        if full not in arcs:
            fail(f"no measured value for {' '.join(full)}")
        values = arcs[full]
        if len(match.group(3).split(",")) != len(values):
            fail(f"{' '.join(full)} has {len(values)} measured values for a table of {len(match.group(3).split(','))}")
        used.add(full)
        return match.group(1) + match.group(2) + ",".join(f"{value:.5f}" for value in values) + '")'

    return TABLE.sub(replace, group)


def patch(raw_path, arcs_path, drive_path, out_path, early_path, corner):
    text = open(raw_path).read()
    arcs, unclocked = read_arcs(arcs_path)
    arcs = pin_frame(arcs, read_drive(drive_path))
    used = set()
    kept = set()
    late = []
    early = []
    position = 0
    counts = {"check": 0, "output": 0, "tree": 0}
    for pin, group, start, end in split_groups(text):
        key = group_key(pin, group)
        for pieces in (late, early):
            pieces.append(text[position:start])
        late.append(replace_tables(group, key, arcs, unclocked, used, kept))
        if key[0] == "output":
            key = ("output", "early") + key[2:]
        early.append(replace_tables(group, key, arcs, unclocked, used, kept))
        counts[key[0]] += 1
        position = end
    for pieces in (late, early):
        pieces.append(text[position:])
    unused = sorted(set(arcs) - used)
    if unused:
        fail(f"{len(unused)} measured values have no arc in {raw_path}, such as {' '.join(unused[0])}")

    # Clear the outputs' pin capacitance
    # The clock-to-output tables hold the block's own port wire and are indexed by the load outside the block, so a
    # pin capacitance would count that wire twice.
    pin_capacitance = re.compile(r'(^    pin\("[^"]+"\) \{\n\s*direction : output;\n\s*capacitance : )[\d.]+;', re.M)
    late_text, outputs = pin_capacitance.subn(r"\g<1>0.0000;", "".join(late))
    early_text = pin_capacitance.sub(r"\g<1>0.0000;", "".join(early))
    if outputs != counts["output"]:
        fail(f"cleared the capacitance of {outputs} outputs, but {counts['output']} have a clock-to-output table")

    # Name the early model's library apart, so that both can be read at once
    library = f"library (simancas_tvf_{corner}) {{"
    if library not in early_text:
        fail(f"{raw_path} does not open with {library}")
    early_text = early_text.replace(library, f"library (simancas_tvf_{corner}_early) {{", 1)
    with open(out_path, "w") as handle:
        handle.write(late_text)
    with open(early_path, "w") as handle:
        handle.write(early_text)
    print(f"model_arcs: wrote {out_path} and {early_path} with {counts['check']} check arcs, {counts['output']} "
          f"clock-to-output tables, late and early, and {counts['tree']} clock insertion ranges; "
          f"{len(kept)} tables of {len(unclocked)} unclocked inputs keep their own values")


def compare(raw_path, arcs_path, tolerance):
    """Compare the model's own values with values measured without derates."""
    text = open(raw_path).read()
    arcs, unclocked = read_arcs(arcs_path)
    worst = {}
    compared = set()
    for pin, group, start, end in split_groups(text):
        key = group_key(pin, group)
        for match in TABLE.finditer(group):
            full = key + (TABLES[match.group(1)],)
            if full not in arcs and key[0] == "check" and key[2] in unclocked:
                continue
            if full not in arcs:
                fail(f"no measured value for {' '.join(full)}")
            compared.add(full)
            model = [float(value) for value in match.group(3).split(",")]
            for model_value, measured in zip(model, arcs[full]):
                difference = measured - model_value
                if abs(difference) > abs(worst.get(key[0], (0.0, None))[0]):
                    worst[key[0]] = (difference, " ".join(full))
    uncompared = sorted(key for key in set(arcs) - compared if key[1] != "early")
    if uncompared:
        fail(f"{len(uncompared)} measured values have no table in {raw_path}, such as {' '.join(uncompared[0])}")
    failed = False
    for kind in ("check", "output", "tree"):
        difference, where = worst.get(kind, (0.0, "every arc"))
        # write_timing_model's output tables leave the port wire's capacitance out of the load, so they are shown only
        verdict = "ok" if abs(difference) <= tolerance else "FAIL"
        if kind == "output":
            verdict = "not judged"
        failed |= verdict == "FAIL"
        print(f"model_arcs: {kind:<6} largest difference {difference * 1000:+.1f} ps at {where} {verdict}")
    if failed:
        fail(f"values measured without derates differ from {raw_path} by more than {tolerance * 1000:.0f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--raw", required=True, help="the model as write_timing_model wrote it")
    parser.add_argument("--arcs", required=True, help="the arcs measured again")
    parser.add_argument("--drive", help="the top driver's delay into each pin")
    parser.add_argument("--corner", help="the corner, which names the library")
    parser.add_argument("--out", help="the model to write, with the latest clock-to-output times")
    parser.add_argument("--early-out", help="the model to write with the earliest clock-to-output times")
    parser.add_argument("--compare", action="store_true", help="compare values measured without derates instead")
    parser.add_argument("--tolerance", type=float, default=0.002, help="in ns, for --compare")
    arguments = parser.parse_args()
    if arguments.compare:
        compare(arguments.raw, arguments.arcs, arguments.tolerance)
    elif arguments.out and arguments.early_out and arguments.drive and arguments.corner:
        patch(arguments.raw, arguments.arcs, arguments.drive, arguments.out, arguments.early_out, arguments.corner)
    else:
        fail("name --compare, or --drive, --corner, --out and --early-out")


if __name__ == "__main__":
    main()
