# Partition outline from the cell area at CORE_UTILIZATION

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $::env(PLACE_SITE)]
  if {$found ne "NULL"} {
    set site $found
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set margin $::env(CORE_MARGIN)

# Width on a 4-site grid and height on pairs of rows, so that every copy of
# the partition keeps its rows and M3 tracks aligned in the top.
set core_area [expr {$cell_area * 100.0 / $::env(CORE_UTILIZATION)}]
set width_step [expr {4 * $site_width}]
set height_step [expr {2 * $row_height}]
set width [expr {round(sqrt($core_area / $::env(CORE_ASPECT_RATIO)) / $width_step) * $width_step}]
set height [expr {round($core_area / $width / $height_step) * $height_step}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]
puts "core [format %.3f $width] x [format %.3f $height] um, die [format %.3f $die_width] x [format %.3f $die_height] um"

initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$margin $margin [expr {$margin + $width}] [expr {$margin + $height}]" \
  -site $::env(PLACE_SITE)
