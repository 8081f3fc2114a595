# Layout picture for a run record: klayout -b -r flow/lib/layout_image.py -rd def=X.def -rd png=Y.png [-rd blocks="A.lef B.lef"]
#   [-rd layers="OUTLINE M4 M5"]
import os

import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(platform, name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
    "fakeregfile_128x64.lef", "fakeram_256x64.lef", "fakeram7_256x32.lef")]
lefs += globals().get("blocks", "").split()

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.read_lef_with_def = False

view = lay.LayoutView()
view.load_layout(globals()["def"], options, True)
view.max_hier()

# Cell and macro outlines and pins unless other layers are named; wires and straps would hide the placement.
shown = globals().get("layers", "OUTLINE M4.PIN M5.PIN").split()
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    source = node.source
    node.visible = source.split()[0] in shown
    view.set_layer_properties(layers, node)
    layers.next()

view.save_image(globals()["png"], 900, 620)
