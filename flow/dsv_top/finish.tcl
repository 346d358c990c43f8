# dsv_top GDS and picture

source flow/dsv_top/setup.tcl
source flow/common/kit.tcl
source flow/common/kit_rvt.tcl
set python $::env(PYTHON_EXE)

# Collect the cell layouts of every flavor, RVT from the hold stage among them, and the tile's
kit_add_rvt
set cell_gds {}
foreach {flavor suffix} $kit_flavor_suffix {
  lappend cell_gds $kit_dir/gds/asap7sc7p5t_28${suffix}_220121a.gds
}
lappend cell_gds $tile_views/dsv_tile.gds

# Stream the last DEF (after the hold stage's swap), cells and tiles kept as instances
# The kit's fakeram macros have no layout, so they stay empty cells.
puts "finish: streaming $build_dir/hold.def"
exec $python flow/common/stream.py --def $build_dir/hold.def --tech $kit_dir/KLayout/asap7.lyt \
  --lef {*}[kit_lefs] {*}$macro_lefs --gds {*}$cell_gds --top $design --out $build_dir/final.gds \
  --allow-empty {*}$sram_masters >@ stdout 2>@ stderr

# Draw M2 to M7 for the README
exec $python flow/common/picture.py --gds $build_dir/final.gds --show 20/0 30/0 40/0 50/0 60/0 70/0 \
  --out $build_dir/$design.png --size 720 >@ stdout 2>@ stderr
