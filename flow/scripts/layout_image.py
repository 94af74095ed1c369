# Checkpoint picture (klayout -zz)
import re
import pya


# DEF reader options
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.produce_cell_outlines = True
config.produce_placement_blockages = True
config.produce_routing = True
config.produce_special_routing = True
config.produce_pins = True
config.produce_obstructions = True
config.macro_resolution_mode = 1

view = pya.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Layer colours
colours = {"M1": 0x3060ff, "M2": 0x30a0ff, "M4": 0x20a020, "M5": 0xe08000,
           "M6": 0xd02020, "M7": 0x9030c0, "M8": 0x606060, "M9": 0x202020}
shown = layers.split() if "layers" in globals() else list(colours)
it = view.begin_layers()
while not it.at_end():
    node = it.current()
    name = re.match(r"[A-Za-z0-9_]*", node.source).group(0)
    props = node.dup()
    if name == "OUTLINE" or ".OBS" in node.source:
        props.visible = True
        props.fill_color = 0xc0c0c0
        props.frame_color = 0x808080
        props.dither_pattern = 1
    elif name in colours and name in shown:
        props.visible = True
        props.fill_color = colours[name]
        props.frame_color = colours[name]
        props.dither_pattern = 0
    else:
        props.visible = False
    view.set_layer_properties(it, props)
    it.next()

view.zoom_fit()
view.save_image(png, 1600, 1400)
