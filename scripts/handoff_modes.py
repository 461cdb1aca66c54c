#!/usr/bin/env python3
"""Hand-off timing model of both modes."""

import argparse
import re
import sys


def pairs(values, option):
    found = []
    for value in values:
        first, equals, second = value.partition("=")
        if not equals or not first or not second:
            raise ValueError(f"{option} takes FIRST=SECOND, not '{value}'")
        found.append((first, second))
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


def read_model(path):
    """The model's lines outside its timing groups, with a mark at the end of each pin, and each pin's timing groups."""
    with open(path) as file:
        lines = file.read().split("\n")
    frame, groups = [], {}
    pin = block = opened = None
    depth = 0
    for line in lines:
        change = line.count("{") - line.count("}")
        if block is not None:
            block.append(line)
            if depth + change == opened:
                groups[pin].append(block)
                block = None
            depth += change
            continue
        match = re.match(r'\s*pin\("([^"]+)"\)\s*\{', line)
        if match:
            if pin is not None:
                raise ValueError(f"{path}: pin {match.group(1)} inside pin {pin}")
            pin, pin_depth = match.group(1), depth
            groups[pin] = []
        elif re.match(r"\s*timing\(\)\s*\{", line):
            if pin is None:
                raise ValueError(f"{path}: a timing group outside a pin")
            block, opened = [line], depth
            depth += change
            continue
        if pin is not None and depth + change == pin_depth:
            frame.append(("pin", pin))
            pin = None
        frame.append(line)
        depth += change
    if block is not None or pin is not None or depth != 0 or not groups:
        raise ValueError(f"{path}: cannot read the model")
    return frame, groups


def shape(block):
    """A timing group with its numbers taken out, and the numbers."""
    text = "\n".join(block)
    numbers = [float(word) for values in re.findall(r'values\("([^"]*)"\)', text) for word in values.split(",")]
    return re.sub(r'values\("[^"]*"\)', "values()", text), numbers


def differ(first, second):
    """Largest difference of two pins' timing groups in ns, or None if they do not have the same tables."""
    if len(first) != len(second):
        return None
    largest = 0.0
    for ours, theirs in zip(first, second):
        (our_shape, our_numbers), (their_shape, their_numbers) = shape(ours), shape(theirs)
        if our_shape != their_shape or len(our_numbers) != len(their_numbers):
            return None
        largest = max([largest] + [abs(a - b) for a, b in zip(our_numbers, their_numbers)])
    return largest


def conditioned(block, cases, other):
    """A timing group that is disabled only where every port that tells the modes apart takes the other mode's value.

    Where those ports are left open, or only some take the other mode's value, both modes' arcs apply."""
    ports = sorted(port for port in cases if cases[port] != other[port])
    when = " | ".join(("" if cases[port] else "!") + port for port in ports)
    sdf = " || ".join(f"{port} == 1'b{cases[port]}" for port in ports)
    indent = re.match(r"\s*", block[1]).group(0)
    for index, line in enumerate(block):
        if re.match(r"\s*timing_type\s*:", line):
            return block[:index + 1] + [f'{indent}when : "{when}";', f'{indent}sdf_cond : "{sdf}";'] + block[index + 1:]
    raise ValueError(f"a timing group without a timing_type: {block[:3]}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--model", action="append", default=[], help="MODE=LIB, the model written under each mode")
    parser.add_argument("--sdc", action="append", default=[], help="MODE=SDC, the hand-off SDC of each mode")
    parser.add_argument("--tolerance", type=float, required=True,
                        help="largest difference in ns of a pin's arcs that both modes share")
    parser.add_argument("--label", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    models = pairs(args.model, "--model")
    sdcs = dict(pairs(args.sdc, "--sdc"))
    if len(models) != 2 or set(sdcs) != {mode for mode, _ in models}:
        raise ValueError("expected a model and an SDC of each of two modes")

    # Read both modes
    (first, first_path), (second, second_path) = models
    frame, first_groups = read_model(first_path)
    second_frame, second_groups = read_model(second_path)
    if frame != second_frame:
        raise ValueError(f"{first_path} and {second_path} differ outside their timing arcs")
    cases = {mode: read_cases(sdcs[mode]) for mode in sdcs}
    if set(cases[first]) != set(cases[second]) or cases[first] == cases[second]:
        raise ValueError(f"the modes must hold the same ports constant at different values, not {cases}")

    # Give a pin an arc per mode where the modes' arcs differ
    split = {}
    for pin in first_groups:
        largest = differ(first_groups[pin], second_groups[pin])
        if largest is None or largest > args.tolerance:
            split[pin] = largest

    # Write the model
    out = []
    for line in frame:
        if not isinstance(line, tuple):
            out.append(line)
            continue
        pin = line[1]
        if pin not in split:
            out.extend(line for block in first_groups[pin] for line in block)
            continue
        for mode, other, groups in ((first, second, first_groups), (second, first, second_groups)):
            out.extend(line for block in groups[pin] for line in conditioned(block, cases[mode], cases[other]))
    with open(args.out, "w") as file:
        file.write("\n".join(out))

    shared = sum(1 for pin in first_groups if first_groups[pin] and pin not in split)
    for pin, largest in sorted(split.items()):
        reason = "other arcs" if largest is None else f"arcs {largest:.5f} ns apart"
        print(f"   {pin}: an arc per mode ({first}: {len(first_groups[pin])}, {second}: {len(second_groups[pin])}; "
              f"{reason})")
    print(f"handoff modes {args.label}: {shared} pins share their arcs within {args.tolerance:g} ns, {len(split)} "
          f"take an arc per mode; written to {args.out}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"handoff modes: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
