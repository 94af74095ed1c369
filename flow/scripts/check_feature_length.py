# Minimum feature length of M8 and M9 in a streamed GDS
#
# Every edge of the merged, flattened layer is measured over the whole die,
# so a step of a few nanometres where a via's metal stands past the end of a
# strap counts as a feature.
import os
import re
import sys

import pya

settings = dict(arg.split("=", 1) for arg in sys.argv[1:] if re.match(r"^\w+=", arg))
for name in ("gds", "report", "required", "places"):
    if name in globals():
        settings[name] = globals()[name]
required = settings.get("required", "").split()
places = int(settings.get("places", 20))

# Minimum feature length in um (design rule manual, M8.L.1 and M9.L.1)
rules = {"M8": 0.040, "M9": 0.040}

layout = pya.Layout()
layout.read(settings["gds"])
top = layout.top_cell()
dbu = layout.dbu

# GDS layer numbers from the kit's map
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
with open(os.path.join(platform, "KLayout", "asap7.lyt")) as technology:
    layer_map = dict((name, (int(number), int(datatype))) for name, number, datatype
                     in re.findall(r"'(\w+) : (\d+)/(\d+)'", technology.read()))

lines = []
failed = False
for name, length in rules.items():
    if name not in layer_map:
        lines.append(f"{name}: not in the kit's layer map")
        failed = True
        continue
    index = layout.find_layer(*layer_map[name])
    region = pya.Region() if index is None else pya.Region(top.begin_shapes_rec(index))
    region.merge()
    shapes = region.count()
    if shapes == 0 and name in required:
        lines.append(f"{name}: no shapes, and the design must have some")
        failed = True
        continue

    # Edges shorter than the rule, at their centres
    limit = int(round(length / dbu))
    short = region.edges().with_length(0, limit, False)
    count = short.count()
    lines.append(f"{name}: {shapes} merged shapes, {count} edges shorter than {length * 1000:.0f} nm")
    for edge in list(short.each())[:places]:
        centre = edge.bbox().center()
        lines.append(f"  {name} edge of {edge.length() * dbu * 1000:.1f} nm at "
                     f"({centre.x * dbu:.3f}, {centre.y * dbu:.3f}) um")
    if count > places:
        lines.append(f"  and {count - places} more")
    if count:
        failed = True

lines.append(f"feature length check: {'FAIL' if failed else 'PASS'} ({settings['gds']})")
text = "\n".join(lines) + "\n"
print(text, end="")
if settings.get("report"):
    with open(settings["report"], "w") as report:
        report.write(text)
sys.exit(1 if failed else 0)
