# Layout picture of a GDS
import os
import re
import klayout.db as db
import klayout.lay as lay

# Cell classes of the placement picture, the first match counting; the fill,
# decaps and taps are drawn dark, so that the logic stands out
CLASSES = [
    ("fillers, decaps and taps", r"^(FILLER|DECAP|TAPCELL)", 0x383838),
    ("clock gates", r"^ICG", 0xff3030),
    ("registers", r"^(SDF|DFF|DHL|DLL)", 0x3c78ff),
    ("buffers and inverters", r"^(BUF|HB|INV|CKINV)", 0x40c040),
    ("logic", r"", 0xffb020),
]
BOUNDARY = (100, 0)
DIE = (235, 5)


# Boxes of the top's placed cells, one layer a class, and the die outline
def placement(path):
    source = db.Layout()
    source.read(path)
    top = source.top_cell()
    boundary = source.find_layer(*BOUNDARY)
    if boundary is None:
        raise SystemExit(f"picture: {path} has no cell boundary layer {BOUNDARY[0]}/{BOUNDARY[1]}")

    # Lay one layer for each class and one for the die
    layout = db.Layout()
    layout.dbu = source.dbu
    cell = layout.create_cell(top.name)
    layers = [layout.layer(number + 1, 0) for number in range(len(CLASSES))]
    die = layout.layer(*DIE)
    cell.shapes(die).insert(db.Box(top.bbox()))

    # Class every placed cell that has a boundary, so that vias are skipped
    counts = [0] * len(CLASSES)
    for instance in top.each_inst():
        outline = instance.cell.bbox_per_layer(boundary)
        if outline.empty():
            continue
        name = instance.cell.name
        number = next(index for index, (_, pattern, _) in enumerate(CLASSES) if re.match(pattern, name))
        for member in instance.cell_inst.each_trans():
            cell.shapes(layers[number]).insert(outline.transformed(member))
            counts[number] += 1
    for (label, _, _), count in zip(CLASSES, counts):
        print(f"picture: {count} cells of class {label}")
    return layout


# Show each class in a solid colour of its own
def draw_cells(view, path):
    view.set_config("grid-visible", "false")
    view.show_layout(placement(path), False)
    view.clear_layers()
    for number, (label, _, color) in enumerate(CLASSES):
        node = lay.LayerPropertiesNode()
        node.source = f"{number + 1}/0@1"
        node.name = label
        node.fill_color = color
        node.frame_color = color
        node.dither_pattern = 0
        view.insert_layer(view.end_layers(), node)
    node = lay.LayerPropertiesNode()
    node.source = f"{DIE[0]}/{DIE[1]}@1"
    node.frame_color = 0xc0c0c0
    node.dither_pattern = 1
    view.insert_layer(view.end_layers(), node)


# Load the layout: the placed cells by class, or the layers as drawn
view = lay.LayoutView()
if os.environ.get("PICTURE_CELLS") == "1":
    draw_cells(view, os.environ["PICTURE_GDS"])
else:
    view.load_layout(os.environ["PICTURE_GDS"], True)
view.max_hier()
view.zoom_fit()

# Show only the layers named by number, if any are named: the wells, implants
# and power straps of a large block hide everything below them
shown = {int(number) for number in os.environ.get("PICTURE_LAYERS", "").split()}
if shown:
    for layer in view.each_layer():
        layer.visible = layer.source_layer in shown

# Save the picture
width = int(os.environ.get("PICTURE_WIDTH", "800"))
height = int(os.environ.get("PICTURE_HEIGHT", "500"))
view.save_image(os.environ["PICTURE_PNG"], width, height)
print("picture written to", os.environ["PICTURE_PNG"])
