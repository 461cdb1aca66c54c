# Hand-off abstract against the layout

import re
import sys

import pya

# Kit metals by GDS layer number
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}

# Layers each level gives the next one
SUPPLY_LAYER = {"bsc_tile": "Metal4", "bsc_top": "TopMetal1"}
FREE_LAYERS = {"bsc_tile": ["Metal5", "TopMetal1", "TopMetal2"], "bsc_top": ["TopMetal2"]}
SUPPLIES = ("POWER", "GROUND")

# Antenna statements of a signal pin, and the layers each may name
ANTENNA_KINDS = {"ANTENNAGATEAREA": "gate", "ANTENNADIFFAREA": "diff", "ANTENNAPARTIALMETALAREA": "metal",
                 "ANTENNAPARTIALCUTAREA": "cut"}
CUTS = ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")

# The readback writes six significant digits
READBACK_TOLERANCE = 1e-5

# Microns per database unit
DBU = 0.001

failures = []


def fail(message):
    failures.append(message)


def progress(message):
    print(f"handoff_lef: {message}", flush=True)


def read_lef(path):
    text = open(path).read()
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        raise RuntimeError(f"{path}: {len(macros)} macros, not one")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    if not size:
        raise RuntimeError(f"{path}: no SIZE")
    width, height = (round(float(value) / DBU) for value in size.groups())

    if not re.search(r"^VERSION 5\.8 ;$", text, re.M):
        raise RuntimeError(f"{path}: not LEF 5.8")

    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        statements, body = antenna(body, path, name)
        pins[name] = {"use": use.group(1) if use else "SIGNAL",
                      "direction": direction.group(1) if direction else "",
                      "antenna": statements,
                      "shapes": shapes(body, path, f"pin {name}")}
    if not pins:
        raise RuntimeError(f"{path}: no pins")

    obstructions = {}
    for body in re.findall(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S):
        for layer, rects in shapes(body, path, "OBS").items():
            obstructions.setdefault(layer, []).extend(rects)
    return width, height, pins, obstructions


# Antenna statements of a pin, and the body without them
# OpenROAD writes a pin's default model without its ANTENNAMODEL line, so the readback goes without one. It
# drops a layer that it does not know, which the readback records as layer "none".
def antenna(body, path, pin, model_line=True):
    found = {"model": None, "gate": {}, "diff": {}, "metal": {}, "cut": {}}
    rest = []
    for line in body.splitlines():
        words = line.split()
        if not words or not words[0].startswith("ANTENNA"):
            rest.append(line)
            continue
        if words[0] == "ANTENNAMODEL" and words[1:] == ["OXIDE1", ";"] and found["model"] is None:
            found["model"] = "OXIDE1"
            continue
        kind = ANTENNA_KINDS.get(words[0])
        if not model_line and len(words) == 3 and words[2] == ";":
            words[2:] = ["LAYER", "none", ";"]
        if kind is None or len(words) != 5 or words[2] != "LAYER" or words[4] != ";":
            raise RuntimeError(f"{path}: pin {pin}: cannot read '{line.strip()}'")
        if kind == "gate" and found["model"] is None and model_line:
            raise RuntimeError(f"{path}: pin {pin}: gate area ahead of ANTENNAMODEL OXIDE1")
        try:
            value = float(words[1])
        except ValueError:
            raise RuntimeError(f"{path}: pin {pin}: cannot read the number in '{line.strip()}'")
        if not 0 <= value < 1e6 or words[3] in found[kind]:
            raise RuntimeError(f"{path}: pin {pin}: '{line.strip()}' is out of range or repeated")
        found[kind][words[3]] = value
    return found, "\n".join(rest)


def read_antenna(path):
    text = open(path).read()
    pins = {}
    for name, body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        pins[name] = antenna(body, path, name, model_line=False)[0]
    if not pins:
        raise RuntimeError(f"{path}: no pins")
    return pins


# Rectangles by layer, and nothing else
def shapes(body, path, where):
    found = {}
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words or words[0] in ("PORT", "END", "DIRECTION", "USE", "SHAPE", "CLASS"):
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer and len(words) == 5:
            x1, y1, x2, y2 = (round(float(value) / DBU) for value in words[1:])
            found.setdefault(layer, []).append((min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        else:
            raise RuntimeError(f"{path}: {where}: cannot read '{line.strip()}'")
    return found


def read_def_pins(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units or int(units.group(1)) != 1000:
        raise RuntimeError(f"{path}: database units are not 1000 a micron")
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    section = re.search(r"^PINS \d+ ;$(.*?)^END PINS$", text, re.M | re.S)
    if not die or not section:
        raise RuntimeError(f"{path}: no die area or pins")

    pins = {}
    for statement in section.group(1).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        head = re.match(r"- (\S+) \+ NET \S+", statement)
        if not head:
            raise RuntimeError(f"{path}: cannot read the pin '{statement[:80]}'")
        found = {}
        for port in re.split(r"\+ PORT", statement)[1:] if "+ PORT" in statement else [statement]:
            rects = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", port)
            if not place or place.group(3) != "N":
                raise RuntimeError(f"{path}: pin {head.group(1)} is not placed upright")
            x, y = int(place.group(1)), int(place.group(2))
            for layer, x1, y1, x2, y2 in rects:
                found.setdefault(layer, []).append((x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
        pins[head.group(1)] = found
    return int(die.group(1)), int(die.group(2)), pins


def edges(rect, width, height):
    x1, y1, x2, y2 = rect
    return [edge for edge, touches in (("west", x1 <= 0), ("east", x2 >= width), ("south", y1 <= 0),
                                        ("north", y2 >= height)) if touches]


def bus(name):
    return re.sub(r"\[\d+\]$", "[*]", name)


def main():
    lines = []

    # Read the abstract and the DEF
    progress(f"reading {lef} and {layout_def}")
    width, height, pins, obstructions = read_lef(lef)
    die_width, die_height, def_pins = read_def_pins(layout_def)
    lines.append(f"{level} abstract {lef}")
    lines.append(f"size {width * DBU:.2f} x {height * DBU:.2f} um")
    if (width, height) != (die_width, die_height):
        fail(f"abstract size {width} x {height} differs from the DEF's die {die_width} x {die_height}")

    # Compare the pins with the DEF's
    progress(f"comparing {len(pins)} pins with the DEF")
    if set(pins) != set(def_pins):
        fail(f"pins only in the abstract: {sorted(set(pins) - set(def_pins))[:10]}, "
             f"only in the DEF: {sorted(set(def_pins) - set(pins))[:10]}")
    groups = {}
    for name, pin in sorted(pins.items()):
        layers = sorted(pin["shapes"])
        if pin["use"] in SUPPLIES:
            rects = sum(len(rects) for rects in pin["shapes"].values())
            lines.append(f"supply {name} ({pin['use'].lower()}): {rects} rectangles on {', '.join(layers)}")
            if layers != [SUPPLY_LAYER[level]]:
                fail(f"supply pin {name} on {layers}, not on {SUPPLY_LAYER[level]} alone")
            if sorted(def_pins.get(name, {})) != layers:
                fail(f"supply pin {name} on {layers} in the abstract, {sorted(def_pins.get(name, {}))} in the DEF")
            continue
        if sorted(pin["shapes"].items()) != sorted((layer, sorted(rects)) for layer, rects in def_pins.get(name, {}).items()):
            fail(f"pin {name} differs from the DEF: {pin['shapes']} against {def_pins.get(name)}")
        touched = sorted({edge for rects in pin["shapes"].values() for rect in rects for edge in edges(rect, width, height)})
        if len(layers) != 1 or len(touched) != 1:
            fail(f"signal pin {name} on layers {layers} and edges {touched}, not one of each")
        key = (touched[0] if touched else "none", "/".join(layers))
        groups.setdefault(key, {}).setdefault(bus(name), 0)
        groups[key][bus(name)] += 1
    for (edge, layer), names in sorted(groups.items()):
        count = sum(names.values())
        listed = ", ".join(f"{name} ({number})" if number > 1 else name for name, number in names.items())
        lines.append(f"signal pins, {edge} edge, {layer}: {count}: {listed}")

    # Check every signal pin's antenna areas
    progress("checking the antenna areas")
    signals = {name: pin for name, pin in pins.items() if pin["use"] not in SUPPLIES}
    lacking = []
    for name, pin in sorted(pins.items()):
        areas = pin["antenna"]
        if pin["use"] in SUPPLIES:
            if any(areas[kind] for kind in ANTENNA_KINDS.values()) or areas["model"]:
                fail(f"supply pin {name} carries antenna areas")
            continue
        layer = "/".join(sorted(pin["shapes"]))
        if not (areas["model"] and areas["gate"] and areas["diff"] and areas["metal"]):
            lacking.append(name)
            continue
        if list(areas["gate"]) != [layer] or list(areas["diff"]) != [layer]:
            fail(f"pin {name}: gate area on {list(areas['gate'])} and diffusion on {list(areas['diff'])}, not on {layer}")
        pin_area = sum((x2 - x1) * (y2 - y1) for rects in pin["shapes"].values() for x1, y1, x2, y2 in rects) * DBU * DBU
        if areas["metal"].get(layer, 0) < pin_area - 1e-6:
            fail(f"pin {name}: partial metal area {areas['metal'].get(layer, 0)} on {layer} is less than the pin's own {pin_area:.6f}")
        for other in areas["metal"]:
            if other not in METALS:
                fail(f"pin {name}: partial metal area on {other}, which is no metal layer")
        for other in areas["cut"]:
            if other not in CUTS:
                fail(f"pin {name}: partial cut area on {other}, which is no cut layer")
    if lacking:
        fail(f"{len(lacking)} of {len(signals)} signal pins lack ANTENNAMODEL OXIDE1, ANTENNAGATEAREA, ANTENNADIFFAREA "
             f"or ANTENNAPARTIALMETALAREA, such as {', '.join(lacking[:5])}")
    else:
        gates = [pin["antenna"]["gate"][next(iter(pin["antenna"]["gate"]))] for pin in signals.values()]
        diffs = [pin["antenna"]["diff"][next(iter(pin["antenna"]["diff"]))] for pin in signals.values()]
        metals = [sum(pin["antenna"]["metal"].values()) for pin in signals.values()]
        lines.append(f"antenna areas on all {len(signals)} signal pins: gate {min(gates):g} to {max(gates):g} um2, "
                     f"diffusion {min(diffs):g} to {max(diffs):g} um2, partial metal {min(metals):g} to {max(metals):g} um2")
        lines.append(f"signal pins without a gate inside: {sum(1 for gate in gates if gate == 0)}, without diffusion: "
                     f"{sum(1 for diff in diffs if diff == 0)}")

    # Hold the readback in OpenROAD to the abstract
    progress(f"comparing the readback {readback} with the abstract")
    log = open(readback_log).read()
    complaints = [line for line in log.splitlines() if re.search(r"\[(WARNING|ERROR)\b|^Error", line)]
    summary = re.search(r"^handoff_lef_read: 1 macro, (\d+) pins, (\d+) with an antenna model", log, re.M)
    if complaints:
        fail(f"OpenROAD logs {len(complaints)} warning or error lines as it reads the abstract, the first '{complaints[0]}'")
    if not summary:
        fail(f"the readback log {readback_log} holds no summary line")
    elif (int(summary.group(1)), int(summary.group(2))) != (len(pins), len(signals)):
        fail(f"the readback holds {summary.group(1)} pins, {summary.group(2)} with an antenna model, "
             f"against {len(pins)} pins and {len(signals)} signal pins in the abstract")
    read_back = read_antenna(readback)
    differing = []
    for name, pin in signals.items():
        theirs = read_back.get(name, {})
        for kind in ANTENNA_KINDS.values():
            ours = pin["antenna"][kind]
            if set(ours) != set(theirs.get(kind, {})) or any(
                    abs(value - theirs[kind][layer]) > READBACK_TOLERANCE * max(1.0, value) for layer, value in ours.items()):
                differing.append(f"{name} {kind}")
    if differing:
        fail(f"{len(differing)} antenna figures differ in the readback, such as {', '.join(differing[:5])}")
    elif summary and not complaints:
        lines.append(f"readback in OpenROAD after the technology LEF: no warning or error, {summary.group(2)} antenna "
                     f"models, every antenna figure as written")

    # Check the layers
    layers_used = sorted({layer for pin in pins.values() for layer in pin["shapes"]} | set(obstructions),
                         key=lambda layer: list(METALS).index(layer) if layer in METALS else 99)
    for layer in layers_used:
        if layer not in METALS:
            fail(f"the abstract holds {layer}, which is no metal layer")
    lines.append(f"obstructions: {', '.join(layer for layer in METALS if layer in obstructions) or 'none'}")
    lines.append(f"pins: {', '.join(layer for layer in METALS if any(layer in pin['shapes'] for pin in pins.values()))}")
    for layer in FREE_LAYERS[level]:
        if layer in layers_used:
            fail(f"the abstract holds shapes on {layer}, which the level leaves free")

    # Read the layout
    progress(f"reading {gds}")
    layout = pya.Layout()
    layout.read(gds)
    top = layout.top_cell()
    if top.name != re.search(r"^MACRO\s+(\S+)", open(lef).read(), re.M).group(1):
        fail(f"the GDS's top cell {top.name} is not the abstract's macro")
    if abs(layout.dbu - DBU) > 1e-9:
        raise RuntimeError(f"{gds}: database unit {layout.dbu}, not {DBU}")

    # Cover the layout's metal with the abstract's shapes, layer by layer
    store = pya.DeepShapeStore()
    empty = layout.layer()
    for layer, number in METALS.items():
        progress(f"covering {layer}")
        metal = pya.Region(top.begin_shapes_rec(empty), store)
        for index in layout.layer_indexes():
            if layout.get_info(index).layer == number:
                metal += pya.Region(top.begin_shapes_rec(index), store)
        covered = pya.Region()
        for rect in obstructions.get(layer, []) + [rect for pin in pins.values() for rect in pin["shapes"].get(layer, [])]:
            covered.insert(pya.Box(*rect))
        if metal.is_empty():
            lines.append(f"layout {layer}: no metal")
            continue

        # Skip the boolean where one obstruction spans all of the layer's metal, because it is slow at the top
        box = metal.bbox()
        if any(pya.Box(*rect).contains(box.p1) and pya.Box(*rect).contains(box.p2) for rect in obstructions.get(layer, [])):
            outside = pya.Region()
        else:
            outside = (metal - covered).merged()
        lines.append(f"layout {layer}: metal within ({box.left * DBU:.3f}, {box.bottom * DBU:.3f}) to "
                     f"({box.right * DBU:.3f}, {box.top * DBU:.3f}), "
                     f"{'all covered by the abstract' if outside.is_empty() else 'NOT all covered'}")
        if not outside.is_empty():
            spill = outside.bbox()
            fail(f"{layer}: {outside.area() * DBU * DBU:.3f} um2 of metal outside the abstract's shapes, within "
                 f"({spill.left * DBU:.3f}, {spill.bottom * DBU:.3f}) to ({spill.right * DBU:.3f}, {spill.top * DBU:.3f})")
        if layer in FREE_LAYERS[level]:
            fail(f"the layout holds metal on {layer}, which the level leaves free")

    # Write the report
    for message in failures:
        lines.append(f"FAIL: {message}")
    lines.append(f"result: {'FAIL' if failures else 'PASS'}")
    with open(report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


try:
    status = main()
except Exception as error:
    print(f"handoff_lef: FAIL: {error}")
    status = 1
sys.exit(status)
