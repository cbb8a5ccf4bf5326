source flow/settings.tcl
read_db $build_dir/final.odb

# the routed picture in runs/: signal routing over the towers, without the
# grid and the fill cells
gui::fit
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area [list 0 0 $die_side $die_side] -width 400 runs/route.png
