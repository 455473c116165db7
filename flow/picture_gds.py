"""Layout picture of the final GDS."""

import os
import sys

import klayout.db as db
import klayout.lay as lay

source, target = sys.argv[1], sys.argv[2]
layer_file = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")

# load the layout with the kit's layer colours
print(f"Reading {source}")
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(source, True)
view.load_layer_props(layer_file)
view.max_hier()
view.zoom_fit()

# keep the picture readable at this size: the cut and fill layers hide the rest
hidden = ("Via", "Cont", "Fill", "filler", "nofill", "Passiv", "Activ", "GatPoly", "NWell", "pSD", "nSD", "TopVia")
iterator = view.begin_layers()
while not iterator.at_end():
    properties = iterator.current()
    if any(word.lower() in properties.source.lower() or word.lower() in properties.name.lower() for word in hidden) \
            or properties.source_datatype != 0:
        properties.visible = False
        view.set_layer_properties(iterator, properties)
    iterator.next()

print(f"Writing {target}")
view.save_image(target, 1200, 1200)
