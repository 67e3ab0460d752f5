import math
import sys

import picture

# SCALE
# Ten steps of demand over what the layer adjustment leaves, and overflow.
STEPS = [0xfff7d6, 0xffe9a3, 0xfed576, 0xfeb24c, 0xfd8d3c, 0xf86a2e, 0xe8402a, 0xc91d26, 0x9d0a2a, 0x680026]
OVERFLOW = 0x2b83ba
BLOCKED = 0x9a9a9a


def read_dump(path):
    data = {"macros": [], "layers": []}
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "source":
                data["source"] = words[1]
            elif words[0] == "units":
                data["units"] = int(words[1])
            elif words[0] == "die":
                data["die"] = [int(word) for word in words[1:5]]
            elif words[0] in ("grid_x", "grid_y"):
                data[words[0]] = [int(word) for word in words[1:]]
            elif words[0] == "macro":
                data["macros"].append((words[1], *[int(word) for word in words[2:6]]))
            elif words[0] == "layer":
                data["layers"].append({"name": words[1], "direction": words[2],
                                       "adjustment": float(words[3]), "rows": []})
            elif words[0] == "row":
                values = [int(word) for word in words[2:]]
                data["layers"][-1]["rows"].append(list(zip(values[0::2], values[1::2])))
    for key in ("source", "units", "die", "grid_x", "grid_y"):
        if key not in data:
            sys.exit("%s: no %s line" % (path, key))
    if not data["layers"] or any(len(layer["rows"]) != len(data["grid_y"]) for layer in data["layers"]):
        sys.exit("%s: layers missing or incomplete" % path)
    return data


def main():
    dump_path, png_path = sys.argv[1], sys.argv[2]
    width_px = int(sys.argv[3]) if len(sys.argv) > 3 else 1400
    data = read_dump(dump_path)
    scale = 1.0 / data["units"]
    die_x0, die_y0, die_x1, die_y1 = (value * scale for value in data["die"])
    edges_x = [value * scale for value in data["grid_x"]] + [die_x1]
    edges_y = [value * scale for value in data["grid_y"]] + [die_y1]
    macros = [(name, x0 * scale, y0 * scale, x1 * scale, y1 * scale) for name, x0, y0, x1, y1 in data["macros"]]

    canvas = picture.Canvas()
    step_layers = [canvas.layer(colour) for colour in STEPS]
    overflow_layer = canvas.layer(OVERFLOW)
    blocked_layer = canvas.layer(BLOCKED)
    line_layer = canvas.layer(0x000000)
    text_layer = canvas.text_layer()

    # PANELS
    # Two columns of layers, lowest first. A panel is the die, shifted.
    die_width = die_x1 - die_x0
    die_height = die_y1 - die_y0
    gap = 0.06 * die_width
    columns = 2
    panel_rows = math.ceil(len(data["layers"]) / columns)
    total_width = columns * die_width + (columns - 1) * gap
    pixel = total_width * 1.02 / width_px
    title = 22 * pixel
    line = 1.5 * pixel
    summary = []
    for index, layer in enumerate(data["layers"]):
        offset_x = (index % columns) * (die_width + gap) - die_x0
        offset_y = -(index // columns) * (die_height + title + gap / 2) - die_y0
        keep = 1.0 - layer["adjustment"]
        demand_total = 0
        left_total = 0
        worst = 0.0
        full = 0
        for y, row in enumerate(layer["rows"]):
            y0, y1 = edges_y[y], edges_y[y + 1]
            for x, (capacity, usage) in enumerate(row):
                x0, x1 = edges_x[x], edges_x[x + 1]
                if capacity == 0:
                    continue
                # The router keeps floor(tracks x (1 - adjustment)) and books the rest as used.
                left = math.floor(capacity * keep + 1e-9)
                demand = usage - (capacity - left)
                under_macro = any(mx0 <= x0 and x1 <= mx1 and my0 <= y0 and y1 <= my1
                                  for _, mx0, my0, mx1, my1 in macros)
                if under_macro and usage >= capacity:
                    target = blocked_layer
                elif left <= 0:
                    target = blocked_layer
                else:
                    share = demand / left
                    demand_total += max(demand, 0)
                    left_total += left
                    worst = max(worst, share)
                    if share >= 0.9:
                        full += 1
                    if share > 1.0:
                        target = overflow_layer
                    else:
                        target = step_layers[min(int(max(share, 0.0) * len(STEPS)), len(STEPS) - 1)]
                canvas.box(target, x0 + offset_x, y0 + offset_y, x1 + offset_x, y1 + offset_y)
        canvas.outline(line_layer, die_x0 + offset_x, die_y0 + offset_y, die_x1 + offset_x, die_y1 + offset_y, line)
        for _, mx0, my0, mx1, my1 in macros:
            canvas.outline(line_layer, mx0 + offset_x, my0 + offset_y, mx1 + offset_x, my1 + offset_y, line)
        average = demand_total / left_total if left_total else 0.0
        heading = "%s, %s, adjustment %.2f: %.0f %%" % (
            layer["name"], layer["direction"], layer["adjustment"], 100 * average)
        canvas.text(text_layer, heading, die_x0 + offset_x, die_y1 + offset_y + title / 2)
        summary.append("%s, worst gcell %.0f %%, %d gcells at 90 %% or more" % (heading, 100 * worst, full))

    # SCALE BAR
    bottom = -(panel_rows - 1) * (die_height + title + gap / 2) + die_y0 - 26 * pixel
    swatch = 40 * pixel
    x = die_x0
    canvas.text(text_layer, "usage / capacity left", x, bottom)
    x += 330 * pixel
    for index, layer in enumerate(step_layers):
        canvas.box(layer, x, bottom - 7 * pixel, x + swatch, bottom + 7 * pixel)
        if index % 5 == 0:
            canvas.text(text_layer, "%d %%" % (100 * index // len(STEPS)), x, bottom - 20 * pixel, "centre")
        x += swatch
    canvas.outline(line_layer, x - swatch * len(STEPS), bottom - 7 * pixel, x, bottom + 7 * pixel, pixel)
    canvas.text(text_layer, "100 %", x, bottom - 20 * pixel, "centre")
    x += 60 * pixel
    for layer, entry in ((overflow_layer, "over capacity"), (blocked_layer, "blocked")):
        canvas.box(layer, x, bottom - 7 * pixel, x + swatch, bottom + 7 * pixel)
        canvas.text(text_layer, entry, x + swatch + 8 * pixel, bottom)
        x += swatch + 240 * pixel
    caption = "%s, gcells of %.1f um. Capacity is what the layer adjustment leaves," % (
        data["source"], edges_x[1] - edges_x[0])
    canvas.text(text_layer, caption, die_x0, bottom - 44 * pixel)
    canvas.text(text_layer, "and blockage by macros and the grid's vias counts as usage.", die_x0, bottom - 68 * pixel)
    bottom -= 82 * pixel

    margin = 8 * pixel
    top = die_y1 + title + margin
    size = canvas.save(png_path, die_x0 - margin, bottom, die_x0 + total_width + margin, top, width_px)
    for heading in summary:
        print(heading)
    print("wrote %s, %d x %d px" % (png_path, size[0], size[1]))


main()
