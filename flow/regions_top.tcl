# Placement regions that hold each switch together, by instance name

# The placer keeps every other cell out of a region, so a region is sized
# to its members. Rows stop 1 um short of every macro, which takes about a
# fifth off a region in a 10 um channel. The reorder buffers have no
# region, because a whole buffer outgrows the room beside its SRAM, and
# holding only its named registers there pulled their gates apart and made
# the top slower.

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

proc box_um {inst} {
  set dbu [[ord::get_db_block] getDefUnits]
  set box [$inst getBBox]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
            [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Members of a region are the cells whose names start with one of the
# prefixes and that no earlier region took. The database keeps the
# backslashes of escaped brackets, so they are dropped before the compare.
proc make_region {name boxes prefixes} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  set area 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set area [expr {$area + ($x1 - $x0) * ($y1 - $y0)}]
  }
  set count 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    if {[$inst getRegion] ne "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    set cell_name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if {[string first $prefix $cell_name] == 0} {
        $region addInst $inst
        set master [$inst getMaster]
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr count
        break
      }
    }
  }
  if {$count == 0} {
    error "region $name: no cell under $prefixes"
  }
  puts [format "region %-12s %5d cells, %7.1f um2 of cells in %7.1f um2" $name $count $cell_area $area]
}

# Macro boxes
set partitions {}
set srams {}
set channel_top $die_height
set sram_top 0.0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name eq $::env(PARTITION)} {
    lappend partitions [box_um $inst]
  } elseif {$master_name in [list $::env(LOOKUP_SRAM) $::env(REORDER_SRAM)]} {
    lassign [box_um $inst] x0 y0 x1 y1
    lappend srams [list $x0 $y0 $x1 $y1]
    set sram_top [expr {max($sram_top, $y1)}]
    set channel_top [expr {min($channel_top, $y0)}]
  }
}
set partitions [lsort -real -index 0 $partitions]
set channel_bottom [lindex $partitions 0 3]
set south $::env(SOUTH_GAP)

# Gap between partitions i and i+1, the full height of the partition row
proc partition_gap {partitions index south} {
  set left [lindex $partitions $index 2]
  set right [lindex $partitions [expr {$index + 1}] 0]
  return [list $left $south $right [lindex $partitions $index 3]]
}

# SRAM channel over a partition gap, from the top of the horizontal channel
# to the SRAM tops
proc channel_over {gap srams channel_top sram_top} {
  lassign $gap left bottom right top
  set west $left
  set east $right
  foreach sram $srams {
    lassign $sram x0 y0 x1 y1
    if {$x1 <= ($left + $right) / 2.0 && $x1 > $west - 10.0} {
      set west $x1
    }
    if {$x0 >= ($left + $right) / 2.0 && $x0 < $east + 10.0} {
      set east $x0
    }
  }
  return [list $west $channel_top $east $sram_top]
}

# Stage 2, with half the upper part of the partition gap and half the SRAM
# channel over it. With the whole gap the switch stood 130 um tall, and the
# write enables of its input buffers ran through a chain of 13 buffers.
set width $::env(SWITCH_REGION_WIDTH)
set arms [dict create]
for {set g 0} {$g < 2} {incr g} {
  set gap [partition_gap $partitions [expr {2 * $g}] $south]
  lassign $gap left bottom right top
  set bottom [expr {$top - $::env(SWITCH_GAP_DEPTH)}]
  lassign [channel_over $gap $srams $channel_top $sram_top] west - east -
  set middle [expr {($left + $right) / 2.0}]
  set above [expr {($west + $east) / 2.0}]
  make_region stage2_${g}_0 [list [list $left $bottom $middle $top] \
                               [list [expr {$middle - $width}] $channel_bottom $middle $channel_top] \
                               [list $west $channel_top $above $sram_top]] \
    [list "g_stage2\[$g\].g_half\[0\].u_switch/"]
  make_region stage2_${g}_1 [list [list $middle $bottom $right $top] \
                               [list $middle $channel_bottom [expr {$middle + $width}] $channel_top] \
                               [list $above $channel_top $east $sram_top]] \
    [list "g_stage2\[$g\].g_half\[1\].u_switch/"]
  dict set arms stage2_${g}_0 [list [expr {$middle - $width}] $middle]
  dict set arms stage2_${g}_1 [list $middle [expr {$middle + $width}]]
}

# Stage 3. The channel between the stage-2 regions is cut into four equal
# pieces, west to east for switches (0, 0), (0, 1), (1, 0) and (1, 1), and
# each piece takes the STAGE3_COLUMNS free SRAM channels nearest to its
# middle. One channel was enough until the stage-3 buffers grew to four
# entries for the repeater's loop. The repeater registers in front of a
# stage-3 switch join its region: left free, they were placed far from it
# and the hop into the switch missed by 235 ps. One shared
# region spread each switch so far that its input buffer enables needed a
# chain of 13 repair buffers.
set west [expr {([lindex $partitions 0 2] + [lindex $partitions 1 0]) / 2.0 + $width}]
set east [expr {([lindex $partitions 2 2] + [lindex $partitions 3 0]) / 2.0 - $width}]
set ordered [lsort -real -index 0 $srams]
set columns {}
for {set i 0} {$i < [llength $ordered] - 1} {incr i} {
  lappend columns [list [lindex $ordered $i 2] $channel_top [lindex $ordered [expr {$i + 1}] 0] $sram_top]
}
set piece [expr {($east - $west) / 4.0}]
set index 0
foreach {h output} {0 0 0 1 1 0 1 1} {
  set left [expr {$west + $index * $piece}]
  set right [expr {$left + $piece}]
  set boxes [list [list $left $channel_bottom $right $channel_top]]
  for {set take 0} {$take < $::env(STAGE3_COLUMNS)} {incr take} {
    set nearest ""
    foreach column $columns {
      set distance [expr {abs(([lindex $column 0] + [lindex $column 2]) / 2.0 - ($left + $right) / 2.0)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $column
        set best $distance
      }
    }
    set columns [lsearch -all -inline -not -exact $columns $nearest]
    lappend boxes $nearest
  }
  make_region stage3_${h}_$output $boxes [list "g_stage3\[$h\].g_output\[$output\]."]
  incr index
}

# SRAM channels over the stage-2 arms
# A channel that stage 3 left free and that lies over a stage-2 arm joins
# that switch's region. Left out, such a channel filled with the register
# engine's cells (about 400 between g_lut[2] and g_lut[3]), while the arm
# below it was filled to 89% of its rows and held half of the top's global
# route overflow.
foreach column $columns {
  lassign $column x0 y0 x1 y1
  dict for {name span} $arms {
    lassign $span arm_west arm_east
    if {$x0 >= $arm_west && $x1 <= $arm_east} {
      set region [$block findRegion $name]
      odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
      puts [format "region %-12s takes the SRAM channel at %.1f to %.1f um" $name $x0 $x1]
    }
  }
}

# Clock generator at the head of the middle partition gap, under the
# horizontal channel. The clock trunk comes along the channel from the west
# edge, and the gated trees spread east and west from the die's centre line.
# Left free, the phase counter went to the west edge and the tree's root
# spanned it and the gates, four buffers before the first gate.
set middle_gap [partition_gap $partitions [expr {[llength $partitions] / 2 - 1}] $south]
lassign $middle_gap left - right top
make_region clock_generator [list [list [expr {$left + 1.0}] [expr {$top - $::env(CLOCK_GENERATOR_DEPTH)}] \
                                        [expr {$right - 1.0}] $top]] [list "u_clkgen."]
