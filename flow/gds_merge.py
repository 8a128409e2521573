# ----------------------------------------------------------------------------
# gds_merge.py: stream the final DEF with the cells' own layouts
# ----------------------------------------------------------------------------

import pya

# Layer map and reader settings of the kit, with the project's LEF files
technology = pya.Technology()
technology.load(layer_tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Each cell that a kit GDS holds takes that layout in place of its abstract;
# the SRAMs have none and keep the abstract of their LEF
replaced = set()
for gds in gds_files.split():
    library = pya.Layout()
    library.read(gds)
    for source in library.each_cell():
        target = layout.cell(source.name)
        if target is None or source.name in replaced:
            continue
        target.clear()
        target.copy_tree(source)
        replaced.add(source.name)

# Every standard cell that the layout places must have its own layout now
placed = [layout.cell(index).name for index in top.each_child_cell()]
missing = [name for name in placed
           if name not in replaced and name.endswith(("_L", "_R", "_SL"))]
if missing:
    raise RuntimeError("cells without a layout: " + " ".join(sorted(missing)[:10]))

layout.write(out_file)
print("wrote %s with %d cell layouts" % (out_file, len(replaced)))
