# ROWS
# Release 1.7 reads its macros, tracks and pins from its floorplan DEF, so only
# the rows come anew, over the whole core of the lower die, and are then cut
# around the macros and their halos.
set die [$block getDieArea]
set margin 1.08
set core_box [list $margin $margin [expr {[ord::dbu_to_microns [$die xMax]] - $margin - 0.027}] \
  [expr {[ord::dbu_to_microns [$die yMax]] - $margin}]]
make_rows -core_area $core_box -site $::env(PLACE_SITE)
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)
set core [$block getCoreArea]
puts [format "floorplan: rows over a core of %.3f x %.3f um from %.3f %.3f" \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] \
  [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]]]
