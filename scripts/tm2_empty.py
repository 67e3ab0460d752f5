import os
import re
import sys
import xml.etree.ElementTree as tree

import klayout.db as db

CHECK = "tm2-empty"


def fail(message):
    print("FAIL %s: %s" % (CHECK, message))
    sys.exit(1)


def kit_layer_numbers(layer_name):
    """GDS layer numbers that the kit's layer properties give the named layer, any purpose."""
    path = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech",
                        "sg13g2.lyp")
    try:
        root = tree.parse(path).getroot()
    except (OSError, tree.ParseError) as error:
        fail("cannot read the kit's layer properties %s (%s)" % (path, error))
    numbers = set()
    for entry in root.iter("properties"):
        name = entry.findtext("name") or ""
        source = entry.findtext("source") or ""
        match = re.match(r"(\d+)/\d+", source)
        if name.split(".")[0] == layer_name and match:
            numbers.add(int(match.group(1)))
    if not numbers:
        fail("no %s entry in %s" % (layer_name, path))
    return numbers


def main():
    if len(sys.argv) != 2:
        fail("usage: tm2_empty.py GDS")
    gds = sys.argv[1]
    numbers = kit_layer_numbers("TopMetal2")
    if not os.path.isfile(gds):
        fail("no GDS %s" % gds)

    layout = db.Layout()
    try:
        layout.read(gds)
    except RuntimeError as error:
        fail("cannot read %s (%s)" % (gds, error))
    tops = layout.top_cells()
    if not tops or layout.cells() == 0:
        fail("%s holds no cells" % gds)

    # Every datatype counts, and shapes in every cell below each top cell.
    shapes = 0
    first = None
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        for top in tops:
            found = top.begin_shapes_rec(index)
            while not found.at_end():
                shapes += 1
                if first is None:
                    box = found.shape().dbbox().transformed(found.dtrans())
                    first = "%d/%d in %s at (%.2f, %.2f) to (%.2f, %.2f) um" % (
                        info.layer, info.datatype, found.cell().name, box.left, box.bottom, box.right, box.top)
                found.next()

    layers = "/".join(str(number) for number in sorted(numbers))
    if shapes:
        fail("TopMetal2 (GDS layer %s) holds %d shape%s in %s, the first %s" % (
            layers, shapes, "" if shapes == 1 else "s", gds, first))
    print("PASS %s: nothing on TopMetal2 (GDS layer %s, any datatype) in %s, %d cells, so TM2.bR "
          "(5 um between lines over 5 um wide side by side for 50 um) holds" % (CHECK, layers, gds, layout.cells()))


main()
