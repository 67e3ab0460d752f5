import os
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

source_gds, planted_gds = sys.argv[1], sys.argv[2]

# KIT LAYER
lyp = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp")
sources = {entry.findtext("name"): entry.findtext("source") for entry in tree.parse(lyp).getroot().iter("properties")}
layer, datatype = (int(value) for value in sources["TopMetal2.drawing"].split("@")[0].split("/"))

# STRAP
# 10 um wide and 200 um long, in the top cell, well over TM2.bR's 5 um width.
layout = db.Layout()
layout.read(source_gds)
top = layout.top_cell()
middle = top.dbbox().center()
strap = db.DBox(middle.x - 100, middle.y - 5, middle.x + 100, middle.y + 5)
top.shapes(layout.layer(layer, datatype)).insert(strap)
layout.write(planted_gds)
print("planted %s on %d/%d in %s, written to %s" % (strap, layer, datatype, top.name, planted_gds))
