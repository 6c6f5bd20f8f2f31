import pya

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = False
config.produce_routing_blockages = False
config.produce_obstructions = True
config.produce_pins = False
config.produce_labels = False
config.produce_lef_pins = True
config.produce_via_geometry = False
config.produce_special_routing = True
config.produce_regions = False
config.macro_resolution_mode = 1
config.instance_property_name = 1

view = pya.LayoutView()
view.load_layout(design, options, False)
view.max_hier()
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# LAYERS
# Cell outlines are drawn hollow, so density shows as shade. Metal4 shows the
# SRAMs' supply pins, Metal5 and TopMetal1 the grid. TopMetal2 would hide the
# partitions of the top, so it is left out. A block's obstruction on
# TopMetal1 shades the partitions.
styles = {
    "TopMetal1.OBS": (0xd8e4f4, 0),
    "OUTLINE": (0x404040, 1),
    "Metal4": (0x3070d0, 0),
    "Metal5": (0xd08020, 0),
    "TopMetal1": (0xe09090, 0),
}
layout = view.active_cellview().layout()
for info in layout.layer_infos():
    name = info.name or ""
    style = next((value for key, value in styles.items() if name.startswith(key)), None)
    if style is None or name.endswith(("VIA", "LABEL", "PIN")) or name in ("Metal4.OBS",):
        continue
    props = pya.LayerPropertiesNode()
    props.source_layer = info.layer
    props.source_datatype = info.datatype
    props.source_name = name
    props.frame_color = style[0]
    props.fill_color = style[0]
    props.dither_pattern = style[1]
    props.width = 1
    view.insert_layer(view.end_layers(), props)

# MARKED CELLS
# Instances whose names start with one of the given prefixes (the clock
# lines, roots and taps) get a filled box of their own, so that the trunks
# show.
top = layout.top_cell()
marked = tuple(name for name in globals().get("mark", "").split(",") if name)
if marked:
    marker = layout.layer(pya.LayerInfo(1000, 0, "MARK"))
    for inst in top.each_inst():
        if str(inst.property(1) or "").startswith(marked):
            top.shapes(marker).insert(inst.bbox().enlarged(6000, 6000))
    props = pya.LayerPropertiesNode()
    props.source_layer = 1000
    props.source_datatype = 0
    props.frame_color = 0x00a000
    props.fill_color = 0x00a000
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)

# A window in um zooms to part of the layout.
if globals().get("window"):
    x0, y0, x1, y1 = (float(value) for value in window.split())
    box = pya.DBox(x0, y0, x1, y1)
    view.zoom_box(box)
else:
    view.zoom_fit()
    box = top.dbbox()
pixels = int(width)
view.save_image(png, pixels, max(1, int(pixels * box.height() / box.width())))
