import os
import pya

# a routed partition's GDS as a PNG, 1,200 pixels wide; inputs from the command line (-rd gds, image)
layer_properties = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()

box = view.active_cellview().cell.dbbox()
width = 1200
height = max(200, int(width * box.height() / box.width()))
view.save_image(image, width, height)
