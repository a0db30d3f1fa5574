# Layout picture of a GDS
import os
import klayout.lay as lay

# Load the layout and show every layer
view = lay.LayoutView()
view.load_layout(os.environ["PICTURE_GDS"], True)
view.max_hier()
view.zoom_fit()

# Save the picture
width = int(os.environ.get("PICTURE_WIDTH", "800"))
height = int(os.environ.get("PICTURE_HEIGHT", "500"))
view.save_image(os.environ["PICTURE_PNG"], width, height)
print("picture written to", os.environ["PICTURE_PNG"])
