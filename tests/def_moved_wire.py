# Writes a copy of a DEF in which the first routed point of the first signal
# net that is not a spare's tie net moves by one track (0.48 um), for make
# revd-kept-fault.
import re
import sys

source, copy = sys.argv[1:3]
text = open(source).read()
start = text.index("\nNETS ")
point = re.compile(r"(\n\s*- (?!spare_)\S+ [^;]*?\+ ROUTED Metal\d \( )(-?\d+)( )")
match = point.search(text, start)
if not match:
    sys.exit(f"no routed net in {source}")
moved = text[:match.start(2)] + str(int(match.group(2)) + 480) + text[match.end(2):]
open(copy, "w").write(moved)
print(f"moved the first point of {match.group(1).split()[1]} by 480 units")
