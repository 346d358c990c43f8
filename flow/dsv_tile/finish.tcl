# dsv_tile GDS and picture

source flow/dsv_tile/setup.tcl
source flow/common/kit.tcl
set python $::env(PYTHON_EXE)

# Collect the cell layouts of every flavor
set cell_gds {}
foreach {flavor suffix} $kit_flavor_suffix {
  lappend cell_gds $kit_dir/gds/asap7sc7p5t_28${suffix}_220121a.gds
}

# Stream the final DEF with the kit's cell layouts, cells kept as instances
puts "finish: streaming $build_dir/final.def"
exec $python flow/common/stream.py --def $build_dir/final.def --tech $kit_dir/KLayout/asap7.lyt \
  --lef {*}[kit_lefs] --gds {*}$cell_gds --top $design --out $build_dir/final.gds >@ stdout 2>@ stderr

# Draw the routing layers M2 to M5 for the README
exec $python flow/common/picture.py --gds $build_dir/final.gds --show 20/0 30/0 40/0 50/0 \
  --out $build_dir/$design.png --size 480 >@ stdout 2>@ stderr
