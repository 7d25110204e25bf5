import os
import pya

platform = os.path.abspath(platform)
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, "lef", name) for name in (
    "asap7_tech_1x_201209.lef", "asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_64x64.lef", "fakeram_256x128.lef")]

layout = pya.Layout()
layout.read(os.path.abspath(def_path), options)
for name in ("asap7sc7p5t_28_R_220121a.gds", "asap7sc7p5t_28_L_220121a.gds", "asap7sc7p5t_28_SL_220121a.gds"):
    layout.read(os.path.join(platform, "gds", name))

# the register files and the staging store have no layout in the kit
missing = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fake") and cell.name != layout.top_cell().name]
if missing:
    raise SystemExit("cells without layout: " + " ".join(missing[:10]))
# header dates left at zero, so that a rebuild writes the same bytes
save = pya.SaveLayoutOptions()
save.format = "GDS2"
save.gds2_write_timestamps = False
layout.write(os.path.abspath(out), save)
