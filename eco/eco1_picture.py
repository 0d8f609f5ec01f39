# Layout picture of one window of a GDS, metals and vias only
# klayout -zz -r eco/eco1_picture.py -rd gds=IN.gds -rd lyp=LAYERS.lyp -rd png=OUT.png
#     -rd box=X0,Y0,X1,Y1 (um) [-rd width=900 -rd height=600]

import pya

width = int(globals().get("width", 900))
height = int(globals().get("height", 600))
left, bottom, right, top = (float(value) for value in box.split(","))

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

node = view.begin_layers()
while not node.at_end():
    props = node.current()
    props.visible = props.name.startswith(("Metal", "Via")) and props.name.endswith(".drawing")
    node.next()

view.zoom_box(pya.DBox(left, bottom, right, top))
view.save_image(png, width, height)
