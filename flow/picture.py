# Layout picture of a GDS
import os
import klayout.lay as lay

# Load the layout and show every layer
view = lay.LayoutView()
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
