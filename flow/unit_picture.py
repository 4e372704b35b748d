import os
import re
import sys
from collections import Counter, defaultdict

import pya


def fail(message):
    print(f"unit picture: {message}", file=sys.stderr)
    sys.exit(1)


# klayout's -rd options set def, png and run; def is a Python keyword
def_file = globals()["def"]
png = globals().get("png", "")
run = globals().get("run", "")
platform = os.environ["PLATFORM_DIR"]
if not run.strip() or not png:
    fail("name the picture and the run that made the DEF")

# units by the instance names of the top level
UNITS = [
    ("delay line", 0xE69F00, ["u_coarse_delay"]),
    ("front end", 0x56B4E9, ["u_envelope", "u_nco_mixer", "u_polyphase_decim", "u_farrow"]),
    ("canceller", 0x009E73, ["u_nlms", "u_timing_loop", "u_rx_path"]),
    ("capture", 0xCC79A7, ["u_capture"]),
    ("APB and crossings", 0x0072B2, ["u_apb_regs", "u_config_cdc", "u_status_cdc", "u_core_access",
                                     "u_active_", "u_core_reset", "u_apb_reset", "u_switch_reset"]),
    ("clock switch", 0xD55E00, ["u_clk_mux"]),
    ("clock tree", 0x000000, ["clkbuf_"]),
    ("not traced to a unit", 0xB0B0B0, []),
]
UNTRACED = len(UNITS) - 1
SWITCH = 5
SRAM_FILL = {0: 0xF3D9A4, 3: 0xEBC6DC}
SKIPPED = re.compile(r"(FILLER|TAPCELL|PHY_|DECAP)")


def unit_of(name):
    for index, (_, _, prefixes) in enumerate(UNITS):
        if any(name.startswith(prefix) for prefix in prefixes):
            return index
    return None


# cell sizes from the platform's LEF
sizes = {}
lef_files = [f"{platform}/lef/asap7sc7p5t_28_{flavour}_1x_220121a.lef" for flavour in ("R", "L", "SL")]
lef_files += [f"{platform}/lef/fakeram7_256x32.lef", f"{platform}/lef/fakeram_256x64.lef"]
for path in lef_files:
    if not os.path.isfile(path):
        fail(f"missing LEF {path}")
    macro = None
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif len(words) >= 4 and words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

text = open(def_file).read()


def find(pattern):
    match = re.search(pattern, text, re.M | re.S)
    if not match:
        fail(f"{def_file} has no {pattern.split()[0].strip('^')} section")
    return match


scale = int(find(r"^UNITS DISTANCE MICRONS (\d+) ;").group(1))
die = [int(value) / scale for value in find(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;").groups()]

# placed cells
cells = {}
section = find(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS").group(1)
for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", section, re.M):
    name, master, x, y, orient = match.groups()
    if SKIPPED.match(name) or SKIPPED.match(master):
        continue
    if master not in sizes:
        fail(f"no LEF size for {master} ({name})")
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    name = name.replace("\\", "")
    cells[name] = (master, int(x) / scale, int(y) / scale, width, height)
if not cells:
    fail(f"no placed cells in {def_file}")

# Most combinational cells carry names of their own, not their unit's, so a
# cell takes the unit that most of its neighbours on short signal nets have,
# nearest named cells first. Scan and clock nets are left out, since they join
# units.
neighbours = defaultdict(list)
section = find(r"^NETS \d+ ;\n(.*?)^END NETS").group(1)
pending = None
for line in section.splitlines():
    if line.startswith("    - "):
        pending = line
    elif pending is None:
        continue
    else:
        pending += " " + line
    if " + " not in pending and not pending.rstrip().endswith(";"):
        continue
    connections = pending.split(" + ")[0]
    use = re.search(r"\+ USE (\w+)", pending)
    pending = None
    if use and use.group(1) != "SIGNAL":
        continue
    members = [name.replace("\\", "") for name, pin in re.findall(r"\( (\S+) (\S+) \)", connections)
               if name != "PIN" and pin not in ("SI", "SE")]
    members = [name for name in members if name in cells]
    if 2 <= len(members) <= 24:
        for name in members:
            neighbours[name].append(members)

unit = {name: unit_of(name) for name in cells}
named = sum(1 for value in unit.values() if value is not None)
while True:
    updates = {}
    for name, value in unit.items():
        if value is not None:
            continue
        votes = Counter(unit[other] for members in neighbours[name] for other in members
                        if other != name and unit[other] is not None)
        if votes:
            updates[name] = votes.most_common(1)[0][0]
    if not updates:
        break
    unit.update(updates)
untraced = [name for name, value in unit.items() if value is None]
for name in untraced:
    unit[name] = UNTRACED

# pins by group
pins = []
section = find(r"^PINS \d+ ;\n(.*?)^END PINS").group(1)
for entry in re.split(r"^\s*- ", section, flags=re.M)[1:]:
    if re.search(r"\+ USE (POWER|GROUND)", entry):
        continue
    name = entry.split()[0]
    place = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \)", entry)
    if not place:
        fail(f"pin {name} is not placed")
    pins.append((name, int(place.group(1)) / scale, int(place.group(2)) / scale))
PIN_GROUPS = [
    ("TX REF", 0, re.compile(r"tx_")),
    ("RX IN", 2, re.compile(r"rx_in_")),
    ("RX OUT", 2, re.compile(r"rx_out_")),
    ("CLOCKS", 5, re.compile(r"(clk_a|clk_b|pclk|scan_clk)$")),
    ("SCAN", 6, re.compile(r"scan_(in|out)\[")),
    ("APB, RESETS, TEST", 4, re.compile(r"(apb_|core_rst_n|presetn|scan_en|test_mode)")),
]

# drawing
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("im2c_units")
layers = {}


def layer(number):
    if number not in layers:
        layers[number] = layout.layer(number, 0)
    return layers[number]


def box(number, left, bottom, right, top_edge):
    top.shapes(layer(number)).insert(pya.DBox(left, bottom, right, top_edge))


generator = pya.TextGenerator.default_generator()


def label(x, y, words, size, rotate=False, anchor="left"):
    region = generator.text(words, layout.dbu, size)
    extent = region.bbox()
    width = extent.width() * layout.dbu
    if rotate:
        region.transform(pya.ICplxTrans(1.0, 90, False, 0, 0))
        shift = {"left": 0, "centre": width / 2}[anchor]
        region.move(pya.Point(int(round(x / layout.dbu)), int(round((y - shift) / layout.dbu))))
    else:
        shift = {"left": 0, "centre": width / 2, "right": width}[anchor]
        region.move(pya.Point(int(round((x - shift) / layout.dbu)), int(round(y / layout.dbu))))
    top.shapes(layer(90)).insert(region)


box(80, die[0], die[1], die[2], die[3])

macro_count = 0
for name, (master, x, y, width, height) in cells.items():
    value = unit[name]
    if master.startswith("fakeram"):
        if value not in SRAM_FILL:
            fail(f"SRAM {name} belongs to no unit with SRAMs")
        macro_count += 1
        box(50 + value, x, y, x + width, y + height)
    else:
        box(10 + value, x, y, x + width, y + height)
if macro_count != 16:
    fail(f"{macro_count} SRAMs placed, 16 expected")

# The clock switch is a few dozen cells, too small to see at this scale, so a
# frame in its colour is drawn around its named cells.
switch = [cells[name] for name in cells if unit_of(name) == SWITCH]
if not switch:
    fail("no cells of the clock switch")
left = min(x for _, x, _, _, _ in switch) - 2.5
bottom = min(y for _, _, y, _, _ in switch) - 2.5
right = max(x + width for _, x, _, width, _ in switch) + 2.5
top_edge = max(y + height for _, _, y, _, height in switch) + 2.5
for edges in ((left, bottom, right, bottom + 0.9), (left, top_edge - 0.9, right, top_edge),
              (left, bottom, left + 0.9, top_edge), (right - 0.9, bottom, right, top_edge)):
    box(10 + SWITCH, *edges)

tick = 2.5
for title, colour_index, pattern in PIN_GROUPS:
    members = [(x, y) for name, x, y in pins if pattern.match(name)]
    if not members:
        fail(f"no pins of the group {title}")
    for x, y in members:
        if x <= die[0] + 1:
            box(30 + colour_index, x - tick - 0.5, y - 0.45, x - 0.5, y + 0.45)
        elif x >= die[2] - 1:
            box(30 + colour_index, x + 0.5, y - 0.45, x + tick + 0.5, y + 0.45)
        elif y <= die[1] + 1:
            box(30 + colour_index, x - 0.9, y - tick - 0.5, x + 0.9, y - 0.5)
        else:
            box(30 + colour_index, x - 0.45, y + 0.5, x + 0.45, y + tick + 0.5)

# pin group labels, beside each group's middle
text_size = 4.6


def middle(pattern, axis):
    values = [(x, y)[axis] for name, x, y in pins if pattern.match(name)]
    return (min(values) + max(values)) / 2


groups = {title: pattern for title, _, pattern in PIN_GROUPS}
label(die[0] - 4.5, middle(groups["TX REF"], 1), "TX REF", text_size, rotate=True, anchor="centre")
label(die[0] - 4.5, middle(groups["RX IN"], 1), "RX IN", text_size, rotate=True, anchor="centre")
label(die[2] + 4.5 + text_size, middle(groups["RX OUT"], 1), "RX OUT", text_size, rotate=True, anchor="centre")
label(middle(groups["CLOCKS"], 0), die[1] - 4.5 - text_size, "CLOCKS", text_size, anchor="centre")
north_y = die[3] + 4.5
scan_x = sorted(x for name, x, y in pins if groups["SCAN"].match(name))
label((scan_x[0] + scan_x[15]) / 2, north_y, "SCAN 0-7", text_size, anchor="centre")
label((scan_x[16] + scan_x[-1]) / 2, north_y, "SCAN 8-15", text_size, anchor="centre")
label(middle(groups["APB, RESETS, TEST"], 0), north_y, "APB, RESETS, TEST", text_size, anchor="centre")

# legend under the die, SRAMs beside their unit's colour
legend_top = die[1] - 16
column_width = (die[2] - die[0]) / 2 + 8
for index, (title, _, _) in enumerate(UNITS):
    column = index // 4
    row = index % 4
    x = die[0] - 8 + column * column_width
    y = legend_top - row * 7.2
    box(10 + index, x, y - 4.6, x + 4.6, y)
    words = title.upper()
    if index in SRAM_FILL:
        words += ", SRAM"
        box(50 + index, x + 6, y - 4.6, x + 10.6, y)
    label(x + (12.6 if index in SRAM_FILL else 6.6), y - 4.6, words, text_size)
label(die[2] + 8, legend_top - 3 * 7.2 - 4.6 - 7.2, f"RUN {run.upper()}", text_size, anchor="right")

# render
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.show_layout(layout, False)


def show(number, colour, frame=None, width=0):
    properties = pya.LayerPropertiesNode()
    properties.source = f"{number}/0@1"
    properties.fill_color = colour
    properties.frame_color = colour if frame is None else frame
    properties.dither_pattern = 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)


show(80, 0xF4F4F4, frame=0x404040, width=1)
for index, (_, colour, _) in enumerate(UNITS):
    show(10 + index, colour)
for index, colour in SRAM_FILL.items():
    show(50 + index, colour, frame=0x000000, width=1)
for colour_index in sorted({colour_index for _, colour_index, _ in PIN_GROUPS}):
    show(30 + colour_index, UNITS[colour_index][1])
show(90, 0x000000)
view.max_hier()

area = pya.DBox(die[0] - 14, legend_top - 4 * 7.2 - 12, die[2] + 14, die[3] + 12)
picture_width = int(globals().get("picture_width", "640"))
picture_height = int(round(picture_width * area.height() / area.width()))
view.save_image_with_options(png, picture_width, picture_height, 0, 2, 0, area, False)

counts = Counter(unit.values())
print(f"unit picture: {len(cells)} cells and SRAMs, {named} named by their unit, "
      f"{len(cells) - named - len(untraced)} traced through their nets, {len(untraced)} not traced")
for index, (title, _, _) in enumerate(UNITS):
    print(f"unit picture: {title}: {counts[index]} cells")
print(f"unit picture: wrote {png}, {picture_width} x {picture_height} px")
