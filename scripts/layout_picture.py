import sys

import klayout.lay as lay

arguments = dict(argument.split("=", 1) for argument in sys.argv[1:])

view = lay.LayoutView()
view.load_layout(arguments["gds"], True)
view.load_layer_props(arguments["lyp"])
view.max_hier()

# Signal layers and the macros' outlines only, because the met5 straps would cover everything.
shown = {(67, 20), (68, 20), (69, 20), (70, 20), (71, 20), (235, 4)}
layer = view.begin_layers()
while not layer.at_end():
    properties = layer.current()
    properties.visible = (properties.source_layer, properties.source_datatype) in shown
    layer.next()

view.zoom_fit()
view.save_image(arguments["png"], int(arguments.get("width", 1600)), int(arguments.get("height", 700)))
