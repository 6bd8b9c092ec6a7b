# Picture of a macarray layout: cells and SRAMs, the Metal5 macro grid and the TopMetal1 and TopMetal2 straps
# Usage: klayout -zz -r snapshot.py -rd gds=IN.gds -rd out=OUT.png [-rd pixels=900]
import pya

pixels = int(globals().get("pixels", 900))
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.max_hier()

# Layers shown, bottom first
styles = [
    (1, 0, 0xd8d8d8, 0xd8d8d8, 1),      # Activ
    (67, 0, 0x7fb3e0, 0x7fb3e0, 1),     # Metal5
    (126, 0, 0x6fbf73, 0x6fbf73, 1),    # TopMetal1
    (134, 0, 0xd0453f, 0xd0453f, 1),    # TopMetal2
]
view.clear_layers()
for layer, datatype, fill, frame, dither in styles:
    props = pya.LayerPropertiesNode()
    props.source = f"{layer}/{datatype}@1"
    props.fill_color = fill
    props.frame_color = frame
    props.dither_pattern = dither
    props.transparent = True
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(out, pixels, pixels)
