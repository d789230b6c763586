# =============================================================================
# routed_image.py
# KLayout picture of a routed level's M2 to M5
# =============================================================================

import pya

# Routing layers of the top cell only, lowest first so the upper ones show
layers = [(20, 0xb0b0b0), (30, 0x3cb44b), (40, 0x4363d8), (50, 0xe6194b)]

layout = pya.Layout()
layout.read(gds)

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier_levels = 1
view.set_config("cell-box-visible", "false")
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.clear_layers()
for number, colour in layers:
    node = pya.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = colour
    node.frame_color = colour
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)
outline = pya.LayerPropertiesNode()
outline.source = "235/5@1"
outline.frame_color = 0x000000
outline.dither_pattern = 1
view.insert_layer(view.end_layers(), outline)

view.zoom_fit()
view.save_image(image, int(width), int(height))
