import pya

# Renders a GDS to a PNG with KLayout's layout view, headless. Called as
# klayout -zz -r scripts/layout_picture.py -rd gds=FILE -rd png=FILE -rd lyp=FILE [-rd width=900]
view = pya.LayoutView()
view.load_layout(gds, 0)  # noqa: F821
view.load_layer_props(lyp)  # noqa: F821
view.max_hier()

# The supply straps on the top metals hide the signal routing: only Metal1 to Metal5, their vias
# and the macros' outline layers stay visible.
hidden = ("TopMetal", "TopVia", "text", "pin", "label")
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    if any(word.lower() in node.name.lower() for word in hidden):
        props = node.dup()
        props.visible = False
        view.set_layer_properties(iterator, props)
    iterator.next()
view.zoom_fit()
width = int(globals().get("width", "900"))
box = view.active_cellview().layout().top_cell().dbbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(png, width, height)  # noqa: F821
print(f"layout_picture: {png} {width} x {height}")  # noqa: F821
