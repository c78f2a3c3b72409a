#!/usr/bin/env python3
# ============================================================================
# check_pin_views.py
# LEF and GDS pins and sides against the final DEF
# ============================================================================

import argparse
import hashlib
import re
import struct
import sys

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def cannot_run(message):
    print(f"FAIL {message}")
    print("PIN VIEW CHECK FAIL (could not run)")
    sys.exit(2)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for chunk in iter(lambda: stream.read(1 << 22), b""):
            digest.update(chunk)
    return digest.hexdigest()


def side(box, width, height):
    x1, y1, x2, y2 = box
    sides = [name for name, edge in (("west", x1 == 0), ("east", x2 == width),
                                     ("south", y1 == 0), ("north", y2 == height)) if edge]
    return sides[0] if len(sides) == 1 else "none"


# ============================================================================
# DEF
# ============================================================================

def read_def(path):
    die = None
    units = None
    pins = {}
    name = None
    port = None
    in_pins = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                die = tuple(numbers)
            elif line.startswith("PINS"):
                in_pins = True
            elif line.startswith("END PINS"):
                break
            elif in_pins:
                match = re.match(r"\s*- (\S+) \+ NET (\S+)(.*)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    direction = re.search(r"DIRECTION (\S+)", line)
                    use = re.search(r"USE (\S+)", line)
                    pins.setdefault(name, {"direction": direction.group(1) if direction else None,
                                           "use": use.group(1) if use else "SIGNAL", "ports": []})
                    continue
                layer = re.match(r"\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if layer:
                    port = [layer.group(1)] + [int(value) for value in layer.groups()[1:]]
                    continue
                placed = re.match(r"\s*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
                if placed:
                    if port is None:
                        cannot_run(f"{path}: pin {name} is placed before its layer")
                    if placed.group(4) != "N":
                        cannot_run(f"{path}: pin {name} has orientation {placed.group(4)}, which this check does not read")
                    x, y = int(placed.group(2)), int(placed.group(3))
                    layer_name, x1, y1, x2, y2 = port
                    pins[name]["ports"].append((layer_name, (x + x1, y + y1, x + x2, y + y2)))
                    port = None
                    continue
                if line.strip() in ("+ PORT", "") or line.strip().startswith("+ SPECIAL"):
                    continue
                cannot_run(f"{path}: unread line in PINS: {line.strip()}")
    if die is None or units is None or not pins:
        cannot_run(f"{path}: no die area, units or pins")
    if die[0] or die[1]:
        cannot_run(f"{path}: the die does not start at the origin")
    return units, die[2], die[3], pins


# ============================================================================
# LEF
# ============================================================================

def check_lef(path, units, width, height, def_pins, database_hash):
    with open(path) as stream:
        lines = stream.read().splitlines()
    if not lines or database_hash not in lines[0]:
        fail(f"{path}: the first line does not name final.odb sha256 {database_hash}")

    size = None
    pins = {}
    obstructions = {}
    section = None
    name = None
    layer = None
    for line in lines:
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "SIZE":
            size = (round(float(words[1]) * units), round(float(words[3]) * units))
        elif words[0] == "PIN":
            section, name = "pin", words[1]
            pins[name] = {"direction": None, "use": "SIGNAL", "ports": []}
        elif words[0] == "OBS":
            section = "obs"
        elif words[0] == "END" and len(words) == 1 and section == "obs":
            section = None
        elif words[0] == "END" and section == "pin" and len(words) == 2 and words[1] == name:
            section = None
        elif section == "pin" and words[0] == "DIRECTION":
            pins[name]["direction"] = words[1]
        elif section == "pin" and words[0] == "USE":
            pins[name]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            box = tuple(round(float(value) * units) for value in words[1:5])
            if section == "pin":
                pins[name]["ports"].append((layer, box))
            elif section == "obs":
                obstructions.setdefault(layer, []).append(box)
            else:
                fail(f"{path}: a RECT outside any pin or obstruction")

    if size != (width, height):
        fail(f"{path}: SIZE {size} against the die {width} x {height}")
    compare_pins(path, pins, def_pins, width, height, units, check_direction=True)

    for layer_name in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"):
        if not obstructions.get(layer_name):
            fail(f"{path}: no obstruction on {layer_name}")

    # A tap pin under an obstruction of its own layer can't take a via
    for pin_name, pin in pins.items():
        for layer_name, (px1, py1, px2, py2) in pin["ports"]:
            for ox1, oy1, ox2, oy2 in obstructions.get(layer_name, []) if layer_name == "TopMetal1" else []:
                if px1 < ox2 and ox1 < px2 and py1 < oy2 and oy1 < py2:
                    fail(f"{path}: {pin_name} on {layer_name} lies under an obstruction")
    print(f"lef: {len(pins)} pins, obstructions on {' '.join(sorted(obstructions))}")


# ============================================================================
# GDS
# ============================================================================

GDS_LAYERS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
PIN_DATATYPE = 2
TEXT_DATATYPE = 25
OUTLINE = (189, 4)


def gds_records(stream):
    while True:
        head = stream.read(4)
        if len(head) < 4:
            return
        length, record = struct.unpack(">HH", head)
        if length < 4:
            cannot_run("a GDS record shorter than its header")
        yield head, record, stream.read(length - 4)


# The view differs from the flow's GDS only in its library name
def check_gds_body(path, flow_gds, database_hash):
    bodies = []
    library_name = None
    for file_name in (path, flow_gds):
        digest = hashlib.sha256()
        with open(file_name, "rb") as stream:
            for head, record, data in gds_records(stream):
                if record == 0x0206:
                    if file_name == path:
                        library_name = data.rstrip(b"\0").decode(errors="replace")
                    break
                digest.update(head + data)
            for chunk in iter(lambda: stream.read(1 << 22), b""):
                digest.update(chunk)
        bodies.append(digest.hexdigest())
    if library_name is None or database_hash not in library_name:
        fail(f"{path}: library name {library_name!r} does not name final.odb sha256 {database_hash}")
    if bodies[0] != bodies[1]:
        fail(f"{path}: differs from {flow_gds} beyond its library name")
    print(f"gds: library name {library_name}")


def check_gds(path, units, width, height, def_pins):
    try:
        import klayout.db as db
    except ImportError:
        cannot_run("the klayout module is not installed for this Python")

    layout = db.Layout()
    layout.read(path)
    tops = [cell for cell in layout.top_cells()]
    if len(tops) != 1 or tops[0].name != "tdec":
        cannot_run(f"{path}: top cells {[cell.name for cell in tops]}, not tdec alone")
    top = tops[0]
    scale = round(units * layout.dbu, 9)
    if scale != 1.0:
        cannot_run(f"{path}: database unit {layout.dbu} um does not match the DEF's {1 / units} um")

    outline_index = layout.find_layer(*OUTLINE)
    outline = db.Region(top.shapes(outline_index)).bbox() if outline_index is not None else db.Box()
    if (outline.left, outline.bottom, outline.right, outline.top) != (0, 0, width, height):
        fail(f"{path}: outline {outline} against the die {width} x {height}")

    pins = {}
    labels = 0
    for layer_name, number in GDS_LAYERS.items():
        pin_index = layout.find_layer(number, PIN_DATATYPE)
        text_index = layout.find_layer(number, TEXT_DATATYPE)
        if text_index is None:
            continue
        boxes = []
        if pin_index is not None:
            for shape in top.shapes(pin_index).each():
                box = shape.bbox()
                boxes.append((box.left, box.bottom, box.right, box.top))
        for shape in top.shapes(text_index).each(db.Shapes.STexts):
            labels += 1
            text = shape.text
            x, y = text.trans.disp.x, text.trans.disp.y
            under = [box for box in boxes if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
            if not under:
                fail(f"{path}: label {text.string} on {layer_name} has no pin shape under it")
                continue
            pins.setdefault(text.string, {"direction": None, "use": None, "ports": []})
            for box in under:
                if (layer_name, box) not in pins[text.string]["ports"]:
                    pins[text.string]["ports"].append((layer_name, box))
    compare_pins(path, pins, def_pins, width, height, units, check_direction=False)
    print(f"gds: {labels} labels, {len(pins)} pins")


# ============================================================================
# Comparison
# ============================================================================

def shapes(ports, units):
    text = ", ".join(f"{layer} ({' '.join(f'{value / units:g}' for value in box)})" for layer, box in sorted(ports)[:3])
    return text + (f" and {len(ports) - 3} more" if len(ports) > 3 else "")


def compare_pins(path, pins, def_pins, width, height, units, check_direction):
    for name in sorted(set(def_pins) - set(pins)):
        fail(f"{path}: pin {name} of the DEF is missing")
    for name in sorted(set(pins) - set(def_pins)):
        fail(f"{path}: pin {name} is not in the DEF")
    sides = {}
    for name in sorted(set(pins) & set(def_pins)):
        ours, theirs = pins[name], def_pins[name]
        if check_direction and (ours["direction"], ours["use"]) != (theirs["direction"], theirs["use"]):
            fail(f"{path}: {name} is {ours['direction']} {ours['use']}, the DEF's {theirs['direction']} {theirs['use']}")
        if sorted(ours["ports"]) != sorted(theirs["ports"]):
            fail(f"{path}: {name} at {shapes(ours['ports'], units)}, the DEF's {shapes(theirs['ports'], units)}")
        for layer_name, box in ours["ports"]:
            ours_side = side(box, width, height)
            theirs_side = [side(other, width, height) for _, other in theirs["ports"]]
            if ours_side not in theirs_side:
                fail(f"{path}: {name} on the {ours_side} side, the DEF's {' '.join(sorted(set(theirs_side)))}")
            sides.setdefault((ours_side, layer_name), set()).add(re.sub(r"\[\d+\]$", "", name))
    for (side_name, layer_name), names in sorted(sides.items()):
        print(f"{path.split('/')[-1]}: {side_name:5s} {layer_name:9s} {' '.join(sorted(names))}")


# ============================================================================
# Main
# ============================================================================

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--database", required=True)
parser.add_argument("--lef")
parser.add_argument("--gds")
parser.add_argument("--flow-gds")
arguments = parser.parse_args()
if not (arguments.lef or arguments.gds):
    cannot_run("name --lef or --gds")
if arguments.gds and not arguments.flow_gds:
    cannot_run("--gds needs --flow-gds")

try:
    database_hash = sha256(arguments.database)
    units, width, height, def_pins = read_def(arguments.def_file)
    if arguments.lef:
        check_lef(arguments.lef, units, width, height, def_pins, database_hash)
    if arguments.gds:
        check_gds_body(arguments.gds, arguments.flow_gds, database_hash)
        check_gds(arguments.gds, units, width, height, def_pins)
except OSError as error:
    cannot_run(str(error))

print(f"def: {len(def_pins)} pins, die {width / units} x {height / units} um")
if failures:
    print(f"PIN VIEW CHECK FAIL ({len(failures)} faults)")
    sys.exit(1)
print("PIN VIEW CHECK PASS")
