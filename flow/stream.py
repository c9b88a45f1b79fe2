import collections
import os
import sys

import pya

pdk = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram_cells = ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]

lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(pdk, "libs.ref", "sg13g2_sram", "lef", cell + ".lef") for cell in sram_cells]
gds_files = [os.path.join(pdk, "libs.ref", "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds")] + [
    os.path.join(pdk, "libs.ref", "sg13g2_sram", "gds", cell + ".gds") for cell in sram_cells
]


def fail(message):
    print("stream: FAIL, " + message)
    sys.exit(1)


# def_file and gds_file come from klayout's -rd options
for path in lef_files + gds_files + [def_file]:
    if not os.path.isfile(path):
        fail("missing " + path)

# DEF with absolute LEF paths and the kit's layer map
# a .lyt names its LEFs relative to the DEF's folder, and a DEF read from elsewhere loses its
# signal vias with no more than a warning, so the paths are given here
technology = pya.Technology()
technology.load(os.path.join(pdk, "libs.tech", "klayout", "tech", "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files
config.map_file = os.path.join(pdk, "libs.tech", "klayout", "tech", "sg13g2.map")
config.read_lef_with_def = False
config.macro_resolution_mode = 1

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cells()
if len(top) != 1:
    fail("the DEF gives %d top cells" % len(top))
top = top[0]

# every via that the router placed must come through, counted by name in the DEF's nets and in
# the layout, before the kit's cells are merged
with open(lef_files[0]) as channel:
    via_names = {words[1] for words in map(str.split, channel) if len(words) > 1 and words[0].upper() == "VIA"}
routed = collections.Counter()
with open(def_file) as channel:
    in_nets = False
    for line in channel:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            routed.update(token for token in line.split() if token in via_names)
streamed = collections.Counter()
for instance in top.each_inst():
    name = instance.cell.name[len("VIA_"):]
    if instance.cell.name.startswith("VIA_") and name in via_names:
        streamed[name] += instance.na * instance.nb if instance.is_regular_array() else 1
if not routed or routed != streamed:
    lost = {name: routed[name] - streamed[name] for name in routed if routed[name] != streamed[name]}
    fail("%d routed vias in the DEF, %d in the layout, differing %s" % (sum(routed.values()), sum(streamed.values()), lost))

# cell layouts from the kit take the place of the LEF abstracts
masters = {layout.cell(index).name for index in top.each_child_cell()}
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in gds_files:
    layout.read(path, merge)
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

empty = sorted(name for name in masters if not name.startswith("VIA") and layout.cell(name).is_empty())
if empty:
    fail("no layout for %s" % ", ".join(empty[:10]))

layout.write(gds_file)
print("stream: %s, %d masters, %d routed vias" % (gds_file, len(masters), sum(streamed.values())))
