# Hand-off LEF and GDS read-back
import re
import sys
import pya

lines = []
errors = 0


def fail(message):
    global errors
    errors += 1
    lines.append("FAIL " + message)


def finish():
    lines.append(f"layout read-back of {design}: {'FAIL' if errors else 'pass'} ({errors} errors)")
    with open(report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if errors else 0)


# Netlist ports, bit by bit
ports = set()
blocks = 0
with open(f"{views}/{design}.pg.v") as netlist:
    header = True
    for line in netlist:
        match = re.match(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);", line)
        if header and match:
            _, msb, lsb, name = match.groups()
            if msb is None:
                ports.add(name)
            else:
                for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                    ports.add(f"{name}[{bit}]")
        elif re.match(r"\s*wire\s", line):
            header = False
        elif block and re.match(rf"\s*{block}\s+\S+\s*\(", line):
            blocks += 1
if not ports:
    fail(f"{design}.pg.v declares no ports")
    finish()

# Abstract LEF
abstract = pya.Layout()
abstract.read(f"{views}/{design}.lef")
macro = abstract.cell(design)
if macro is None:
    fail(f"{design}.lef has no macro {design}")
    finish()
size = macro.dbbox()
pins = set()
pin_layers = set()
obstruction_layers = set()
for index in abstract.layer_indexes():
    name = abstract.get_info(index).name
    shapes = macro.shapes(index)
    if name.endswith(".LABEL"):
        for shape in shapes.each():
            if shape.is_text():
                pins.add(shape.text_string)
                pin_layers.add(name.split(".")[0])
    elif name.endswith(".OBS") and shapes.size() > 0:
        obstruction_layers.add(name.split(".")[0])
lines.append(f"LEF: macro {design}, {size.width():.3f} x {size.height():.3f} um, {len(pins)} pins on "
             f"{' '.join(sorted(pin_layers))}, obstructions on {len(obstruction_layers)} layers")
for supply in ("VDD", "VSS"):
    if supply not in pins:
        fail(f"LEF has no {supply} pin")
if pins != ports:
    fail(f"LEF pins and netlist ports differ: only in the LEF {sorted(pins - ports)[:5]}, "
         f"only in the netlist {sorted(ports - pins)[:5]}")
if not obstruction_layers:
    fail("LEF has no obstructions")

# GDS layout
layout = pya.Layout()
layout.read(f"{views}/{design}.gds")
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"GDS top cells are {tops}, not {design} alone")
    finish()
top = layout.cell(design)
box = top.dbbox()
lines.append(f"GDS: top cell {design}, {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells")
if abs(box.left - size.left) > layout.dbu or abs(box.bottom - size.bottom) > layout.dbu \
        or abs(box.right - size.right) > layout.dbu or abs(box.top - size.top) > layout.dbu:
    fail(f"GDS extent {box} is not the LEF outline {size}")
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
lines.append(f"GDS: cells without layout: {' '.join(empty) if empty else 'none'}")

# Slice layout inside the top's GDS
if block:
    cell = layout.cell(block)
    if cell is None or cell.is_empty():
        fail(f"GDS holds no layout of {block}")
        finish()
    placed = sum(1 for instance in top.each_inst() if instance.cell.name == block)
    lines.append(f"GDS: {placed} instances of {block}, {blocks} in the netlist")
    if placed != blocks:
        fail(f"{placed} instances of {block} in the GDS, {blocks} in the netlist")
    own_layout = pya.Layout()
    own_layout.read(f"{block_views}/{block}.gds")
    own = own_layout.cell(block)
    differences = []
    for index in own_layout.layer_indexes():
        info = own_layout.get_info(index)
        merged = layout.find_layer(info)
        count = cell.shapes(merged).size() if merged is not None else 0
        if count != own.shapes(index).size():
            differences.append(f"{info} {count} against {own.shapes(index).size()}")
    if cell.child_instances() != own.child_instances():
        differences.append(f"instances {cell.child_instances()} against {own.child_instances()}")
    if differences:
        fail(f"{block} in the GDS differs from {block}.gds: {'; '.join(differences[:5])}")
    else:
        lines.append(f"GDS: {block} matches {block}.gds, {own.child_instances()} instances and the shapes "
                     f"of {len(own_layout.layer_indexes())} layers")

finish()
