import re
import pya

# klayout -zz -r flow/stream.py -rd def_file=F -rd lefs="A B" -rd cells="C D" -rd layer_map=M -rd top=T -rd out=G

options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = lefs.split()
config.map_file = layer_map
config.read_lef_with_def = False
config.produce_cell_outlines = False
# the cells' layouts come from their GDS files, not from the LEF abstracts.
config.macro_resolution_mode = 2
config.macro_layout_files = cells.split()

layout = pya.Layout()
layout.read(def_file, options)

# the SRAM's GDS leaves some of its bit-cell kit cells empty on purpose.
empty_allowed = re.compile(r"RM_IHPSG13_1P_BITKIT_")
missing = [cell.name for cell in layout.each_cell()
           if cell.is_empty() and cell.name != top and not empty_allowed.match(cell.name)]
if missing:
    raise RuntimeError("stream: no layout for " + ", ".join(sorted(missing)[:10]))
if layout.top_cell().name != top:
    raise RuntimeError("stream: top cell is " + layout.top_cell().name)

# time stamps are left at zero, so that a layout always streams to the same bytes
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
layout.write(out, save_options)
print("stream: %s, %d cells" % (out, layout.cells()))
