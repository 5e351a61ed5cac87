# Layout picture of a GDS
# Run as: klayout -b -r flow/gds_image.py -rd gds=FILE -rd layers=FILE -rd image=FILE
import pya

width = int(globals().get("width", "1200"))

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Show the drawn routing layers M2 to M7 and hide the cells' inside and the
# supply mesh above
colours = {"M2": 0x4060c0, "M3": 0x40a060, "M4": 0xc04040, "M5": 0xe09020, "M6": 0x9050b0, "M7": 0x806040}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    words = node.name.split()
    layer = words[3] if len(words) >= 5 and words[4] == "drawing" else ""
    node.visible = layer in colours
    if node.visible:
        node.fill_color = colours[layer]
        node.frame_color = colours[layer]
        node.dither_pattern = 0
    view.set_layer_properties(iterator, node)
    iterator.next()

box = view.cellview(0).cell.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(image, width, height)
print(f"gds_image: wrote {image}, {width} x {height} pixels")
