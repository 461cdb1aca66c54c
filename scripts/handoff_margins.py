#!/usr/bin/env python3
"""Hand-off timing model margins."""

import argparse
import math
import re
import sys

EDGES = ("rise", "fall")
TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall", "rise_transition", "fall_transition")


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


def read_cases(path):
    """Constant ports of an SDC written by write_sdc, by name."""
    cases = {}
    with open(path) as file:
        for line in file:
            if not line.startswith("set_case_analysis"):
                continue
            match = re.fullmatch(r"set_case_analysis ([01]) \[get_ports \{?([^{}\s]+)\}?\]", line.strip())
            if not match:
                raise ValueError(f"{path}: cannot read the line '{line.rstrip()}'")
            cases[match.group(2)] = int(match.group(1))
    return cases


def holds(when, cases):
    """Whether a when condition of ports and their negations, joined by |, holds under the constant ports."""
    for term in when.split("|"):
        term = term.strip()
        port = term.lstrip("!")
        if not re.fullmatch(r"[A-Za-z_]\w*", port) or port not in cases:
            raise ValueError(f"cannot evaluate the condition '{when}' under the constants {cases}")
        if cases[port] == (0 if term.startswith("!") else 1):
            return True
    return False


def pairs(values, option):
    found = {}
    for value in values:
        first, equals, second = value.partition("=")
        if not equals or not first or not second or first in found:
            raise ValueError(f"{option} takes MODE=FILE once a mode, not '{value}'")
        found[first] = second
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
    """Clock-to-output delay shifts by edge, each with the check that set it, that leave an output guard pessimistic.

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
        return {late: ("both", (setup + hold) / 2)}
    return {late: ("setup", setup), early: ("hold", hold)}


def shift_values(line, shift):
    """A values(...) line with every number moved by shift."""
    def moved(match):
        text = match.group(0)
        return f"{float(text) + shift:.{len(text.split('.')[1]) if '.' in text else 5}f}"
    head, quote, rest = line.partition('"')
    return head + quote + re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", moved, rest)


def apply(lines, shifts):
    """The library's lines with each (pin, timing type, condition, table) shift added to its values."""
    out = []
    pin = timing_type = when = table = None
    used = set()
    in_values = False
    for line in lines:
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin = match.group(1)
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            timing_type = match.group(1)
        match = re.match(r'\s*when\s*:\s*"([^"]*)"\s*;', line)
        if match:
            when = match.group(1)
        if re.match(r"\s*timing\(\)\s*\{", line):
            timing_type = when = table = None
        match = re.match(r"\s*(\w+)\([^)]*\)\s*\{", line)
        if match and match.group(1) not in ("pin", "bus", "timing", "cell", "library", "type", "lu_table_template"):
            table = match.group(1)
        key = (pin, timing_type, when, table)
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
    parser.add_argument("--model", required=True, help="the model of both modes before margins")
    parser.add_argument("--netlist-ports", action="append", default=[], help="MODE=FILE, port slacks of the netlist")
    parser.add_argument("--model-ports", action="append", default=[], help="MODE=FILE, port slacks of the model")
    parser.add_argument("--sdc", action="append", default=[], help="MODE=FILE, the hand-off SDC that both were timed with")
    parser.add_argument("--guard", type=float, required=True, help="pessimism left at each port, in ns")
    parser.add_argument("--pessimism", type=float, required=True,
                        help="largest pessimism in ns that a port may keep in the mode that needs the smaller margin")
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sdcs = pairs(args.sdc, "--sdc")
    modes = list(sdcs)
    netlist_files, model_files = pairs(args.netlist_ports, "--netlist-ports"), pairs(args.model_ports, "--model-ports")
    if not modes or set(netlist_files) != set(modes) or set(model_files) != set(modes):
        raise ValueError("expected the netlist's and the model's port slacks and the SDC of the same modes")
    netlist = {mode: read_ports(netlist_files[mode]) for mode in modes}
    model = {mode: read_ports(model_files[mode]) for mode in modes}
    derates = {mode: read_derates(sdcs[mode]) for mode in modes}
    cases = {mode: read_cases(sdcs[mode]) for mode in modes}
    ports = set(netlist[modes[0]])
    for mode in modes:
        if set(netlist[mode]) != ports or set(model[mode]) != ports:
            raise ValueError(f"{mode}: the netlist and the model differ in their ports")

    # Find the tables of each pin, timing type and condition
    with open(args.model) as file:
        lines = file.read().split("\n")
    present = set()
    pin = timing_type = when = None
    for line in lines:
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            pin = match.group(1)
        match = re.match(r"\s*timing_type\s*:\s*(\w+)\s*;", line)
        if match:
            timing_type = match.group(1)
        match = re.match(r'\s*when\s*:\s*"([^"]*)"\s*;', line)
        if match:
            when = match.group(1)
        if re.match(r"\s*timing\(\)\s*\{", line):
            timing_type = when = None
        match = re.match(r"\s*(\w+)\([^)]*\)\s*\{", line)
        if match:
            present.add((pin, timing_type, when, match.group(1)))

    # A pin with conditioned arcs has an arc per mode and is margined in each mode on its own
    conditioned = {key[0] for key in present if key[2] is not None and key[3] in TABLES}
    for port in conditioned:
        if any(key[0] == port and key[1] is not None and key[2] is None and key[3] in TABLES for key in present):
            raise ValueError(f"{args.model}: {port} has arcs with and without a condition")

    def add(port, mode, timing_types, table, shift):
        keys = [key for key in present if key[0] == port and key[1] in timing_types and key[3] == table
                and (key[2] is None if mode is None else key[2] is not None and holds(key[2], cases[mode]))]
        if not keys:
            raise ValueError(f"{args.model}: {port} has no {table} table of {' or '.join(timing_types)}"
                             f"{'' if mode is None else ' in the ' + mode + ' mode'}")
        for key in keys:
            shifts[key] = shift

    # Work out the margins by port and mode
    # A table that serves both modes takes the larger move for pessimism, and the other mode keeps the
    # difference, which must stay within the pessimism allowed less the guard.
    shifts = {}
    notes = []
    conflicts = []
    kept = {mode: (0.0, None) for mode in modes}
    setup_margins, hold_margins, rise_shifts, fall_shifts = [], [], [], []
    for port in sorted(ports):
        direction = netlist[modes[0]][port][0]
        found = {}
        for mode in modes:
            if direction == "input":
                found[mode] = input_margins(port, netlist[mode][port][1], model[mode][port][1], args.guard)
            else:
                found[mode] = output_shifts(port, netlist[mode][port][1], model[mode][port][1], args.guard, derates[mode])
        groups = [(mode, {mode: found[mode]}) for mode in modes] if port in conditioned else [(None, found)]

        for mode, margins in groups:
            chosen = {}
            for key in sorted({key for values in margins.values() for key in values}):
                values = {each: margins[each][key] for each in margins if key in margins[each]}
                if direction == "input":
                    chosen[key] = max(values.values())
                    extra = {each: chosen[key] - value for each, value in values.items()}
                else:
                    roles = {role for role, _ in values.values()}
                    shifts_by_mode = {each: value for each, (_, value) in values.items()}
                    if roles == {"setup"}:
                        chosen[key] = max(shifts_by_mode.values())
                        extra = {each: (chosen[key] - value) * derates[each]["late"]
                                 for each, value in shifts_by_mode.items()}
                    elif roles == {"hold"}:
                        chosen[key] = min(shifts_by_mode.values())
                        extra = {each: (value - chosen[key]) * derates[each]["early"]
                                 for each, value in shifts_by_mode.items()}
                    elif len(values) == 1:
                        chosen[key] = next(iter(shifts_by_mode.values()))
                        extra = {}
                    else:
                        conflicts.append(f"{port}: the {key} edge sets {' and '.join(sorted(roles))} in different modes")
                        continue
                name = " ".join(key) if isinstance(key, tuple) else key
                for each, amount in extra.items():
                    if amount > kept[each][0]:
                        kept[each] = (amount, port)
                    if amount > args.pessimism - args.guard:
                        conflicts.append(f"{port}: the {name} margin leaves the {each} mode {amount + args.guard:.4f} ns "
                                         f"pessimistic")

            label = port if mode is None else f"{port} ({mode})"
            if direction == "input":
                for (check, edge), margin in chosen.items():
                    add(port, mode, (f"{check}_rising", f"{check}_falling"), f"{edge}_constraint", margin)
                    (setup_margins if check == "setup" else hold_margins).append(margin)
                if chosen:
                    notes.append(f"   {label:28} " + " ".join(f"{chosen[key]:+.4f}" if key in chosen else "      -"
                                                              for key in (("setup", "rise"), ("setup", "fall"),
                                                                          ("hold", "rise"), ("hold", "fall"))))
            else:
                for edge, shift in chosen.items():
                    add(port, mode, ("rising_edge", "falling_edge"), f"cell_{edge}", shift)
                    (rise_shifts if edge == "rise" else fall_shifts).append(shift)
                if chosen:
                    notes.append(f"   {label:28} " + " ".join(f"{chosen[edge]:+.4f}" if edge in chosen else "      -"
                                                              for edge in EDGES))
    if conflicts:
        for conflict in conflicts:
            print(f"handoff margins {args.label}: {conflict}", file=sys.stderr)
        raise ValueError(f"{len(conflicts)} tables cannot hold every mode between {-args.pessimism:g} ns and "
                         f"{-args.guard:g} ns of the netlist, e.g. {conflicts[0]}")
    body = apply(lines, shifts)

    # Write the model with its margins in the header
    derate = derates[modes[0]]
    left = "; ".join(f"{mode} up to {amount:.4f} ns ({port})" if port else f"{mode} none"
                     for mode, (amount, port) in kept.items())
    header = [
        "/*",
        f" * {args.label} timing model with on-chip variation margins, modes {', '.join(modes)}",
        " *",
        " * write_timing_model leaves the timing derates of the SDC (cell delays early "
        f"{derate['early']:g}, late {derate['late']:g}) out of",
        " * the check and delay tables below. Each port was timed on this model and on the hand-off netlist under",
        " * the hand-off SDC of each mode, and the tables of every port were moved until its worst setup and hold",
        f" * slack on the model came out {args.guard:g} ns below the netlist's in the mode that needs the larger move.",
        " * Beyond that, the other mode keeps: " + left + ".",
        " * A pin whose arcs differ between the modes has an arc for each, under a when condition on the ports that",
        " * the mode holds constant, and is margined in each mode on its own. Time each mode with those ports held",
        " * by case analysis, as the hand-off SDCs do, or both arcs apply.",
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
          f"pessimism kept beyond the guard: {left}; written to {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"handoff margins: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
