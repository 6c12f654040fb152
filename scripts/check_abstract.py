#!/usr/bin/env python3
# Abstract view against the routed layout

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--macro", default="dpb")
parser.add_argument("--keepout", type=float, default=40.0, help="side of the south-east keep-out, um")
args = parser.parse_args()

failures = []


def check(condition, text):
    print(f"check_abstract: {'ok' if condition else 'FAIL'} {text}", flush=True)
    if not condition:
        failures.append(text)


# Read the routed DEF: units, outline, pins and blockages
def read_def(path):
    units = None
    die = None
    pins = {}
    blockages = []
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if section is None:
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                if len(numbers) != 4:
                    sys.exit("check_abstract: FAIL the outline is not a rectangle")
                die = tuple(numbers)
            elif words[0] in ("PINS", "BLOCKAGES"):
                section = words[0]
            elif words[0] == "COMPONENTS" and pins:
                break
            continue
        if words[0] == "END" and words[1] == section:
            section = None
            continue
        statement += " " + line.strip()
        if not line.rstrip().endswith(";"):
            continue
        if section == "PINS":
            read_def_pin(statement, pins)
        else:
            read_def_blockage(statement, blockages)
        statement = ""
    if units is None or die is None or not pins:
        sys.exit("check_abstract: FAIL the DEF lacks units, outline or pins")
    scale = 1.0 / units
    die = tuple(value * scale for value in die)
    pins = {name: {"direction": pin["direction"], "use": pin["use"],
                   "shapes": sorted((layer, tuple(round(value * scale, 4) for value in box))
                                    for layer, box in pin["shapes"])}
            for name, pin in pins.items()}
    blockages = [(layer, tuple(value * scale for value in box)) for layer, box in blockages]
    return die, pins, blockages


def orient(box, orientation):
    x1, y1, x2, y2 = box
    turned = {
        "N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1), "W": (-y2, x1, -y1, x2), "E": (y1, -x2, y2, -x1),
        "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1), "FW": (y1, x1, y2, x2), "FE": (-y2, -x2, -y1, -x1),
    }[orientation]
    return turned


def read_def_pin(statement, pins):
    name = statement.split()[1]
    direction = re.search(r"\+ DIRECTION (\w+)", statement)
    use = re.search(r"\+ USE (\w+)", statement)
    shapes = []
    for port in statement.split("+ PORT")[1:] or [statement]:
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
        if not place:
            sys.exit(f"check_abstract: FAIL pin {name} is not placed")
        x, y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
        for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+)(?: (?:MASK|SPACING|DESIGNRULEWIDTH) \d+)? "
                                                 r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
            a, b, c, d = orient((int(x1), int(y1), int(x2), int(y2)), orientation)
            shapes.append((layer, (x + a, y + b, x + c, y + d)))
        if re.search(r"\+ (POLYGON|VIA)\b", port):
            sys.exit(f"check_abstract: FAIL pin {name} has a polygon or via, which this check does not read")
    pins[name] = {"direction": direction.group(1) if direction else None,
                  "use": use.group(1) if use else "SIGNAL", "shapes": shapes}


def read_def_blockage(statement, blockages):
    numbers = [int(value) for value in re.findall(r"\( (-?\d+) (-?\d+) \)", statement) for value in value]
    if len(numbers) != 4:
        sys.exit(f"check_abstract: FAIL blockage that is not one rectangle: {statement.strip()}")
    layer = re.search(r"- LAYER (\S+)", statement)
    blockages.append((layer.group(1) if layer else "PLACEMENT", tuple(numbers)))


# Read the macro of the abstract: size, origin, pins and obstructions
def read_lef(path, macro):
    size = origin = None
    pins = {}
    obstructions = []
    inside = False
    pin = None
    layer = None
    in_obstruction = False
    for number, line in enumerate(open(path), 1):
        words = line.replace(";", " ;").split()
        if not words or words[0].startswith("#"):
            continue
        if words[0] == "MACRO":
            inside = words[1] == macro
            continue
        if not inside:
            continue
        keyword = words[0]
        if keyword == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif keyword == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": "SIGNAL", "shapes": []}
        elif keyword == "OBS":
            in_obstruction = True
        elif keyword == "DIRECTION" and pin:
            pins[pin]["direction"] = words[1]
        elif keyword == "USE" and pin:
            pins[pin]["use"] = words[1]
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            values = [float(value) for value in words[1:] if value not in (";", "MASK") and not value.isalpha()]
            if words[1] == "MASK":
                values = values[1:]
            if len(values) != 4:
                sys.exit(f"check_abstract: FAIL {path}:{number}: unread RECT")
            box = tuple(round(value, 4) for value in values)
            if in_obstruction:
                obstructions.append((layer, box))
            elif pin:
                pins[pin]["shapes"].append((layer, box))
            else:
                sys.exit(f"check_abstract: FAIL {path}:{number}: RECT outside a pin or OBS")
        elif keyword in ("POLYGON", "VIA"):
            sys.exit(f"check_abstract: FAIL {path}:{number}: {keyword}, which this check does not read")
        elif keyword == "END":
            if len(words) > 1 and words[1] == pin:
                pin = None
            elif len(words) > 1 and words[1] == macro:
                inside = False
                in_obstruction = False
            elif len(words) == 1 and in_obstruction and layer is not None and pin is None:
                in_obstruction = False
    if size is None:
        sys.exit(f"check_abstract: FAIL no macro {macro} with a SIZE in {path}")
    for entry in pins.values():
        entry["shapes"].sort()
    return size, origin or (0.0, 0.0), pins, obstructions


def side(box, die):
    x1, y1, x2, y2 = box
    edges = []
    if abs(x1 - die[0]) < 1e-3:
        edges.append("west")
    if abs(x2 - die[2]) < 1e-3:
        edges.append("east")
    if abs(y1 - die[1]) < 1e-3:
        edges.append("south")
    if abs(y2 - die[3]) < 1e-3:
        edges.append("north")
    return "+".join(edges) or "inside"


def covered(target, boxes):
    # Cut the target at every box edge and require each piece inside a box
    xs = sorted({target[0], target[2]} | {value for box in boxes for value in (box[0], box[2])
                                          if target[0] < value < target[2]})
    ys = sorted({target[1], target[3]} | {value for box in boxes for value in (box[1], box[3])
                                          if target[1] < value < target[3]})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in boxes):
                return False
    return True


die, def_pins, blockages = read_def(args.layout)
print(f"check_abstract: DEF {args.layout}: outline {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
      f"{len(def_pins)} pins, {len(blockages)} blockages", flush=True)
size, origin, lef_pins, obstructions = read_lef(args.lef, args.macro)
print(f"check_abstract: LEF {args.lef}: macro {args.macro} {size[0]:.3f} x {size[1]:.3f} um, "
      f"{len(lef_pins)} pins, {len(obstructions)} obstruction rectangles", flush=True)

# Outline
check(abs(size[0] - (die[2] - die[0])) < 1e-3 and abs(size[1] - (die[3] - die[1])) < 1e-3,
      f"size {size[0]:.3f} x {size[1]:.3f} um equals the outline {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f}")
check(abs(origin[0] + die[0]) < 1e-3 and abs(origin[1] + die[1]) < 1e-3,
      f"origin {origin[0]:.3f} {origin[1]:.3f} puts the outline's lower left corner at 0 0")
shift_x, shift_y = die[0], die[1]


def in_die(box):
    return tuple(round(value, 4) for value in (box[0] + shift_x, box[1] + shift_y, box[2] + shift_x, box[3] + shift_y))


# Pins: names, direction, layer, rectangle and side
missing = sorted(set(def_pins) - set(lef_pins))
extra = sorted(set(lef_pins) - set(def_pins))
check(not missing, f"every DEF pin is in the LEF ({len(missing)} missing{', first ' + missing[0] if missing else ''})")
check(not extra, f"the LEF has no pin that the DEF lacks ({len(extra)} extra{', first ' + extra[0] if extra else ''})")
wrong_shape = []
wrong_direction = []
wrong_side = []
sides = {}
for name in sorted(set(def_pins) & set(lef_pins)):
    expected = def_pins[name]
    found = lef_pins[name]
    lef_shapes = sorted((layer, in_die(box)) for layer, box in found["shapes"])
    if lef_shapes != expected["shapes"]:
        wrong_shape.append(f"{name}: LEF {lef_shapes[:2]} DEF {expected['shapes'][:2]}")
    if expected["direction"] and found["direction"] != expected["direction"]:
        wrong_direction.append(f"{name}: LEF {found['direction']} DEF {expected['direction']}")
    if expected["use"] in ("POWER", "GROUND"):
        continue
    lef_sides = sorted((side(box, die), layer) for layer, box in lef_shapes)
    def_sides = sorted((side(box, die), layer) for layer, box in expected["shapes"])
    if lef_sides != def_sides:
        wrong_side.append(f"{name}: LEF {lef_sides} DEF {def_sides}")
    for key in def_sides:
        sides[key] = sides.get(key, 0) + 1
check(not wrong_shape, f"every pin has the DEF's layers and rectangles ({len(wrong_shape)} differ"
      + (f", first {wrong_shape[0]}" if wrong_shape else "") + ")")
check(not wrong_side, f"every signal pin is on the DEF's side and layer ({len(wrong_side)} differ"
      + (f", first {wrong_side[0]}" if wrong_side else "") + ")")
check(not wrong_direction, f"every pin has the DEF's direction ({len(wrong_direction)} differ"
      + (f", first {wrong_direction[0]}" if wrong_direction else "") + ")")
inside = sum(count for (where, _), count in sides.items() if where == "inside")
check(not inside, f"every signal pin lies on the outline ({inside} inside)")
for (where, layer), count in sorted(sides.items()):
    print(f"check_abstract: {count:5d} signal pins on the {where} edge, {layer}")

# Supply pins on M7
for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
    pin = lef_pins.get(name)
    layers = sorted({layer for layer, _ in pin["shapes"]}) if pin else []
    check(pin is not None and pin["use"] == use and layers == ["M7"] and pin["shapes"],
          f"{name} is a {use} pin with {len(pin['shapes']) if pin else 0} shapes on {' '.join(layers) or 'no layer'}")

# Keep-out on every layer the layout blocks
corner = (die[2] - args.keepout, die[1], die[2], die[1] + args.keepout)
layers = sorted({layer for layer, box in blockages if layer != "PLACEMENT" and covered(corner, [box])})
check(len(layers) > 0 and any(layer == "PLACEMENT" and covered(corner, [box]) for layer, box in blockages),
      f"the DEF blocks placement and {len(layers)} layers over the {args.keepout:.0f} x {args.keepout:.0f} um "
      f"south-east corner")
for layer in layers:
    keepout = max((box for name, box in blockages if name == layer and covered(corner, [box])),
                  key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
    boxes = [in_die(box) for name, box in obstructions if name == layer]
    check(covered(keepout, boxes), f"{layer}: the LEF obstructs the keep-out {keepout[0]:.3f} {keepout[1]:.3f} "
          f"{keepout[2]:.3f} {keepout[3]:.3f} ({len(boxes)} rectangles on the layer)")
blocked = {layer for layer, _ in obstructions}
check(set(layers) <= blocked, f"obstructions on {' '.join(sorted(blocked))}")

if failures:
    print(f"check_abstract: FAIL, {len(failures)} of the checks above")
    sys.exit(1)
print("check_abstract: the abstract matches the routed layout")
