# Top metal over one tile instance

import math
import re

import pya

# Kit layers (GDS numbers) as the database names them, and the datatypes taken
TOP_LAYERS = {67: "Metal5", 126: "TopMetal1", 134: "TopMetal2"}
TOP_DATATYPES = (0, 2, 22)
FILL_LAYERS = {8: "Metal1", 10: "Metal2", 30: "Metal3", 50: "Metal4"}
FILL_DATATYPE = 22

# DEF orientations as KLayout rotation and mirror codes
ORIENTATIONS = {"N": 0, "W": 1, "S": 2, "E": 3, "FS": 4, "FW": 5, "FN": 6, "FE": 7}


def setting(name):
    value = globals().get(name)
    if value is None:
        raise RuntimeError(f"-rd {name}=... is missing")
    return value


def read(path, cell_name):
    layout = pya.Layout()
    layout.read(path)
    cell = layout.cell(cell_name)
    if cell is None:
        raise RuntimeError(f"{path} holds no cell {cell_name}")
    return layout, cell


def placement(def_path, instance, master):
    pattern = re.compile(rf"^\s*-\s+{re.escape(instance)}\s+{re.escape(master)}\s+\+\s+(?:FIXED|PLACED)"
                         rf"\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    with open(def_path) as text:
        for line in text:
            found = pattern.match(line)
            if found:
                return int(found.group(1)), int(found.group(2)), found.group(3)
    raise RuntimeError(f"{def_path} places no {instance} of {master}")


def rectangles(region, label):
    """Merged shapes of a region as boxes; the wiring and fill are Manhattan, so anything else is an error."""
    boxes = []
    for polygon in region.each_merged():
        for part in polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids):
            if not part.is_box():
                raise RuntimeError(f"{label}: shape {part} is not a rectangle")
            boxes.append(part.bbox())
    return boxes


def write(path, header, layers):
    with open(path, "w") as out:
        out.write(header)
        for name, boxes in layers.items():
            for box in boxes:
                out.write(f"{name} {box.left} {box.bottom} {box.right} {box.top}\n")


def shapes():
    top_gds, tile_gds, top_def = setting("top_gds"), setting("tile_gds"), setting("top_def")
    instance, out = setting("instance"), setting("out")
    top_name, tile_name = setting("top_cell"), setting("tile_cell")

    # Read both layouts
    print(f"reading {top_gds}")
    top_layout, top = read(top_gds, top_name)
    print(f"reading {tile_gds}")
    tile_layout, tile = read(tile_gds, tile_name)
    if abs(top_layout.dbu - tile_layout.dbu) > 1e-9:
        raise RuntimeError(f"database units differ: {top_layout.dbu} and {tile_layout.dbu}")
    tile_box = tile.bbox()
    tile_in_top = top_layout.cell(tile_name)
    if tile_in_top is None or tile_in_top.bbox() != tile_box:
        raise RuntimeError(f"{tile_name} in {top_gds} is not the outline {tile_box} of {tile_gds}")

    # Find the instance's transformation and hold it to the DEF placement
    x, y, orient = placement(top_def, instance, tile_name)
    if orient not in ORIENTATIONS:
        raise RuntimeError(f"{instance}: orientation {orient} is not known")
    code = ORIENTATIONS[orient]
    turned = pya.Trans(code % 4, code >= 4, 0, 0)
    expected = pya.Trans(pya.Vector(x, y) - (turned * tile_box).p1) * turned
    matches = [placed.trans for placed in top.each_inst()
               if placed.cell_index == tile_in_top.cell_index() and not placed.is_complex() and not placed.is_regular_array()
               and placed.trans == expected]
    arrays = [placed for placed in top.each_inst() if placed.cell_index == tile_in_top.cell_index()
              and (placed.is_complex() or placed.is_regular_array())]
    if arrays:
        raise RuntimeError(f"{top_name} holds {len(arrays)} rotated, scaled or arrayed instances of {tile_name}")
    if len(matches) != 1:
        raise RuntimeError(f"{instance} ({orient} at {x} {y}, expected {expected}) matches {len(matches)} "
                           f"instances of {tile_name} in {top_gds}")
    trans = matches[0]
    box = trans * tile_box
    inverse = trans.inverted()
    print(f"{instance}: DEF {orient} at ({x} {y}), GDS {trans}, box {box}")

    # Collect the top's shapes over the instance, leaving out the tile's own
    over = {}
    for number, name in TOP_LAYERS.items():
        region = pya.Region()
        for datatype in TOP_DATATYPES:
            index = top_layout.find_layer(number, datatype)
            if index is None:
                continue
            found = top.begin_shapes_rec_overlapping(index, box)
            found.unselect_cells([tile_in_top.cell_index()])
            taken = pya.Region(found) & pya.Region(box)
            print(f"  {name} {number}/{datatype}: {taken.count()} shapes, {taken.area() * top_layout.dbu ** 2:.0f} um2")
            region += taken
        over[name] = rectangles(region.transformed(inverse), f"{top_name} {name}")

    # Collect the tile's own fill
    fill = {}
    for number, name in FILL_LAYERS.items():
        index = tile_layout.find_layer(number, FILL_DATATYPE)
        region = pya.Region() if index is None else pya.Region(tile.shapes(index))
        print(f"  tile fill {name} {number}/{FILL_DATATYPE}: {region.count()} shapes, "
              f"{region.area() * tile_layout.dbu ** 2:.0f} um2")
        fill[name] = rectangles(region, f"{tile_name} fill {name}")

    # Refuse an empty side, which means a wrong layer, cell or instance
    if not sum(len(boxes) for boxes in over.values()):
        raise RuntimeError(f"no shape of {top_name} over {instance}")
    if not sum(len(boxes) for boxes in fill.values()):
        raise RuntimeError(f"no fill in {tile_gds}")

    # Write the rectangles in the tile's coordinates
    header = f"outline {tile_box.left} {tile_box.bottom} {tile_box.right} {tile_box.top}\n"
    write(f"{out}/over.rects", header, over)
    write(f"{out}/fill.rects", header, fill)
    with open(f"{out}/placement.txt", "w") as text:
        text.write(f"{instance} {orient} {x} {y} {trans} {box}\n")
    for label, layers in (("top over the tile", over), ("tile fill", fill)):
        print(f"{label}: " + ", ".join(f"{name} {len(boxes)}" for name, boxes in layers.items()) + " rectangles")


def table(path):
    """Timing facts of one case and corner: {(kind, side, name): value}, value None where there is no path."""
    facts = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 4 or words[0] not in ("worst", "end", "port", "clock", "annotation"):
                raise RuntimeError(f"{path}:{number}: cannot read '{line.strip()}'")
            kind, side, name, value = words
            facts[(kind, side, name)] = None if value == "-" else float(value)
    if ("clock", "clk", "spread") not in facts:
        raise RuntimeError(f"{path}: incomplete, no clock spread")
    return facts


def bus(name):
    return re.sub(r"\[\d+\]$", "[*]", name)


def compare():
    out = setting("out")
    instance = setting("instance")
    corners = setting("corners").split()
    share = float(setting("port_share"))
    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL: {message}")

    facts = {(case, corner): table(f"{out}/{case}_{corner}.tsv")
             for case in ("bare", "fill", "over") for corner in corners}

    # Check that the bare tile reproduces its sign-off
    signoff_facts = setting("signoff").split()
    if len(signoff_facts) != len(corners):
        raise RuntimeError("-rd signoff=... needs one sign-off fact file for each corner")
    lines = []
    for corner, path in zip(corners, signoff_facts):
        recorded = {}
        with open(path) as text:
            for line in text:
                words = line.rstrip("\n").split("\t")
                if words[0] == "worst":
                    recorded[words[1]] = float(words[2])
        for side in ("max", "min"):
            if side not in recorded:
                raise RuntimeError(f"{path} has no worst {side} slack")
            ours = facts[("bare", corner)][("worst", side, "all")]
            lines.append(f"bare tile {corner} {side}: {ours:+.3f} ns, sign-off {recorded[side]:+.3f} ns")
            if abs(ours - recorded[side]) > 0.0005:
                fail(f"the bare tile at {corner} ({side}) gives {ours:+.4f} ns, its sign-off {recorded[side]:+.4f} ns")

    # Take each corner's margins from the tile with its fill, unless given
    # The margin of a check is its worst slack at that corner, so that setup is held mainly at the slow corner
    # and hold at the fast one, where the tile's sign-off is tightest.
    given = {"max": globals().get("setup_margin") or "", "min": globals().get("hold_margin") or ""}
    margins = {}
    for corner in corners:
        for side, word in (("max", "setup"), ("min", "hold")):
            margin = float(given[side]) if given[side] else facts[("fill", corner)][("worst", side, "all")]
            margins[(corner, side)] = margin
            if margin <= 0:
                fail(f"the tile with its fill has no {word} margin at {corner} ({margin:+.3f} ns)")
            lines.append(f"{word} margin at {corner}: {margin:+.3f} ns, on a port path {share * margin:.4f} ns")
        if facts[("fill", corner)][("annotation", "drivers", "unannotated")] != \
                facts[("bare", corner)][("annotation", "drivers", "unannotated")] or \
                facts[("over", corner)][("annotation", "drivers", "unannotated")] != \
                facts[("bare", corner)][("annotation", "drivers", "unannotated")]:
            fail(f"{corner}: the cases leave different numbers of drivers without parasitics")

    # Judge every endpoint and every port
    summary = [f"{'corner':<16} {'figure':<28} {'fill':>9} {'fill+top':>9} {'change':>8}"]
    ports = {}
    for corner in corners:
        before, after = facts[("fill", corner)], facts[("over", corner)]
        if set(before) != set(after):
            fail(f"{corner}: the endpoints and ports differ between the cases "
                 f"({len(set(before) ^ set(after))} entries)")
        for key in sorted(set(before) & set(after)):
            kind, side, name = key
            old, new = before[key], after[key]
            if (old is None) != (new is None):
                fail(f"{corner}: {kind} {side} {name} has a path in one case only")
                continue
            if old is None:
                if kind == "port":
                    ports.setdefault((side, name), {})[corner] = None
                continue
            loss = old - new
            if kind in ("end", "worst") and loss > margins[(corner, side)]:
                fail(f"{corner}: {side} slack at {name} falls by {loss:.4f} ns, "
                     f"over the margin {margins[(corner, side)]:.4f} ns")
            if kind == "port":
                ports.setdefault((side, name), {})[corner] = (old, new)
                if loss > share * margins[(corner, side)]:
                    fail(f"{corner}: {side} slack of the paths at port {name} falls by {loss:.4f} ns, "
                         f"over {share * margins[(corner, side)]:.4f} ns")
        for key, label in ((("worst", "max", "all"), "worst setup slack"), (("worst", "min", "all"), "worst hold slack"),
                           (("clock", "clk", "earliest"), "earliest register clock"),
                           (("clock", "clk", "latest"), "latest register clock"),
                           (("clock", "clk", "spread"), "register clock spread")):
            summary.append(f"{corner:<16} {label:<28} {before[key]:>+9.3f} {after[key]:>+9.3f} "
                           f"{after[key] - before[key]:>+8.4f}")
        changes = [(new - old, name, side) for (side, name), found in ports.items()
                   if found.get(corner) for old, new in [found[corner]]]
        for side, word in (("max", "setup"), ("min", "hold")):
            picked = [change for change in changes if change[2] == side]
            if picked:
                change, name, _ = min(picked)
                summary.append(f"{corner:<16} {'worst port change (' + word + ')':<28} {'':>9} {'':>9} "
                               f"{change:>+8.4f}  {name}")

    # List every port, and each bus by the bit that changed most
    order = {corner: number for number, corner in enumerate(corners)}
    rows = sorted(((name, side, corner, pair) for (side, name), found in ports.items()
                   for corner, pair in found.items()), key=lambda row: (row[0], row[1], order[row[2]]))
    heading = f"{'port':<16} {'check':<6} {'corner':<7} {'fill':>9} {'fill+top':>9} {'change':>8}"

    def row(name, side, corner, pair):
        word = "setup" if side == "max" else "hold"
        if pair is None:
            return f"{name:<16} {word:<6} {corner:<7} {'no path':>9} {'no path':>9}"
        return f"{name:<16} {word:<6} {corner:<7} {pair[0]:>+9.3f} {pair[1]:>+9.3f} {pair[1] - pair[0]:>+8.4f}"

    with open(f"{out}/ports.txt", "w") as text:
        text.write("\n".join([heading] + [row(*entry) for entry in rows]) + "\n")
    picked = {}
    for name, side, corner, pair in rows:
        key = (bus(name), side, corner)
        change = None if pair is None else pair[1] - pair[0]
        if key not in picked or change is not None and (picked[key][0] is None or change < picked[key][0]):
            picked[key] = (change, name, pair)
    port_lines = [heading] + [row(name, side, corner, pair)
                              for (_, side, corner), (_, name, pair) in sorted(
                                  picked.items(), key=lambda item: (item[0][0], item[0][1], order[item[0][2]]))]

    verdict = "FAIL" if failures else "PASS"
    report = [f"tile under top: {instance}", *lines, "", *summary, "", *port_lines, "",
              *[f"FAIL: {failure}" for failure in failures], f"tile under top {verdict}"]
    with open(f"{out}/report.txt", "w") as text:
        text.write("\n".join(report) + "\n")
    print("\n".join(report))
    if failures:
        raise RuntimeError(f"{len(failures)} checks failed, see {out}/report.txt")


steps = {"shapes": shapes, "compare": compare}
if setting("step") not in steps:
    raise RuntimeError(f"unknown step {setting('step')}")
steps[setting("step")]()
