#!/usr/bin/env python3
"""Hand-off timing read-back beside the sign-off run."""

import argparse
import hashlib
import itertools
import json
import math
import os
import re
import sys


def digest(path):
    """SHA-256 of a file, as the sign-off report records its inputs."""
    with open(path, "rb") as file:
        return hashlib.sha256(file.read()).hexdigest()


def spef_totals(path):
    """Total capacitance of each net of a SPEF, in its capacitance unit, with the unit's scale."""
    names = {}
    totals = {}
    scale = None
    with open(path) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                scale = number(line.split()[1], f"{path}: *C_UNIT")
            elif line.startswith("*D_NET"):
                words = line.split()
                totals[words[1]] = number(words[2], f"{path}: {line.strip()}")
            elif line.startswith("*") and not totals:
                words = line.split()
                if len(words) == 2 and words[0][1:].isdigit():
                    names[words[0]] = words[1]
    if scale is None or not totals:
        raise ValueError(f"{path}: no *C_UNIT or no nets")
    return {names.get(key, key): value for key, value in totals.items()}, scale


def pairs(values, option):
    """FIRST=SECOND arguments as tuples."""
    found = []
    for value in values:
        first, equals, second = value.partition("=")
        if not equals or not first or not second:
            raise ValueError(f"{option} takes FIRST=SECOND, not '{value}'")
        found.append((first, second))
    return found


def number(text, where):
    """A finite number, or an error that names where it stood."""
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise ValueError(f"{where}: cannot read the number '{text}'")
    return value


def read_result(path):
    """The setup and hold slack of one read-back session."""
    slacks = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) != 2 or words[0] not in ("setup", "hold") or words[0] in slacks:
                raise ValueError(f"{path}: cannot read the line '{line.rstrip()}'")
            slacks[words[0]] = number(words[1], path)
    for side in ("setup", "hold"):
        if side not in slacks:
            raise ValueError(f"{path}: no {side} slack")
    return slacks


def read_ports(path):
    """Direction and worst setup and hold slack of each port, None where no path is timed."""
    ports = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) != 6 or words[1] not in ("input", "output") or words[0] in ports:
                raise ValueError(f"{path}: cannot read the line '{line.rstrip()}'")
            slacks = [None if word == "-" else number(word, path) for word in words[2:]]
            worst = [min((slack for slack in pair if slack is not None), default=None) for pair in (slacks[:2], slacks[2:])]
            ports[words[0]] = (words[1], *worst)
    if not ports:
        raise ValueError(f"{path}: no ports")
    return ports


def group(name):
    return re.sub(r"\[\d+\]$", "[*]", name)


def compare_ports(args, modes, corners, failures):
    """Lines of the model's port slacks beside the netlist's, by port group, mode and corner."""
    lines = [f"{args.level} timing model ({args.top}_CORNER.lib) against the hand-off netlist, modes {', '.join(modes)}",
             "Each timed port under the hand-off SDC of its mode and corner. Slack in ns: worst of the group on the",
             "netlist and on the model, and the range of model minus netlist over its ports, which must lie between",
             f"-{args.pessimism:.3f} and 0.", ""]
    for mode, (short, corner) in itertools.product(modes, corners):
        name = f"{mode} {corner}"
        netlist = read_ports(os.path.join(args.results, f"ports_netlist_{mode}_{short}.txt"))
        model = read_ports(os.path.join(args.results, f"ports_model_{mode}_{short}.txt"))
        if set(netlist) != set(model):
            failures.append(f"{name}: the netlist and the model differ in their ports, e.g. {sorted(set(netlist) ^ set(model))[:3]}")
        groups = {}
        for port in sorted(set(netlist) & set(model)):
            for index, side in ((1, "setup"), (2, "hold")):
                ours, theirs = model[port][index], netlist[port][index]
                if (ours is None) != (theirs is None):
                    failures.append(f"{name}: {side} of {port} timed on the {'netlist' if ours is None else 'model'} alone")
                    continue
                if ours is None:
                    continue
                difference = ours - theirs
                groups.setdefault((netlist[port][0], group(port), side), []).append((theirs, ours, difference, port))
                if difference > 0:
                    failures.append(f"{name}: {side} slack of {port} {ours:.6f} ns on the model, {theirs:.6f} ns on the "
                                    f"netlist: {difference:.6f} ns optimistic")
                elif difference < -args.pessimism:
                    failures.append(f"{name}: {side} slack of {port} {ours:.6f} ns on the model, {theirs:.6f} ns on the "
                                    f"netlist: {-difference:.6f} ns pessimistic")
        if not groups:
            failures.append(f"{name}: no port timed on both the netlist and the model")
        lines.append(f"{name}")
        lines.append(f"  {'port':24} {'side':6} {'ports':>5} {'netlist':>9} {'model':>9} {'model - netlist':>20}")
        for (direction, label, side), entries in sorted(groups.items()):
            worst_netlist = min(entry[0] for entry in entries)
            worst_model = min(entry[1] for entry in entries)
            low = min(entries, key=lambda entry: entry[2])
            high = max(entries, key=lambda entry: entry[2])
            lines.append(f"  {label + ' (' + direction[:3] + ')':24} {side:6} {len(entries):5d} {worst_netlist:9.3f} "
                         f"{worst_model:9.3f} {low[2]:+9.3f} to {high[2]:+7.3f}")
        for side in ("setup", "hold"):
            entries = [entry for (direction, label, check), group_entries in groups.items() if check == side
                       for entry in group_entries]
            if entries:
                high = max(entries, key=lambda entry: entry[2])
                low = min(entries, key=lambda entry: entry[2])
                lines.append(f"  {side}: model - netlist from {low[2]:+.6f} ns ({low[3]}) to {high[2]:+.6f} ns ({high[3]})")
        lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, help="the sign-off run's report.json")
    parser.add_argument("--results", required=True, help="folder of the read-back sessions' results")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corner", action="append", default=[], help="SHORT=NAME, e.g. slow=slow_1p08V_125C")
    parser.add_argument("--layout", required=True, help="BUILT=HANDOFF: the built GDS, as the report names it, and its copy")
    parser.add_argument("--spef", action="append", default=[], help="HANDOFF=SIGNOFF, one a corner")
    parser.add_argument("--constraints", action="append", default=[], help="an SDC that the report names")
    parser.add_argument("--effective", action="append", default=[],
                        help="HANDOFF=SIGNOFF: the constraints as the timer held them, written as the sign-off run writes them")
    parser.add_argument("--tile-model", action="append", default=[],
                        help="VIEW=UNMARGINED: a tile view that the top is timed on and the tile's model before margins")
    parser.add_argument("--tolerance", type=float, default=0.001, help="largest difference in ns")
    parser.add_argument("--top", required=True, help="the level's top module")
    parser.add_argument("--pessimism", type=float, required=True,
                        help="largest amount in ns by which a port's slack on the model may fall below the netlist's")
    parser.add_argument("--out", required=True)
    parser.add_argument("--ports-out", required=True)
    args = parser.parse_args()

    modes = args.modes.split()
    corners = pairs(args.corner, "--corner")
    if not modes or not corners:
        raise ValueError("no modes or corners named")
    if len(args.spef) != len(corners) or len(args.constraints) != len(modes) \
            or len(args.effective) != len(modes) * len(corners):
        raise ValueError(f"expected {len(corners)} --spef, {len(modes)} --constraints and "
                         f"{len(modes) * len(corners)} --effective, got {len(args.spef)}, {len(args.constraints)} "
                         f"and {len(args.effective)}")

    lines = [f"{args.level} hand-off timing, read back in OpenSTA on the hand-off files alone",
             f"sign-off run: {args.report}"]
    failures = []

    with open(args.report) as file:
        report = json.load(file)
    figures = report["figures"]
    inputs = report["inputs"]
    lines.append(f"sign-off verdict: {report['verdict']}")

    # Compare the layout and constraints with the sign-off run's
    built, handed = pairs([args.layout], "--layout")[0]
    if built not in inputs:
        failures.append(f"the sign-off report names no {built}")
    elif digest(handed) != inputs[built] or digest(built) != inputs[built]:
        failures.append(f"{handed} is not the GDS that the sign-off run judged ({built})")
    else:
        lines.append(f"layout: {handed} is the GDS that the sign-off run judged (sha256 {inputs[built][:16]})")

    # Compare the constraints as the timer held them
    # A committed SDC may have changed in its comments alone, so both runs' write_sdc output is compared.
    for sdc in args.constraints:
        if sdc not in inputs:
            failures.append(f"the sign-off report names no {sdc}")
        elif digest(sdc) != inputs[sdc]:
            lines.append(f"note: {sdc} has changed since the sign-off run; its constraints are held to the run's below")
    same = 0
    for handoff, signoff in pairs(args.effective, "--effective"):
        with open(handoff) as ours, open(signoff) as theirs:
            if ours.read() != theirs.read():
                failures.append(f"the constraints as the timer held them ({handoff}) differ from the sign-off run's {signoff}")
            else:
                same += 1
    lines.append(f"constraints: {same} of {len(args.effective)} mode and corner sessions on the sign-off run's extraction "
                 f"held the same constraints as the sign-off run's (its effective.sdc), before the references were "
                 f"resolved; with the fill, the register nearest the mean clock arrival can be another")

    # Compare the parasitics with the sign-off run's extraction, which leaves the fill out
    for handoff, signoff in pairs(args.spef, "--spef"):
        filled, filled_scale = spef_totals(handoff)
        unfilled, unfilled_scale = spef_totals(signoff)
        if set(filled) != set(unfilled) or filled_scale != unfilled_scale:
            failures.append(f"{handoff} does not hold the nets and capacitance unit of the sign-off run's {signoff}")
            continue
        total = sum(filled.values()) * filled_scale
        before = sum(unfilled.values()) * unfilled_scale
        if total <= before:
            failures.append(f"{handoff} has no more capacitance than the sign-off run's {signoff}, so it lacks the fill")
        lines.append(f"parasitics: {handoff} holds the fill, {total:.2f} pF on {len(filled)} nets against "
                     f"{before:.2f} pF in the sign-off run's {signoff} (+{100 * (total / before - 1):.1f}%)")

    # Compare the tile views with the tile's models before margins and with the sign-off run's
    for view, unmargined in pairs(args.tile_model, "--tile-model"):
        if digest(view) != digest(unmargined):
            failures.append(f"{view} is not the tile's timing model before margins ({unmargined})")
        else:
            lines.append(f"tile view: {view} is the tile's timing model before margins ({unmargined})")
        if view not in inputs:
            failures.append(f"the sign-off report names no {view}")
        elif digest(view) != inputs[view]:
            lines.append(f"note: the sign-off run read another {view} (sha256 {inputs[view][:16]}), so the slacks "
                         f"through the tiles may differ from its own")

    # Compare the slacks without the fill with the sign-off run's, and hold those with the fill to zero
    lines.append("")
    lines.append(f"{'mode':6} {'corner':16} {'side':5} {'filled':>10} {'unfilled':>10} {'sign-off':>10} {'diff':>9}")
    for mode in modes:
        for short, name in corners:
            filled = read_result(os.path.join(args.results, f"timing_{mode}_{short}.txt"))
            unfilled = read_result(os.path.join(args.results, f"unfilled_{mode}_{short}.txt"))
            for side in ("setup", "hold"):
                key = f"{side}_slack_{mode}_{name}_ns"
                if key not in figures:
                    raise ValueError(f"{args.report}: no figure {key}")
                signed = number(figures[key], f"{args.report}: {key}")
                difference = unfilled[side] - signed
                lines.append(f"{mode:6} {name:16} {side:5} {filled[side]:10.6f} {unfilled[side]:10.6f} {signed:10.6f} "
                             f"{difference:+9.6f}")
                if abs(difference) > args.tolerance:
                    failures.append(f"{mode} {name} {side} slack without the fill {unfilled[side]:.6f} ns, "
                                    f"sign-off {signed:.6f} ns")
                if filled[side] < 0:
                    failures.append(f"{mode} {name} {side} slack with the fill {filled[side]:.6f} ns")
    lines.append(f"(ns; filled on the hand-off files, unfilled on the sign-off run's extraction; a difference up to "
                 f"{args.tolerance} ns from the sign-off run passes, and no filled slack may be negative)")
    lines.append("")

    # Hold the timing models to the netlist
    port_failures = []
    port_lines = compare_ports(args, modes, corners, port_failures)
    for failure in port_failures:
        port_lines.append(f"FAIL: {failure}")
    port_lines.append(f"result: {'FAIL' if port_failures else 'PASS'}")
    with open(args.ports_out, "w") as file:
        file.write("\n".join(port_lines) + "\n")
    print("\n".join(port_lines))
    lines.append(f"timing model at the ports: {'FAIL' if port_failures else 'PASS'}, in {args.ports_out}")
    failures.extend(port_failures)

    for failure in failures:
        lines.append(f"FAIL: {failure}")
    lines.append(f"result: {'FAIL' if failures else 'PASS'}")
    with open(args.out, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError, json.JSONDecodeError) as error:
        print(f"handoff summary: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
