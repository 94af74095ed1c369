# An M8 strap end with a VIA78 whose M8 shape stands 3 nm past it, as the top
# grid drew them at the core's east edge, and the same strap with the via
# 30 nm further in
import os
import re
import sys

import pya

settings = dict(arg.split("=", 1) for arg in sys.argv[1:] if re.match(r"^\w+=", arg))
for name in ("out_dir",):
    if name in globals():
        settings[name] = globals()[name]

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
with open(os.path.join(platform, "KLayout", "asap7.lyt")) as technology:
    layer_map = dict((name, (int(number), int(datatype))) for name, number, datatype
                     in re.findall(r"'(\w+) : (\d+)/(\d+)'", technology.read()))


def write(path, via_x):
    layout = pya.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("feature_length_case")
    m8 = layout.layer(*layer_map["M8"])
    m9 = layout.layer(*layer_map["M9"])

    # 0.8 um strap ending at x = 10 um, and a VIA78's M8 shape (54 by 40 nm)
    top.shapes(m8).insert(pya.DBox(0.0, 0.0, 10.0, 0.8))
    top.shapes(m8).insert(pya.DBox(via_x - 0.027, 0.38, via_x + 0.027, 0.42))

    # An M9 strap, so that both layers have shapes
    top.shapes(m9).insert(pya.DBox(4.0, 0.0, 5.6, 0.8))
    layout.write(path)


write(os.path.join(settings["out_dir"], "bad.gds"), 9.976)
write(os.path.join(settings["out_dir"], "good.gds"), 9.946)
