import collections
import re
import sys

import picture

# KINDS
# As the record names them, drawn last to first so that registers stay on top.
KINDS = [
    ("registers", 0xe6194b),
    ("reset_ties", 0xf58231),
    ("flag_logic", 0x4363d8),
    ("flag_buffers_and_inverters", 0x3cb44b),
    ("clock_leaf_buffers", 0xf032e6),
    ("split_buffers", 0x42d4f4),
    ("slew_buffers", 0x9a6324),
    ("hold_buffers", 0xffd700),
    ("diodes", 0x911eb4),
]
GREY_CELLS = 0x9a9a9a
GREY_FILL = 0xe4e4e4
MARKER_PX = 11


# COMPONENTS OF A DEF
def read_components(path):
    units = None
    die = None
    rows = []
    cells = {}
    inside = False
    statement = ""
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "DIEAREA":
                die = [int(word) for word in words if word.lstrip("-").isdigit()][:4]
            elif words[0] == "ROW":
                rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] == "COMPONENTS":
                inside = True
            elif words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                break
            elif inside:
                statement += " " + line
                if ";" in line:
                    match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                     statement)
                    if match:
                        cells[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)),
                                                                   int(match.group(4)), match.group(5))
                    statement = ""
    if units is None or die is None or not rows or not cells:
        sys.exit(f"{path}: no units, die area, rows or components")
    return units, die, rows, cells


def is_filler(master):
    return master.startswith(("sg13g2_fill", "sg13g2_decap"))


def main():
    revb_path, revc_path, cells_path, png_path = sys.argv[1:5]
    width_px = int(sys.argv[5]) if len(sys.argv) > 5 else 1400
    sizes = picture.master_sizes(picture.kit_lef_files())
    units, die, rows, revb = read_components(revb_path)
    units_c, die_c, _, revc = read_components(revc_path)
    if (units, die) != (units_c, die_c):
        sys.exit("the two DEFs differ in units or die area")

    # ADDED CELLS AND THEIR KINDS
    # The record's list must name exactly the cells that revision C's DEF adds.
    kind_of = {}
    for line in open(cells_path):
        words = line.split()
        if len(words) != 6 or words[0] not in dict(KINDS):
            sys.exit(f"unparsed line in {cells_path}: {line.strip()}")
        kind_of[words[1]] = words[0]
    added = {name for name, (master, *_) in revc.items() if name not in revb and not is_filler(master)}
    if added != set(kind_of):
        difference = sorted(added ^ set(kind_of))
        sys.exit(f"{len(difference)} cells differ between {cells_path} and the DEFs, such as {difference[:3]}")

    # CANVAS
    scale = 1.0 / units
    die_x0, die_y0, die_x1, die_y1 = (value * scale for value in die)
    row_height = sizes["sg13g2_inv_1"][1]
    pixel = (die_x1 - die_x0) * 1.02 / width_px
    canvas = picture.Canvas()
    fill_layer = canvas.layer(GREY_FILL)
    for x, y, count, step in rows:
        canvas.box(fill_layer, x * scale, y * scale, (x + count * step) * scale, y * scale + row_height)
    cell_layer = canvas.layer(GREY_CELLS)
    macro_layer = canvas.layer(0xffffff)
    line_layer = canvas.layer(0x000000)
    kind_layers = {kind: canvas.layer(colour) for kind, colour in reversed(KINDS)}
    outline_layer = canvas.layer(0x000000)
    text_layer = canvas.text_layer()

    # REVISION B
    line = 2 * pixel
    for name, (master, x, y, orient) in revb.items():
        if master not in sizes:
            sys.exit(f"no LEF size for {master} ({name})")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = x * scale, y * scale
        if master.startswith("RM_IHPSG13"):
            canvas.box(macro_layer, x0, y0, x0 + width, y0 + height)
            canvas.outline(line_layer, x0, y0, x0 + width, y0 + height, line)
            canvas.text(text_layer, re.sub(r"\.u_macro$", "", name), x0 + width / 2, y0 + height / 2, "centre")
        elif not is_filler(master):
            canvas.box(cell_layer, x0, y0, x0 + width, y0 + height)
    canvas.outline(line_layer, die_x0, die_y0, die_x1, die_y1, line)

    # REVISION C'S ADDED CELLS
    # Each is a marker of a few pixels around the cell's centre, since a cell
    # is about as large as a pixel at this scale.
    half = MARKER_PX * pixel / 2
    counts = collections.Counter(kind_of.values())
    for name in sorted(added):
        master, x, y, _ = revc[name]
        width, height = sizes[master]
        centre_x, centre_y = x * scale + width / 2, y * scale + height / 2
        canvas.box(kind_layers[kind_of[name]], centre_x - half, centre_y - half, centre_x + half, centre_y + half)
        canvas.outline(outline_layer, centre_x - half, centre_y - half, centre_x + half, centre_y + half, pixel)

    # LEGEND
    entries = [(f"{kind.replace('_', ' ')} ({counts[kind]})", kind_layers[kind]) for kind, _ in KINDS if counts[kind]]
    entries += [("revision B's cells", cell_layer), ("free rows, fill", fill_layer)]
    columns = 2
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
    diodes = counts["diodes"]
    caption = (f"revision C over revision B, {len(added) - diodes} cells and {diodes} diodes added, "
               f"die {die_x1 - die_x0:.2f} x {die_y1 - die_y0:.2f} um")
    canvas.text(text_layer, caption, die_x0, bottom - 6 * pixel)
    bottom -= 20 * pixel

    margin = 8 * pixel
    size = canvas.save(png_path, die_x0 - margin, bottom, die_x1 + margin, die_y1 + margin, width_px)
    for kind, _ in KINDS:
        print(f"{kind.replace('_', ' '):28s} {counts[kind]:4d}")
    print(f"wrote {png_path}, {size[0]} x {size[1]} px")


main()
