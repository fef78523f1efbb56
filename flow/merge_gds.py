import os
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
def_file = os.environ["MERGE_DEF"]
gds_file = os.environ["MERGE_GDS"]
vts = sorted(set(os.environ["VT_LIST"].split() + os.environ["CLOCK_VT"].split()))

# LEF AND DEF READER
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in vts]
lef_files += [os.path.join(platform, "lef", name + ".lef") for name in ("fakeram_256x128", "fakeram7_64x256")]
config.lef_files = lef_files
config.read_lef_with_def = False

# Cell layouts replace the LEF abstracts by their FOREIGN names. The SRAMs
# have no layout in the kit and keep their abstracts.
cell_layouts = []
for vt in vts:
    layout = pya.Layout()
    layout.read(os.path.join(platform, "gds", "asap7sc7p5t_28_%s_220121a.gds" % vt))
    cell_layouts.append(layout)
config.macro_layouts = cell_layouts

top = pya.Layout()
top.read(def_file, options)

# CHECKS
missing = []
for cell in top.each_cell():
    name = cell.name
    if cell.is_empty() and not name.startswith("fakeram"):
        missing.append(name)
if missing:
    sys.stderr.write("cells without layout: %s\n" % " ".join(sorted(missing)[:20]))
    sys.exit(1)

top.write(gds_file)
print("wrote %s with %d cells" % (gds_file, top.cells()))
