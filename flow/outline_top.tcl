# Top outline. The SRAM row sets the width, with SRAM_CHANNEL between every
# two SRAMs and at both ends. The height stacks the partition, the
# horizontal channel, the SRAM row and a north strip, and the strip takes
# up what the top's own cells need at TOP_UTILIZATION.

set partition_master [[ord::get_db] findMaster $::env(PARTITION)]
set partition_height [expr {[$partition_master getHeight] / double($dbu)}]

set macro_area 0.0
set sram_height 0.0
set sram_row 0.0
set sram_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set macro_area [expr {$macro_area + $width * $height}]
  if {$master ne $partition_master} {
    set sram_row [expr {$sram_row + $width}]
    incr sram_count
    if {$height > $sram_height} {
      set sram_height $height
    }
  }
}

# x on the 0.432 um grid of the partitions' copies, and the SRAM tops on
# 0.432 um as well, which keeps their M4 pins on track. The die height only
# needs whole row pairs, since no macro touches the north edge.
set grid_x 0.432
set grid_y 0.54
set die_width [expr {floor(($sram_row + ($sram_count + 1) * $::env(SRAM_CHANNEL)) / $grid_x + 1e-6) * $grid_x}]

set sram_top [expr {$::env(SOUTH_GAP) + $partition_height + $::env(CHANNEL_HEIGHT) + $sram_height}]
set sram_top [expr {floor($sram_top / $grid_x + 1e-6) * $grid_x}]

set free_area [expr {$cell_area * 100.0 / $::env(TOP_UTILIZATION)}]
set die_height [expr {ceil(($free_area + $macro_area) / $die_width / $grid_y - 1e-6) * $grid_y}]
set highest [expr {floor(($sram_top + $::env(NORTH_STRIP)) / $grid_y + 1e-6) * $grid_y}]
set lowest [expr {ceil($sram_top / $grid_y + 1e-6) * $grid_y}]
if {$die_height > $highest} {
  puts "top: the cells need a die [format %.3f $die_height] um high, the strip allows [format %.3f $highest] um"
  set die_height $highest
}
if {$die_height < $lowest} {
  set die_height $lowest
}
set free_area [expr {$die_width * $die_height - $macro_area}]
puts "top: cells [format %.1f $cell_area] um2, free area [format %.1f $free_area] um2 ([format %.1f [expr {100.0 * $cell_area / $free_area}]]%), macros [format %.1f $macro_area] um2"
puts "top: die [format %.3f $die_width] x [format %.3f $die_height] um, SRAM tops at [format %.3f $sram_top] um, north strip [format %.3f [expr {$die_height - $sram_top}]] um"

# Rows keep CORE_MARGIN clear of the die edge, so that the rail along the
# edge gets its vias. The macros may stand in the margin.
set margin $::env(CORE_MARGIN)
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "$margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]" \
  -site $::env(PLACE_SITE)
