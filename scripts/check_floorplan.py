#!/usr/bin/env python3
"""Floorplan and scan targets of the placed design."""

import argparse
import glob
import os
import re
import sys

UTILIZATION = 53.0
UTILIZATION_TOLERANCE = 1.0
KEEPOUT = 40.0
TOP_LAYER = 7
CHAIN_LIMIT = 1400
NORTH_ORDER = ["ref_", "ngb_", "rec_", "dbk_"]
WEST_PREFIXES = ("apb_", "scan_", "test_mode", "pclk_rst_n", "mclk_rst_n")
CLOCK_PINS = ("pclk", "mclk")
CLOCK_PIN_REACH = 10.0
LEGAL_MACRO_ORIENTS = {"N", "FN"}
MACRO_MASTERS = ("fakeram7_256x256", "fakeram_256x64", "fakeregfile_128x64")

failures = []
passes = []


def check(ok, text):
    print(("PASS  " if ok else "FAIL  ") + text, flush=True)
    (passes if ok else failures).append(text)


def read_lef_masters(lef_dir):
    masters = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                elif name and words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "PIN":
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION":
                    masters[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [part.strip() for part in match.group(1).split(";") if part.strip().startswith("-")]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(
        r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design = {"scale": scale, "die": die, "rows": [], "components": {}, "pins": {},
              "blockages": [], "nets": {}, "special": []}
    for row in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (float(value) for value in row.groups())
        design["rows"].append((x / scale, y / scale, (x + count * step) / scale))
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        place = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", statement)
        location = None
        if place:
            location = (float(place.group(2)) / scale, float(place.group(3)) / scale, place.group(4))
        design["components"][words[1]] = (words[2], location)
    for statement in statements(text, "PINS"):
        name = statement.split()[1]
        layer = re.search(r"\+ LAYER (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (\S+) (\S+) \)", statement)
        if place:
            design["pins"][name] = (float(place.group(1)) / scale, float(place.group(2)) / scale,
                                    layer.group(1) if layer else "")
        else:
            design["pins"][name] = None
    for statement in statements(text, "BLOCKAGES"):
        rect = re.search(r"RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", statement)
        layer = re.search(r"LAYER (\S+)", statement)
        box = [float(value) / scale for value in rect.groups()]
        design["blockages"].append(("PLACEMENT" if "PLACEMENT" in statement else layer.group(1), box))
    for statement in statements(text, "NETS"):
        name = statement.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", statement)
    special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if special:
        for wire in re.finditer(r"(?:ROUTED|NEW) (M\d+) (\d+) (?:\+ SHAPE \S+ )?\( (\S+) (\S+) \) \( (\S+) (\S+) \)",
                                special.group(0)):
            layer, width, x0, y0, x1, y1 = wire.groups()
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            design["special"].append((layer, float(width) / scale,
                                      [float(value) / scale for value in (x0, y0, x1, y1)]))
    return design


def core_box(design):
    rows = design["rows"]
    return (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + 0.27)


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def component_box(masters, master, location):
    width, height = masters[master]["size"]
    if location[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (location[0], location[1], location[0] + width, location[1] + height)


def utilization(design, masters):
    cell_area = 0.0
    for master, _ in design["components"].values():
        if masters[master]["class"].startswith("CORE WELLTAP"):
            continue
        width, height = masters[master]["size"]
        cell_area += width * height
    core = core_box(design)
    return 100.0 * cell_area / ((core[2] - core[0]) * (core[3] - core[1]))


def check_keepout(design, masters):
    die = design["die"]
    keepout = (die[2] - KEEPOUT, die[1], die[2], die[1] + KEEPOUT)
    covered = {layer for layer, box in design["blockages"]
               if box[0] <= keepout[0] + 1e-3 and box[1] <= keepout[1] + 1e-3
               and box[2] >= keepout[2] - 1e-3 and box[3] >= keepout[3] - 1e-3}
    check("PLACEMENT" in covered, "keep-out: placement blockage over the 40 x 40 um SE corner")
    missing = [layer for layer in ("M%d" % index for index in range(1, 10)) if layer not in covered]
    check(not missing, "keep-out: routing blockage on every layer (missing: %s)" % (" ".join(missing) or "none"))
    inside = [name for name, (master, location) in design["components"].items()
              if location and overlaps(component_box(masters, master, location), keepout)]
    check(not inside, "keep-out: no cell or macro inside (%d found%s)" % (len(inside), ", " + inside[0] if inside else ""))
    rows = [row for row in design["rows"] if overlaps((row[0], row[1], row[2], row[1] + 0.27), keepout)]
    check(not rows, "keep-out: no row inside (%d found)" % len(rows))
    wires = [wire for wire in design["special"]
             if overlaps((min(wire[2][0], wire[2][2]) - wire[1] / 2, min(wire[2][1], wire[2][3]) - wire[1] / 2,
                          max(wire[2][0], wire[2][2]) + wire[1] / 2, max(wire[2][1], wire[2][3]) + wire[1] / 2),
                         keepout)]
    check(not wires, "keep-out: no supply wire inside (%d found)" % len(wires))
    pins = [name for name, pin in design["pins"].items()
            if pin and keepout[0] < pin[0] < keepout[2] and keepout[1] <= pin[1] < keepout[3]]
    check(not pins, "keep-out: no pin inside (%d found)" % len(pins))


def edge_of(design, pin):
    die = design["die"]
    x, y = pin[0], pin[1]
    if abs(y - die[3]) < 0.5:
        return "top"
    if abs(y - die[1]) < 0.5:
        return "bottom"
    if abs(x - die[0]) < 0.5:
        return "left"
    if abs(x - die[2]) < 0.5:
        return "right"
    return "inside"


def check_pins(design):
    pins = design["pins"]
    unplaced = [name for name, pin in pins.items() if pin is None]
    check(not unplaced, "pins: every pin placed (%d unplaced)" % len(unplaced))
    placed = {name: pin for name, pin in pins.items() if pin}
    spans = []
    for prefix in NORTH_ORDER:
        group = [pin for name, pin in placed.items() if name.startswith(prefix)]
        wrong = [name for name, pin in placed.items() if name.startswith(prefix) and edge_of(design, pin) != "top"]
        check(group and not wrong, "pins: %s* on the north edge (%d pins, %d elsewhere)" % (prefix, len(group), len(wrong)))
        if group:
            spans.append((prefix, min(pin[0] for pin in group), max(pin[0] for pin in group)))
    ordered = all(spans[index][2] <= spans[index + 1][1] for index in range(len(spans) - 1))
    check(ordered and len(spans) == len(NORTH_ORDER), "pins: north groups west to east in the order %s" % " ".join(NORTH_ORDER))
    keepout_x = design["die"][2] - KEEPOUT
    axi = {name: pin for name, pin in placed.items() if name.startswith("axi_")}
    wrong = [name for name, pin in axi.items() if edge_of(design, pin) != "bottom" or pin[0] >= keepout_x]
    check(axi and not wrong, "pins: axi_* on the south edge west of the keep-out (%d pins, %d elsewhere)" % (len(axi), len(wrong)))
    west = {name: pin for name, pin in placed.items() if name.startswith(WEST_PREFIXES)}
    wrong = [name for name, pin in west.items() if edge_of(design, pin) != "left"]
    check(west and not wrong, "pins: apb_*, scan_*, test_mode and resets on the west edge (%d pins, %d elsewhere)" % (len(west), len(wrong)))
    for name in CLOCK_PINS:
        pin = placed.get(name)
        ok = pin is not None and edge_of(design, pin) == "bottom" and keepout_x - CLOCK_PIN_REACH <= pin[0] <= keepout_x
        check(ok, "pins: %s within %.0f um west of the keep-out on the south edge" % (name, CLOCK_PIN_REACH))


def check_macros(design, masters):
    macros = {name: value for name, value in design["components"].items() if value[0] in MACRO_MASTERS}
    check(len(macros) == 10, "macros: 10 placed (%d found)" % len(macros))
    wrong = ["%s %s" % (name, location[2] if location else "unplaced") for name, (_, location) in macros.items()
             if not location or location[2] not in LEGAL_MACRO_ORIENTS]
    check(not wrong, "macros: orientation R0 or MY only (%s)" % (", ".join(wrong) or "all legal"))
    die = design["die"]
    outside = [name for name, (master, location) in macros.items()
               if location and not (location[0] >= die[0] and location[1] >= die[1]
                                    and component_box(masters, master, location)[2] <= die[2]
                                    and component_box(masters, master, location)[3] <= die[3])]
    check(not outside, "macros: inside the die (%d outside)" % len(outside))
    row = sorted((location[0], name) for name, (master, location) in macros.items()
                 if master == "fakeram7_256x256" and location)
    core = core_box(design)
    check(row and abs(row[0][0] - core[0]) < 0.01, "macros: west-most 256x256 flush with the core edge")


def check_layers(design, flow_dir):
    with open(os.path.join(flow_dir, "setup.tcl")) as handle:
        setup = handle.read()
    layers = re.findall(r"set_routing_layers\s+-signal\s+M(\d+)-M(\d+)\s+-clock\s+M(\d+)-M(\d+)", setup)
    ok = len(layers) == 1 and int(layers[0][0]) >= 1 and max(int(layers[0][1]), int(layers[0][3])) == TOP_LAYER
    check(ok, "layers: signal and clock routing set to M1..M7 at most (%s)" % (layers or "not found"))
    with open(os.path.join(flow_dir, "pdn.tcl")) as handle:
        pdn = handle.read()
    grid_layers = [int(value) for value in re.findall(r"-layers?\s+\{?M(\d+)", pdn)]
    grid_layers += [int(value) for value in re.findall(r"\bM(\d+)\}", pdn)]
    pins = re.findall(r"-pins\s+M(\d+)", pdn)
    check(grid_layers and max(grid_layers) <= TOP_LAYER and pins == [str(TOP_LAYER)],
          "layers: power grid up to M%d with supply pins on M%d" % (max(grid_layers or [0]), int(pins[0]) if pins else 0))
    above = [wire for wire in design["special"] if int(wire[0][1:]) > TOP_LAYER]
    check(not above, "layers: no supply wire above M%d in the layout (%d found)" % (TOP_LAYER, len(above)))
    high_pins = [name for name, pin in design["pins"].items() if pin and pin[2] and int(pin[2][1:]) > TOP_LAYER]
    check(not high_pins, "layers: no pin above M%d (%d found)" % (TOP_LAYER, len(high_pins)))


def check_chains(design, masters):
    driver = {}
    loads = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            master = design["components"].get(instance, (None,))[0]
            direction = masters.get(master, {"pins": {}})["pins"].get(pin, "") if master else ""
            if direction == "OUTPUT":
                driver[net] = (instance, pin)
            loads.setdefault(net, []).append((instance, pin))
    pin_net = {}
    for net, terms in design["nets"].items():
        for instance, pin in terms:
            pin_net[(instance, pin)] = net
    scan = [name for name, (master, _) in design["components"].items() if master.startswith("SDF")]
    plain = [name for name, (master, _) in design["components"].items() if re.match(r"DFF[HL]Q", master)]
    check(scan, "scan: %d scan flops, %d plain flops left (OCC and reset synchronizer flops)" % (len(scan), len(plain)))
    def source_flop(net):
        for _ in range(16):
            source = driver.get(net)
            if source is None:
                return None
            name, pin = source
            master = design["components"][name][0]
            if not re.match(r"(CK)?(BUF|INV|HB)", master):
                return name
            net = pin_net.get((name, "A"))
        return None

    own = [name for name in scan if source_flop(pin_net.get((name, "SI"))) == name]
    if len(own) == len(scan):
        print("INFO  scan: chains are not stitched yet (every SI hangs on its own QN, through buffers at most), so length and domain are not judged")
        return

    def clock_root(instance):
        net = pin_net.get((instance, "CLK"))
        for _ in range(64):
            if net is None:
                return None
            if net in design["pins"]:
                return net
            source = driver.get(net)
            if source is None:
                return net
            name, _ = source
            master = design["components"][name][0]
            if re.match(r"(CK)?(BUF|INV|ICG|HB)", master):
                net = pin_net.get((name, "CLK" if master.startswith("ICG") else "A"))
                continue
            return name.rsplit(".", 2)[0] if "." in name else name
        return None

    # Follow buffers and inverters that repair put between a QN and the next SI
    def next_scan_input(net):
        pending = [net]
        for _ in range(16):
            following = []
            for current in pending:
                for instance, pin in loads.get(current, []):
                    if pin == "SI":
                        return instance
                    master = design["components"].get(instance, ("",))[0]
                    if re.match(r"(CK)?(BUF|INV|HB)", master):
                        following.append(pin_net.get((instance, "Y")))
            pending = [item for item in following if item is not None]
            if not pending:
                return None
        return None

    heads = [pin for pin in design["pins"] if pin.startswith("scan_in")]
    seen = 0
    for head in sorted(heads):
        net = head
        chain = []
        while net is not None and len(chain) <= len(scan):
            instance = next_scan_input(net)
            if instance is None:
                break
            chain.append(instance)
            net = pin_net.get((instance, "QN"))
        if not chain:
            continue
        seen += len(chain)
        roots = {clock_root(instance) for instance in chain}
        check(len(chain) <= CHAIN_LIMIT, "scan: chain %s holds %d flops (limit %d)" % (head, len(chain), CHAIN_LIMIT))
        check(len(roots) == 1, "scan: chain %s has one clock domain (%s)" % (head, " ".join(sorted(str(root) for root in roots))))
    check(seen + len(own) == len(scan), "scan: every scan flop is on a chain or still self-tied (%d of %d)" % (seen + len(own), len(scan)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--floorplan-def", required=True, help="DEF written at the floorplan")
    parser.add_argument("--flow", default="flow", help="folder of the layout scripts")
    parser.add_argument("--lef", default=os.path.join(os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"), "lef"))
    parser.add_argument("--report", help="placement report, printed for reference")
    arguments = parser.parse_args()

    print("check_floorplan: reading LEF from %s" % arguments.lef, flush=True)
    masters = read_lef_masters(arguments.lef)
    print("check_floorplan: reading %s" % arguments.floorplan_def, flush=True)
    floorplan = read_def(arguments.floorplan_def)
    value = utilization(floorplan, masters)
    check(abs(value - UTILIZATION) <= UTILIZATION_TOLERANCE,
          "utilization at the floorplan %.2f%% (target %.0f%% +- %.1f points, cells with scan flops and macros over the core)"
          % (value, UTILIZATION, UTILIZATION_TOLERANCE))
    die = floorplan["die"]
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    check(abs(ratio - 1.6) <= 0.01, "outline: die %.2f x %.2f um, %.3f:1 (target 1.6:1 +- 0.01)"
          % (die[2] - die[0], die[3] - die[1], ratio))

    print("check_floorplan: reading %s" % arguments.placed, flush=True)
    placed = read_def(arguments.placed)
    unplaced = [name for name, (_, location) in placed["components"].items() if location is None]
    check(not unplaced, "placement: every instance placed (%d unplaced)" % len(unplaced))
    check_keepout(placed, masters)
    check_pins(placed)
    check_macros(placed, masters)
    check_layers(placed, arguments.flow)
    check_chains(placed, masters)

    print("check_floorplan: %d passed, %d failed" % (len(passes), len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
