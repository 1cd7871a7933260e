#!/usr/bin/env python3
"""Port timing of the block's Liberty model against the block's own timing."""

import argparse
import re
import sys


def read_budgets(sdc_path):
    """Return {port: {(kind, side): (clock, delay)}} from the hand-off SDC."""
    budgets = {}
    pattern = re.compile(
        r"^set_(input|output)_delay\s+(-?[\d.]+)\s+-clock\s+\[get_clocks\s+\{(\w+)\}\]\s+-(min|max)\b.*"
        r"\[get_ports\s+\{([^}]+)\}\]\s*$")
    with open(sdc_path) as handle:
        for line in handle:
            if not line.startswith(("set_input_delay", "set_output_delay")):
                continue
            match = pattern.match(line)
            if not match:
                sys.exit(f"port_model: can't read this line of {sdc_path}: {line.strip()}")
            kind, delay, clock, side, port = match.groups()
            budgets.setdefault(port, {})[(kind, side)] = (clock, float(delay))
    if not budgets:
        sys.exit(f"port_model: no port delay in {sdc_path}")
    return budgets


def read_report(report_path, corner):
    """Return the clock references and the block's slack of each interface from the port report."""
    references = {}
    slacks = {}
    with open(report_path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] != "port:" or fields[1] != corner:
                continue
            if fields[2] == "reference":
                references[fields[3]] = float(fields[4])
            elif len(fields) == 9 and fields[5] == "setup" and fields[7] == "hold":
                slacks[(fields[2], fields[3])] = (int(fields[4]), float(fields[6]), float(fields[8]))
            else:
                sys.exit(f"port_model: can't read this line of {report_path}: {line.strip()}")
    if not references or not slacks:
        sys.exit(f"port_model: {report_path} has no {corner} figures")
    return references, slacks


def table_value(block, load):
    """Interpolate a one-dimensional Liberty table at a load, or return a scalar."""
    values = [float(value) for value in re.search(r'values\("([^"]+)"\)', block).group(1).split(",")]
    index = re.search(r'index_1\("([^"]+)"\)', block)
    if not index:
        return values[0]
    points = [float(point) for point in index.group(1).split(",")]
    for low, high, low_value, high_value in zip(points, points[1:], values, values[1:]):
        if low <= load <= high:
            return low_value + (high_value - low_value) * (load - low) / (high - low)
    sys.exit(f"port_model: load {load} pF lies outside the table {points}")


def read_model(lib_path, load):
    """Return {port: {arc: worst value}} for setup, hold and clock-to-output arcs."""
    with open(lib_path) as handle:
        text = handle.read()
    arcs = {}
    for pin_match in re.finditer(r'pin\("([^"]+)"\)\s*\{', text):
        port = pin_match.group(1)
        start = pin_match.end()
        depth = 1
        position = start
        while depth:
            character = text[position]
            depth += character == "{"
            depth -= character == "}"
            position += 1
        body = text[start:position - 1]
        for timing in re.finditer(r"timing\(\)\s*\{(.*?)\n      \}", body, re.S):
            block = timing.group(1)
            kind = re.search(r"timing_type : (\w+);", block).group(1)
            if kind not in ("setup_rising", "hold_rising", "rising_edge"):
                continue
            names = ("rise_constraint", "fall_constraint") if kind != "rising_edge" else ("cell_rise", "cell_fall")
            values = []
            for name in names:
                table = re.search(name + r"\([^)]*\)\s*\{(.*?)\}", block, re.S)
                if table:
                    values.append(table_value(table.group(1), load))
            if not values:
                sys.exit(f"port_model: {port} has a {kind} arc without a table in {lib_path}")
            arcs.setdefault(port, {})[kind] = max(values)
    if not arcs:
        sys.exit(f"port_model: no port arc in {lib_path}")
    return arcs


def interface_of(port):
    for name in ("dma_in", "dma_out", "thermal", "visible", "fused", "reg", "bist"):
        if port.startswith(name + "_"):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--lib", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--load", type=float, default=0.01, help="output load in pF")
    arguments = parser.parse_args()

    periods = {"pix_clk": 8.51, "fab_clk": 6.666, "cfg_clk": 40.0}
    setup_uncertainty = {"pix_clk": 0.256, "fab_clk": 0.2, "cfg_clk": 1.2}
    hold_uncertainty = 0.05
    budgets = read_budgets(arguments.sdc)
    references, block_slacks = read_report(arguments.report, arguments.corner)
    arcs = read_model(arguments.lib, arguments.load)

    # Model slack of each port with its budget counted from the clock reference
    worst = {}
    for port, delays in budgets.items():
        interface = interface_of(port)
        if interface is None or port not in arcs:
            continue
        for kind in ("input", "output"):
            if (kind, "max") not in delays:
                continue
            clock, latest = delays[(kind, "max")]
            earliest = delays[(kind, "min")][1]
            reference = references[clock]
            model = arcs[port]
            if kind == "input":
                if "setup_rising" not in model or "hold_rising" not in model:
                    sys.exit(f"port_model: input {port} lacks a setup or hold arc in {arguments.lib}")
                setup = periods[clock] - setup_uncertainty[clock] - (reference + latest) - model["setup_rising"]
                hold = (reference + earliest) - model["hold_rising"] - hold_uncertainty
            else:
                if "rising_edge" not in model:
                    sys.exit(f"port_model: output {port} lacks a clock-to-output arc in {arguments.lib}")
                setup = periods[clock] - setup_uncertainty[clock] + reference - latest - model["rising_edge"]
                hold = model["rising_edge"] - (reference + earliest) - hold_uncertainty
            key = (interface, kind)
            old = worst.get(key, (setup, hold))
            worst[key] = (min(old[0], setup), min(old[1], hold))

    print(f"port_model: {arguments.corner}, outputs at {arguments.load * 1000:.0f} fF; "
          "the model's hold uses its one clock-to-output table")
    print(f"port_model: {'interface':<10} {'ports':>5} {'block setup':>12} {'model setup':>12} "
          f"{'block hold':>11} {'model hold':>11}")
    missing = [key for key in block_slacks if key not in worst]
    if missing:
        sys.exit(f"port_model: the model has no arc for {missing}")
    for key in sorted(block_slacks):
        count, block_setup, block_hold = block_slacks[key]
        model_setup, model_hold = worst[key]
        print(f"port_model: {key[0] + ' ' + key[1][:3]:<10} {count:>5} {block_setup:>12.3f} {model_setup:>12.3f} "
              f"{block_hold:>11.3f} {model_hold:>11.3f}")


if __name__ == "__main__":
    main()
