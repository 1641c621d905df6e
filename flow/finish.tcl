source flow/settings.tcl

read_db $build_dir/7_last.odb
set block [ord::get_db_block]

# FILL
filler_placement $fill_cells
global_connect
check_placement

# DATABASE AND NETLIST
write_db $build_dir/8_final.odb
write_def $build_dir/8_final.def
write_verilog -remove_cells $fill_cells $build_dir/8_final.v

# GDS
# KLayout streams the DEF with the kit's layer map, which also writes every pin onto its drawn
# datatype, as the kit's DRC deck reads only that. The cell and memory layouts then replace the
# LEF abstracts.
set stream_script {
import os, sys
import klayout.db as db
definition, output, map_file = sys.argv[1:4]
lefs = sys.argv[4].split()
layouts = sys.argv[5].split()
options = db.LoadLayoutOptions()
config = db.LEFDEFReaderConfiguration()
config.lef_files = lefs
config.read_lef_with_def = False
config.map_file = map_file
options.lefdef_config = config
layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()
merge = db.LoadLayoutOptions()
merge.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in layouts:
    layout.read(path, merge)
used = set(top.called_cells()) | {top.cell_index()}
missing = [layout.cell(index).name for index in used if layout.cell(index).is_ghost_cell()]
if missing:
    sys.exit("no layout for " + ", ".join(sorted(missing)[:10]))
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.delete()
layout.write(output)
print("wrote", output)
}
set lefs [concat $tech_lef $cell_lef $macro_lefs]
exec $::env(PYTHON_EXE) -c $stream_script $build_dir/8_final.def $build_dir/8_final.gds $layer_map \
  $lefs [concat $cell_gds $macro_gds] >@ stdout 2>@ stderr
