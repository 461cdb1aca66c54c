#!/usr/bin/env python3
"""Hand-off timing model margins."""

import argparse
import math
import re
import sys

EDGES = ("rise", "fall")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise ValueError(f"{where}: cannot read the number '{text}'")
    return value


def read_ports(path):
    """Direction and slacks of each port: setup on a rising and a falling edge, then hold (None without a path)."""
    ports = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) != 6 or words[1] not in ("input", "output") or words[0] in ports:
                raise ValueError(f"{path}: cannot read the line '{line.rstrip()}'")
            slacks = [None if word == "-" else number(word, path) for word in words[2:]]
            ports[words[0]] = (words[1], {"setup": dict(zip(EDGES, slacks[:2])), "hold": dict(zip(EDGES, slacks[2:]))})
    if not ports:
        raise ValueError(f"{path}: no ports")
    return ports


def read_derates(path):
    """Early and late cell delay derates of an SDC written by write_sdc."""
    derates = {}
    with open(path) as file:
        for line in file:
            if not line.startswith("set_timing_derate"):
                continue
            words = line.split()
            if len(words) == 3 and words[1] in ("-early", "-late"):
                kind = "all"
            elif len(words) == 4 and words[1] in ("-early", "-late") and words[2] in ("-cell_delay", "-net_delay"):
                kind = words[2]
            else:
                raise ValueError(f"{path}: cannot read the derate '{line.rstrip()}'")
            derates[(words[1][1:], kind)] = number(words[-1], path)
    found = {}
    for side in ("early", "late"):
        found[side] = derates.get((side, "-cell_delay"), derates.get((side, "all")))
        if found[side] is None:
            raise ValueError(f"{path}: no {side} cell delay derate")
    return found


def input_margins(port, netlist, model, guard):
    """Setup and hold constraint margins of an input, by check and edge, that leave it guard pessimistic.

    Where the model times other edges than the netlist (a reset port under a path delay budget), the worst
    edges are compared and every edge of the model takes the same margin."""
    margins = {}
    for check in ("setup", "hold"):
        ours = {edge: slack for edge, slack in model[check].items() if slack is not None}
        theirs = {edge: slack for edge, slack in netlist[check].items() if slack is not None}
        if bool(ours) != bool(theirs):
            raise ValueError(f"{check} of {port} timed on the {'netlist' if theirs else 'model'} alone")
        if set(ours) == set(theirs):
            for edge in ours:
                margins[(check, edge)] = ours[edge] - theirs[edge] + guard
        else:
            for edge in ours:
                margins[(check, edge)] = min(ours.values()) - min(theirs.values()) + guard
    return margins


def output_shifts(port, netlist, model, guard, derates):
    """Clock-to-output delay shifts by edge that leave an output guard pessimistic.

    The setup side of the netlist's latest edge and the hold side of its earliest set the two delay tables. One
    table serves both sides of its edge, so an output whose latest and earliest arrivals share an edge cannot be
    margined this way."""
    for check in ("setup", "hold"):
        for edge in EDGES:
            if (model[check][edge] is None) != (netlist[check][edge] is None):
                raise ValueError(f"{check} of {port} on a {edge} edge timed on the netlist or the model alone")
    timed = [edge for edge in EDGES if netlist["setup"][edge] is not None and netlist["hold"][edge] is not None]
    if not timed:
        return {}
    late = min(timed, key=lambda edge: netlist["setup"][edge])
    early = min(timed, key=lambda edge: netlist["hold"][edge])
    if late == early and len(timed) > 1:
        raise ValueError(f"{port}: the latest and earliest arrival are both on a {late} edge, which one delay table "
                         f"cannot hold pessimistic for setup and hold")
    setup = (model["setup"][late] - netlist["setup"][late] + guard) / derates["late"]
    hold = -(model["hold"][early] - netlist["hold"][early] + guard) / derates["early"]
    if late == early:
        if setup > hold:
            raise ValueError(f"{port}: no {late} delay keeps both setup and hold pessimistic")
        return {late: (setup + hold) / 2}
    return {late: setup, early: hold}


def shift_values(line, shift):
    """A values(...) line with every number moved by shift."""
    def moved(match):
        text = match.group(0)
        return f"{float(text) + shift:.{len(text.split('.')[1]) if '.' in text else 5}f}"
    head, quote, rest = line.partition('"')
    return head + quote + re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", moved, rest)


def apply(lines, shifts):
    """The library's lines with each (pin, timing type, table) shift added to its values."""
    out = []
    pin = timing_type = table = None
    used = set()
    in_values = False
    for line in lines:
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin = match.group(1)
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            timing_type = match.group(1)
        if re.match(r"\s*timing\(\)\s*\{", line):
            timing_type = table = None
        match = re.match(r"\s*(\w+)\([^)]*\)\s*\{", line)
        if match and match.group(1) not in ("pin", "bus", "timing", "cell", "library", "type", "lu_table_template"):
            table = match.group(1)
        key = (pin, timing_type, table)
        if re.match(r"\s*values\(", line) or in_values:
            if key in shifts:
                line = shift_values(line, shifts[key])
                used.add(key)
            in_values = not line.rstrip().endswith(");")
        out.append(line)
    missing = sorted(set(shifts) - used)
    if missing:
        raise ValueError(f"no table in the model for {len(missing)} margins, e.g. {missing[:3]}")
    return out


def span(values):
    return f"{min(values):+.3f} to {max(values):+.3f}" if values else "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", required=True, help="the model as write_timing_model wrote it")
    parser.add_argument("--netlist-ports", required=True, help="port slacks of the hand-off netlist")
    parser.add_argument("--model-ports", required=True, help="port slacks of the model")
    parser.add_argument("--sdc", required=True, help="the hand-off SDC that both were timed with")
    parser.add_argument("--guard", type=float, required=True, help="pessimism left at each port, in ns")
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    netlist = read_ports(args.netlist_ports)
    model = read_ports(args.model_ports)
    derates = read_derates(args.sdc)
    if set(netlist) != set(model):
        raise ValueError(f"the netlist and the model differ in their ports: {sorted(set(netlist) ^ set(model))[:5]}")

    # Find the tables of each pin and timing type
    with open(args.model) as file:
        lines = file.read().split("\n")
    present = set()
    pin = timing_type = None
    for line in lines:
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin = match.group(1)
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            timing_type = match.group(1)
        if re.match(r"\s*timing\(\)\s*\{", line):
            timing_type = None
        match = re.match(r"\s*(\w+)\([^)]*\)\s*\{", line)
        if match:
            present.add((pin, timing_type, match.group(1)))

    def add(port, timing_types, table, shift):
        keys = [(port, timing_type, table) for timing_type in timing_types if (port, timing_type, table) in present]
        if not keys:
            raise ValueError(f"{args.model}: {port} has no {table} table of {' or '.join(timing_types)}")
        for key in keys:
            shifts[key] = shift

    # Work out the margins by port
    shifts = {}
    notes = []
    setup_margins, hold_margins, rise_shifts, fall_shifts = [], [], [], []
    for port in sorted(netlist):
        direction = netlist[port][0]
        if direction == "input":
            margins = input_margins(port, netlist[port][1], model[port][1], args.guard)
            for (check, edge), margin in margins.items():
                add(port, (f"{check}_rising", f"{check}_falling"), f"{edge}_constraint", margin)
                (setup_margins if check == "setup" else hold_margins).append(margin)
            if margins:
                notes.append(f"   {port:28} " + " ".join(f"{margins[key]:+.4f}" if key in margins else "      -"
                                                          for key in (("setup", "rise"), ("setup", "fall"),
                                                                      ("hold", "rise"), ("hold", "fall"))))
        else:
            edges = output_shifts(port, netlist[port][1], model[port][1], args.guard, derates)
            for edge, shift in edges.items():
                add(port, ("rising_edge", "falling_edge"), f"cell_{edge}", shift)
                (rise_shifts if edge == "rise" else fall_shifts).append(shift)
            if edges:
                notes.append(f"   {port:28} " + " ".join(f"{edges[edge]:+.4f}" if edge in edges else "      -"
                                                          for edge in EDGES))
    body = apply(lines, shifts)

    # Write the model with its margins in the header
    header = [
        "/*",
        f" * {args.label} timing model with on-chip variation margins",
        " *",
        " * write_timing_model leaves the timing derates of the SDC (cell delays early "
        f"{derates['early']:g}, late {derates['late']:g}) out of",
        " * the check and delay tables below. Each port was timed on this model and on the hand-off netlist under",
        " * the same hand-off SDC, and the tables of every port were moved until its worst setup and hold slack on",
        f" * the model came out {args.guard:g} ns below the netlist's.",
        " *",
        f" * Setup constraints of the inputs: {span(setup_margins)} ns",
        f" * Hold constraints of the inputs: {span(hold_margins)} ns",
        f" * cell_rise of the clock-to-output arcs: {span(rise_shifts)} ns",
        f" * cell_fall of the clock-to-output arcs: {span(fall_shifts)} ns",
        " *",
        " * One delay table serves both setup and hold of an output edge, so the edge that sets the output's setup",
        " * slack in the netlist is moved for setup and the other edge for hold.",
        " *",
        " * Added to each table (ns): inputs setup rise, setup fall, hold rise, hold fall; outputs cell_rise, cell_fall",
        *[" *" + note for note in notes],
        " */",
    ]
    with open(args.out, "w") as file:
        file.write("\n".join(header + body))
    print(f"handoff margins {args.label}: {len(shifts)} tables moved; input setup {span(setup_margins)} ns, "
          f"hold {span(hold_margins)} ns; output rise {span(rise_shifts)} ns, fall {span(fall_shifts)} ns; "
          f"written to {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"handoff margins: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
