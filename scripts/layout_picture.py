import collections
import re
import sys

import picture

# UNITS
# Registers keep their hierarchical names through flattening, the logic between
# them does not. The first pattern that matches a name gives its unit.
UNITS = [
    ("lane 0 table ports", 0x1f4e9c, r"u_lane0\.(g_bank\[\d+\]\.u_port|u_crv_port)\."),
    ("lane 1 table ports", 0x74a9e0, r"u_lane1\.(g_bank\[\d+\]\.u_port|u_crv_port)\."),
    ("lane 0 z units", 0x1b7a2e, r"u_lane0\.g_z\[\d+\]\."),
    ("lane 1 z units", 0x8fd16a, r"u_lane1\.g_z\[\d+\]\."),
    ("lane 0 phi predictors", 0xd35400, r"u_lane0\.g_phi\[\d+\]\."),
    ("lane 1 phi predictors", 0xffb347, r"u_lane1\.g_phi\[\d+\]\."),
    ("lane 0 capture, decode", 0x6a2c91, r"u_lane0\."),
    ("lane 1 capture, decode", 0xc39be0, r"u_lane1\."),
    ("hitmap slice 0", 0xb3202a, r"u_hitmaps\.u_slice0\."),
    ("hitmap slice 1", 0xf06fa4, r"u_hitmaps\.u_slice1\."),
    ("hitmap slice 2", 0x8a5a2b, r"u_hitmaps\.u_slice2\."),
    ("hitmap slice 3", 0xf2d22e, r"u_hitmaps\.u_slice3\."),
    ("input delay", 0x17becf, r"u_hitmaps\.(hit_valid|hit_position|marker_stage|tag_stage)\["),
    ("hitmap control", 0x0b6e69, r"(u_hitmaps\.|dropped_hits\[|frame_error_event\[)"),
    ("configuration, status", 0x9a9a1e,
     r"(u_config\.|u_status\.|reply_data\[|geo_address\[|table_event\[|uncorrectable_flag\[|"
     r"dropped_hits_flag\[|protocol_flag\[|frame_error_flag\[)"),
    ("output registers", 0x111111, r"res\d_(data|valid)"),
]
UNIT_PATTERNS = [(name, re.compile(pattern)) for name, _, pattern in UNITS]

# Names the flow gives to the buffers it adds, and to physical cells.
CLOCK_TREE = re.compile(r"(clkbuf_|clkload|delaybuf_|sram_clock_buffer_)")
REPAIR = re.compile(r"(place|hold|fanout|input|output|wire|rebuffer|load_slew)\d+$")
PHYSICAL = re.compile(r"(FILLER_|ANTENNA_|sram_diode_)")

GREY_BUFFERS = 0x8c8c8c
GREY_OTHER = 0xb4b4b4
GREY_FILL = 0xdedede

# Nets wider than this (clock, reset, scan enable) say nothing about a cell's unit.
NET_PIN_LIMIT = 24


def unit_of(name):
    for unit, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return unit
    return None


# READ THE DEF
def read_def(path):
    units = None
    die = None
    rows = []
    cells = {}
    nets = []
    section = None
    statement = ""
    current = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                die = numbers[:4]
            elif words[0] == "ROW":
                rows.append((int(words[3]), int(words[4]), words[5], int(words[7]), int(words[9]), int(words[11])))
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
            elif section == "COMPONENTS":
                statement += " " + line
                if ";" in line:
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                     statement)
                    if match:
                        name = match.group(1).replace("\\", "")
                        cells[name] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
                    statement = ""
            elif section == "NETS":
                if words[0] == "-":
                    current = []
                    nets.append(current)
                if current is not None:
                    head = line.split("+")[0].split(";")[0]
                    for instance, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                        if instance != "PIN":
                            current.append(instance.replace("\\", ""))
                    if "+" in line or ";" in line:
                        current = None
    if units is None or die is None or not cells or not nets:
        sys.exit("%s: no units, die area, components or nets" % path)
    return units, die, rows, cells, nets


def main():
    def_path, png_path = sys.argv[1], sys.argv[2]
    width_px = int(sys.argv[3]) if len(sys.argv) > 3 else 1400
    sizes = picture.master_sizes(picture.kit_lef_files())
    units, die, rows, cells, nets = read_def(def_path)

    # CLASSES
    kind = {}
    for name, (master, _, _, _) in cells.items():
        if master not in sizes:
            sys.exit("no LEF size for %s (%s)" % (master, name))
        if master.startswith("RM_IHPSG13"):
            kind[name] = "macro"
        elif PHYSICAL.match(name) or master.startswith(("sg13g2_fill", "sg13g2_decap")):
            kind[name] = "fill"
        elif CLOCK_TREE.match(name):
            kind[name] = "clock"
        elif REPAIR.match(name):
            kind[name] = "repair"
        else:
            kind[name] = "logic"

    # UNITS BY NAME, THEN BY CONNECTION
    # An unnamed cell takes the unit that most of its coloured neighbours have, in
    # rounds outward from the registers. Repair buffers pass the unit on.
    label = {}
    for name, cell_kind in kind.items():
        if cell_kind == "logic":
            unit = unit_of(name)
            if unit:
                label[name] = unit
    neighbours = collections.defaultdict(list)
    for net in nets:
        members = [name for name in net if kind.get(name) in ("logic", "repair")]
        if 2 <= len(members) <= NET_PIN_LIMIT:
            for name in members:
                neighbours[name].append(members)
    frontier = set(label)
    named = len(label)
    while frontier:
        candidates = {other for name in frontier for net in neighbours[name] for other in net if other not in label}
        found = {}
        for name in candidates:
            votes = collections.Counter(label[other] for net in neighbours[name] for other in net if other in label)
            if votes:
                found[name] = votes.most_common(1)[0][0]
        label.update(found)
        frontier = set(found)

    # CANVAS
    scale = 1.0 / units
    die_x0, die_y0, die_x1, die_y1 = (value * scale for value in die)
    canvas = picture.Canvas()
    fill_layer = canvas.layer(GREY_FILL)
    for x, y, _, count, _, step in rows:
        canvas.box(fill_layer, x * scale, y * scale, (x + count * step) * scale, y * scale + sizes["sg13g2_inv_1"][1])
    other_layer = canvas.layer(GREY_OTHER)
    buffer_layer = canvas.layer(GREY_BUFFERS)
    unit_layers = {unit: canvas.layer(colour) for unit, colour, _ in UNITS}
    macro_layer = canvas.layer(0xffffff)
    line_layer = canvas.layer(0x000000)
    text_layer = canvas.text_layer()

    counts = collections.Counter()
    macros = []
    for name, (master, x, y, orient) in cells.items():
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = x * scale, y * scale
        cell_kind = kind[name]
        if cell_kind == "macro":
            macros.append((name, x0, y0, x0 + width, y0 + height))
            continue
        if cell_kind == "fill":
            layer = fill_layer
        elif cell_kind in ("clock", "repair"):
            layer = buffer_layer
        elif name in label:
            layer = unit_layers[label[name]]
            counts[label[name]] += 1
        else:
            layer = other_layer
        canvas.box(layer, x0, y0, x0 + width, y0 + height)

    # OUTLINES AND NAMES
    core_x0 = min(row[0] for row in rows) * scale
    core_y0 = min(row[1] for row in rows) * scale
    core_x1 = max(row[0] + row[3] * row[5] for row in rows) * scale
    core_y1 = max(row[1] for row in rows) * scale + sizes["sg13g2_inv_1"][1]
    pixel = (die_x1 - die_x0) * 1.02 / width_px
    line = 2 * pixel
    canvas.outline(line_layer, die_x0, die_y0, die_x1, die_y1, line)
    canvas.outline(line_layer, core_x0, core_y0, core_x1, core_y1, line)
    for name, x0, y0, x1, y1 in macros:
        canvas.box(macro_layer, x0, y0, x1, y1)
        canvas.outline(line_layer, x0, y0, x1, y1, line)
        canvas.text(text_layer, re.sub(r"\.u_macro$", "", name), (x0 + x1) / 2, (y0 + y1) / 2, "centre")

    # LEGEND
    entries = [(unit, unit_layers[unit]) for unit, _, _ in UNITS]
    entries += [("clock tree, repair buffers", buffer_layer), ("other cells", other_layer),
                ("fill, diodes, free rows", fill_layer)]
    columns = 3
    per_column = -(-len(entries) // columns)
    column_width = (die_x1 - die_x0) / columns
    row_pitch = 24 * pixel
    swatch = 14 * pixel
    legend_top = die_y0 - 24 * pixel
    for index, (entry, layer) in enumerate(entries):
        x = die_x0 + (index // per_column) * column_width
        y = legend_top - (index % per_column) * row_pitch
        canvas.box(layer, x, y - swatch / 2, x + 2 * swatch, y + swatch / 2)
        canvas.outline(line_layer, x, y - swatch / 2, x + 2 * swatch, y + swatch / 2, pixel)
        canvas.text(text_layer, entry, x + 2.6 * swatch, y)
    bottom = legend_top - per_column * row_pitch
    caption = "%s, die %.2f x %.2f um, unnamed logic coloured by its registers" % (
        def_path.split("/")[-1], die_x1 - die_x0, die_y1 - die_y0)
    canvas.text(text_layer, caption, die_x0, bottom - 6 * pixel)
    bottom -= 20 * pixel

    margin = 8 * pixel
    size = canvas.save(png_path, die_x0 - margin, bottom, die_x1 + margin, die_y1 + margin, width_px)
    logic = sum(1 for value in kind.values() if value == "logic")
    coloured = sum(counts.values())
    print("%d logic cells: %d by name, %d by connection, %d grey" % (logic, named, coloured - named, logic - coloured))
    for unit, _, _ in UNITS:
        print("%-28s %6d" % (unit, counts[unit]))
    print("wrote %s, %d x %d px" % (png_path, size[0], size[1]))


main()
