source flow/settings.tcl
read_db $build_dir/place.odb

# placement density over 40 um bins keeps the picture small
gui::fit
gui::set_display_controls "Nets/*" visible false
gui::set_heatmap Placement GridX 40
gui::set_heatmap Placement GridY 40
gui::set_display_controls "Heat Maps/Placement Density" visible true
set picture $build_dir/place.png
save_image -area [list 0 0 $die_side $die_side] -width 640 $picture
if {![file exists $picture] || [file size $picture] >= 200000} {
  error "$picture is missing or not under 200 kB"
}
