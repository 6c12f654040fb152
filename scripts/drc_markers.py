#!/usr/bin/env python3
# DRC marker classes

import argparse
import collections
import glob
import os
import re
import sys

import klayout.db
import klayout.rdb as rdb


def fail(message):
    sys.exit(f"drc_markers: {message}")


def rule_name(category):
    # Some outputs of the deck carry a blank name, or a name run into its
    # description (a missing comma), so a name that is no rule is taken from
    # the first field of the description.
    name = category.name().strip()
    if re.fullmatch(r"[A-Z0-9][A-Za-z0-9.\-]*", name):
        return name
    for text in (category.name(), category.description):
        if " : " in text:
            name = text.split(" : ")[0].strip()
            half = len(name) // 2
            if len(name) % 2 == 0 and name[:half] == name[half:]:
                name = name[:half]
            if re.fullmatch(r"[A-Z0-9][A-Za-z0-9.\-]*", name):
                return name
    fail(f"category {category.name()!r} names no rule")


def value_box(value):
    if value.is_box():
        return value.box()
    if value.is_edge_pair():
        return value.edge_pair().bbox()
    if value.is_polygon():
        return value.polygon().bbox()
    if value.is_edge():
        return value.edge().bbox()
    fail(f"marker value of unknown kind: {value}")


def placements(database, cell_id, depth=0):
    # A marker may sit in a child cell, placed by the cell's references
    cell = database.cell_by_id(cell_id)
    if cell.name() == database.top_cell_name:
        return [klayout.db.DCplxTrans()]
    references = list(cell.each_reference())
    if not references or depth > 20:
        fail(f"marker cell {cell.name()} has no placement in {database.top_cell_name}")
    return [parent * reference.trans for reference in references
            for parent in placements(database, reference.parent_cell_id, depth + 1)]


def read_markers(path, rules=None):
    if not os.path.isfile(path):
        fail(f"no report {path}")
    # The loader takes a cut-off file without complaint
    with open(path, "rb") as report:
        report.seek(max(0, os.path.getsize(path) - 200))
        if b"</report-database>" not in report.read():
            fail(f"{path} is incomplete: no closing tag")
    database = rdb.ReportDatabase()
    try:
        database.load(path)
    except RuntimeError as error:
        fail(f"{path}: {error}")
    if rules is not None:
        rules.update(rule_name(category) for category in database.each_category())
    markers = []
    for item in database.each_item():
        rule = rule_name(database.category_by_id(item.category_id()))
        values = list(item.each_value())
        if not values:
            fail(f"{path}: marker of {rule} without a shape")
        for transformation in placements(database, item.cell_id()):
            for value in values:
                box = value_box(value).transformed(transformation)
                markers.append((rule, box.left, box.bottom, box.right, box.top))
    print(f"drc_markers: {path}: {len(markers)} markers", flush=True)
    return markers


# LEF sizes of cells and macros
def read_lef(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes


def section(text, name, required=False):
    start = re.search(rf"^{name} (\d+) ;", text, re.M)
    if not start:
        if required:
            fail(f"no {name} section in the DEF")
        return 0, ""
    end = text.index(f"\nEND {name}", start.end())
    return int(start.group(1)), text[start.end():end]


def statements(body):
    return [part.strip() for part in body.split(";") if part.strip()]


class Design:
    def __init__(self, def_path, sizes):
        text = open(def_path).read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not units:
            fail(f"{def_path}: no UNITS")
        self.scale = 1.0 / int(units.group(1))
        self.read_components(text, sizes)
        self.read_special(text)
        self.read_trunks(text)
        self.read_pins(text)
        self.grid = collections.defaultdict(list)
        for index, shape in enumerate(self.shapes):
            for key in self.keys(shape[1:5]):
                self.grid[key].append(index)

    def keys(self, box, step=2.0):
        x0, y0, x1, y1 = box
        for i in range(int(x0 // step), int(x1 // step) + 1):
            for j in range(int(y0 // step), int(y1 // step) + 1):
                yield i, j

    def read_components(self, text, sizes):
        count, body = section(text, "COMPONENTS", required=True)
        self.shapes = []
        self.macros = []
        placed = 0
        for entry in statements(body):
            match = re.match(r"- (\S+) (\S+)\b.*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
            if not match:
                fail(f"unparsed component: {entry[:120]}")
            name, master, x, y, orient = match.groups()
            if master not in sizes:
                fail(f"no LEF size for {master}")
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            x0, y0 = int(x) * self.scale, int(y) * self.scale
            box = (x0, y0, x0 + width, y0 + height)
            if master.startswith("fake"):
                self.macros.append((name, master) + box)
                kind = "macro"
            elif master.startswith("FILLER"):
                kind = "fill"
            elif master.startswith("DECAP"):
                kind = "decap"
            elif master.startswith("TAPCELL"):
                kind = "tap"
            else:
                kind = "cell"
            self.shapes.append((kind,) + box + (master,))
            placed += 1
        if placed != count:
            fail(f"COMPONENTS says {count}, {placed} read")
        print(f"drc_markers: {placed} components, {len(self.macros)} macros", flush=True)

    def read_special(self, text):
        count, body = section(text, "SPECIALNETS")
        vias = self.via_shapes(text)
        read = 0
        wires = 0
        for entry in statements(body):
            read += 1
            for part in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
                part = part.split(" + USE")[0].strip()
                match = re.match(r"(\S+) (\d+) \+ SHAPE (\S+) \( (-?\d+) (-?\d+) \)(?: \( (\S+) (\S+) \))?(?: (\S+))?\s*$", part)
                if not match:
                    fail(f"unparsed special wire: {part[:120]}")
                layer, width, shape, x, y, x2, y2, via = match.groups()
                x, y = int(x) * self.scale, int(y) * self.scale
                half = int(width) * self.scale / 2
                if x2 is not None:
                    x2 = x if x2 == "*" else int(x2) * self.scale
                    y2 = y if y2 == "*" else int(y2) * self.scale
                    box = (min(x, x2) - half, min(y, y2) - half, max(x, x2) + half, max(y, y2) + half)
                    if x == x2:
                        box = (x - half, min(y, y2), x + half, max(y, y2))
                    elif y == y2:
                        box = (min(x, x2), y - half, max(x, x2), y + half)
                    self.shapes.append((self.special_kind(layer, int(width), shape, box),) + box + (layer,))
                    wires += 1
                if via is not None:
                    if via not in vias:
                        fail(f"special via {via} not in VIAS")
                    for via_layer, (left, bottom, right, top) in vias[via]:
                        box = (x + left, y + bottom, x + right, y + top)
                        self.shapes.append((f"grid via {via_layer}",) + box + (via_layer,))
        if read != count:
            fail(f"SPECIALNETS says {count}, {read} read")
        print(f"drc_markers: {wires} supply wires", flush=True)

    def special_kind(self, layer, width, shape, box):
        if shape == "FOLLOWPIN":
            return f"{layer} rail"
        if shape == "DRCFILL":
            return f"grid {layer} patch"
        if layer == "M5":
            for name, master, x0, y0, x1, y1 in self.macros:
                if master.startswith("fakeregfile") and x0 <= box[0] and box[2] <= x1 and box[1] >= y0 - 1.0 and box[3] <= y1 + 1.0:
                    return "M5 register file strap"
        return f"{layer} strap"

    def via_shapes(self, text):
        _, body = section(text, "VIAS")
        vias = {}
        for entry in statements(body):
            name = entry.split()[1]
            rects = re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            if rects:
                vias[name] = [(layer, tuple(int(value) * self.scale for value in values))
                              for layer, *values in rects]
                continue
            rule = re.search(r"\+ CUTSIZE (\d+) (\d+) +\+ LAYERS (\S+) (\S+) (\S+) +\+ CUTSPACING (\d+) (\d+) +"
                             r"\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+) +\+ ROWCOL (\d+) (\d+)", entry)
            if not rule:
                fail(f"unparsed via: {entry[:120]}")
            cut_x, cut_y, bottom, cut, top, space_x, space_y, bottom_x, bottom_y, top_x, top_y, rows, columns = rule.groups()
            array_x = int(columns) * int(cut_x) + (int(columns) - 1) * int(space_x)
            array_y = int(rows) * int(cut_y) + (int(rows) - 1) * int(space_y)
            shapes = []
            for layer, enclosure_x, enclosure_y in ((bottom, bottom_x, bottom_y), (cut, 0, 0), (top, top_x, top_y)):
                half_x = (array_x / 2 + int(enclosure_x)) * self.scale
                half_y = (array_y / 2 + int(enclosure_y)) * self.scale
                shapes.append((layer, (-half_x, -half_y, half_x, half_y)))
            vias[name] = shapes
        return vias

    def read_trunks(self, text):
        _, body = section(text, "NETS")
        trunks = 0
        for entry in statements(body):
            if "NONDEFAULTRULE" not in entry:
                continue
            trunks += 1
            for part in re.split(r"\+ ROUTED|\bNEW\b", entry)[1:]:
                match = re.match(r"\s*(\S+)(?: TAPER)? \( (-?\d+) (-?\d+)(?: -?\d+)? \)(?: \( (\S+) (\S+)(?: -?\d+)? \))?", part)
                if not match:
                    if re.match(r"\s*\S+(?: TAPER)? \( -?\d+ -?\d+ \) RECT", part):
                        continue
                    fail(f"unparsed trunk wire: {part[:120]}")
                layer, x, y, x2, y2 = match.groups()
                x, y = int(x) * self.scale, int(y) * self.scale
                if x2 is None:
                    box = (x - 0.05, y - 0.05, x + 0.05, y + 0.05)
                else:
                    x2 = x if x2 == "*" else int(x2) * self.scale
                    y2 = y if y2 == "*" else int(y2) * self.scale
                    box = (min(x, x2) - 0.04, min(y, y2) - 0.04, max(x, x2) + 0.04, max(y, y2) + 0.04)
                self.shapes.append(("non-default-rule clock wire",) + box + (layer,))
        print(f"drc_markers: {trunks} nets with a non-default rule", flush=True)

    def read_pins(self, text):
        count, body = section(text, "PINS")
        read = 0
        for entry in statements(body):
            read += 1
            if "+ SPECIAL" in entry:
                continue
            for layer, x0, y0, x1, y1, x, y in re.findall(
                    r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry):
                box = tuple(self.scale * (int(a) + int(b)) for a, b in ((x0, x), (y0, y), (x1, x), (y1, y)))
                self.shapes.append(("pin",) + box + (layer,))
        if read != count:
            fail(f"PINS says {count}, {read} read")

    def near(self, box, margin):
        x0, y0, x1, y1 = box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin
        found = set()
        for key in self.keys((x0, y0, x1, y1)):
            for index in self.grid.get(key, ()):
                shape = self.shapes[index]
                if shape[1] <= x1 and shape[3] >= x0 and shape[2] <= y1 and shape[4] >= y0:
                    found.add(index)
        return [self.shapes[index] for index in sorted(found)]

    def macro_edge(self, box, margin):
        for name, master, x0, y0, x1, y1 in self.macros:
            inside_y = box[3] >= y0 - margin and box[1] <= y1 + margin
            inside_x = box[2] >= x0 - margin and box[0] <= x1 + margin
            if inside_y and (abs(box[0] - x0) < margin or abs(box[2] - x1) < margin or
                             abs(box[0] - x1) < margin or abs(box[2] - x0) < margin):
                return master
            if inside_x and (abs(box[1] - y0) < margin or abs(box[3] - y1) < margin or
                             abs(box[1] - y1) < margin or abs(box[3] - y0) < margin):
                return master
        return None


# Cause of one marker, the project's own shapes first. Supply and clock
# shapes count only on the layers that the rule names, and cells only for
# rules on the layers that cells draw or reach (front end to V1).
CELL_LAYERS = {"M1", "V0", "V1"}


def rule_layers(rule):
    layers = set()
    for field in rule.split("."):
        if not re.fullmatch(r"[MV]\d", field):
            break
        layers.add(field)
    return layers


def cause(design, rule, box):
    layers = rule_layers(rule)
    front_end = not layers or bool(layers & CELL_LAYERS)
    shapes = design.near(box, 0.03)
    masters = sorted({shape[5] for shape in shapes if shape[0] in ("fill", "decap", "tap", "cell")})
    kinds = collections.Counter(shape[0] for shape in shapes
                                if shape[0] not in ("fill", "decap", "tap", "cell", "macro") and shape[5] in layers)
    macro = design.macro_edge(box, 0.3)
    if macro and layers:
        return f"macro edge ({macro})", masters
    for kind in ("non-default-rule clock wire", "pin", "M5 register file strap"):
        if kinds[kind]:
            return kind, masters
    if kinds:
        return "power grid (" + ", ".join(sorted(kinds)) + ")", masters
    if not front_end:
        return "signal routing", []
    cells = [kind for kind in ("fill", "decap", "tap") if any(shape[0] == kind for shape in shapes)]
    logic = any(shape[0] == "cell" for shape in shapes)
    if cells:
        return "+".join(cells) + (" beside logic cells" if logic else " cells"), masters
    if logic:
        return "logic cells", masters
    return "signal routing", masters


# Black-box macro pins into a copy of the GDS, as sign-off draws them. Only
# pin rectangles are drawn, since obstructions stand for the macro's inside.
PIN_LAYERS = {"M1": 19, "M2": 20, "M3": 30, "M4": 40, "M5": 50, "M6": 60, "M7": 70}


def read_pin_rects(path):
    pins = {}
    macro = None
    layer = None
    in_pin = False
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) == 2:
            macro = words[1]
            pins[macro] = []
        elif words[0] == "PIN":
            in_pin = True
        elif words[0] == "OBS":
            in_pin = False
        elif words[0] == "END" and macro and words[1:] == [macro]:
            macro = None
        elif in_pin and words[0] == "LAYER":
            layer = words[1]
        elif in_pin and words[0] == "RECT":
            values = re.findall(r"-?\d+\.?\d*", line)
            if layer not in PIN_LAYERS or len(values) != 4:
                fail(f"{path}: unparsed pin shape on {layer}: {line.strip()}")
            pins[macro].append((layer, [float(value) for value in values]))
    if not any(pins.values()):
        fail(f"{path}: no pins")
    return pins


def draw_macro_pins(source, target, lefs):
    layout = klayout.db.Layout()
    layout.read(source)
    drawn = 0
    for path in lefs:
        for macro, rects in read_pin_rects(path).items():
            cell = layout.cell(macro)
            if cell is None:
                continue
            if not cell.is_empty():
                fail(f"{macro} already has shapes in {source}")
            for layer, (x0, y0, x1, y1) in rects:
                cell.shapes(layout.layer(PIN_LAYERS[layer], 0)).insert(klayout.db.DBox(x0, y0, x1, y1))
            print(f"drc_markers: {macro}, {len(rects)} pin shapes", flush=True)
            drawn += 1
    if not drawn:
        fail(f"no macro of {', '.join(lefs)} in {source}")
    layout.write(target)
    print(f"drc_markers: wrote {target}", flush=True)


def main():
    parser = argparse.ArgumentParser(description="Sort the markers of a KLayout DRC report by rule and cause.")
    parser.add_argument("reports", nargs="*", help="lyrdb files (globs allowed)")
    parser.add_argument("--macro-pins", nargs=2, metavar=("GDS", "COPY"),
                        help="draw the --lef macros' pins into a copy of GDS, and stop")
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files or folders")
    parser.add_argument("--stock", default="", help="comma-separated rules that stock blocks break")
    parser.add_argument("--full", nargs="+", default=[],
                        help="lyrdb files of the whole die: a marker of a rule that they check and do not "
                             "report exists only in its window")
    parser.add_argument("--tsv", help="write every marker here")
    parser.add_argument("--samples", type=int, default=3)
    args = parser.parse_args()

    lefs = []
    for path in args.lef:
        lefs += sorted(glob.glob(os.path.join(path, "*.lef"))) if os.path.isdir(path) else [path]
    if args.macro_pins:
        draw_macro_pins(*args.macro_pins, lefs)
        return
    if not args.reports or not args.def_path:
        fail("give reports and --def")

    paths = []
    for pattern in args.reports:
        found = sorted(glob.glob(pattern))
        if not found:
            fail(f"no report matches {pattern}")
        paths += found
    design = Design(args.def_path, read_lef(lefs))
    stock = {rule for rule in args.stock.split(",") if rule}

    # Merge markers that several windows report
    markers = sorted({(rule,) + tuple(round(value, 4) for value in box)
                      for path in paths for rule, *box in read_markers(path)})
    full_rules = set()
    full = {(rule,) + tuple(round(value, 4) for value in box)
            for path in args.full for rule, *box in read_markers(path, full_rules)}

    table = collections.defaultdict(list)
    rows = []
    for rule, *box in markers:
        reason, masters = cause(design, rule, box)
        if rule in full_rules and (rule, *box) not in full:
            reason = "window edge only: " + reason
        table[(rule, reason)].append((box, masters))
        rows.append((rule, *box, reason, " ".join(masters)))

    if args.tsv:
        with open(args.tsv, "w") as output:
            output.write("rule\tx0\ty0\tx1\ty1\tcause\tcells\n")
            for row in rows:
                output.write("\t".join(str(value) for value in row) + "\n")

    totals = collections.Counter(rule for rule, *_ in markers)
    print(f"drc_markers: {len(markers)} distinct markers in {len(totals)} rules")
    for rule in sorted(totals, key=lambda name: (name in stock, -totals[name])):
        kind = "stock" if rule in stock else "not stock"
        print(f"{rule:16s} {totals[rule]:7d}  {kind}")
        for (name, reason), entries in sorted(table.items(), key=lambda item: -len(item[1])):
            if name != rule:
                continue
            masters = collections.Counter(master for _, cells in entries for master in cells)
            samples = "; ".join("%.3f %.3f" % (box[0], box[1]) for box, _ in entries[:args.samples])
            print(f"    {len(entries):7d}  {reason}  at {samples}")
            if masters:
                print("             cells: " + ", ".join(f"{master} {count}" for master, count in masters.most_common(5)))


if __name__ == "__main__":
    main()
