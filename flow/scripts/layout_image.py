# ============================================================================
# layout_image.py : layout picture of a level's final GDS
# ============================================================================

# Run as: klayout -zz -rd gds=FILE -rd lyp=FILE -rd png=FILE -rd width=800 -r layout_image.py
import pya

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
pixels_wide = int(width)
pixels_high = max(1, int(pixels_wide * box.height() / box.width()))
view.save_image(png, pixels_wide, pixels_high)
print(f"{png}: {pixels_wide} x {pixels_high} pixels")
