# Top outline. The height is the partition, the horizontal channel and the
# SRAM row stacked. The width then gives the free area that the top's own
# cells need at TOP_UTILIZATION, after the partitions and SRAMs are taken out.

set partition_master [[ord::get_db] findMaster $::env(PARTITION)]
set partition_width [expr {[$partition_master getWidth] / double($dbu)}]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]

set macro_area 0.0
set sram_height 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set width [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set macro_area [expr {$macro_area + $width * $height}]
    if {$master ne $partition_master && $height > $sram_height} {
      set sram_height $height
    }
  }
}

# Heights on a 2.16 um grid, which is a whole number of row pairs and of M2
# and M4 tracks, so the SRAMs flush with the top edge keep their pins on
# track. The channel is cut to fit under its limit.
set grid_y 2.16
set grid_x 0.432
set stack [expr {$::env(SOUTH_GAP) + $partition_height + $::env(CHANNEL_HEIGHT) + $sram_height}]
set die_height [expr {floor($stack / $grid_y + 1e-6) * $grid_y}]

set free_area [expr {$cell_area * 100.0 / $::env(TOP_UTILIZATION)}]
set die_width [expr {($free_area + $macro_area) / $die_height}]
set die_width [expr {ceil($die_width / $grid_x - 1e-6) * $grid_x}]
puts "top: cells [format %.1f $cell_area] um2, free area [format %.1f $free_area] um2, macros [format %.1f $macro_area] um2"
puts "top: die [format %.3f $die_width] x [format %.3f $die_height] um"

# Rows keep CORE_MARGIN clear of the die edge, so that the rail along the
# edge gets its vias. The macros may stand in the margin.
set margin $::env(CORE_MARGIN)
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]" \
  -site $::env(PLACE_SITE)
