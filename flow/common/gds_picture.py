# Layout picture of a GDS

import pya

# Hide the grid's top metals, the rails and the base layers, which would
# cover the routes and the banks at this scale
hidden = {(1, 0), (5, 0), (6, 0), (8, 0), (126, 0), (134, 0)}

view = pya.LayoutView()
view.load_layout(gds, 0)
view.max_hier()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Show only drawing layers
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    if properties.source_datatype != 0 or (properties.source_layer, properties.source_datatype) in hidden:
        properties.visible = False
    view.set_layer_properties(layer, properties)
    layer.next()

view.zoom_fit()
view.save_image(out, int(width), int(height))
print(f"picture: {out} from {gds}")
