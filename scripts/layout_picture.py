# usage: klayout -zz -r scripts/layout_picture.py -rd gds_file=FINAL.gds -rd png_file=OUT.png
#        klayout -zz -r scripts/layout_picture.py -rd def_file=PLACED.def -rd png_file=OUT.png
import os

import pya

pdk = os.environ["PDK_ROOT"] + "/ihp-sg13g2"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

if "gds_file" in globals():
    # routed layout in the kit's colours, metals only, so that the macros, the grid and the wiring show
    view.load_layout(gds_file, False)
    view.max_hier()
    view.load_layer_props(pdk + "/libs.tech/klayout/tech/sg13g2.lyp")
    shown = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"}
    iterator = view.begin_layers()
    while not iterator.at_end():
        layer = iterator.current()
        layer.visible = layer.name.split(".")[0] in shown and layer.source_datatype in (0, -1)
        iterator.next()
else:
    options = pya.LoadLayoutOptions()
    lefdef = options.lefdef_config
    lefdef.read_lef_with_def = False
    lefdef.lef_files = [
        platform + "/lef/sg13g2_tech.lef",
        platform + "/lef/sg13g2_stdcell.lef",
        pdk + "/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef",
    ]
    lefdef.produce_cell_outlines = True
    lefdef.cell_outline_layer = "OUTLINE"
    lefdef.produce_regions = True
    lefdef.region_layer = "REGIONS"
    view.load_layout(def_file, options, False)
    view.max_hier()

    # cell outlines grey, regions red, Metal5 and TopMetal1 straps blue
    palette = {"OUTLINE": 0xc0c0c0, "REGIONS": 0xd02020}
    iterator = view.begin_layers()
    while not iterator.at_end():
        layer = iterator.current()
        name = layer.source
        layer.visible = False
        for key, colour in palette.items():
            if key in name:
                layer.visible = True
                layer.fill_color = colour
                layer.frame_color = colour
                layer.dither_pattern = 1 if key == "OUTLINE" else 5
        if name.startswith("Metal5") or name.startswith("TopMetal1"):
            layer.visible = True
            layer.fill_color = 0x4060c0
            layer.frame_color = 0x4060c0
            layer.dither_pattern = 2
        iterator.next()

view.zoom_fit()
view.save_image(png_file, 900, 700)
