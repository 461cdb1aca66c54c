#!/usr/bin/env python3
"""SRAM abstract for antenna repair"""

# OpenROAD's antenna checker leaves out a macro pin's own metal (ANTENNAPARTIALMETALAREA), so a net into an
# SRAM input can pass check_antennas while the layout breaks the rule. This copy lowers each such input's gate
# area from g to g - P/R, with P the pin's own metal and R the cumulative ratio limit. The checker's ratio W/g'
# of the routed metal W then crosses R exactly where the layout's ratio (W + P)/g does.

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--tech", required=True, help="technology LEF with the antenna rules")
parser.add_argument("--lef", required=True, help="SRAM LEF of the kit")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(message):
    sys.exit(f"sram_antenna_lef: {message}")


# Read the cumulative ratio limit of the routing layers
with open(args.tech) as file:
    tech = file.read()
limits = set()
for name, body in re.findall(r"^\s*LAYER (\S+)\s*$(.*?)^\s*END \1\b", tech, re.M | re.S):
    if re.search(r"TYPE\s+ROUTING", body):
        for value in re.findall(r"ANTENNACUMAREARATIO\s+([\d.]+)", body):
            limits.add(float(value))
if len(limits) != 1:
    fail(f"expected one ANTENNACUMAREARATIO on the routing layers of {args.tech}, found {sorted(limits)}")
limit = limits.pop()
print(f"sram_antenna_lef: cumulative ratio limit {limit:g} from {args.tech}")

# Lower the gate area of each input with metal of its own
with open(args.lef) as file:
    text = file.read()
lowered = []
kept = []


def adjust(match):
    name, body = match.group(1), match.group(2)
    if not re.search(r"DIRECTION INPUT", body):
        return match.group(0)
    metal = sum(float(value) for value in re.findall(r"ANTENNAPARTIALMETALAREA ([\d.]+)", body))
    gates = re.findall(r"ANTENNAGATEAREA ([\d.]+)", body)
    if metal == 0 or not gates:
        return match.group(0)
    if len(gates) != 1:
        kept.append((name, "several gate areas"))
        return match.group(0)
    gate = float(gates[0])
    area = gate - metal / limit
    if area <= 0:
        kept.append((name, f"its own ratio {metal / gate:.1f} exceeds the limit"))
        return match.group(0)
    lowered.append((name, gate, area, metal / gate))
    body = re.sub(r"ANTENNAGATEAREA [\d.]+", f"ANTENNAGATEAREA {area:.6f}", body)
    return f"PIN {name}{body}END {name}"


text = re.sub(r"PIN (\S+)(.*?)END \1(?=\s)", adjust, text, flags=re.S)
if not lowered:
    fail(f"no input of {args.lef} has metal of its own")

# Write the copy
header = (f"# Run-time copy of {args.lef}, written by scripts/sram_antenna_lef.py for antenna repair.\n"
          f"# ANTENNAGATEAREA of {len(lowered)} inputs lowered by ANTENNAPARTIALMETALAREA / {limit:g}.\n")
with open(args.out, "w") as file:
    file.write(header + text)
worst = max(lowered, key=lambda item: item[3])
print(f"sram_antenna_lef: {len(lowered)} inputs lowered, largest own ratio {worst[3]:.1f} ({worst[0]}, "
      f"{worst[1]:g} to {worst[2]:.4f} um2)")
for name, reason in kept:
    print(f"sram_antenna_lef: {name} kept as it is, {reason}")
print(f"sram_antenna_lef: wrote {args.out}")
