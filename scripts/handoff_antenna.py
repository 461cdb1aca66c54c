# Antenna areas of a hand-off abstract

import argparse
import os
import re
import sys
import time

import odb

SUPPLIES = ("POWER", "GROUND")
# dbWire opcodes, low five bits
WIRE_RECT = 14
WIRE_OPERAND = 11
WIRE_OPCODE_MASK = 0x1F


def progress(message):
    print(f"handoff_antenna: {message}", flush=True)


def read_cell_lef(path, cells):
    text = open(path).read()
    macro = pin = None
    model = "OXIDE1"
    in_port = False
    for number, line in enumerate(text.splitlines(), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            macro = words[1]
            cells[macro] = {}
        elif keyword == "PIN" and macro:
            pin = words[1]
            model = "OXIDE1"
            cells[macro][pin] = {"use": "SIGNAL", "direction": "", "gate": {}, "diff": {}, "metal": {}, "cut": {}}
        elif keyword in ("PORT", "OBS"):
            in_port = True
        elif keyword == "END" and len(words) > 1 and words[1] != ";":
            if pin and words[1] == pin:
                pin = None
            elif macro and words[1] == macro:
                macro = None
        elif keyword == "END":
            in_port = False
        elif pin and not in_port and keyword in ("USE", "DIRECTION"):
            cells[macro][pin][keyword.lower()] = words[1]
        elif pin and not in_port and keyword == "ANTENNAMODEL":
            model = words[1]
        elif pin and not in_port and keyword in ("ANTENNAGATEAREA", "ANTENNADIFFAREA", "ANTENNAPARTIALMETALAREA",
                                                 "ANTENNAPARTIALCUTAREA"):
            if keyword == "ANTENNAGATEAREA" and model != "OXIDE1":
                continue
            layer = words[3] if len(words) > 3 and words[2] == "LAYER" else None
            if words[-1] != ";" or len(words) not in (3, 5):
                raise RuntimeError(f"{path}:{number}: cannot read '{line.strip()}'")
            kind = {"ANTENNAGATEAREA": "gate", "ANTENNADIFFAREA": "diff",
                    "ANTENNAPARTIALMETALAREA": "metal", "ANTENNAPARTIALCUTAREA": "cut"}[keyword]
            areas = cells[macro][pin][kind]
            areas[layer] = areas.get(layer, 0.0) + float(words[1])
    return cells


def union_area(rects):
    # Sweep the x slabs between rectangle edges and merge the y intervals in each
    edges = sorted({x for rect in rects for x in (rect[0], rect[2])})
    area = 0
    for left, right in zip(edges, edges[1:]):
        spans = sorted((rect[1], rect[3]) for rect in rects if rect[0] <= left and rect[2] >= right)
        covered = 0
        top = None
        for bottom, upper in spans:
            if top is None or bottom > top:
                covered += upper - bottom
                top = upper
            elif upper > top:
                covered += upper - top
                top = upper
        area += covered * (right - left)
    return area


def via_boxes(via, x, y):
    return [(box.getTechLayer().getName(), (box.xMin() + x, box.yMin() + y, box.xMax() + x, box.yMax() + y))
            for box in via.getBoxes()]


def wire_shapes(net):
    shapes = []
    wire = net.getWire()
    if wire is None:
        return shapes

    # Collect segments and vias by path
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    step = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(step):
            shape = step.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                shapes += [(layer, rect, "via " + via.getName()) for layer, rect in via_boxes(via, x, y)]
            else:
                shapes.append((shape.getTechLayer().getName(),
                               (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), "segment"))

    # Add the patches, which the path iterator leaves out
    # The decoder gives each patch's layer and origin, and the opcode stream its corners.
    origins = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.RECT:
            origins.append((decoder.getLayer().getName(), *decoder.getPoint()))
    corners = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & WIRE_OPCODE_MASK == WIRE_RECT:
            operands = [wire.getOpcode(index + offset) & WIRE_OPCODE_MASK for offset in (1, 2, 3)]
            if operands != [WIRE_OPERAND] * 3:
                raise RuntimeError(f"net {net.getName()}: patch at opcode {index} has no four corners")
            corners.append([wire.getData(index + offset) for offset in range(4)])
    if len(origins) != len(corners):
        raise RuntimeError(f"net {net.getName()}: {len(origins)} patches decoded, {len(corners)} in the opcodes")
    for (layer, x, y), (x1, y1, x2, y2) in zip(origins, corners):
        shapes.append((layer, (x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2)), "patch"))
    return shapes


def pin_figures(bterm, tech, cells, blocks, scale):
    net = bterm.getNet()
    if net.getSigType() in SUPPLIES or net.isSpecial():
        raise RuntimeError(f"signal pin {bterm.getName()} is on the supply net {net.getName()}")
    if net.getSWires():
        raise RuntimeError(f"net {net.getName()} of pin {bterm.getName()} holds special wiring")
    figures = {"net": net.getName(), "gate": 0.0, "diff": 0.0, "metal": {}, "cut": {}, "cells": [], "shapes": []}

    # Add the gates and diffusion of every cell, SRAM and tile pin on the net
    for iterm in net.getITerms():
        master = iterm.getInst().getMaster().getName()
        pin = iterm.getMTerm().getName()
        if iterm.getSigType() in SUPPLIES:
            continue
        library = blocks if master in blocks else cells
        if master not in library or pin not in library[master]:
            raise RuntimeError(f"net {net.getName()}: no abstract gives {master} pin {pin}")
        areas = library[master][pin]
        if not areas["gate"] and not areas["diff"]:
            raise RuntimeError(f"net {net.getName()}: {master} pin {pin} has neither a gate nor a diffusion area")
        # Take a pin's largest figure where its abstract gives one for each layer that joins it
        gate = max(areas["gate"].values(), default=0.0)
        diff = max(areas["diff"].values(), default=0.0)
        figures["gate"] += gate
        figures["diff"] += diff
        for kind in ("metal", "cut"):
            for layer, area in areas[kind].items():
                if layer is None:
                    raise RuntimeError(f"{master} pin {pin}: a partial {kind} area without a layer")
                figures[kind][layer] = figures[kind].get(layer, 0.0) + area
        figures["cells"].append((iterm.getInst().getName(), pin, master, gate, diff,
                                 {kind: dict(areas[kind]) for kind in ("metal", "cut")}))

    # Add the net's own metal and cuts, with the level's pin shapes
    shapes = wire_shapes(net)
    for other in net.getBTerms():
        for bpin in other.getBPins():
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(), (box.xMin(), box.yMin(), box.xMax(), box.yMax()),
                               f"pin {other.getName()}"))
    figures["shapes"] = shapes
    figures["own"] = {}
    by_layer = {}
    for layer, rect, _ in shapes:
        by_layer.setdefault(layer, []).append(rect)
    for layer, rects in by_layer.items():
        kind = {"ROUTING": "metal", "CUT": "cut"}.get(tech.findLayer(layer).getType())
        if kind is None:
            raise RuntimeError(f"net {net.getName()}: shape on {layer}, which is neither metal nor cut")
        figures["own"][layer] = union_area(rects) / scale ** 2
        figures[kind][layer] = figures[kind].get(layer, 0.0) + figures["own"][layer]
    return figures


def area(value):
    text = f"{value:.6f}".rstrip("0").rstrip(".")
    return text if text not in ("", "-0") else "0"


def antenna_lines(figures, pin_layer, tech):
    def ordered(areas):
        return sorted(areas.items(), key=lambda item: tech.findLayer(item[0]).getNumber())

    lines = [f"    ANTENNAPARTIALMETALAREA {area(value)} LAYER {layer} ;" for layer, value in ordered(figures["metal"])]
    lines += [f"    ANTENNAPARTIALCUTAREA {area(value)} LAYER {layer} ;" for layer, value in ordered(figures["cut"])]
    lines.append(f"    ANTENNADIFFAREA {area(figures['diff'])} LAYER {pin_layer} ;")
    lines.append("    ANTENNAMODEL OXIDE1 ;")
    lines.append(f"      ANTENNAGATEAREA {area(figures['gate'])} LAYER {pin_layer} ;")
    return lines


def explain(name, figures, scale):
    print(f"pin {name}, net {figures['net']}")
    for instance, pin, master, gate, diff, partial in figures["cells"]:
        extra = " ".join(f"{kind} {layer} {value}" for kind in ("metal", "cut") for layer, value in partial[kind].items())
        print(f"  cell {instance}/{pin} ({master}): gate {gate} diff {diff} {extra}".rstrip())
    for layer, rect, source in sorted(figures["shapes"], key=lambda shape: shape[0]):
        x1, y1, x2, y2 = (value / scale for value in rect)
        print(f"  {layer} {source}: ({x1:.3f} {y1:.3f}) ({x2:.3f} {y2:.3f}) {(x2 - x1) * (y2 - y1):.6f} um2")
    for layer, value in sorted(figures["own"].items()):
        print(f"  {layer} merged: {value:.6f} um2")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--abstract", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--cell-lef", action="append", default=[])
    parser.add_argument("--block-lef", action="append", default=[])
    parser.add_argument("--explain", action="append", default=[])
    options = parser.parse_args()
    start = time.time()
    for path in [options.database, options.abstract] + options.cell_lef + options.block_lef:
        if not os.path.isfile(path):
            raise RuntimeError(f"{path} is missing")

    # Read the kit's cell abstracts and the lower level's hand-off abstracts
    cells = {}
    for path in options.cell_lef:
        read_cell_lef(path, cells)
        progress(f"read {path}")
    blocks = {}
    for path in options.block_lef:
        read_cell_lef(path, blocks)
        progress(f"read {path}")
        for macro, pins in blocks.items():
            missing = [pin for pin, areas in pins.items() if areas["use"] not in SUPPLIES
                       and not (areas["gate"] and areas["diff"] and areas["metal"])]
            if missing:
                raise RuntimeError(f"{path}: {macro} pins without antenna areas, such as {missing[:3]}; "
                                   "write that level's hand-off first")

    # Read the layout
    database = odb.read_db(odb.dbDatabase.create(), options.database)
    if database is None:
        raise RuntimeError(f"cannot read {options.database}")
    block = database.getChip().getBlock()
    tech = database.getTech()
    scale = block.getDbUnitsPerMicron()
    progress(f"read {options.database}, block {block.getName()}, {len(block.getBTerms())} pins")

    # Work out each signal pin's figures
    figures = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in SUPPLIES:
            continue
        figures[bterm.getName()] = pin_figures(bterm, tech, cells, blocks, scale)
    progress(f"{len(figures)} signal pins measured")
    for name in options.explain:
        if name not in figures:
            raise RuntimeError(f"no signal pin {name} to explain")
        explain(name, figures[name], scale)

    # Add the antenna lines to each signal pin of the abstract
    text = open(options.abstract).read()
    if not re.search(r"^VERSION 5\.8 ;$", text, re.M):
        raise RuntimeError(f"{options.abstract} is not LEF 5.8")
    if re.search(r"^\s*ANTENNA", text, re.M):
        raise RuntimeError(f"{options.abstract} already holds antenna lines")
    written = set()

    def add_antenna(match):
        name, body = match.group(1), match.group(2)
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        if use and use.group(1) in SUPPLIES:
            return match.group(0)
        if name not in figures:
            raise RuntimeError(f"abstract pin {name} is no signal pin of the layout")
        layers = set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M))
        if len(layers) != 1:
            raise RuntimeError(f"abstract pin {name} is on {sorted(layers)}, not on one layer")
        head, port, tail = body.partition("    PORT\n")
        if not port:
            raise RuntimeError(f"abstract pin {name} has no PORT")
        written.add(name)
        lines = antenna_lines(figures[name], layers.pop(), tech)
        return f"  PIN {name}\n{head}" + "\n".join(lines) + f"\n{port}{tail}  END {name}\n"

    text = re.sub(r"^  PIN (\S+)\n(.*?)^  END \1\n", add_antenna, text, flags=re.M | re.S)
    if written != set(figures):
        raise RuntimeError(f"signal pins missing from the abstract: {sorted(set(figures) - written)[:10]}")
    with open(options.out, "w") as out:
        out.write(text)
    progress(f"antenna areas on {len(written)} pins written to {options.out}")

    # Write the report, one line a pin
    with open(options.report, "w") as out:
        out.write("pin net gate diff metal cut cells\n")
        for name in sorted(figures):
            pin = figures[name]
            metal = ",".join(f"{layer}={area(value)}" for layer, value in sorted(pin["metal"].items()))
            cut = ",".join(f"{layer}={area(value)}" for layer, value in sorted(pin["cut"].items())) or "-"
            cells_on_net = ",".join(f"{instance}/{pin_name}:{master}" for instance, pin_name, master, *_ in pin["cells"]) or "-"
            out.write(f"{name} {pin['net']} {area(pin['gate'])} {area(pin['diff'])} {metal} {cut} {cells_on_net}\n")
    progress(f"report written to {options.report} in {time.time() - start:.1f} s")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"handoff_antenna: FAIL: {error}", flush=True)
        status = 1
    sys.exit(status)
