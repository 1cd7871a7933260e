#!/usr/bin/env python3
"""Port timing of the block's Liberty model against the block's own timing."""

import argparse
import re
import sys

INTERFACES = ("dma_in", "dma_out", "thermal", "visible", "fused", "reg", "bist")


def fail(message):
    sys.exit(f"port_model: {message}")


def read_constraints(sdc_path):
    """Return the clock, derate, drive and load lines, and the port budgets, of the hand-off SDC."""
    kept = []
    budgets = {}
    delay = re.compile(r"^set_(input|output)_delay\s+(-?[\d.]+)\s+-clock\s+\[get_clocks\s+\{(\w+)\}\]\s+-(min|max)\b.*"
                       r"\[get_ports\s+\{([^}]+)\}\]\s*$")
    with open(sdc_path) as handle:
        for line in handle:
            if line.startswith(("create_clock", "set_clock_uncertainty", "set_propagated_clock", "set_timing_derate",
                                "set_driving_cell", "set_load")):
                kept.append(line.rstrip("\n"))
            elif line.startswith(("set_input_delay", "set_output_delay")):
                match = delay.match(line)
                if not match:
                    fail(f"can't read this line of {sdc_path}: {line.strip()}")
                kind, value, clock, side, port = match.groups()
                budgets.setdefault(port, {})[(kind, side)] = (clock, float(value))
    for command in ("create_clock", "set_timing_derate", "set_driving_cell", "set_load"):
        if not any(line.startswith(command) for line in kept):
            fail(f"{sdc_path} has no {command}")
    if not budgets:
        fail(f"no port delay in {sdc_path}")
    return kept, budgets


def read_report(report_path, view, corner):
    """Return the clock references and the slack of each interface from a port report."""
    references = {}
    slacks = {}
    with open(report_path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] != "port:":
                continue
            if fields[2] == "reference" and fields[1] == corner and len(fields) == 12:
                references[fields[3]] = {"mean": float(fields[5]), "late": float(fields[7]), "early": float(fields[9])}
            elif fields[1] == view and fields[2] == corner and len(fields) == 10 and fields[6] == "setup":
                slacks[(fields[3], fields[4])] = (int(fields[5]), float(fields[7]), float(fields[9]))
            else:
                fail(f"can't read this line of {report_path}: {line.strip()}")
    if not slacks:
        fail(f"{report_path} has no {view} figures at {corner}")
    return references, slacks


def read_ports(lib_path):
    """Return [(name, direction, range)] of the model's ports, with None as the range of a scalar."""
    text = open(lib_path).read()
    types = {name: (int(high), int(low)) for name, high, low in
             re.findall(r'type \("(\w+)"\) \{[^}]*?bit_from : (\d+);\s*bit_to : (\d+);', text)}
    ports = []
    for name, kind in re.findall(r'^    bus\("(\w+)"\) \{\n\s*bus_type : (\w+);', text, re.M):
        direction = re.search(r'bus\("' + name + r'"\) \{\n\s*bus_type : \w+;\n\s*direction : (\w+);', text).group(1)
        ports.append((name, direction, types[kind]))
    for name, direction in re.findall(r'^    pin\("(\w+)"\) \{\n\s*direction : (\w+);', text, re.M):
        ports.append((name, direction, None))
    if not ports:
        fail(f"no port in {lib_path}")
    return ports


def write_wrapper(ports, path):
    """Write a top that holds the model alone, each pin on a port of its own name."""
    lines = [f"module simancas_tvf_wrapper ({', '.join(name for name, _, _ in ports)});"]
    for name, direction, bits in ports:
        width = f" [{bits[0]}:{bits[1]}]" if bits else ""
        lines.append(f"  {direction}{width} {name};")
    connections = ", ".join(f".{name}({name})" for name, _, _ in ports)
    lines.append(f"  simancas_tvf u_block ({connections});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_wrapper_sdc(kept, budgets, references, path):
    """Write the block's constraints for the wrapper, with each budget counted from its clock reference.

    Without references every input gets a zero delay and no output a delay, to time the drivers alone.
    """
    lines = kept + [
        "# The model's arcs carry the block's derates already",
        "set_timing_derate -cell_delay -early 1.0 [get_cells u_block]",
        "set_timing_derate -cell_delay -late 1.0 [get_cells u_block]",
    ]
    for port, delays in sorted(budgets.items()):
        for (kind, side), (clock, value) in sorted(delays.items()):
            if references is None:
                if kind == "input":
                    lines.append(f"set_input_delay 0.0 -clock [get_clocks {{{clock}}}] -{side} -add_delay "
                                 f"[get_ports {{{port}}}]")
                continue
            if clock not in references:
                fail(f"the port report gives no reference for {clock}")
            reference = references[clock]
            # Count each budget from the reference's late arrival for setup and its early one for hold, as sign-off does
            arrival = reference["late" if side == "max" else "early"]
            delay = value + arrival if kind == "input" else value - arrival
            lines.append(f"set_{kind}_delay {delay:.4f} -clock [get_clocks {{{clock}}}] -{side} -add_delay "
                         f"[get_ports {{{port}}}]")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def compare(block_report, model_report, corner, tolerance):
    """Print the block's slack beside the model's and fail where the model reads better."""
    _, block = read_report(block_report, "block", corner)
    _, model = read_report(model_report, "model", corner)
    missing = sorted(set(block) ^ set(model))
    if missing:
        fail(f"the block and model reports differ in their interfaces: {missing}")
    print(f"port_model: {corner}, model against block, slack in ns")
    print(f"port_model: {'interface':<12} {'ports':>5} {'block setup':>12} {'model setup':>12} "
          f"{'block hold':>11} {'model hold':>11}")
    optimistic = []
    for key in sorted(block):
        count, block_setup, block_hold = block[key]
        _, model_setup, model_hold = model[key]
        print(f"port_model: {key[0] + ' ' + key[1][:3]:<12} {count:>5} {block_setup:>12.3f} {model_setup:>12.3f} "
              f"{block_hold:>11.3f} {model_hold:>11.3f}")
        for check, block_slack, model_slack in (("setup", block_setup, model_setup), ("hold", block_hold, model_hold)):
            if model_slack > block_slack + tolerance:
                optimistic.append(f"{key[0]} {key[1]} {check} {model_slack - block_slack:+.3f} ns")
    if optimistic:
        fail(f"the {corner} model reads better than the block by more than {tolerance * 1000:.0f} ps: "
             + ", ".join(optimistic))
    print(f"port_model: {corner} model is no better than the block anywhere, within {tolerance * 1000:.0f} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=("wrap", "compare"))
    parser.add_argument("--corner", required=True)
    parser.add_argument("--lib", help="the model, for wrap")
    parser.add_argument("--sdc", help="the hand-off SDC in functional mode, for wrap")
    parser.add_argument("--report", help="the block's port report; wrap without it times the drivers alone")
    parser.add_argument("--model-report", help="the model's port report, for compare")
    parser.add_argument("--out", help="prefix of the wrapper's netlist and SDC, for wrap")
    parser.add_argument("--tolerance", type=float, default=0.005, help="in ns")
    arguments = parser.parse_args()

    if arguments.step == "wrap":
        if not (arguments.lib and arguments.sdc and arguments.out):
            fail("wrap needs --lib, --sdc and --out")
        kept, budgets = read_constraints(arguments.sdc)
        references = None
        if arguments.report:
            references, _ = read_report(arguments.report, "block", arguments.corner)
        ports = read_ports(arguments.lib)
        names = {name for name, _, _ in ports}
        unknown = sorted({re.sub(r"\[\d+\]$", "", port) for port in budgets} - names)
        if unknown:
            fail(f"the SDC budgets ports that the model lacks: {unknown}")
        write_wrapper(ports, arguments.out + ".v")
        write_wrapper_sdc(kept, budgets, references, arguments.out + ".sdc")
        print(f"port_model: wrote {arguments.out}.v and {arguments.out}.sdc for {len(ports)} ports")
    else:
        if not (arguments.report and arguments.model_report):
            fail("compare needs --report and --model-report")
        compare(arguments.report, arguments.model_report, arguments.corner, arguments.tolerance)


if __name__ == "__main__":
    main()
