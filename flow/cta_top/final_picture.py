import os
import pya

# inputs from the command line (-rd)
layer_properties = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")

view = pya.LayoutView()
index = view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

# the picture stays small: a plain PNG of 620 x 800 pixels
view.save_image(image, 620, 800)
