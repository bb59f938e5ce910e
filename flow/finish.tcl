set ::clock_tree_built 1
set stage_input $::env(RESULTS_DIR)/4_route.odb
source flow/setup.tcl
set_propagated_clock [all_clocks]

# filler cells, without decaps, which can break spacing to the routed wires
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
check_placement -verbose
global_connect

# a cell added after the floorplan is on its supplies only if the database kept the connection rules
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr floating
    }
  }
}
if {$floating} {
  error "finish: $floating supply pins on no net"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# the database and DEF go out before extraction, which drops the router's patches
write_stage 5_final

# timing on extracted wires at both corners
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results_dir/5_final.spef
read_spef $results_dir/5_final.spef
set summary $reports_dir/5_final.summary.rpt
report_worst_slack -max -digits 3 > $summary
report_tns -max -digits 3 >> $summary
report_worst_slack -min -digits 3 >> $summary
report_tns -min -digits 3 >> $summary
report_checks -scenes ss -path_delay max -group_path_count 5 > $reports_dir/5_final.timing.rpt
report_checks -scenes ff -path_delay min -group_path_count 5 >> $reports_dir/5_final.timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/5_final.electrical.rpt

# GDS from the DEF with KLayout, cells and macros from the kit's GDS
set lef_files [list $platform/lef/sky130_fd_sc_hd.tlef $platform/lef/sky130_fd_sc_hd_merged.lef]
set gds_files [list $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds]
foreach master $sram_masters {
  lappend lef_files $sram_lef_dir/$master.lef
  lappend gds_files $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$master.gds
}

# Every LEF is given by its full path, because the platform's technology names its LEF relative
# to the DEF, and a GDS streamed from elsewhere then loses its vias with only a warning.
# The top's pin shapes are copied from datatype 16 to 20, or the wires of the next level up can
# stop short of them.
set merge {
import sys
import klayout.db as db

def_file, gds_file, technology_file = sys.argv[1:4]
lef_files = sys.argv[4].split()
gds_files = sys.argv[5].split()

technology = db.Technology()
technology.load(technology_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_blockages = False
options.lefdef_config.produce_placement_blockages = False
options.lefdef_config.produce_regions = False

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()
used = {layout.cell(index).name for index in top.called_cells()}

library_cells = set()
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.OverwriteCell
for path in gds_files:
    library = db.Layout()
    library.read(path)
    library_cells.update(cell.name for cell in library.each_cell())
    layout.read(path, cell_options)
missing = sorted(name for name in used if name not in library_cells and not name.startswith("VIA_"))
if missing:
    sys.exit("gds: no layout for " + " ".join(missing[:10]))

for cell in [layout.cell(index) for index in layout.each_top_cell()]:
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

copied = 0
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 16 and info.layer in range(67, 73):
        drawing = layout.layer(info.layer, 20)
        top.shapes(drawing).insert(top.shapes(index))
        copied += top.shapes(index).size()

layout.write(gds_file)
print(f"gds: {len(used)} cells, {copied} pin shapes copied, written to {gds_file}")
}
exec python3 -c $merge $results_dir/5_final.def $results_dir/5_final.gds $platform/sky130hd.lyt \
  [join $lef_files] [join $gds_files] >@ stdout 2>@ stderr
