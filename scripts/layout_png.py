#!/usr/bin/env python3
# ============================================================================
# layout_png.py : small layout picture of a placed database
# ============================================================================
"""Usage: layout_png.py DATABASE.odb PICTURE.png [WIDTH_PIXELS [USED_SPARES]]

USED_SPARES is an ECO's map, whose second column names the spare cells that it used."""

import os
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEF_FILES = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram7_64x256.lef",
    "lef/fakeregfile_128x64.lef",
]

# Layers drawn, bottom first: name, layer/datatype, fill colour, dither pattern
LAYERS = [
    ("die", (235, 0), 0x202020, 1),
    ("cells", (236, 0), 0x6b8fbf, 1),
    ("macros", (40, 5), 0x3050a0, 0),
    ("M4 pins", (40, 251), 0xffd000, 0),
    ("M5 pins", (50, 251), 0xff4040, 0),
    ("M6 pins", (60, 251), 0x40ff40, 0),
    ("M8", (80, 0), 0xc060ff, 5),
    ("M9", (90, 0), 0xffa040, 5),
    ("spare clusters", (237, 0), 0xff0000, 0),
    ("spares used by an ECO", (238, 0), 0x00d0ff, 0),
]

# Spare cells are drawn grown by this much, so that a cluster shows at the
# picture's scale
SPARE_GROWTH_UM = 0.8


def write_def(database, def_path, spares_path):
    script = (f"read_db {database}\nwrite_def {def_path}\n"
              f"set out [open {spares_path} w]\n"
              "set dbu [[ord::get_db_block] getDbUnitsPerMicron]\n"
              "foreach inst [[ord::get_db_block] getInsts] {\n"
              "  if {[regexp {^spare_[0-9]+_} [$inst getName]]} {\n"
              "    set box [$inst getBBox]\n"
              "    puts $out [list [$inst getName] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]"
              " [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]\n"
              "  }\n}\nclose $out\nexit\n")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as handle:
        handle.write(script)
    subprocess.run(["openroad", "-no_init", "-exit", handle.name], check=True,
                   stdout=subprocess.DEVNULL)
    os.unlink(handle.name)


def read_layout(def_path):
    config = db.LEFDEFReaderConfiguration()
    config.lef_files = [os.path.join(PLATFORM, name) for name in LEF_FILES]
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.macro_resolution_mode = 1
    config.produce_labels = False
    config.produce_lef_labels = False
    config.produce_pins = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.produce_obstructions = True
    config.produce_blockages = False
    config.map_file = ""
    rules = ["DIEAREA : 235/0", "OUTLINE : 236/0"]
    for metal in range(1, 10):
        rules += [f"M{metal} : {metal * 10}/0", f"M{metal}.PIN : {metal * 10}/251"]
    rules.append("M4.OBS : 40/5")
    config.layer_map = db.LayerMap.from_string("\n".join(rules))
    config.create_other_layers = False
    options = db.LoadLayoutOptions()
    options.lefdef_config = config
    layout = db.Layout()
    layout.read(def_path, options)
    layout.top_cell().flatten(-1, True)
    return layout


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    database, picture = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 900
    used = set()
    if len(sys.argv) > 4:
        with open(sys.argv[4]) as handle:
            used = {words[1] for words in (line.split() for line in handle)
                    if len(words) > 1 and words[1].startswith("spare_")}
    if not os.path.exists(database):
        sys.exit(f"layout_png: cannot read {database}")

    with tempfile.TemporaryDirectory() as work:
        def_path = os.path.join(work, "layout.def")
        spares_path = os.path.join(work, "spares.txt")
        write_def(database, def_path, spares_path)
        layout = read_layout(def_path)
        with open(spares_path) as handle:
            spares = [line.split() for line in handle if line.strip()]

    spare_layer = layout.layer(237, 0)
    used_layer = layout.layer(238, 0)
    top = layout.top_cell()
    for name, *corners in spares:
        x1, y1, x2, y2 = (float(value) for value in corners)
        box = db.DBox(x1, y1, x2, y2).enlarged(SPARE_GROWTH_UM, SPARE_GROWTH_UM)
        top.shapes(used_layer if name in used else spare_layer).insert(box)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for name, (layer, datatype), colour, dither in LAYERS:
        node = lay.LayerPropertiesNode()
        node.name = name
        node.source = f"{layer}/{datatype}@{index + 1}"
        node.fill_color = colour
        node.frame_color = colour
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)
    view.max_hier()
    view.zoom_fit()
    bbox = layout.top_cell().bbox()
    height = max(1, int(width * bbox.height() / max(1, bbox.width())))
    view.save_image(picture, width, height)
    print(f"layout_png: {picture} {width} x {height}, {os.path.getsize(picture)} bytes, "
          f"{len(spares)} spare cells marked, {len(used)} of them used")


if __name__ == "__main__":
    main()
