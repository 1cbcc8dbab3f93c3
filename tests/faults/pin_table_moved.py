# Deliberate bad input for the pin table check: one signal pin of the abstract moved along its edge.
import argparse
import re
import sys
from decimal import Decimal

# one routing track of the pin layers (the kit's M4 y and M5 x pitch)
TRACK = Decimal("0.048")

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--pin", default="apb_pwrite_i")
arguments = parser.parse_args()

text = open(arguments.source).read()
size = re.search(r"\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text)
pin = re.search(rf"\n  PIN {re.escape(arguments.pin)}\n(.*?)\n  END {re.escape(arguments.pin)}\n", text, re.S)
if not size or not pin:
    sys.exit(f"no SIZE or no pin {arguments.pin} in {arguments.source}")
if "USE SIGNAL" not in pin.group(1):
    sys.exit(f"{arguments.pin} is not a signal pin")
rects = list(re.finditer(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", pin.group(1)))
if len(rects) != 1:
    sys.exit(f"{arguments.pin} has {len(rects)} rectangles, not one")

# along the edge: x on north and south, y on west and east
rect = rects[0]
x0, y0, x1, y1 = (Decimal(value) for value in rect.groups())
height = Decimal(size.group(2))
if y0 == 0 or y1 == height:
    x0, x1 = x0 + TRACK, x1 + TRACK
else:
    y0, y1 = y0 + TRACK, y1 + TRACK
moved = f"RECT  {x0} {y0} {x1} {y1} ;"

start = pin.start(1) + rect.start()
end = pin.start(1) + rect.end()
with open(arguments.output, "w") as handle:
    handle.write(text[:start] + moved + text[end:])
print(f"{arguments.output}: {arguments.pin} moved by {TRACK} um, now {moved}")
