import os

import klayout.db as db
import klayout.lay as lay

DBU = 0.001

# Half a screen pixel doubles the viewer's bitmap font, and the lines with it.
TEXT_RESOLUTION = 0.5


def kit_lef_files():
    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    files = [os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef")]
    sram = os.path.join(kit, "sg13g2_sram", "lef")
    files += sorted(os.path.join(sram, name) for name in os.listdir(sram) if name.endswith(".lef"))
    return files


def master_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        master = None
        with open(path) as source:
            for line in source:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


class Canvas:
    """Layers of boxes, outlines and text, drawn in the order they are added."""

    def __init__(self):
        self.layout = db.Layout()
        self.layout.dbu = DBU
        self.top = self.layout.create_cell("picture")
        self.styles = []

    def layer(self, colour, fill=True, width=1, pattern=None):
        number = len(self.styles) + 1
        index = self.layout.layer(number, 0)
        self.styles.append((number, colour, fill, width, pattern))
        return index

    def box(self, layer, x0, y0, x1, y1):
        self.top.shapes(layer).insert(db.DBox(x0, y0, x1, y1))

    def outline(self, layer, x0, y0, x1, y1, width):
        points = [db.DPoint(x0, y0), db.DPoint(x1, y0), db.DPoint(x1, y1), db.DPoint(x0, y1), db.DPoint(x0, y0)]
        self.top.shapes(layer).insert(db.DPath(points, width))

    def text_layer(self):
        """Glyphs take the view's text colour and the layer's colour only marks the origin, hence white."""
        return self.layer(0xffffff, fill=False)

    def text(self, layer, string, x, y, anchor="left"):
        """Text in the viewer's bitmap font, about 16 px high whatever the scale; y is its middle."""
        text = db.DText(string, db.DTrans(db.DVector(x, y)))
        text.halign = {"left": db.HAlign.HAlignLeft, "centre": db.HAlign.HAlignCenter,
                       "right": db.HAlign.HAlignRight}[anchor]
        text.valign = db.VAlign.VAlignCenter
        self.top.shapes(layer).insert(text)

    def save(self, path, x0, y0, x1, y1, width_px):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "true")
        view.set_config("text-color", "#000000")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for number, colour, fill, width, pattern in self.styles:
            node = lay.LayerPropertiesNode()
            node.source = "%d/0@1" % number
            node.fill_color = colour
            node.frame_color = colour
            node.width = width
            node.dither_pattern = pattern if pattern is not None else (0 if fill else 1)
            view.insert_layer(view.end_layers(), node)
        height_px = int(round(width_px * (y1 - y0) / (x1 - x0)))
        view.save_image_with_options(path, width_px, height_px, 0, 1, TEXT_RESOLUTION, db.DBox(x0, y0, x1, y1), False)
        return width_px, height_px
