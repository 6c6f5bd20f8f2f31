import re

import pya


def read_options(lef_files):
    options = pya.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_files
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
    config.net_property_name = 2
    return options


def plain(name):
    return str(name or "").replace("\\", "")


# Power nets, clock nets and the instances on each clock net, from the
# DEF text, since the reader keeps only the net name on a wire.
def read_nets(path):
    power = set()
    clocks = {}
    section = None
    header = None

    def finish(header):
        name = plain(header.split()[1])
        if section == "SPECIALNETS" or re.search(r"\+ USE (POWER|GROUND)\b", header):
            power.add(name)
        elif re.search(r"\+ USE CLOCK\b", header):
            clocks[name] = {plain(inst) for inst, _ in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header)}

    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith(("SPECIALNETS", "NETS")):
                section = text.split()[0]
            elif text.startswith("END "):
                section = None
            elif section is None:
                continue
            elif text.startswith("- "):
                header = text
            elif header and text.startswith(("+ ROUTED", "+ FIXED", "+ COVER", "NEW")):
                finish(header)
                header = None
            elif header:
                header += " " + text
            if header and text.endswith(";"):
                finish(header)
                header = None
    return power, clocks


def block_masters(lef_files):
    masters = set()
    macro = None
    for path in lef_files:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:2] == ["CLASS", "BLOCK"] and macro:
                    masters.add(macro)
    return masters


def add_layer(view, name, color, pattern, frame=1):
    props = pya.LayerPropertiesNode()
    props.source_name = name
    props.frame_color = color
    props.fill_color = color
    props.dither_pattern = pattern
    props.width = frame
    props.name = name
    view.insert_layer(view.end_layers(), props)


# LAYOUT
# Hardened blocks given as DEF files are drawn inside their instances in
# place of the abstract.
lef_files = lefs.split()
layout = pya.Layout()
layout.read(design, read_options(lef_files))
top = layout.top_cell()
hardened = []
for path in globals().get("blocks", "").split():
    block = pya.Layout()
    block.read(path, read_options(lef_files))
    cell = layout.cell(block.top_cell().name)
    if cell is None:
        raise RuntimeError(f"picture: {design} has no instance of {block.top_cell().name}")
    cell.clear()
    cell.copy_tree(block.top_cell())
    hardened.append((cell, path))

view = pya.LayoutView()
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# WINDOW
# Each coordinate is a number in um or an edge of the die or of a named
# instance with an offset in um (u_part0.left-200).
die = top.dbbox()
box = die
if globals().get("window"):
    terms = [re.fullmatch(r"(.+)\.(left|right|bottom|top)([+-][0-9.]+)?", term) or term for term in window.split()]
    names = {term.group(1) for term in terms if not isinstance(term, str)}
    boxes = {"die": die}
    for inst in top.each_inst():
        name = plain(inst.property(1))
        if name in names:
            boxes[name] = inst.dbbox()
    coordinates = []
    for term in terms:
        if isinstance(term, str):
            coordinates.append(float(term))
            continue
        name, edge, offset = term.groups()
        if name not in boxes:
            raise RuntimeError(f"picture window: no instance {name}")
        coordinates.append(getattr(boxes[name], edge) + float(offset or 0))
    box = pya.DBox(*coordinates)
pixels = int(width)
scale = box.width() / pixels

# The flow's stage pictures are drawn without clock prefixes, the release
# pictures with them.
if not globals().get("clocks"):
    # LAYERS
    # Cell outlines are drawn hollow, so density shows as shade. Metal4 shows
    # the SRAMs' supply pins, Metal5 and TopMetal1 the grid. TopMetal2 would
    # hide the partitions of the top, so it is left out. A block's
    # obstruction on TopMetal1 shades the partitions.
    styles = {
        "TopMetal1.OBS": (0xd8e4f4, 0),
        "OUTLINE": (0x404040, 1),
        "Metal4": (0x3070d0, 0),
        "Metal5": (0xd08020, 0),
        "TopMetal1": (0xe09090, 0),
    }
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
    # lines, roots and taps) get a filled box of their own, so that the
    # trunks show.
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
else:
    # NET CLASSES
    # Every wire is sorted by its net into power, clock line, clock tree and
    # signal, so that the clock lines can be drawn over subdued routing. A
    # clock line net is any net on an instance named with one of the given
    # prefixes (line stages and their delay buffers, roots and taps).
    stages = tuple(name for name in clocks.split(",") if name)
    taps = tuple(name for name in globals().get("taps", "").split(",") if name)
    metals = [index for index in layout.layer_indexes()
              if re.fullmatch(r"(Metal[1-5]|TopMetal[12])", layout.get_info(index).name or "")]
    classes = {name: layout.layer(pya.LayerInfo(name)) for name in ("SIGNAL", "POWER", "CLOCK_TREE", "CLOCK_LINE")}
    for cell, path in [(top, design)] + hardened:
        power, clock_nets = read_nets(path)
        lines = {name for name, insts in clock_nets.items() if any(inst.startswith(stages + taps) for inst in insts)}
        for index in metals:
            for shape in cell.shapes(index).each():
                net = plain(shape.property(2))
                if net in lines:
                    target = "CLOCK_LINE"
                elif net in clock_nets:
                    target = "CLOCK_TREE"
                elif net in power:
                    target = "POWER"
                else:
                    target = "SIGNAL"
                cell.shapes(classes[target]).insert(shape)
    if top.shapes(classes["CLOCK_LINE"]).is_empty():
        raise RuntimeError(f"picture: no clock net on an instance named {clocks}")

    # BOXES
    # Block instances get a heavy outline and their name, and SRAMs a filled
    # box. Line stages and taps get markers a few pixels wider than the cell,
    # since a stage is smaller than a pixel in the whole block.
    macros = block_masters(lef_files)
    outlined = {cell.name for cell, _ in hardened}
    outlined.update(name for name in globals().get("outline", "").split(",") if name)
    layers = {name: layout.layer(pya.LayerInfo(name)) for name in ("BLOCK", "BLOCK_NAME", "MACRO", "STAGE", "TAP")}
    stage_margin = max(1.0, 2.0 * scale) / layout.dbu
    tap_margin = max(2.0, 4.0 * scale) / layout.dbu
    cells = [top] + [cell for cell in layout.each_cell() if cell.name in outlined]
    for cell in cells:
        for inst in cell.each_inst():
            master = inst.cell.name.split("$")[0]
            name = plain(inst.property(1))
            if master in outlined:
                cell.shapes(layers["BLOCK"]).insert(inst.bbox())
                centre = inst.dbbox().center()
                label = pya.DText(name, pya.DTrans(centre.x, centre.y), 16.0 * scale, -1)
                label.halign = pya.HAlign.HAlignCenter
                label.valign = pya.VAlign.VAlignCenter
                cell.shapes(layers["BLOCK_NAME"]).insert(label)
            elif master in macros:
                cell.shapes(layers["MACRO"]).insert(inst.bbox())
            elif cell is top and taps and name.startswith(taps):
                cell.shapes(layers["TAP"]).insert(inst.bbox().enlarged(tap_margin, tap_margin))
            elif cell is top and name.startswith(stages):
                cell.shapes(layers["STAGE"]).insert(inst.bbox().enlarged(stage_margin, stage_margin))
    if outlined and top.shapes(layers["BLOCK"]).is_empty():
        raise RuntimeError(f"picture: no instance of {' '.join(sorted(outlined))}")

    # LAYERS
    # Each layer is drawn over the ones before it. Text is drawn in a
    # scalable font, and only the block names are texts.
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    add_layer(view, "POWER", 0xeeeeee, 0)
    add_layer(view, "OUTLINE", 0xd8d8d8, 1)
    add_layer(view, "SIGNAL", 0xd4d9e2, 0)
    add_layer(view, "MACRO", 0xe8c89a, 0)
    if globals().get("trees"):
        add_layer(view, "CLOCK_TREE", 0xf2b66c, 0)
    add_layer(view, "BLOCK", 0x1d3f8a, 1, frame=3)
    add_layer(view, "BLOCK_NAME", 0x1d3f8a, 0)
    add_layer(view, "CLOCK_LINE", 0xd01010, 0, frame=2)
    add_layer(view, "STAGE", 0xd01010, 0)
    add_layer(view, "TAP", 0x109030, 0)

# Stage pictures of the whole level keep the margin of a fitted view.
if globals().get("window") or globals().get("clocks"):
    view.zoom_box(box)
else:
    view.zoom_fit()
view.save_image(png, pixels, max(1, int(pixels * box.height() / box.width())))
