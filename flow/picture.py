# ============================================================================
# picture.py
# PNG of a placed layout from its DEF
# ============================================================================

import os
import sys

import klayout.db as db
import klayout.lay as lay

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LEF_FILES = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
]

# layer name, frame colour, fill colour, dither pattern (0 solid, 1 hollow)
STYLES = [
    ("M1.PIN", 0x8090a8, 0x8090a8, 0),
    ("OUTLINE", 0x9098a0, 0x9098a0, 1),
    ("M4.OBS", 0x2850a0, 0x2850a0, 2),
    ("M4.PIN", 0xe04848, 0xe04848, 0),
    ("PLACEMENT_BLK", 0x40c040, 0x40c040, 9),
    ("M5.SPNET", 0xd0a020, 0xd0a020, 0),
    ("M6.SPNET", 0xc040c0, 0xc040c0, 0),
    ("M7.SPNET", 0x40a0e0, 0x40a0e0, 0),
    ("M6.BLK", 0xff8000, 0xff8000, 13),
    ("M5.PIN", 0xffffff, 0xffffff, 0),
]


# the routed view adds the signal wires of each routing layer
ROUTED_STYLES = [
    ("OUTLINE", 0x607080, 0x202830, 0),
    ("M1.PIN", 0x8090a8, 0x8090a8, 0),
    ("M2", 0x3a6ea5, 0x3a6ea5, 0),
    ("M3", 0x4c9a56, 0x4c9a56, 0),
    ("M4", 0xb0503c, 0xb0503c, 0),
    ("M5", 0xc08a28, 0xc08a28, 0),
    ("M6", 0x9a4cb0, 0x9a4cb0, 0),
    ("M7", 0x3cb0c0, 0x3cb0c0, 0),
    ("M6.SPNET", 0xc040c0, 0xc040c0, 2),
]


def load(def_file, extra_lefs, routed=False):
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = [os.path.join(PLATFORM, name) for name in LEF_FILES] + extra_lefs
    config.read_lef_with_def = False
    config.macro_resolution_mode = 1
    config.produce_cell_outlines = True
    config.cell_outline_layer = "OUTLINE"
    config.produce_obstructions = True
    config.produce_blockages = True
    config.produce_placement_blockages = True
    config.produce_pins = True
    config.produce_lef_pins = True
    config.lef_pins_suffix = ".PIN"
    config.produce_routing = routed
    config.produce_special_routing = True
    config.special_routing_suffix = ".SPNET"
    config.produce_via_geometry = False
    config.produce_labels = False
    layout = db.Layout()
    layout.read(def_file, options)
    return layout


def save(layout, png_file, styles):
    # The view draws the kit's cells from their LEF geometry, without frames.
    view = lay.LayoutView()
    view.show_layout(layout, True)
    view.set_config("background-color", "#101418")
    view.set_config("inst-visible", "false")
    view.set_config("ghost-cells-visible", "false")
    view.set_config("empty-cell-dimension", "0")
    view.set_config("text-visible", "false")
    view.set_config("grid-visible", "false")

    found = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found[info.name] = info

    view.clear_layers()
    for name, frame, fill, dither in styles:
        if name not in found:
            continue
        node = lay.LayerPropertiesNode()
        node.source = f"{found[name].layer}/{found[name].datatype}@1"
        node.frame_color = frame
        node.fill_color = fill
        node.dither_pattern = dither
        view.insert_layer(view.end_layers(), node)

    view.max_hier()
    view.zoom_fit()
    view.save_image(png_file, 1800, 1150)


if __name__ == "__main__":
    arguments = sys.argv[1:]
    routed = "--routed" in arguments
    if routed:
        arguments.remove("--routed")
    save(load(arguments[0], arguments[2:], routed), arguments[1], ROUTED_STYLES if routed else STYLES)
