# Fill of a level's database and GDS against its fill list

import sys

import pya

LAYERS = {"Activ": 1, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126,
          "TopMetal2": 134}
FILLER = 22

# Layers that the database can hold, since the technology defines them
DATABASE_LAYERS = [name for name in LAYERS if name != "Activ"]


def read_boxes(path):
    boxes = {}
    with open(path) as text:
        for number, line in enumerate(text, 1):
            fields = line.split()
            if len(fields) != 5 or fields[0] not in LAYERS:
                raise RuntimeError(f"{path}:{number}: cannot read '{line.strip()}'")
            boxes.setdefault(fields[0], pya.Region()).insert(pya.Box(*(int(field) for field in fields[1:])))
    return boxes


def compare(name, ours, theirs, what):
    """Places where two fills differ, as a count of pieces of their difference."""
    difference = (ours ^ theirs).merged()
    if difference.is_empty():
        return 0
    where = difference.bbox()
    print(f"fill check: {name}: {what} differ in {difference.count()} places, within {where}")
    return difference.count()


def main():
    layout = pya.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{gds}: {len(tops)} top cells, not one")
    top = tops[0]
    listing = read_boxes(globals()["listing"])
    stored = read_boxes(database)
    if not listing:
        raise RuntimeError("the fill list is empty")

    # Compare each layer of the GDS's own fill, the database's and the list's
    faults = 0
    for name, number in LAYERS.items():
        index = layout.find_layer(number, FILLER)
        drawn = pya.Region(top.shapes(index)) if index is not None else pya.Region()
        listed = listing.get(name, pya.Region())
        found = compare(name, drawn, listed, "the GDS and the fill list")
        if name in DATABASE_LAYERS:
            found += compare(name, stored.get(name, pya.Region()), listed, "the database and the fill list")
        elif name in stored:
            print(f"fill check: {name}: the database holds fill on a layer that it cannot hold")
            found += 1
        faults += found
        if not listed.is_empty() and not found:
            print(f"fill check: {name}: {listed.count()} rectangles, {listed.area() * layout.dbu ** 2:.1f} um2, "
                  f"the same in the GDS{' and the database' if name in DATABASE_LAYERS else ''}")
    if faults:
        print(f"fill check: FAIL: {faults} differences")
        return 1
    print("fill check: PASS")
    return 0


try:
    status = main()
except Exception as error:
    print(f"fill check: FAIL: {error}")
    status = 1
sys.exit(status)
