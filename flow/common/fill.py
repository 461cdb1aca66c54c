# Metal and active fill of a level's GDS

import sys
import time

import pya

# Kit layers (GDS numbers) and datatypes
LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
METAL_NUMBERS = [number for name, number in LAYERS.items() if "Metal" in name]
DRAWING, PIN, FILLER, NOFILL, SLIT = 0, 2, 22, 23, 24
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
NO_METAL_FILLER = (160, 0)
DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (28, 0), (31, 0), (32, 0), (46, 21)]

# Rules of the kit's fill tables (5.6 Activ:filler, 5.18 Metal(n):filler, 5.23 TopMetal1:filler), in um
FILL_MIN_WIDTH = 1.0       # AFil.a1, MFil.a1
FILL_MAX_WIDTH = 5.0       # AFil.a, MFil.a2
FILL_SPACE = 0.42          # AFil.b, MFil.b
METAL_SPACE = 0.42         # MFil.c
METAL_TRANS_SPACE = 1.0    # MFil.d
ACTIV_DEVICE_SPACE = 1.1   # AFil.c to Cont and GatPoly, AFil.d (1.0) to NWell
ACTIV_TRANS_SPACE = 1.0    # AFil.e
ACTIV_PWELL_SPACE = 1.5    # AFil.i
TOPMETAL_EDGE = 3.0        # TM1Fil.c

# Margins of this flow, in um
# Fill keeps these distances inside the block's outline and outside each macro, so that metal of the level
# above, which sees only the abstract, stays at least a fill space away.
METAL_EDGE = 1.0
ACTIV_EDGE = 2.0
ACTIV_MACRO_MARGIN = 2.0

# Fill patterns: squares and pitch, in um
# Where a 5 um square fits, metal is filled to about half, or to three quarters on a layer that would
# otherwise stay under the target. The narrow space between wires is filled as densely as the rules allow,
# since that is where a routed block lacks metal.
OPEN_SQUARE, OPEN_PITCH = 3.0, 4.2
DENSE_OPEN_SQUARE, DENSE_OPEN_PITCH = 4.0, 4.62
METAL_TARGET = 0.40
NARROW_SQUARE, NARROW_PITCH = 4.8, 5.22
ACTIV_SQUARE, ACTIV_PITCH = 4.8, 5.22


def setting(name, default=None):
    value = globals().get(name, default)
    if value is None:
        raise RuntimeError(f"-rd {name}=... is missing")
    return value


def read(path):
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{path}: {len(tops)} top cells, not one")
    return layout, tops[0]


def to_dbu(layout, value):
    return int(round(value / layout.dbu))


def um2(layout, region):
    return region.area() * layout.dbu * layout.dbu


def flat(layout, cell, pairs, skip_cells=()):
    region = pya.Region()
    for layer, datatype in pairs:
        index = layout.find_layer(layer, datatype)
        if index is None:
            continue
        shapes = cell.begin_shapes_rec(index)
        if skip_cells:
            shapes.unselect_cells([layout.cell(name).cell_index() for name in skip_cells if layout.cell(name)])
        region += pya.Region(shapes)
    return region.merged()


def own(layout, cell, pairs):
    region = pya.Region()
    for layer, datatype in pairs:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region += pya.Region(cell.shapes(index))
    return region.merged()


def grid(layout, box, square, pitch):
    region = pya.Region()
    side = to_dbu(layout, square)
    step = to_dbu(layout, pitch)
    for y in range(box.bottom, box.top, step):
        for x in range(box.left, box.right, step):
            region.insert(pya.Box(x, y, x + side, y + side))
    return region


def opened(layout, region, width):
    half = to_dbu(layout, width / 2)
    return region.sized(-half).sized(half).merged()


def clean(layout, fill):
    """Fill pieces of the rules' width, less any piece that is still too narrow or too close to another."""
    # Drop pieces, rather than mend them
    # Opening by a square leaves a staircase where two squares overlap, whose inner corners can lie
    # closer than the width diagonally, and removing a narrow neck can leave two pieces closer than the space.
    fill = opened(layout, fill, FILL_MIN_WIDTH)
    faults = fill.width_check(to_dbu(layout, FILL_MIN_WIDTH)).polygons()
    faults += fill.space_check(to_dbu(layout, FILL_SPACE)).polygons()
    return fill.not_interacting(faults), fill.interacting(faults).count()


def macros_of(layout, top, names):
    """Outline of each listed macro's instances, with the fill layers that its own layout uses."""
    found = {}
    for inst in top.each_inst():
        name = inst.cell.name
        if name not in names:
            continue
        used = {layer for layer, number in LAYERS.items()
                if any(not inst.cell.bbox_per_layer(index).empty()
                       for index in layout.layer_indexes()
                       if layout.get_info(index).layer == number and layout.get_info(index).datatype in (DRAWING, PIN))}
        entry = found.setdefault(name, {"boxes": pya.Region(), "layers": used})
        entry["boxes"].insert(inst.bbox())
    missing = [name for name in names if name not in found]
    if missing:
        raise RuntimeError(f"no instance of the macro {', '.join(missing)} in {top.name}")
    return found


def metal_fill(layout, top, layer, outline, extent, macros, sparse, dense, held, held_space, crossed, above):
    number = LAYERS[layer]
    metal = flat(layout, top, [(number, DRAWING), (number, PIN), (number, FILLER)])
    keepout = metal.sized(to_dbu(layout, METAL_SPACE))
    keepout += held.get(layer, pya.Region()).sized(to_dbu(layout, held_space))
    keepout += crossed.get(layer, pya.Region())
    keepout += above.get(layer, pya.Region())
    keepout += flat(layout, top, [(number, NOFILL), (number, SLIT), NO_METAL_FILLER])
    keepout += flat(layout, top, [TRANS]).sized(to_dbu(layout, METAL_TRANS_SPACE))
    for entry in macros.values():
        if layer in entry["layers"]:
            keepout += entry["boxes"].sized(to_dbu(layout, METAL_EDGE))
    free = (outline.sized(-to_dbu(layout, METAL_EDGE)) & extent) - keepout

    # Split the free area into open and narrow parts, a fill space apart
    wide = opened(layout, free, FILL_MAX_WIDTH)
    narrow = free - wide.sized(to_dbu(layout, FILL_SPACE))
    fill, dropped = clean(layout, (wide & sparse[0]) + (narrow & dense))

    # Fill the open parts more densely on a layer still under the target
    if (metal.area() + fill.area()) / outline.area() < METAL_TARGET:
        fill, dropped = clean(layout, (wide & sparse[1]) + (narrow & dense))
    return metal, fill, dropped


def activ_fill(layout, top, outline, macro_names, pattern):
    keepout = pya.Region()
    devices = [index for index in layout.layer_indexes()
               if (layout.get_info(index).layer, layout.get_info(index).datatype) in DEVICE_LAYERS]
    for inst in top.each_inst():
        if not any(not inst.cell.bbox_per_layer(index).empty() for index in devices):
            continue
        margin = ACTIV_MACRO_MARGIN if inst.cell.name in macro_names else ACTIV_DEVICE_SPACE
        keepout.insert(inst.bbox().enlarged(to_dbu(layout, margin), to_dbu(layout, margin)))
    keepout += own(layout, top, DEVICE_LAYERS).sized(to_dbu(layout, ACTIV_PWELL_SPACE))
    keepout += flat(layout, top, [(1, NOFILL)])
    keepout += flat(layout, top, [TRANS]).sized(to_dbu(layout, ACTIV_TRANS_SPACE))
    free = outline.sized(-to_dbu(layout, ACTIV_EDGE)) - keepout
    return clean(layout, free & pattern)


def frame(path, out):
    """Scratch layout for the kit's filler.py: the outline as the hole of a seal-ring frame, the level's
    TopMetal1, and TopMetal2 closed to fill."""
    layout, top = read(path)
    scratch = pya.Layout()
    scratch.dbu = layout.dbu
    cell = scratch.create_cell(top.name)
    outline = top.bbox()
    inner = outline.enlarged(-to_dbu(layout, TOPMETAL_EDGE), -to_dbu(layout, TOPMETAL_EDGE))
    ring = pya.Region(outline.enlarged(to_dbu(layout, 2.0), to_dbu(layout, 2.0))) - pya.Region(inner)
    cell.shapes(scratch.layer(*EDGE_SEAL)).insert(ring)
    number = LAYERS["TopMetal1"]
    cell.shapes(scratch.layer(number, DRAWING)).insert(flat(layout, top, [(number, DRAWING), (number, PIN)]))
    cell.shapes(scratch.layer(LAYERS["TopMetal2"], NOFILL)).insert(pya.Region(outline))
    scratch.write(out)
    print(f"fill: frame of {top.name} for the kit's filler, hole {inner.to_dtype(layout.dbu)} um, written to {out}")
    return 0


def tile_of(layout, top, tile_name):
    """The tile cell, which the stream brings in with its own fill."""
    cell = layout.cell(tile_name)
    if cell is None:
        raise RuntimeError(f"{top.name} holds no cell {tile_name}")
    index = layout.find_layer(LAYERS["Metal2"], FILLER)
    if index is None or cell.shapes(index).is_empty():
        raise RuntimeError(f"{tile_name} in {top.name} holds no fill: the top was streamed with an unfilled tile")
    print(f"fill: {tile_name} in {top.name} holds its own fill")
    return cell


def read_boxes(layout, path):
    """Rectangles of a list in database units, by layer: layer, x1, y1, x2, y2 on each line."""
    boxes = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if len(fields) != 5 or fields[0] not in LAYERS:
                raise RuntimeError(f"{path}:{number}: cannot read '{line.strip()}'")
            left, bottom, right, top = (int(field) for field in fields[1:])
            boxes.setdefault(fields[0], pya.Region()).insert(pya.Box(left, bottom, right, top))
    return boxes


def write_boxes(fills, path):
    """Write each fill piece as rectangles, so that the database can hold it as it stands."""
    count = 0
    with open(path, "w") as text:
        for layer, region in fills:
            for polygon in region.each():
                pieces = [polygon] if polygon.is_box() else polygon.decompose_trapezoids(pya.Polygon.TD_htrapezoids)
                for piece in pieces:
                    if not piece.is_box():
                        raise RuntimeError(f"{layer}: fill piece {piece} is not made of rectangles")
                    box = piece.bbox()
                    text.write(f"{layer}\t{box.left}\t{box.bottom}\t{box.right}\t{box.top}\n")
                    count += 1
    return count


def clashes(layout, top, tile_cell, macro_names):
    """Shapes of the top itself closer than the fill space to the tile's fill, which the top's sign-off
    does not see inside the tile."""
    found = 0
    boxes = pya.Region()
    for inst in top.each_inst():
        if inst.cell.cell_index() == tile_cell.cell_index():
            boxes.insert(inst.bbox().enlarged(to_dbu(layout, 1.0), to_dbu(layout, 1.0)))
    for layer, number in LAYERS.items():
        index = layout.find_layer(number, FILLER)
        if index is None or tile_cell.shapes(index).is_empty():
            continue
        tile_fill = pya.Region()
        for inst in top.each_inst():
            if inst.cell.cell_index() == tile_cell.cell_index():
                tile_fill += pya.Region(tile_cell.shapes(index)).transformed(inst.cplx_trans)
        mine = flat(layout, top, [(number, DRAWING), (number, PIN), (number, FILLER)], macro_names) & boxes
        close = mine.separation_check(tile_fill, to_dbu(layout, FILL_SPACE)).count() + (mine & tile_fill).count()
        print(f"fill: {layer}: {close} places where the top's own shapes come within {FILL_SPACE} um of the tile's fill")
        found += close
    return found


def fill(path, listing):
    start = time.time()
    layout, top = read(path)
    outline = pya.Region(top.bbox())
    area = um2(layout, outline)
    macro_names = setting("macros", "").split()
    macros = macros_of(layout, top, macro_names)
    metals = setting("metals").split()
    print(f"fill: {top.name}, {area:.1f} um2, macros {', '.join(macro_names) or 'none'}, metal fill on {', '.join(metals)}")

    # Find the tile with its fill, so that the top's fill keeps clear of it
    tile_cell = tile_of(layout, top, setting("tile_cell")) if setting("tile_cell", "") else None

    # Read the wires that fill keeps back from
    held = read_boxes(layout, setting("held")) if setting("held", "") else {}
    held_space = float(setting("held_space", "0"))
    if held:
        print(f"fill: {sum(region.count() for region in held.values())} held-back wire shapes, fill kept "
              f"{held_space} um from them")

    # Keep the fill of the layers above and below off the worst paths' wires
    crossed = {}
    if setting("paths", ""):
        space = float(setting("paths_space"))
        order = [name for name in LAYERS if name.startswith("Metal")]
        for name, region in read_boxes(layout, setting("paths")).items():
            index = order.index(name)
            for neighbour in order[max(index - 1, 0):index + 2]:
                if neighbour != name:
                    crossed[neighbour] = crossed.get(neighbour, pya.Region()) + region.sized(to_dbu(layout, space))
        print(f"fill: the layers above and below kept {space} um off the worst paths' wires")

    # Keep the fill of the layer above the tile off its listed wires in every instance
    above = {}
    if setting("tile_above", ""):
        if tile_cell is None:
            raise RuntimeError("tile_above is given without tile_cell")
        layer = setting("tile_above_layer")
        wires = pya.Region()
        for region in read_boxes(layout, setting("tile_above")).values():
            wires += region
        region = pya.Region()
        for inst in top.each_inst():
            if inst.cell.cell_index() == tile_cell.cell_index():
                region += wires.transformed(inst.cplx_trans)
        space = float(setting("tile_above_space"))
        above[layer] = region.sized(to_dbu(layout, space))
        print(f"fill: {layer} kept {space} um off {wires.count()} wire shapes of each {tile_cell.name}, "
              f"{um2(layout, above[layer].merged()):.1f} um2 in all")

    # Fill each metal layer within the extent of the level's own metal
    # The abstract obstructs that extent and no more, so fill beyond it would lie where the next level may
    # route (the tile's metal starts 4.655 um from its west edge).
    extent = pya.Box()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer in METAL_NUMBERS and info.datatype in (DRAWING, PIN):
            extent += top.bbox_per_layer(index)
    extent = pya.Region(extent)
    sparse = [grid(layout, top.bbox(), OPEN_SQUARE, OPEN_PITCH),
              grid(layout, top.bbox(), DENSE_OPEN_SQUARE, DENSE_OPEN_PITCH)]
    dense = grid(layout, top.bbox(), NARROW_SQUARE, NARROW_PITCH)
    report = []
    fills = []
    for layer in metals:
        if layer not in LAYERS or not layer.startswith("Metal"):
            raise RuntimeError(f"unknown metal layer {layer}")
        begin = time.time()
        metal, fill, dropped = metal_fill(layout, top, layer, outline, extent, macros, sparse, dense, held, held_space,
                                          crossed, above)
        if fill.is_empty():
            raise RuntimeError(f"{layer}: no room for fill")
        fills.append((layer, fill))
        report.append((layer, fill.count(), um2(layout, fill), um2(layout, metal)))
        print(f"fill: {layer}: {fill.count()} pieces, {um2(layout, fill):.1f} um2, {dropped} dropped as too narrow or too close, "
              f"{time.time() - begin:.1f} s")

    # Fill Activ outside every cell
    if setting("activ", "1") == "1":
        begin = time.time()
        pattern = grid(layout, top.bbox(), ACTIV_SQUARE, ACTIV_PITCH)
        fill, dropped = activ_fill(layout, top, outline, macro_names, pattern)
        if fill.is_empty():
            raise RuntimeError("Activ: no room for fill")
        fills.append(("Activ", fill))
        report.append(("Activ", fill.count(), um2(layout, fill), None))
        print(f"fill: Activ: {fill.count()} pieces, {um2(layout, fill):.1f} um2, {dropped} dropped as too narrow or too close, "
              f"{time.time() - begin:.1f} s")

    # Take the kit filler's layers from its output
    if setting("kit_gds", ""):
        kit_layout, kit_top = read(setting("kit_gds"))
        if kit_top.name != top.name:
            raise RuntimeError(f"{setting('kit_gds')} holds {kit_top.name}, not {top.name}")
        for layer in setting("kit_layers").split():
            fill = flat(kit_layout, kit_top, [(LAYERS[layer], FILLER)])
            if fill.is_empty():
                raise RuntimeError(f"{layer}: the kit's filler put no fill in {setting('kit_gds')}")
            fills.append((layer, fill))
            report.append((layer, fill.count(), um2(layout, fill), None))
            print(f"fill: {layer}: {fill.count()} pieces, {um2(layout, fill):.1f} um2 from the kit's filler")
        stray = flat(kit_layout, kit_top, [(LAYERS["TopMetal2"], FILLER)])
        if not stray.is_empty():
            raise RuntimeError("the kit's filler put fill on TopMetal2, which the level leaves to the next")

    # Hold the top's own metal and fill clear of the tile's fill
    for layer, region in fills:
        top.shapes(layout.layer(LAYERS[layer], FILLER)).insert(region)
    if tile_cell is not None:
        found = clashes(layout, top, tile_cell, macro_names)
        if found:
            raise RuntimeError(f"{found} places where the top's own shapes come too close to the tile's fill")

    # Write the fill list
    count = write_boxes(fills, listing)
    print(f"fill: {count} rectangles written to {listing}")
    print()
    print(f"{'layer':10s} {'pieces':>8s} {'fill um2':>12s} {'fill %':>7s}")
    for layer, count, fill_area, _ in report:
        print(f"{layer:10s} {count:8d} {fill_area:12.1f} {100 * fill_area / area:7.2f}")
    print(f"fill: done in {time.time() - start:.0f} s")
    return 0


def merge(path, listing, out):
    """The level's GDS with the fill of its list, on the kit's filler datatype."""
    layout, top = read(path)
    for layer, region in read_boxes(layout, listing).items():
        index = layout.layer(LAYERS[layer], FILLER)
        if not top.shapes(index).is_empty():
            raise RuntimeError(f"{top.name} already holds fill on {layer}")
        top.shapes(index).insert(region)
        print(f"fill: {layer}: {region.count()} rectangles")

    # Write without a time stamp, so that the same input gives the same file
    options = pya.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(out, options)
    print(f"fill: {out} written")
    return 0


try:
    if setting("step") == "frame":
        status = frame(setting("gds"), setting("out"))
    elif setting("step") == "fill":
        status = fill(setting("gds"), setting("listing"))
    elif setting("step") == "merge":
        status = merge(setting("gds"), setting("listing"), setting("out"))
    else:
        raise RuntimeError(f"unknown step {setting('step')}")
except Exception as error:
    print(f"fill: FAIL: {error}")
    status = 1
sys.exit(status)
