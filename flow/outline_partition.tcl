# Partition outline: fixed core width, height from the cell area

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set margin $::env(CORE_MARGIN)

# The width is set by the top's channel rule, so only the height follows
# the area. Width on a 4-site grid and height on pairs of rows keep every
# copy's rows and M3 tracks aligned in the top.
set core_area [expr {$cell_area * 100.0 / $::env(CORE_UTILIZATION)}]
set width_step [expr {4 * $site_width}]
set height_step [expr {2 * $row_height}]
set width [expr {round($::env(CORE_WIDTH) / $width_step) * $width_step}]
set height [expr {ceil($core_area / $width / $height_step - 1e-6) * $height_step}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
puts "core [format %.3f $width] x [format %.3f $height] um, die [format %.3f $die_width] x [format %.3f $die_height] um"

initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$margin $margin [expr {$margin + $width}] [expr {$margin + $height}]" \
  -site $::env(PLACE_SITE)
