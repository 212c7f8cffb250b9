# Layout picture from a DEF
import klayout.db as db
import klayout.lay as lay

options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False
config.macro_resolution_mode = 1
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"

view = lay.LayoutView()
view.load_layout(def_file, options, True)
view.max_hier()
layout = view.cellview(0).layout()

# Layers drawn: name, fill, frame, stipple
drawn = [
    ("OUTLINE", 0x9fb8d8, 0x2a4a70, 1),
    ("PLACEMENT_BLK", 0xf0c040, 0xc09000, 5),
    ("M5.PIN", 0xd02020, 0xd02020, 0),
    ("M4.PIN", 0xd02020, 0xd02020, 0),
]

# Wires start at M3, because M2 would hide everything under its rails
if globals().get("wires", "0") == "1":
    drawn = drawn[:2] + [
        ("M3", 0x6080c0, 0x6080c0, 2),
        ("M4", 0xc08040, 0xc08040, 2),
        ("M5", 0xa050a0, 0xa050a0, 2),
        ("M6", 0x40a0a0, 0x40a0a0, 2),
        ("M7", 0x808080, 0x808080, 2),
    ] + drawn[2:]
view.clear_layers()
for name, fill, frame, stipple in drawn:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name == name or info.name == name + ".NET":
            node = lay.LayerPropertiesNode()
            node.source = f"{info.layer}/{info.datatype}@1"
            node.name = name
            node.fill_color = fill
            node.frame_color = frame
            node.dither_pattern = stipple
            view.insert_layer(view.end_layers(), node)

view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.zoom_box(view.cellview(0).cell.dbbox())
width = int(globals().get("width", "2000"))
view.save_image(image, width, width * 13 // 20)
