# Placement picture from a DEF, run by klayout -b -r with -rd def_file=... -rd png=...
# Cell outlines, macros, fences, blockages and pins are drawn; the power grid is left out.
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lefs = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeregfile_128x64.lef")]

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.produce_special_routing = False
config.produce_routing = False
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE (1/0)"
config.produce_placement_blockages = True
config.placement_blockage_layer = "PLACEMENT_BLK (2/0)"
config.produce_regions = True
config.region_layer = "REGIONS (3/0)"
config.produce_pins = True
config.produce_obstructions = True
config.obstruction_suffix = ".OBS"
config.produce_lef_pins = False

view = pya.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
colors = {"OUTLINE": 0x6f8fbf, "PLACEMENT_BLK": 0xe0a040, "REGIONS": 0x40e060}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current().dup()
    props.visible = "PIN" in props.source.upper()
    for key, color in colors.items():
        if props.source.startswith(key):
            props.visible = True
            props.fill_color = color
            props.frame_color = color
            props.dither_pattern = 2 if key == "OUTLINE" else 5
    view.set_layer_properties(layer, props)
    layer.next()
view.set_config("background-color", "#000000")
view.zoom_fit()
view.save_image(png, int(globals().get("width", 1400)), int(globals().get("height", 900)))
