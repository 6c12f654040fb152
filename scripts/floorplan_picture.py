#!/usr/bin/env python3
# Floorplan picture

import collections
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["DEF"]
image = os.environ["IMAGE"]
image_width = int(os.environ.get("WIDTH", "700"))

lef_files = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lef_files += [f"{platform}/lef/{macro}.lef"
              for macro in ("fakeram7_256x256", "fakeram_256x64", "fakeregfile_128x64")]

CLOCKS = ("pclk", "mclk", "apb_clk")
COLORS = {
    "pclk": 0x3d78c8,
    "mclk": 0xe8871e,
    "apb_clk": 0x2e9e4a,
    "none": 0xa8a8a8,
}


class Master:
    def __init__(self, name):
        self.name = name
        self.width = 0.0
        self.height = 0.0
        self.block = False
        self.inputs = set()
        self.outputs = set()
        self.clock_pins = set()

    @property
    def sequential(self):
        return bool(self.clock_pins) and not self.block and not self.name.startswith("ICG")


# Read cell sizes and pin directions
masters = {}
for path in lef_files:
    master = pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], Master(words[1]))
            elif master is None:
                continue
            elif words[0] == "SIZE":
                master.width, master.height = float(words[1]), float(words[3])
            elif words[0] == "CLASS" and len(words) > 1 and words[1] == "BLOCK":
                master.block = True
            elif words[0] == "PIN":
                pin = re.sub(r"\[.*", "", words[1])
            elif words[0] == "DIRECTION" and pin:
                (master.inputs if words[1] == "INPUT" else master.outputs).add(pin)
            elif words[0] == "USE" and words[1] == "CLOCK" and pin:
                master.clock_pins.add(pin)
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master.name:
                    master = None
print(f"floorplan_picture: {len(masters)} masters from {len(lef_files)} LEF files")

# Read components, pins and connectivity, skipping the routes
dbu = 1000.0
die = None
components = {}
ports = {}
nets = {}
section = None
net_pins = None
connecting = False
pin_name = None
with open(def_file) as deffile:
    for line in deffile:
        words = line.split()
        if not words:
            continue
        head = words[0]
        if head in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
            section = head
            continue
        if head == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            if head == "UNITS":
                dbu = float(words[3])
            elif head == "DIEAREA":
                die = [int(words[2]) / dbu, int(words[3]) / dbu, int(words[6]) / dbu, int(words[7]) / dbu]
        elif section == "COMPONENTS" and head == "-":
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                components[words[1]] = (words[2], int(match[1]) / dbu, int(match[2]) / dbu, match[3])
        elif section == "PINS":
            if head == "-":
                pin_name = words[1]
            match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
            if match and pin_name:
                ports[pin_name] = (int(match[1]) / dbu, int(match[2]) / dbu)
        elif section == "NETS":
            if head == "-":
                net_pins = nets.setdefault(words[1], [])
                connecting = True
            elif head in ("+", "NEW"):
                connecting = False
            if connecting:
                text = line.split(" + ", 1)[0]
                if head == "-":
                    text = text.split(None, 2)[2] if len(text.split(None, 2)) > 2 else ""
                net_pins.extend(re.findall(r"\( (\S+) (\S+) \)", text))
                if " + " in line or line.rstrip().endswith(";"):
                    connecting = False
print(f"floorplan_picture: {len(components)} components, {len(ports)} pins, {len(nets)} nets from {def_file}")


def pin_base(pin):
    return re.sub(r"\\?\[.*", "", pin)


def master_of(instance):
    return masters[components[instance][0]]


# Index drivers and sinks of every net
driver = {}
sinks = collections.defaultdict(list)
instance_nets = collections.defaultdict(dict)
for net, pins in nets.items():
    for instance, pin in pins:
        if instance == "PIN":
            continue
        master = master_of(instance)
        base = pin_base(pin)
        instance_nets[instance][pin] = net
        if base in master.outputs:
            driver[net] = instance
        else:
            sinks[net].append((instance, pin, base))

# Trace each functional clock forward from its port through the tree, up to
# the clock pins of registers and macros. The macro LEFs mark no pin as a
# clock, so every macro pin that the trace reaches counts as one. The scan
# clock isn't traced, since it reaches the same trees through the OCCs and
# the APB clock mux.
domain = {}
macro_pin_domain = collections.defaultdict(dict)
for clock in CLOCKS:
    queue = collections.deque([clock])
    seen = {clock}
    while queue:
        net = queue.popleft()
        for instance, pin, base in sinks[net]:
            master = master_of(instance)
            if master.block:
                macro_pin_domain[instance][base] = clock
                continue
            if master.sequential:
                if base in master.clock_pins:
                    domain[instance] = clock
                continue
            if master.name.startswith("ICG") and base not in master.clock_pins:
                continue
            domain[instance] = clock
            for output_pin, output_net in instance_nets[instance].items():
                if output_pin in master.outputs and output_net not in seen:
                    seen.add(output_net)
                    queue.append(output_net)
registers = {name: clock for name, clock in domain.items() if master_of(name).sequential}
counts = collections.Counter(registers.values())
print("floorplan_picture: registers by clock " + ", ".join(f"{clock} {counts[clock]}" for clock in CLOCKS))
unclocked = [name for name, entry in components.items()
             if masters[entry[0]].sequential and name not in registers]
if unclocked:
    print(f"floorplan_picture: {len(unclocked)} registers reached by no functional clock, "
          f"{unclocked[0]} among them")


# Give each macro input the clock of its port: the register files write on
# wclk and read on rclk, the other macros have one clock
def macro_input_domain(instance, base):
    clocks = macro_pin_domain.get(instance, {})
    if "wclk" in clocks or "rclk" in clocks:
        return clocks.get("rclk" if base.startswith("r") else "wclk")
    return next(iter(clocks.values()), None)


# Give every other cell the clock of the nearest register or macro that it
# feeds, by a breadth-first search backwards from all of them at once
queue = collections.deque()
for instance, (master_name, *_) in components.items():
    master = masters[master_name]
    if not (master.sequential or master.block):
        continue
    for pin, net in instance_nets[instance].items():
        base = pin_base(pin)
        if base not in master.inputs or base in master.clock_pins:
            continue
        if base in macro_pin_domain.get(instance, {}):
            continue
        clock = registers.get(instance) if master.sequential else macro_input_domain(instance, base)
        if clock:
            queue.append((net, clock))
while queue:
    net, clock = queue.popleft()
    source = driver.get(net)
    if source is None or source in domain:
        continue
    master = master_of(source)
    if master.sequential or master.block:
        continue
    domain[source] = clock
    for pin, input_net in instance_nets[source].items():
        if pin_base(pin) in master.inputs:
            queue.append((input_net, clock))

# Give cells that feed no register, such as output buffers, the clock of
# their driver
queue = collections.deque(name for name in domain if not master_of(name).block)
while queue:
    instance = queue.popleft()
    master = master_of(instance)
    for pin, net in instance_nets[instance].items():
        if pin_base(pin) not in master.outputs:
            continue
        for sink, _, _ in sinks[net]:
            if sink not in domain and not master_of(sink).clock_pins and not master_of(sink).block:
                domain[sink] = domain[instance]
                queue.append(sink)

physical = re.compile(r"^(DECAP|FILLER|TAPCELL)")
logic = [name for name, entry in components.items()
         if not physical.match(entry[0]) and not masters[entry[0]].block]
counts = collections.Counter(domain.get(name, "none") for name in logic)
print(f"floorplan_picture: {len(logic)} logic cells, "
      + ", ".join(f"{key} {counts[key]}" for key in (*CLOCKS, "none")))

# Set up the drawing, one layer per colour, in drawing order
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("floorplan")
layers = {}
styles = []


def add_layer(name, color, frame=None, pattern=0, width=0):
    index = layout.layer(len(layers) + 1, 0)
    layers[name] = index
    styles.append((index, color, frame if frame is not None else color, pattern, width))


for clock in (*CLOCKS, "none"):
    add_layer(clock, COLORS[clock])
add_layer("macro", 0xf2ecdc, 0x505050, width=1)
add_layer("keepout", 0xc62828, 0xc62828, pattern=9, width=1)
add_layer("die", 0x000000, 0x000000, pattern=1, width=1)
add_layer("halo", 0xffffff)
add_layer("pclk_trunk", 0x0b1f5e)
add_layer("mclk_trunk", 0x7a1f00)
add_layer("pin", 0x404040)
add_layer("clock_pin", 0xc62828)
add_layer("plate", 0xffffff)
add_layer("macro_plate", 0xf2ecdc)
add_layer("text", 0x000000)


def box(layer, x0, y0, x1, y1):
    top.shapes(layers[layer]).insert(db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))


def path(layer, points, width):
    top.shapes(layers[layer]).insert(db.DPath([db.DPoint(x, y) for x, y in points], width))


font = db.TextGenerator.default_generator()


def text_region(text, height, rotate=False):
    region = font.text(text.upper(), layout.dbu, 1.0)
    bbox = region.bbox()
    scale = height / (bbox.height() * layout.dbu) if bbox.height() else 1.0
    region = region.transformed(db.ICplxTrans(scale, 90 if rotate else 0, False, 0, 0))
    return region


def label(text, x, y, height, align="center", rotate=False, layer="text", plate=0.0, plate_layer="plate"):
    region = text_region(text, height, rotate)
    bbox = region.bbox()
    dx = {"center": -bbox.center().x, "left": -bbox.left, "right": -bbox.right}[align]
    shifted = region.moved(round(x / layout.dbu) + dx, round(y / layout.dbu) - bbox.center().y)
    if plate:
        frame = shifted.bbox().enlarged(round(plate / layout.dbu))
        top.shapes(layers[plate_layer]).insert(frame)
    top.shapes(layers[layer]).insert(shifted)


def text_width(text, height):
    return text_region(text, height).bbox().width() * layout.dbu


def fitted_height(lines, room, height):
    while height > 2.0 and max(text_width(line, height) for line in lines) > 0.86 * room:
        height -= 0.25
    return height


# Set the lines of a label inside a box, turned upright when a narrow box
# would shrink the text below legibility
def fit_lines(lines, x0, y0, x1, y1, height):
    rotate = fitted_height(lines, x1 - x0, height) < 4.5 and y1 - y0 > x1 - x0
    height = fitted_height(lines, y1 - y0 if rotate else x1 - x0, height)
    pitch = 1.6 * height
    first = pitch * (len(lines) - 1) / 2
    for index, line in enumerate(lines):
        if rotate:
            label(line, (x0 + x1) / 2 - first + index * pitch, (y0 + y1) / 2, height, rotate=True,
                  plate=0.5, plate_layer="macro_plate")
        else:
            label(line, (x0 + x1) / 2, (y0 + y1) / 2 + first - index * pitch, height,
                  plate=0.5, plate_layer="macro_plate")


def extent(instance):
    master_name, x, y, orient = components[instance]
    master = masters[master_name]
    width, height = master.width, master.height
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x, y, x + width, y + height


def center(instance):
    x0, y0, x1, y1 = extent(instance)
    return (x0 + x1) / 2, (y0 + y1) / 2


# Draw the logic cells by clock
for name in logic:
    box(domain.get(name, "none"), *extent(name))

# Draw and label the macros by function
roles = [
    (r"u_cache_data(\d)", "REF|CACHE|DATA {}"),
    (r"u_intra_hi", "INTRA|LINE"),
    (r"u_dbk(\d)", "DEBLOCK|LINE {}"),
    (r"u_intra_lo", "INTRA|256X64"),
    (r"u_wb_fifo(\d)", "{}"),
]
macros = {}
for name, (master_name, *_) in components.items():
    if not masters[master_name].block:
        continue
    macros[name] = extent(name)
    box("macro", *macros[name])
    for pattern, role in roles:
        match = re.search(pattern, name)
        if match:
            fit_lines(role.format(*match.groups()).split("|"), *macros[name], 5.2)
            break
    else:
        sys.exit(f"floorplan_picture: macro {name} has no role")
print(f"floorplan_picture: {len(macros)} macros")
fifo_boxes = [macro_box for name, macro_box in macros.items() if "u_wb_fifo" in name]
if fifo_boxes:
    fifo_x = (min(b[0] for b in fifo_boxes) + max(b[2] for b in fifo_boxes)) / 2
    fifo_top = max(b[3] for b in fifo_boxes)
    label("WB FIFO", fifo_x, fifo_top + 4.5, 5.0, plate=0.8)

# Draw the PLL keep-out, 40 um square in the south-east corner
keepout = 40.0
die_x0, die_y0, die_x1, die_y1 = die
box("keepout", die_x1 - keepout, die_y0, die_x1, die_y0 + keepout)
label("PLL", die_x1 - keepout / 2, die_y0 + keepout / 2 + 4.5, 5.5, plate=0.8)
label("KEEP-OUT", die_x1 - keepout / 2, die_y0 + keepout / 2 - 4.5, 5.5, plate=0.8)
for x0, y0, x1, y1 in ((die_x0, die_y0, die_x1, die_y0), (die_x1, die_y0, die_x1, die_y1),
                       (die_x1, die_y1, die_x0, die_y1), (die_x0, die_y1, die_x0, die_y0)):
    path("die", [(x0, y0), (x1, y1)], 0.6)

# Draw the pins as ticks outside the die edge
tick = 2.5
clock_ports = {"pclk", "mclk"}
for name, (x, y) in ports.items():
    layer = "clock_pin" if name in clock_ports else "pin"
    if name in ("VDD", "VSS"):
        continue
    if name in clock_ports:
        box(layer, x - 0.9, die_y0 - tick - 1.5, x + 0.9, die_y0 + 1.0)
    if y >= die_y1 - 0.5:
        box(layer, x - 0.25, die_y1, x + 0.25, die_y1 + tick)
    elif y <= die_y0 + 0.5:
        box(layer, x - 0.25, die_y0 - tick, x + 0.25, die_y0)
    elif x <= die_x0 + 0.5:
        box(layer, die_x0 - tick, y - 0.25, die_x0, y + 0.25)
    else:
        box(layer, die_x1, y - 0.25, die_x1 + tick, y + 0.25)


def span(patterns, axis):
    values = [ports[name][axis] for name in ports if any(re.match(pattern, name) for pattern in patterns)]
    return (min(values), max(values)) if values else None


pin_height = 5.5
for group in ("ref", "ngb", "rec", "dbk"):
    pin_span = span([group + "_"], 0)
    if pin_span:
        label(group.upper(), sum(pin_span) / 2, die_y1 + tick + 5.0, pin_height)
axi = span(["axi_"], 0)
if axi:
    label("AXI", sum(axi) / 2, die_y0 - tick - 5.0, pin_height)
apb = span(["apb_", "pclk_rst_n"], 1)
if apb:
    label("APB", die_x0 - tick - 5.0, sum(apb) / 2, pin_height, rotate=True)
scan = span(["scan_", "test_mode", "mclk_rst_n"], 1)
if scan:
    label("SCAN, TEST", die_x0 - tick - 5.0, sum(scan) / 2, pin_height, rotate=True)
clock_x = min(ports[name][0] for name in clock_ports)
label("PCLK MCLK", clock_x + 1.5, die_y0 - tick - 5.0, pin_height, align="right")


# Draw the trunks from the pin through the OCC and the trunk buffers to the
# taps, each hop as an L between cell centres rather than the routed wire
def trunk_driver(instance):
    net = instance_nets[instance].get("A")
    return driver.get(net)


def crossings(points):
    count = 0
    for (x0, y0), (x1, y1) in zip(points, points[1:]):
        segment = db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
        count += sum(1 for macro_box in macros.values() if segment.overlaps(db.DBox(*macro_box)))
    return count


# Turn each hop along the side that crosses fewer macros
def hop(start, end):
    across = [start, (end[0], start[1]), end]
    up = [start, (start[0], end[1]), end]
    return up if crossings(up) < crossings(across) else across


trunk_pattern = re.compile(r"^(pclk|mclk)_(trunk|tap)_\S*buffer$")
trunks = [name for name in components if trunk_pattern.match(name)]
taps = [name for name in trunks if re.match(r"^(pclk|mclk)_tap_[a-z0-9]+_buffer$", name)]
if not taps:
    sys.exit("floorplan_picture: no clock trunk in this DEF, which must be taken after clock tree synthesis")
segments = []
for name in trunks:
    clock = name.split("_")[0]
    source = trunk_driver(name)
    if source is None:
        print(f"floorplan_picture: trunk buffer {name} has no driver")
        continue
    segments.append((clock, hop(center(source), center(name))))
    if source.startswith("u_occ_"):
        segments.append((clock, hop(ports[clock], center(source))))
for clock, points in segments:
    path("halo", points, 3.4)
for clock, points in segments:
    path(f"{clock}_trunk", points, 1.6)
for stage, grow in (("halo", 0.8), ("trunk", 0.0)):
    for name in trunks:
        clock = name.split("_")[0]
        size = (2.4 if name in taps else 1.2) + grow
        x, y = center(name)
        box("halo" if stage == "halo" else f"{clock}_trunk", x - size, y - size, x + size, y + size)
for name in taps:
    if not name.startswith("pclk"):
        continue
    x, y = center(name)
    label(name.split("_")[2].upper(), x + 4.0, y + 4.8, 4.6, align="left", plate=0.6)
print(f"floorplan_picture: {len(trunks)} trunk buffers, {len(taps)} taps")

# Draw the legend below the die
legend_y = die_y0 - 22.0
entries = [
    ("pclk", "PCLK CELLS"),
    ("mclk", "MCLK CELLS"),
    ("apb_clk", "APB_CLK CELLS"),
    ("none", "OTHER"),
    ("macro", "MACRO"),
]
entries2 = [
    ("pclk_trunk", "PCLK TRUNK, TAPS"),
    ("mclk_trunk", "MCLK TRUNK, TAP"),
    ("keepout", "KEEP-OUT"),
    ("pin", "PINS"),
    ("clock_pin", "PLL CLOCK PINS"),
]
swatch = 5.5
for row, items in enumerate((entries, entries2)):
    x = die_x0
    y = legend_y - row * 11.0
    for layer, text in items:
        box(layer, x, y - swatch / 2, x + swatch, y + swatch / 2)
        label(text, x + swatch + 2.0, y, 4.6, align="left")
        x += swatch + 2.0 + text_width(text, 4.6) + 9.0

# Render the picture
view = lay.LayoutView()
for key, value in (("background-color", "#ffffff"), ("grid-visible", "false"), ("text-visible", "false"),
                   ("cell-box-visible", "false")):
    view.set_config(key, value)
view.show_layout(layout, False)
for index, color, frame, pattern, width in styles:
    node = lay.LayerPropertiesNode()
    info = layout.get_info(index)
    node.source = f"{info.layer}/{info.datatype}@1"
    node.fill_color = color
    node.frame_color = frame
    node.dither_pattern = pattern
    node.width = width
    view.insert_layer(view.end_layers(), node)
view.max_hier()
world = db.DBox(die_x0 - 20.0, legend_y - 11.0 - 8.0, die_x1 + 6.0, die_y1 + tick + 12.0)
height = round(image_width * world.height() / world.width())
view.save_image_with_options(image, image_width, height, 0, 3, 0, world, False)
print(f"floorplan_picture: wrote {image}, {image_width} x {height} px")
