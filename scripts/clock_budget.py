#!/usr/bin/env python3
"""Clock latency budget of both levels.

Usage: clock_budget.py LIBERTY_DIR
"""

import argparse
import bisect
import re
import sys
from pathlib import Path

CORNERS = {
    "slow": "sg13g2_stdcell_slow_1p08V_125C.lib",
    "fast": "sg13g2_stdcell_fast_1p32V_m40C.lib",
}

# The flow's clock wire parasitics (the platform's set_wire_rc -clock), in kOhm/um and pF/um
WIRE_R = 2.48603e-3
WIRE_C = 1.44812e-4

# Input slew at each level's clock pin, ns: the top's clock input is ideal, and a tile pin is driven by a buf_8
PIN_SLEW = 0.05

# Clock pin of a register of either level
REGISTER = ("sg13g2_sdfrbpq_1", "CLK")

# The top's trunk from its clock pin to the channel between the tile rows, and what lies below a clock gate
TOP_TRUNK = [
    ("root buffer above the pin", "sg13g2_buf_16", "A", "X", [("sg13g2_buf_16", "A", 4)], 300, 191),
    ("trunk buffer, channel between the tile columns", "sg13g2_buf_16", "A", "X", [("sg13g2_buf_16", "A", 1)], 191, 191),
    ("trunk buffer at the channel between the tile rows", "sg13g2_buf_16", "A", "X",
     [("sg13g2_buf_16", "A", 6)], 800, 240),
    ("trunk buffer, channel between the tile columns", "sg13g2_buf_16", "A", "X", [("sg13g2_buf_16", "A", 1)], 212, 212),
]
GATED = [
    ("clock gate among its registers", "sg13g2_slgcp_1", "CLK", "GCLK", [("sg13g2_buf_16", "A", 2)], 10, 5),
    ("upper buffer beside the gate", "sg13g2_buf_16", "A", "X", [("sg13g2_buf_8", "A", 6)], 600, 200),
    ("leaf buffer", "sg13g2_buf_8", "A", "X", [REGISTER + (8,)], 80, 30),
]

# Plans: each path is a list of stages (label, cell, input pin, output pin, loads, wire, far), where loads is a
# list of (cell, pin, count), wire the net's total length and far its length to the farthest pin, in um.
# The tile is 499.2 x 332.64 um with its clock pin at the middle of its south edge. The top's plan follows the
# floorplan of the specification's section Floorplan: its clock pin in the gap of the south element SRAM row,
# the engine strip 1,000 to 1,200 um north of it.
PLANS = {
    "bsc_tile": {
        "lane, back and front registers": [
            ("root buffer at the pin", "sg13g2_buf_16", "A", "X",
             [("sg13g2_slgcp_1", "CLK", 4), ("sg13g2_sdfrbpq_1", "CLK", 2)], 800, 440),
            ("clock gate at its registers' centre", "sg13g2_slgcp_1", "CLK", "GCLK",
             [("sg13g2_buf_8", "A", 2)], 10, 5),
            ("upper buffer beside the gate", "sg13g2_buf_8", "A", "X", [("sg13g2_buf_8", "A", 6)], 400, 150),
            ("leaf buffer", "sg13g2_buf_8", "A", "X", [REGISTER + (8,)], 80, 30),
        ],
        "epoch registers (two gates)": [
            ("root buffer at the pin", "sg13g2_buf_16", "A", "X",
             [("sg13g2_slgcp_1", "CLK", 4), ("sg13g2_sdfrbpq_1", "CLK", 2)], 800, 440),
            ("front gate beside the epoch gate", "sg13g2_slgcp_1", "CLK", "GCLK",
             [("sg13g2_slgcp_1", "CLK", 1), ("sg13g2_buf_8", "A", 1)], 15, 8),
            ("epoch gate", "sg13g2_slgcp_1", "CLK", "GCLK", [("sg13g2_buf_8", "A", 2)], 10, 5),
            ("upper buffer beside the gate", "sg13g2_buf_8", "A", "X", [("sg13g2_buf_8", "A", 6)], 400, 150),
            ("leaf buffer", "sg13g2_buf_8", "A", "X", [REGISTER + (8,)], 80, 30),
        ],
    },
    "bsc_top": {
        "engine strip, gated registers": TOP_TRUNK + [
            ("trunk buffer, north feeder strip", "sg13g2_buf_16", "A", "X", [("sg13g2_buf_16", "A", 3)], 400, 280),
            ("trunk buffer at the engine strip's hub", "sg13g2_buf_16", "A", "X",
             [("sg13g2_buf_16", "A", 2)], 20, 10),
            ("branch buffer of the strip's gates", "sg13g2_buf_16", "A", "X", [("sg13g2_buf_16", "A", 3)], 900, 450),
            ("cluster buffer of eight gates", "sg13g2_buf_16", "A", "X", [("sg13g2_slgcp_1", "CLK", 7)], 400, 150),
        ] + GATED,
        "north feeder strip, gated registers": TOP_TRUNK + [
            ("trunk buffer at the north strip's hub", "sg13g2_buf_16", "A", "X", [("sg13g2_buf_16", "A", 3)], 400, 280),
            ("branch buffer of the strip's gates", "sg13g2_buf_16", "A", "X", [("sg13g2_buf_16", "A", 4)], 1600, 800),
            ("cluster buffer of eight gates", "sg13g2_buf_16", "A", "X", [("sg13g2_slgcp_1", "CLK", 8)], 400, 150),
        ] + GATED,
        "north feeder strip, free registers": TOP_TRUNK + [
            ("trunk buffer at the north strip's hub", "sg13g2_buf_16", "A", "X", [("sg13g2_buf_16", "A", 3)], 400, 280),
            ("branch buffer of the strip's registers", "sg13g2_buf_16", "A", "X", [("sg13g2_buf_16", "A", 2)], 800, 400),
            ("upper buffer", "sg13g2_buf_16", "A", "X", [("sg13g2_buf_8", "A", 6)], 600, 200),
            ("leaf buffer", "sg13g2_buf_8", "A", "X", [REGISTER + (8,)], 80, 30),
        ],
        "tile clock pins": TOP_TRUNK[:3] + [
            ("branch buffer of the tiles", "sg13g2_buf_16", "A", "X", [("sg13g2_buf_8", "A", 2)], 40, 20),
            ("tree buffer at two tile pins", "sg13g2_buf_8", "A", "X", [("sg13g2_buf_16", "A", 2)], 560, 280),
        ],
        "SRAM clock pins": TOP_TRUNK[:1] + [
            ("branch buffer of the SRAMs", "sg13g2_buf_16", "A", "X", [("sg13g2_buf_16", "A", 3)], 1300, 1180),
            ("buffer of a row of SRAM pins", "sg13g2_buf_16", "A", "X", [("sg13g2_buf_16", "A", 2)], 900, 450),
        ],
    },
}


class Library:
    """The rising arcs and input pin capacitances of the cells that the plans name, from one Liberty file."""

    def __init__(self, path):
        text = path.read_text()
        self.cells = {}
        names = {stage[1] for plan in PLANS.values() for path in plan.values() for stage in path}
        names |= {load[0] for plan in PLANS.values() for path in plan.values() for stage in path for load in stage[4]}
        for name in names:
            start = text.find(f"cell ({name})")
            if start < 0:
                start = text.find(f'cell ("{name}")')
            if start < 0:
                raise SystemExit(f"clock_budget: no cell {name} in {path}")
            end = text.find("\n  cell (", start + 1)
            self.cells[name] = text[start:end if end > 0 else len(text)]

    def capacitance(self, cell, pin):
        body = self.pin_body(cell, pin)
        match = re.search(r"\n\s*capacitance : ([0-9.eE+-]+);", body)
        if not match:
            raise SystemExit(f"clock_budget: no capacitance on {cell}/{pin}")
        return float(match.group(1))

    def pin_body(self, cell, pin):
        text = self.cells[cell]
        match = re.search(r"\n\s*pin \(\"?%s\"?\) \{" % re.escape(pin), text)
        if not match:
            raise SystemExit(f"clock_budget: no pin {pin} on {cell}")
        return block(text, match.end() - 1)

    def arc(self, cell, input_pin, output_pin, slew, load):
        """Rising delay and output slew of a rising arc, at an input slew and a load."""
        body = self.pin_body(cell, output_pin)
        for timing in re.finditer(r"timing \(\) \{", body):
            text = block(body, timing.end() - 1)
            if not re.search(r'related_pin : "%s";' % re.escape(input_pin), text):
                continue
            if re.search(r"timing_type : (setup|hold|recovery|removal|min_pulse)", text):
                continue
            return self.table(text, "cell_rise", slew, load), self.table(text, "rise_transition", slew, load)
        raise SystemExit(f"clock_budget: no arc {input_pin} to {output_pin} on {cell}")

    @staticmethod
    def table(text, name, slew, load):
        match = re.search(name + r" \(\w+\) \{\s*index_1 \(\"([^\"]+)\"\);\s*index_2 \(\"([^\"]+)\"\);\s*values \((.*?)\);",
                          text, re.S)
        if not match:
            raise SystemExit(f"clock_budget: no {name} table")
        rows = [float(v) for v in match.group(1).split(",")]
        cols = [float(v) for v in match.group(2).split(",")]
        values = [[float(v) for v in row.split(",")] for row in re.findall(r"\"([^\"]+)\"", match.group(3))]
        return interpolate(rows, cols, values, slew, load)


def block(text, start):
    """The text between the brace at start and the brace that closes it."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise SystemExit("clock_budget: unbalanced braces in the Liberty file")


def interpolate(rows, cols, values, x, y):
    """Bilinear interpolation, extrapolating linearly beyond the table's edges."""
    i = min(max(bisect.bisect_left(rows, x) - 1, 0), len(rows) - 2)
    j = min(max(bisect.bisect_left(cols, y) - 1, 0), len(cols) - 2)
    tx = (x - rows[i]) / (rows[i + 1] - rows[i])
    ty = (y - cols[j]) / (cols[j + 1] - cols[j])
    low = values[i][j] + (values[i][j + 1] - values[i][j]) * ty
    high = values[i + 1][j] + (values[i + 1][j + 1] - values[i + 1][j]) * ty
    return low + (high - low) * tx


def walk(library, path):
    """Delay of each stage of a path and the path's total, from the level's clock pin."""
    slew = PIN_SLEW
    stages = []
    for label, cell, input_pin, output_pin, loads, wire, far in path:
        pins = sum(library.capacitance(load_cell, load_pin) * count for load_cell, load_pin, count in loads)
        one = library.capacitance(loads[0][0], loads[0][1])
        delay, slew_out = library.arc(cell, input_pin, output_pin, slew, pins + WIRE_C * wire)
        wire_delay = WIRE_R * far * (WIRE_C * far / 2 + one)
        stages.append((label, cell, delay + wire_delay))
        slew = slew_out
    return stages, sum(stage[2] for stage in stages)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("liberty_dir", type=Path)
    args = parser.parse_args()
    libraries = {corner: Library(args.liberty_dir / name) for corner, name in CORNERS.items()}
    for level, plan in PLANS.items():
        for name, path in plan.items():
            results = {corner: walk(library, path) for corner, library in libraries.items()}
            print(f"{level}, {name}")
            for index, stage in enumerate(path):
                print(f"  {stage[0]:40s} {stage[1]:16s} " +
                      " ".join(f"{corner} {results[corner][0][index][2]:.3f}" for corner in CORNERS))
            print(f"  {'total':57s} " + " ".join(f"{corner} {results[corner][1]:.3f}" for corner in CORNERS))
    return 0


if __name__ == "__main__":
    sys.exit(main())
