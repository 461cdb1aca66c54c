# Layer density of a level's GDS

import json
import math
import os
import sys
import time

import pya

# Layers as the kit's density deck counts them: drawing, filler and mask datatypes, less slits
LAYERS = [
    ("Activ", [(1, 0), (1, 22), (1, 20)], [], "AFil"),
    ("GatPoly", [(5, 0), (5, 22)], [], "GFil"),
    ("Metal1", [(8, 0), (8, 22)], [(8, 24)], "M1"),
    ("Metal2", [(10, 0), (10, 22)], [(10, 24)], "Mn"),
    ("Metal3", [(30, 0), (30, 22)], [(30, 24)], "Mn"),
    ("Metal4", [(50, 0), (50, 22)], [(50, 24)], "Mn"),
    ("Metal5", [(67, 0), (67, 22)], [(67, 24)], "Mn"),
    ("TopMetal1", [(126, 0), (126, 22)], [(126, 24)], "TM1"),
    ("TopMetal2", [(134, 0), (134, 22)], [(134, 24)], "TM2"),
]
RULES_JSON = "libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json"


def limits(rules):
    """Whole-block and window limits of each layer, as fractions, with the window's side in um."""
    found = {}
    for name, _, _, key in LAYERS:
        if key == "AFil":
            found[name] = (rules["AFil_g"], rules["AFil_g1"], rules["AFil_g2"], rules["AFil_g3"], rules["AFil_g_w"])
        elif key == "GFil":
            found[name] = (rules["GFil_g"], None, None, None, None)
        elif key in ("M1", "Mn"):
            found[name] = (rules[f"{key}_j"], rules[f"{key}_k"], rules["MFil_h"], rules["MFil_k"], rules["MFil_h_w"])
        else:
            found[name] = (rules[f"{key}_c"], rules[f"{key}_d"], None, None, None)
    return found


def windows(chip, side, dbu):
    """Windows where the kit's deck puts them: a grid at half a window's pitch from the lower left, and a
    last row and column flush with the upper and right edges."""
    size = int(round(side / dbu))
    step = size // 2

    def starts(low, length):
        count = max(1 + math.floor((length - size) / step), 1)
        found = [low + i * step for i in range(count)]
        if length > size + (count - 1) * step:
            found.append(low + length - size)
        return found

    return [pya.Box(x, y, x + size, y + size)
            for x in starts(chip.left, chip.width()) for y in starts(chip.bottom, chip.height())]


def percent(value):
    return "-" if value is None else f"{100 * value:.1f}"


def main():
    start = time.time()
    for name in ("gds", "report"):
        if name not in globals():
            raise RuntimeError(f"-rd {name}=... is missing")
    rules_path = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", RULES_JSON)
    rules = json.load(open(rules_path))["drc_rules"]
    bounds = limits(rules)

    layout = pya.Layout()
    layout.read(gds)
    if len(layout.top_cells()) != 1:
        raise RuntimeError(f"{gds}: {len(layout.top_cells())} top cells, not one")
    top = layout.top_cell()
    dbu = layout.dbu

    # Block area as the deck takes it: the placement boundary (189/0), else the seal ring's (39/4), else
    # the extent
    chip = pya.Region()
    for layer, datatype in ((189, 0), (39, 4)):
        index = layout.find_layer(layer, datatype)
        if chip.is_empty() and index is not None:
            chip = pya.Region(top.begin_shapes_rec(index))
    if chip.is_empty():
        chip = pya.Region(top.bbox())
    box = chip.bbox()
    area = chip.area()

    lines = [f"{top.name} {gds}",
             f"block {box.width() * dbu:.2f} x {box.height() * dbu:.2f} um, {area * dbu * dbu:.1f} um2",
             "",
             f"{'layer':10s} {'block %':>8s} {'limits %':>12s} {'window min %':>13s} {'window max %':>13s} "
             f"{'limits %':>12s} {'window':>7s}  status"]
    outside = []
    for name, pairs, slits, _ in LAYERS:
        begin = time.time()
        region = pya.Region()
        for layer, datatype in pairs:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region += pya.Region(top.begin_shapes_rec(index))
        for layer, datatype in slits:
            index = layout.find_layer(layer, datatype)
            if index is not None:
                region -= pya.Region(top.begin_shapes_rec(index))
        region = region.merged() & chip
        low, high, window_low, window_high, side = bounds[name]
        density = region.area() / area
        found = []
        if side:
            for window in windows(box, side, dbu):
                inside = chip & pya.Region(window)
                found.append((region & inside).area() / inside.area())
        worst_low = min(found) if found else None
        worst_high = max(found) if found else None
        status = []
        if density < low:
            status.append("below its block minimum")
        if high is not None and density > high:
            status.append("above its block maximum")
        if worst_low is not None and worst_low < window_low:
            status.append("a window below its minimum")
        if worst_high is not None and worst_high > window_high:
            status.append("a window above its maximum")
        if status:
            outside.append(name)
        lines.append(f"{name:10s} {percent(density):>8s} {percent(low) + ' to ' + percent(high):>12s} "
                     f"{percent(worst_low):>13s} {percent(worst_high):>13s} "
                     f"{(percent(window_low) + ' to ' + percent(window_high)) if side else '-':>12s} "
                     f"{(str(int(side)) + ' um') if side else '-':>7s}  {', '.join(status) or 'within'}")
        print(f"density: {name} read in {time.time() - begin:.1f} s")
    lines.append("")
    lines.append(f"outside the kit's limits: {', '.join(outside) or 'none'}")
    lines.append(f"limits from {rules_path}; {time.time() - start:.0f} s")
    with open(report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


try:
    status = main()
except Exception as error:
    print(f"density: FAIL: {error}")
    status = 1
sys.exit(status)
