#!/usr/bin/env python3
"""Hand-off timing readback beside the sign-off run."""

import argparse
import hashlib
import json
import math
import os
import re
import sys


def digest(path):
    """SHA-256 of a file, as the sign-off report records its inputs."""
    with open(path, "rb") as file:
        return hashlib.sha256(file.read()).hexdigest()


def spef_body(path):
    """A SPEF without its date line, which is all that differs between two extractions of one layout."""
    with open(path, "rb") as file:
        return [line for line in file if not line.startswith(b"*DATE")]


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
    """The setup and hold slack of one readback session."""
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
    """Direction and worst setup and hold slack (None where no path is timed) of each port."""
    ports = {}
    with open(path) as file:
        for line in file:
            words = line.split()
            if len(words) != 4 or words[1] not in ("input", "output"):
                raise ValueError(f"{path}: cannot read the line '{line.rstrip()}'")
            ports[words[0]] = (words[1], *(None if word == "-" else number(word, path) for word in words[2:]))
    if not ports:
        raise ValueError(f"{path}: no ports")
    return ports


def clocked_ports(path):
    """Ports with an input or output delay in a hand-off SDC."""
    with open(path) as file:
        found = set(re.findall(r"^set_(?:input|output)_delay .*\[get_ports \{([^}]+)\}\]$", file.read(), re.M))
    if not found:
        raise ValueError(f"{path}: no port delays")
    return found


def group(name):
    return re.sub(r"\[\d+\]$", "[*]", name)


def compare_ports(args, corners, failures):
    """Lines of the model's port slacks beside the netlist's, by port group and corner."""
    lines = [f"{args.level} timing model ({args.top}_CORNER.lib) against the hand-off netlist, functional mode",
             "Each port with a clocked budget, under the hand-off SDC of its corner. Slack in ns: worst of the",
             "group on the netlist and on the model, and the range of model minus netlist over its ports.", ""]
    for short, name in corners:
        netlist = read_ports(os.path.join(args.results, f"ports_netlist_{short}.txt"))
        model = read_ports(os.path.join(args.results, f"ports_model_{short}.txt"))
        clocked = clocked_ports(os.path.join(args.sdc_dir, f"{args.top}_func_{short}.sdc"))
        groups = {}
        for port in sorted(clocked):
            if port not in netlist or port not in model:
                failures.append(f"{name}: port {port} missing from the netlist's or the model's slacks")
                continue
            for index, side in ((1, "setup"), (2, "hold")):
                ours, theirs = model[port][index], netlist[port][index]
                if (ours is None) != (theirs is None):
                    failures.append(f"{name}: {side} of {port} timed on the {'netlist' if ours is None else 'model'} alone")
                    continue
                if ours is None:
                    continue
                entry = groups.setdefault((netlist[port][0], group(port), side), [])
                entry.append((theirs, ours, ours - theirs, port))
                if abs(ours - theirs) > args.port_bound:
                    failures.append(f"{name}: {side} slack of {port} {ours:.3f} ns on the model, {theirs:.3f} ns on the netlist")
        lines.append(f"{name}")
        lines.append(f"  {'port':24} {'side':6} {'ports':>5} {'netlist':>9} {'model':>9} {'model - netlist':>20}")
        for (direction, label, side), entries in sorted(groups.items()):
            worst_netlist = min(entry[0] for entry in entries)
            worst_model = min(entry[1] for entry in entries)
            low = min(entry[2] for entry in entries)
            high = max(entry[2] for entry in entries)
            lines.append(f"  {label + ' (' + direction[:3] + ')':24} {side:6} {len(entries):5d} {worst_netlist:9.3f} "
                         f"{worst_model:9.3f} {low:+9.3f} to {high:+7.3f}")
        lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--report", required=True, help="the sign-off run's report.json")
    parser.add_argument("--results", required=True, help="folder of the readback sessions' results")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corner", action="append", default=[], help="SHORT=NAME, e.g. slow=slow_1p08V_125C")
    parser.add_argument("--layout", required=True, help="BUILT=HANDOFF: the built GDS, as the report names it, and its copy")
    parser.add_argument("--spef", action="append", default=[], help="HANDOFF=SIGNOFF, one a corner")
    parser.add_argument("--constraints", action="append", default=[], help="an SDC that the report names")
    parser.add_argument("--effective", action="append", default=[],
                        help="HANDOFF=SIGNOFF: the constraints as the timer held them, written as the sign-off run writes them")
    parser.add_argument("--tile-model", action="append", default=[],
                        help="HANDOFF=SIGNED: the tile's hand-off model and the one the top was signed off with")
    parser.add_argument("--tolerance", type=float, default=0.001, help="largest difference in ns")
    parser.add_argument("--sdc-dir", required=True, help="folder of the hand-off SDC")
    parser.add_argument("--top", required=True, help="the level's top module")
    parser.add_argument("--port-bound", type=float, default=0.3,
                        help="largest difference in ns between the model's and the netlist's port slack")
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

    # The sign-off run judged this layout and these constraints
    built, handed = pairs([args.layout], "--layout")[0]
    if built not in inputs:
        failures.append(f"the sign-off report names no {built}")
    elif digest(handed) != inputs[built] or digest(built) != inputs[built]:
        failures.append(f"{handed} is not the GDS that the sign-off run judged ({built})")
    else:
        lines.append(f"layout: {handed} is the GDS that the sign-off run judged (sha256 {inputs[built][:16]})")
    # A committed SDC may have changed since in its comments alone: what counts is the constraints as the timer
    # held them, which both runs write with write_sdc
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
    lines.append(f"constraints: {same} of {len(args.effective)} mode and corner sessions held the same constraints as the "
                 f"sign-off run's (its effective.sdc), before the references were resolved")

    # Parasitics: the flow's extraction against the sign-off run's own
    for handoff, signoff in pairs(args.spef, "--spef"):
        if spef_body(handoff) != spef_body(signoff):
            failures.append(f"{handoff} differs from the sign-off run's extraction {signoff}")
        else:
            lines.append(f"parasitics: {handoff} matches the sign-off run's {signoff} (all but the date)")

    # The tile's hand-off models beside those that the top was signed off with
    for handoff, signed in pairs(args.tile_model, "--tile-model"):
        same = digest(handoff) == digest(signed)
        lines.append(f"tile model: {handoff} {'is the same as' if same else 'differs from'} {signed}, "
                     f"which the top's sign-off run read")

    # Slacks
    lines.append("")
    lines.append(f"{'mode':6} {'corner':16} {'setup':>10} {'sign-off':>10} {'diff':>9}  {'hold':>10} {'sign-off':>10} {'diff':>9}")
    for mode in modes:
        for short, name in corners:
            result = read_result(os.path.join(args.results, f"timing_{mode}_{short}.txt"))
            row = f"{mode:6} {name:16}"
            for side in ("setup", "hold"):
                key = f"{side}_slack_{mode}_{name}_ns"
                if key not in figures:
                    raise ValueError(f"{args.report}: no figure {key}")
                signed = number(figures[key], f"{args.report}: {key}")
                difference = result[side] - signed
                row += f" {result[side]:10.6f} {signed:10.6f} {difference:+9.6f} "
                if abs(difference) > args.tolerance:
                    failures.append(f"{mode} {name} {side} slack {result[side]:.6f} ns, sign-off {signed:.6f} ns")
            lines.append(row.rstrip())
    lines.append(f"(ns; a difference up to {args.tolerance} ns passes"
                 f"{', since the tile models differ' if args.tile_model and args.tolerance > 0.001 else ''})")
    lines.append("")

    # The timing model at the ports
    port_failures = []
    port_lines = compare_ports(args, corners, port_failures)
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
