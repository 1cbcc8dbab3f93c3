# Deliberate bad input for the model match check: the late clk to out_valid rise table of a Liberty model scaled by 1.2.
import re
import sys

source, output = sys.argv[1], sys.argv[2]
text = open(source).read()

pin = re.search(r'\n\s*pin\("out_valid"\)\s*\{', text)
if not pin:
    sys.exit(f"no pin out_valid in {source}")

# the late group is the one without an sdf_cond
position = pin.end()
while True:
    group = text.find("timing()", position)
    following = text.find("timing()", group + 1)
    following = len(text) if following < 0 else following
    if group < 0 or re.search(r'\n\s*pin\("', text[pin.end():group]):
        sys.exit("no late clk to out_valid group")
    if "sdf_cond" not in text[group:following] and 'related_pin : "clk"' in text[group:following]:
        break
    position = following

table = re.compile(r"(cell_rise\([^)]*\)\s*\{\s*values\()(.*?)(\);)", re.S).search(text, group, following)
if not table:
    sys.exit("no cell_rise table in the late clk to out_valid group")
scaled = re.sub(r"-?\d+(?:\.\d+)?(?:[eE]-?\d+)?", lambda number: f"{float(number.group()) * 1.2:.2f}", table.group(2))
with open(output, "w") as handle:
    handle.write(text[:table.start(2)] + scaled + text[table.end(2):])
print(f"{output}: late clk to out_valid cell_rise scaled by 1.2")
