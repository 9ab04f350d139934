# ------------------------------------------------------------------------------
# unit_image.py
# Layout picture of the final DEF, cells coloured by unit
# ------------------------------------------------------------------------------
import fnmatch
import re
import sys
from collections import deque

import pya

# ==============================================================================
# Units
# ==============================================================================
# Every top-level instance of atvd belongs to exactly one unit, and so does
# the ADC FIFO's read pacing flop, which sits at the top level.
units = [
    ("front",   "front end",               0x0072B2),
    ("decim",   "decimators",              0x56B4E9),
    ("carrier", "carrier loop",            0xD55E00),
    ("video",   "video path",              0x009E73),
    ("sound",   "sound path",              0xCC79A7),
    ("output",  "FIFOs and output stages", 0xE69F00),
    ("control", "register port and reset", 0x6A3D9A),
]

unit_of_instance = {
    "u_adc_capture":    "front",
    "u_adc_fifo":       "front",
    "adc_read_phase":   "front",
    "u_dc_remove":      "front",
    "u_iq_correct":     "front",
    "u_iq_lms":         "front",
    "u_if_agc":         "front",
    "u_halfband1":      "decim",
    "u_halfband2":      "decim",
    "u_slot_buffer":    "decim",
    "u_carrier_loop":   "carrier",
    "u_sync_detect":    "video",
    "u_synctip_store":  "video",
    "u_nyquist_filter": "video",
    "u_synctip_clamp":  "video",
    "u_interp2":        "video",
    "u_sound":          "sound",
    "u_cvbs_fifo":      "output",
    "u_vid_out":        "output",
    "u_aud_fifo":       "output",
    "u_aud_out":        "output",
    "u_reg_port":       "control",
    "u_regs":           "control",
    "u_reset":          "control",
}

# The legend says what each unit holds, since the sound path's CIC and
# channel filter stay with u_sound.
unit_content = {
    "front":   ["ADC capture and FIFO, DC removal,", "I/Q corrector, LMS estimator, IF AGC"],
    "decim":   ["half-band stages 1 and 2, slot buffer"],
    "carrier": ["NCO, mixer, phase detector, PI filter"],
    "video":   ["sync detect, sync-tip store and clamp,", "Nyquist filter, interpolator"],
    "sound":   ["mixers, CIC, channel filter, detector,", "de-emphasis, resampler"],
    "output":  ["CVBS and audio FIFOs, vid_out, aud_out"],
    "control": ["register port and file, reset control"],
}

macro_labels = [
    ("u_adc_fifo.*",             "ADC FIFO"),
    ("u_synctip_store.u_ram0.*", "sync-tip buffer 0"),
    ("u_synctip_store.u_ram1.*", "sync-tip buffer 1"),
    ("u_aud_fifo.*",             "audio FIFO"),
    ("u_sound.u_delay0.*",       "sound delay line 0"),
    ("u_sound.u_delay1.*",       "sound delay line 1"),
    ("u_cvbs_fifo.*",            "CVBS FIFO"),
]

# ==============================================================================
# Cells outside the units
# ==============================================================================
# These are drawn grey. Fill is left out of the picture, and the kit has no
# tap cell.
fill_masters = ["sg13g2_fill_*", "sg13g2_decap_*"]
tie_masters  = ["sg13g2_tiehi", "sg13g2_tielo"]
other_cells = [
    ("clock tree",  r"clkbuf_[\w.]+|clk_dsp_trunk_\d+|clk_dsp_tap|clock_balance_\d+|delaybuf_\d+_\d*"),
    ("repair",      r"(place|fanout|rebuffer|hold|wire|load_slew|max_cap)\d+|sram_out_\d+|ANTENNA_\d+"),
    ("port buffer", r"(input|output)\d+"),
    ("scan",        r"scan_(in|out)_(dsp_\d+|adc|vid|aud)_buffer"),
]
other_colour = 0xB4B4B4

# Synthesis names the combinational cells by number only. A cell that drives
# a net still named from the RTL takes that net's unit. The others take the
# unit of the nearest named register or macro that they drive, or failing
# that, of the nearest one that drives them.
anonymous = re.compile(r"_\d+_$")
leading_name = re.compile(r"[A-Za-z_][A-Za-z0-9_]*")


# KLayout exits with status 0 on sys.exit with a message, so a failure
# prints its reason and exits with 1.
def fail(message, details=()):
    print(f"unit_image: {message}", file=sys.stderr)
    for detail in details:
        print(f"  {detail}", file=sys.stderr)
    sys.exit(1)


# ==============================================================================
# LEF
# ==============================================================================
masters = {}
for path in lefs.split():
    macro = None
    pin = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = {"size": None, "pins": {}}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin is not None:
                macro["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None

# ==============================================================================
# DEF
# ==============================================================================
def statements(handle):
    words = []
    for line in handle:
        for word in line.split():
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)


headings = ("COMPONENTS", "NETS", "BLOCKAGES", "SPECIALNETS", "PINS")
components = {}
nets = []
keepouts = []
section = None
with open(def_file) as source:
    for words in statements(source):
        if not words:
            continue
        while len(words) >= 2 and (words[0] == "END" or words[0] in headings):
            section = None if words[0] == "END" else words[0]
            words = words[2:]
        if not words:
            continue
        head = words[0]
        if section is None and head == "UNITS":
            dbu_per_micron = int(words[3])
        elif section is None and head == "DIEAREA":
            die = [int(word) for word in words if word.lstrip("-").isdigit()]
        elif section == "COMPONENTS" and head == "-":
            where = words.index("(") if "(" in words else -1
            if where < 0:
                fail(f"{words[1]} is not placed")
            components[words[1].replace("\\", "")] = (
                words[2], int(words[where + 1]), int(words[where + 2]), words[where + 4])
        elif section == "NETS" and head == "-":
            end = words.index("+") if "+" in words else len(words)
            pins = []
            position = 2
            while position < end:
                if words[position] == "(":
                    pins.append((words[position + 1].replace("\\", ""), words[position + 2]))
                    position += 4
                else:
                    position += 1
            nets.append((words[1].replace("\\", ""), pins))
        elif section == "BLOCKAGES" and head == "-" and words[1] == "PLACEMENT":
            numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
            keepouts.append(numbers[:4])

if not components or not nets:
    fail(f"no components or nets read from {def_file}")

# ==============================================================================
# Classification by name
# ==============================================================================
problems = []
unit_of = {}
grey = set()
grey_kinds = {}
macros = []
for name, (master, x, y, orient) in components.items():
    if master not in masters or masters[master]["size"] is None:
        problems.append(f"{name}: master {master} not in the LEFs")
        continue
    if any(fnmatch.fnmatch(master, pattern) for pattern in fill_masters):
        continue
    if master.startswith("RM_IHPSG13_"):
        label = [text for pattern, text in macro_labels if fnmatch.fnmatch(name, pattern)]
        if len(label) != 1:
            problems.append(f"{name}: macro matches {len(label)} labels")
            continue
        macros.append((name, label[0]))
    kinds = [kind for kind, pattern in other_cells if re.fullmatch(pattern, name)]
    if master in tie_masters:
        kinds = ["tie"]
    if kinds:
        grey.add(name)
        grey_kinds[kinds[0]] = grey_kinds.get(kinds[0], 0) + 1
        continue
    if anonymous.match(name):
        continue
    match = leading_name.match(name)
    owner = match.group(0) if match else ""
    if owner not in unit_of_instance:
        problems.append(f"{name} ({master}): no unit for {owner}")
        continue
    unit_of[name] = unit_of_instance[owner]

found = {name.split(".")[0].split("$")[0] for name in unit_of}
for name in unit_of_instance:
    if name not in found:
        problems.append(f"table entry {name} matches no cell")

# ==============================================================================
# Anonymous cells by connectivity
# ==============================================================================
drivers = {}
loads = {}
by_net = 0
for net_name, pins in nets:
    net_drivers = []
    net_loads = []
    for inst, pin in pins:
        if inst == "PIN" or inst not in components:
            continue
        direction = masters[components[inst][0]]["pins"].get(pin)
        if direction is None:
            problems.append(f"{inst}: pin {pin} not in the LEF of {components[inst][0]}")
        (net_drivers if direction == "OUTPUT" else net_loads).append(inst)
    for inst in net_loads:
        drivers.setdefault(inst, []).extend(net_drivers)
    for inst in net_drivers:
        loads.setdefault(inst, []).extend(net_loads)

    match = leading_name.match(net_name)
    if match and match.group(0) in unit_of_instance:
        for inst in net_drivers:
            if anonymous.match(inst) and inst not in unit_of:
                unit_of[inst] = unit_of_instance[match.group(0)]
                by_net += 1

by_instance = len(unit_of) - by_net


def spread(links):
    carried = dict(unit_of)
    queue = deque(carried)
    while queue:
        inst = queue.popleft()
        for other in links.get(inst, ()):
            if other in carried:
                continue
            if anonymous.match(other):
                unit_of[other] = carried[inst]
            elif other not in grey:
                continue

            # A grey buffer is passed through and stays grey.
            carried[other] = carried[inst]
            queue.append(other)


spread(drivers)
backward = len(unit_of)
spread(loads)

for name, (master, x, y, orient) in components.items():
    if anonymous.match(name) and name not in unit_of and name not in grey \
            and not any(fnmatch.fnmatch(master, pattern) for pattern in fill_masters):
        problems.append(f"{name} ({master}): reaches no unit")

if problems:
    fail(f"{len(problems)} cells or entries without a unit", problems[:30])

print(f"cells in units: {by_instance} by instance name, {by_net} by net name, "
      f"{backward - by_instance - by_net} by the cells they drive, {len(unit_of) - backward} by their drivers")
print("cells outside the units: " + ", ".join(f"{kind} {number}" for kind, number in sorted(grey_kinds.items())))

# ==============================================================================
# Drawing
# ==============================================================================
layout = pya.Layout()
layout.dbu = 1.0 / dbu_per_micron
top = layout.create_cell("atvd_units")
layer_of = {key: layout.layer(index + 1, 0) for index, (key, _, _) in enumerate(units)}
grey_layer = layout.layer(20, 0)
macro_layer = layout.layer(21, 0)
outline_layer = layout.layer(22, 0)
keepout_layer = layout.layer(23, 0)
text_layer = layout.layer(24, 0)


def box_of(name):
    master, x, y, orient = components[name]
    size_x, size_y = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    return pya.Box(x, y, x + round(size_x * dbu_per_micron), y + round(size_y * dbu_per_micron))


area = {key: 0.0 for key, _, _ in units}
count = {key: 0 for key, _, _ in units}
macro_names = {name for name, _ in macros}
for name, unit in unit_of.items():
    if name in macro_names:
        continue
    box = box_of(name)
    top.shapes(layer_of[unit]).insert(box)
    area[unit] += box.area() / dbu_per_micron ** 2
    count[unit] += 1
grey_area = 0.0
for name in grey:
    box = box_of(name)
    top.shapes(grey_layer).insert(box)
    grey_area += box.area() / dbu_per_micron ** 2

die_box = pya.Box(die[0], die[1], die[2], die[3])
top.shapes(outline_layer).insert(die_box)
for numbers in keepouts:
    top.shapes(keepout_layer).insert(pya.Box(*numbers))

# Texts are drawn at a fixed pixel size, so the legend keeps a fixed width in
# pixels and the die takes the rest.
pixels = int(width)
legend_pixels = 370
margin_pixels = 8
scale = die_box.width() / (pixels - legend_pixels - 2 * margin_pixels)
line = round(14 * scale)
column = round(7.4 * scale)


def text(words, x, y):
    top.shapes(text_layer).insert(pya.Text(words, pya.Trans(pya.Trans.R0, round(x), round(y))))


def swatch(layer, x, y):
    size = round(10 * scale)
    top.shapes(layer).insert(pya.Box(round(x), round(y), round(x) + size, round(y) + size))


for name, label in macros:
    box = box_of(name)
    top.shapes(macro_layer).insert(box)
    words = [label]
    if len(label) * column > box.width() - 12 * scale:
        cut = min((index for index, letter in enumerate(label) if letter == " "),
                  key=lambda index: abs(2 * index - len(label)))
        words = [label[:cut], label[cut + 1:]]
    y = box.center().y + (len(words) - 2) * line / 2
    for word in words:
        text(word, box.left + 6 * scale, y)
        y -= line

for numbers in keepouts:
    text("PLL keep-out", numbers[0] + 8 * scale, (numbers[1] + numbers[3]) / 2)

# ==============================================================================
# Legend
# ==============================================================================
left = die_box.right + 20 * scale
indent = left + 16 * scale
cells_at = indent + 25 * column
area_at = cells_at + 8 * column
y = die_box.top - line
text("unit", indent, y)
text(" cells", cells_at, y)
text("   mm2", area_at, y)
y -= 1.3 * line
for key, title, _ in units:
    swatch(layer_of[key], left, y)
    text(title, indent, y)
    text(f"{count[key]:6,}", cells_at, y)
    text(f"{area[key] / 1e6:6.3f}", area_at, y)
    for words in unit_content[key]:
        y -= line
        text(words, indent, y)
    y -= 1.3 * line
swatch(grey_layer, left, y)
text("outside the units", indent, y)
text(f"{len(grey):6,}", cells_at, y)
text(f"{grey_area / 1e6:6.3f}", area_at, y)
y -= line
text("clock tree, repair and tie cells,", indent, y)
y -= line
text("port and scan buffers", indent, y)
y -= 1.8 * line

swatch(macro_layer, left, y)
text("macro", indent, y)
text("kind", cells_at, y)
y -= 1.3 * line
for name, label in sorted(macros, key=lambda item: item[1].lower()):
    kind = components[name][0].replace("RM_IHPSG13_", "").replace("_c2_bm_bist", "").replace("_", " ")
    text(label, indent, y)
    text(kind, cells_at, y)
    y -= line
if y < die_box.bottom:
    fail(f"the legend does not fit at {pixels} px")

# ==============================================================================
# Picture
# ==============================================================================
view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.clear_layers()


def show(layer, fill, frame, dither, frame_width=1):
    info = layout.get_info(layer)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = frame_width
    view.insert_layer(view.end_layers(), properties)


for key, _, colour in units:
    show(layer_of[key], colour, colour, 0)
show(grey_layer, other_colour, other_colour, 0)
show(macro_layer, 0xF2F2F2, 0x202020, 0, 2)
show(keepout_layer, 0x909090, 0x606060, 5, 1)
show(outline_layer, 0x000000, 0x000000, 1, 1)
show(text_layer, 0x000000, 0x000000, 0)

margin = margin_pixels * scale
extent = pya.Box(round(die_box.left - margin), round(die_box.bottom - margin),
                 round(die_box.right + margin + legend_pixels * scale), round(die_box.top + margin))
height = round(pixels * extent.height() / extent.width())
view.zoom_box(pya.DBox(extent) * layout.dbu)
view.save_image(png_file, pixels, height)
print(f"wrote {png_file}, {pixels} x {height} px")
