# Draws a GDS as a PNG with KLayout: cell outlines, the die and the M6 and M7 grid.
#   klayout -zz -r scripts/render_gds.py -rd gds=G -rd lyp=L -rd png=P
import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
shown = {(235, 0), (100, 0), (60, 0), (70, 0)}
layer = view.begin_layers()
while not layer.at_end():
    node = layer.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    layer.next()
view.zoom_fit()
view.save_image(png, 1600, 1040)
print("render_gds: wrote", png)
