import json
import os
import re
import sys

plant, listing, signoff, folder = sys.argv[1:5]
os.makedirs(os.path.join(folder, "signoff"), exist_ok=True)
lines = open(listing).read().splitlines()


def link(source, target):
    if os.path.lexists(target):
        os.remove(target)
    os.symlink(os.path.abspath(source), target)


# AN ADDED CELL OF NO KIND
if plant == "unknown":
    nets = [line.split()[4] for line in lines if line.startswith("pin u_lane0.corrected_geo_or ")]
    if len(nets) < 3:
        sys.exit(f"{listing}: no pins of u_lane0.corrected_geo_or")
    end = next(index for index, line in enumerate(lines) if line.startswith("end "))
    lines[end:end + 1] = [
        "cell u_lane0.corrected_spare_mux sg13g2_mux2_1 CORE 1600000 460000 R0 PLACED 18.1440",
        f"pin u_lane0.corrected_spare_mux A0 INPUT {nets[0]}",
        f"pin u_lane0.corrected_spare_mux A1 INPUT {nets[1]}",
        f"pin u_lane0.corrected_spare_mux S INPUT {nets[2]}",
        "pin u_lane0.corrected_spare_mux X OUTPUT u_lane0.corrected_spare",
        f"end {int(lines[end].split()[1]) + 1}",
    ]
# ONE HOLD BUFFER TAKEN OUT
# The buffer taken out shares no net with another hold buffer, so that the
# others keep their connections.
elif plant == "dropped":
    hold_pins = {}
    for line in lines:
        words = line.split()
        if words[0] == "pin" and words[1].startswith("hold_buffer_"):
            hold_pins.setdefault(words[4], set()).add(words[1])
    alone = sorted(name for name in {name for names in hold_pins.values() for name in names}
                   if re.match(r"hold_buffer_revc_\d+$", name)
                   and all(names == {name} for names in hold_pins.values() if name in names))
    if not alone:
        sys.exit(f"{listing}: no hold buffer of revision C's hold stage stands alone")
    dropped = alone[0]
    kept = [line for line in lines if line.split()[1:2] != [dropped]]
    end = kept.pop()
    lines = kept + [f"end {int(end.split()[1]) - 1}"]
    print(f"dropped {dropped}")
elif plant != "figure":
    sys.exit(f"no plant {plant}")

# PLANTED FOLDER
# The timing reports, and a listing that the plant leaves alone, are linked.
target = os.path.join(folder, "cells_revc.txt")
if plant == "figure":
    link(listing, target)
else:
    with open(target, "w") as channel:
        channel.write("\n".join(lines) + "\n")

report = json.load(open(os.path.join(signoff, "report.json")))
if plant == "figure":
    del report["figures"]["power_mw"]
with open(os.path.join(folder, "signoff", "report.json"), "w") as channel:
    json.dump(report, channel)
link(os.path.join(signoff, "timing"), os.path.join(folder, "signoff", "timing"))
